Run 032: release 1.3, four design faults mended and the block laid out again
============================================================================

Release 1.2 had four design faults seen at the ports. We mended each in the
RTL, gave each a test that fails on the RTL of 8b170bd and passes on the new
one, and laid the block out again from synthesis. The B0 ECO script and B1's
patches and ECO script run unchanged on the new layout.

The faults and their tests
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - fault
     - mend
     - test
     - RTL of 8b170bd, new RTL
   * - A ``FLOW_CLEAR`` mark was taken by an older segment of the flow still
       queued in S0 or the skid buffer, so the new connection's first segment
       continued the old one's state
     - the mark is read when a segment's first beat is accepted on
       ``s_axis`` and travels with the beat through the skid buffer and S0
     - ``make flow-clear`` (directed testbench, ``SLOTS`` 1 and 3)
     - 27 and 10 of 79 trials miss; 0 of 82 (the three trials added later
       against mutants were not run on the old RTL)
   * - The register bridge took an acknowledge that belonged to another
       request across a register reset, and a response cleared by a core
       reset
     - the core side drops a request whose level falls (caught requests and
       loader commands end without an acknowledge), the response and the
       held command have no reset, and the command loads only as the request
       rises
     - ``make register-bridge`` (directed testbench, 68 trials)
     - 39 of 68 trials fail; 0
   * - With ``SLOTS`` = 3 the third record of a pass was valid in cycle 13
     - the output register takes a pass's first transfer straight from the
       record build when no entry waits ahead of it (``SLOTS`` = 3 only; the
       ``SLOTS`` = 1 netlist is unchanged)
     - ``make record-latency`` (directed testbench at ``SLOTS`` = 3)
     - 28 beats late; none
   * - A 1xx, 204 or 304 response made the flow OPAQUE, and a 304's
       Content-Length was followed as a body
     - the P2 lane parse reads the status code of a well-formed status line,
       and such a response goes to START at its header end (101 to OPAQUE)
     - the ``framing`` case, written again from the mended model
     - BENCH FAIL at record transfer 58 (10 errors); BENCH PASS

The framing case was the only case that the model wrote anew. ``make cases``
left every other case folder as it was, so no other case changed. The model
tests pass 27 of 27 (24 of 27 on the old model).

Sign-off's mutation check on the new RTL (CI on a clean checkout of 22f1921)
passes its bar and leaves five control survivors::

  survivor 23 (all): rtl/hdp_lane_parse.sv:666: u_front.u_parse.carried_csize stuck at 1 ...
  survivor 90 (control): rtl/hdp_front_end.sv:95: u_front.input_started stuck at 1
  survivor 91 (control): rtl/hdp_flow_state.sv:284: 'restore_flow == accept_flow' inverted ...
  survivor 94 (control): rtl/hdp_flow_state.sv:271: u_front.u_state.started stuck at 1 in 'started && started_cut' ...
  survivor 103 (control): rtl/hdp_regs.sv:167: u_regs.bridge_start stuck at 1 in '!reg_rst && bridge_start' ...

Mutant 23 is release 1.2's. The locked bench cannot reach the other four,
and the directed testbenches kill them. The flow-clear testbench has a trial
for each of 90, 91 and 94 (a core reset that cuts a segment, a restored mark
against a segment of another flow, an idle input whose ``s_axis_tid`` names
another flow), and ``make flow-clear-fails`` runs it on a copy of the RTL with
each mutation and requires the trial's miss, for example::

  MISS SLOTS=1 cut by core reset: flow 80 gave records 0/2, expected 0/2 1/2
  MISS SLOTS=1 other flow after a cut: flow 81 gave records 0/1 1/1 2/1 3/1 4/1, expected 0/1 1/1 2/1 3/1 4/1 5/2
  MISS SLOTS=1 idle on another flow: flow 82 gave records 0/1 1/1 2/1 3/1 4/1 0/2, expected 0/1 1/1 2/1 3/1 4/1 0/2 1/2

The register bridge testbench fails 34 of 68 trials on a copy with mutant
103. Sign-off's check runs the locked bench alone, so it goes on listing all
five.

Layouts
-------

The first mend of the clear mark read it from the stream pins at
acceptance. A second version took it a cycle later from registers, to keep the
128 marks off the stream input, and that version cost the layout its setup
margin. We placed three variants through detailed placement to find the
cause:

==============================================  =================================
RTL                                             setup WNS at SS after placement
==============================================  =================================
mark from registers, framing mend               -16.6 ps (routed: -20.5 ps)
mark from registers, first framing lane parse   -23.3 ps
mark from registers, no framing mend            -86.2 ps
mark read at acceptance, framing mend           +12.5 ps
==============================================  =================================

Every failing path ran from the front end's P2 registers (``p2_parsed``,
``p2_restore_state``) to its P3 registers and the framing sample
(``first_digits``, ``p3_end_state``, ``digit_buffer``), with the launch clock
about 47 ps later than the capture clock, and the threshold swaps could not
recover them (646 ends under zero, 2,003 cells swapped, WNS -20.1 ps after the
first round). We went back to the read at acceptance. The path from the
stream pins through the marks' multiplexer meets the 364 ps input delay once
placed.

