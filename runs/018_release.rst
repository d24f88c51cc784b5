Run 018: release 1.0, one make signoff from a clean checkout
==============================================================

We cloned the repository at commit c9cdcdc into an empty folder and ran::

  make signoff SIGNOFF_JOBS=5 SIGNOFF_RECORD=--record

It synthesized the frozen RTL (4eaf385) at the highest effort, built the
layout to GDS (8 threads), wrote the supply feed points, ran the B0 ECO, ran
the whole sign-off on A0 and on B0, and then every own check with its
``-fails`` target. The whole command took 2 h 29 min on this machine and ended with exit 0. The final DEFs of A0 and B0 equal, byte for byte,
those of the run-017 build in the working folder, where ``make handoff`` then
ran (14.4 minutes, both revisions passing).

A0
--

``SIGNOFF PASS gallery_hdp``: 27 checks pass; lock, frozen, antenna, rebuilt,
levels, faults and record are not applicable.

=============  ==============================================================
check          result
=============  ==============================================================
lock           not applicable in the clean checkout, which has no lock files
               beside it; ``--only lock`` passes in the working copy at the
               same commit
design, size   pass: 81,958 cells at synthesis, 26,479 registers
bench          pass, 16 of 16 (140.81 Gb/s in ``workload`` and ``interleave``)
coverage       pass: 98.9% of lines, 95.8% of branches
mutants        pass: 29 of 30 caught in all logic, 20 of 20 in control logic
gatesim        pass, 24 of 24
equiv, rtl     pass
structure      pass
crossings      pass, 7 of 7
placement      pass
macros, grid   pass
routing        pass: 0 router violations, 946 mm of wire
power          pass: 119.8 mW at TT on the workload (estimate)
ir             pass: 1.96% on VDD, 2.68% on VSS, both at the SRAM clock
               buffer ``clkbuf_0_clknet_sram_5`` by the north edge (estimate)
drc            pass: 0 violations; 93,202 markers in 14 rules that stock
               blocks break, on 111 of 551 windows
lvs            pass: metal and vias traced to the cells' pins
corners        pass
parasitics     pass
slack          pass: setup at SS in ``func`` +4.0 ps, TT +147.4 ps, FF
               +205.1 ps; hold +25.3 (SS), +15.8 (TT), +9.1 ps (FF); shift
               mode +6.5 ns setup, the same hold
clocks         pass: port skew 12.1 ps
electrical     pass: worst data slew 108.5 ps at SS (limit 120), at the test
               enable of a clock gate
sdc            pass
constrained    pass
exceptions     pass: 12 exceptions over 1,664 ends
goals          pass: 140.81 Gb/s; die 52,768 um2 against 59,235
record         not compared: the run wrote its 16 figures into
               ``runs/signoff.csv``
=============  ==============================================================

The VSS drop is above the 2.5% aimed at in run 011 and under the 3% limit.
The die is 2.16 um smaller each way than the freeze's, so the bump lattice,
centred on the die, sits 1.08 um lower and more left, and its northern row of
VSS points lies about 40 um from the north edge, where the worst point is.

B0
--

``SIGNOFF PASS gallery_hdp_b0``: 28 checks pass; lock, antenna, rebuilt,
levels, faults and record are not applicable, as for A0.

==============  ==============================================================
check           result
==============  ==============================================================
frozen          pass: no change to ports, logic, clock tree, pins or outline
                against A0's routed layout
electrical      pass: worst data slew 76.3 ps at SS against B0's 90 ps, at the
                test enable of a clock gate
slack           pass: setup at SS in ``func`` +2.8 ps; hold +4.1 ps at FF with
                10 ps of uncertainty, in both modes on a scan input
goals           pass: 0.32% of A0's instances touched (limit 4%); 140.81 Gb/s;
                die 52,768 um2
equiv           pass: 26,479 registers, 273 outputs and 1,302 macro inputs
                proved equal to the synthesized netlist
ir              pass: 1.96% on VDD, 2.68% on VSS (estimate)
power           pass: 119.8 mW at TT (estimate)
drc             pass: 0 violations; 93,215 stock-class markers on 111 of 551
                windows
routing, lvs    pass
bench, gatesim  pass, as for A0 (the RTL and bench are shared)
coverage,       pass: 98.9% and 95.8%; 29 of 30 and 20 of 20
mutants
crossings,      pass
clocks, sdc,
constrained,
exceptions
==============  ==============================================================

Own checks
----------

Each own check ran under its key and passed, and each ``-fails`` target
refused its broken input:

==============================  ============================================
check                           result
==============================  ============================================
scan shift                      16 chains flush through the routed netlist
                                (15 of 1,759 or 1,760 flip-flops on
                                ``core_clk``, 92 on ``reg_clk``)
reset from unknown              no control output unknown after reset, on
                                the RTL and on the routed netlist
clock trees                     insertion 313.2 ps, skew 50.0 ps at SS;
                                clock slew 51.8, 47.2 and 46.7 ps at SS, TT
                                and FF in both modes
layout figures                  utilization 57.9%, SLVT 13.5%, hold buffers
                                1.29% of cell area (3,938 cells)
B0 sizing                       on A0: 702 data pins over 90 ps behind 51
                                drivers, no hold end under 10 ps
B0 equivalence                  B0 proved equal to A0 register by register
==============================  ============================================

The B0 sizing check counts the pins that B0's conditions touch on A0 by its
own reading (702); the transition check below reads 761 on the same layout
with the router's extraction of the ECO's start. Both agree that no hold end
needs repair.

The B0 conditions before and after the ECO
-------------------------------------------

Read by ``make b0-transition`` on A0 (``TRANSITION_OF=build/flow``) and on B0,
both under B0's constraints, and by sign-off:

====================================  ===================  ==================
figure                                A0                   B0
====================================  ===================  ==================
data pins over 90 ps, SS              761 (worst 108.5)    0
data pins over 90 ps, TT and FF       0                    0
hold at FF, 10 ps uncertainty         +4.1 ps              +4.1 ps
setup at SS                           +4.0 ps              +2.8 ps
instances                             106,228              349 touched
                                                           (0.33%)
====================================  ===================  ==================

The hold repair found no end under its margin, so every touched instance
serves transition.

Excerpts of the sign-off output
-------------------------------

The verdict lines of the two runs, and the worst setup path of each at SS in
``func`` as its report gives it::

  SIGNOFF PASS gallery_hdp: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record
  SIGNOFF PASS gallery_hdp_b0: 28 passed; not applicable: lock, antenna,
    rebuilt, levels, faults, record

  A0 setup/func/SS: 0.003992 ns (at least 0),
    u_front.u_parse.p2_lf[0]$_DFF_P_/QN to u_front.u_parse.p3_end_state[103]$_DFF_P_/D
  B0 setup/func/SS: 0.002759 ns (at least 0),
    u_front.u_parse.p2_lf[0]$_DFF_P_/QN to u_front.u_parse.p3_end_state[103]$_DFF_P_/D

What was not checked
--------------------

The clean checkout had no lock files beside it, so its lock check did not run
there. Figures through the SRAMs rest on their typical-only views and are
estimates, the IR drop and power included.