On that layout B0's ECO ran as before, but B1's patch did not fit:

::

  B1: setup -25.984741 hold 2.457351 slew 1 ...
  MISS B1 setup: B1 reads -25.98 ps at SS, under the 0.00 ps that it must keep (B0 10.09 ps)

The patch's AO22x1 (44.6 ps) sits at the end of the D cone of the framing
decision's phase bit 2, 20 levels of x1 LVT gates from ``first_digits``, and a
spare AND2 saw a 90.5 ps input slew. The routed swap stage now gives the 108
LVT cells on the 2,000 worst paths into that D pin their SLVT twins (slack
there 183.2 ps at the router's extraction), after which B1 reads +10.09 ps,
the same as B0, with the patch's worst slew 81.3 ps.

==========================  ====================  ====================
figure                      release 1.2 (031)     release 1.3 (032)
==========================  ====================  ====================
cells at synthesis          84,067                84,822 (sign-off count)
starting utilization        53.8% (54.2% spares)  54.15% (54.48% spares)
A0 setup, own timer         n/a                   -1.5 ps (one end)
B0 instances touched        385 (0.35%)           709 (0.63%)
B1 spare gates, nets        4, 12                 4, 12
==========================  ====================  ====================

Sign-off
--------

We ran, in the working build of commit 22f1921, whose layouts the stages
above had made from committed files::

  make signoff SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record

It started at 02:21 and ended at 05:10, with exit 0, every own check
passing and every refusal case refusing its bad input::

  SIGNOFF PASS gallery_hdp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS gallery_hdp_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS gallery_hdp_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check of each revision wrote its figures into
``runs/signoff.csv`` and compared none, so this run is no release run. Some
of A0's check lines::

  PASS  equiv        6 of 6 items passed, 1040 s
  PASS  bench        16 of 16 items passed, 1300 s
  PASS  slack        36 of 36 items passed, 1512 s
  PASS  rtl          7 of 7 items passed, 2261 s
  PASS  coverage     3 of 3 items passed, 2310 s
  PASS  mutants      2 of 2 items passed, 3277 s
  figures: ... synth_cells=84822 ... cell_area_um2=18386 ... power_mw=82.273 period_ns=0.909
           setup_slack_ns=0.010891 hold_slack_ns=0.009293 timed_endpoints=1.0815e+05 ...

``make handoff`` then built and read back every view of A0, B0 and B1 (exit
0), the abstracts matching the committed outline, pins and supply straps::

  abstract build/handoff/a0/gallery_hdp.lef: 280.8 x 187.92 um, 516 signal pins and the supply straps (VDD 52, VSS 51) as committed

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - A0
     - B0
     - B1
   * - setup WNS at SS, TT, FF (ps)
     - +10.9, +138.8, +202.7
     - +10.9, +138.2, +202.1
     - +10.9, +138.2, +202.1
   * - hold WNS at FF (ps)
     - +9.3 (5 ps)
     - +2.7 (10 ps)
     - +2.7 (10 ps)
   * - worst data slew at SS (ps)
     - 110.8 (limit 120)
     - 76.5 (limit 90)
     - 80.9 (limit 90, a spare gate's input)
   * - power at TT on the workload (mW, estimate)
     - 82.3
     - 82.3
     - 82.3
   * - IR drop, VDD and VSS
     - 0.95%, 1.56%
     - 0.95%, 1.56%
     - 0.95%, 1.56%
   * - DRC beyond the stock classes
     - 0
     - 0
     - 0
   * - coverage, lines and branches
     - 98.57%, 95.99%
     - the same RTL
     - B1's RTL
   * - mutants caught, all and control
     - 29 of 30, 16 of 20
     - the same RTL
     - B1's RTL
   * - placed cells
     - 113,219
     - 113,387
     - 113,387
   * - instances touched
     - n/a
     - 709 (0.63%)
     - 4 spare gates and 1 tie cell, 12 nets routed again

The own checks give, on A0: clock insertion 307.1 ps and skew 39.0 ps at SS,
clock slew 55.1 ps (SS), 45.1 ps (TT) and 42.9 ps (FF), utilization 58.9%,
SLVT share 13.9%, hold buffers 1.35% of cell area (4,206 cells). On B1 the
clock-tree figures are the same but for a skew of 38.9 ps, and no data pin is
over 90 ps at any corner in either mode.

Unchecked and left open
-----------------------

- The run recorded its figures and applied no release bars, so it is no
  release run. The next release run can compare against the record it wrote.
- The run used the working build. We did not rebuild the layouts from a clean
  checkout. ``.ci/run`` on clean checkouts of 22f1921 and 0275748, which
  synthesizes and places the committed RTL, passed (25.7 and 26.4 min beside
  the sign-off run).
- The three placements that found the cost of the registered mark read were
  run once each. We did not look for why that version lengthened the P2 paths.
- The flow-clear trials that kill mutants 91 and 94 landed after 22f1921
  (commits 77f64ef and 0275748) and change no input of this run.
