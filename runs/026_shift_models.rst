Run 026: shift-mode timing models and supply straps in the abstract
===================================================================

The hand-off had timing models of functional mode only, and its read-back
timed shift mode on the physical netlist without asking how much of it was
timed. The abstract check compared the outline and the signal pins but not
the M9 supply straps. We copied the A0 and B0 layouts that the main build
folder held from the work before run 023 (release 1.1's RTL with the SRAM clock
gates, but not run 023's layout itself: their read-back reads +4.0 and +2.8 ps
of setup where run 023 read +7.3 ps) into our own build
folder and ran the hand-off there, pinned to three cores (``taskset -c 0-2``,
``HANDOFF_THREADS=3``, ``-o`` for the copied layout files).

Cause
-----

We counted, in OpenROAD sessions with the kit's SS views and the hand-off
shift constraints, the registers and macros none of whose pins ends a timed
setup path (``flow/timed_registers.tcl``). On A0's logic netlist
``check_setup -no_clock -unconstrained_endpoints`` finds no register clock
pin without a clock, since the falling edge does reach every one, and reports
30,954 unconstrained endpoints (none with the corrected views below). The
read-back of the physical netlist
against the kit's own views gives::

  shift mode, clock gate views of /opt/orfs/flow/platforms/asap7: 7384 timed
  endpoints, 23227 of 26492 registers without a timed check

The first dictionary bank's read data register is one of the untimed ones.
Its clock comes through ``u_dict.gen_bank[0].u_bank.u_data_gate.u_cell``
(``ICGx2_ASAP7_75t_SL``), and ``report_edges`` on that gate's clock arcs
shows::

  CLK -> GCLK combinational
    Disabled by constant
    ^ -> ^ 15.45:17.07
    v -> v 15.40:16.90
  CLK -> GCLK combinational
    Disabled by constant
    Condition: !ENA*!SE
    v -> v 15.47:16.96
  CLK -> GCLK combinational
    Condition: ENA+(!ENA*SE)
    v -> v 15.40:16.90

The kit's clock gate views have three clock arcs on ``GCLK``: one without a
condition, with both edges, and two ``combinational_fall`` arcs under
``when`` conditions, with the falling edge alone. OpenSTA disables an arc
without a condition once another arc between the same pins has a condition
that the constants make true. ``scan_mode`` at 1 drives every gate's ``SE``,
so ``ENA+(!ENA*SE)`` is true, and only the falling edge passes. The
rising-edge registers and SRAMs behind the 243 gates are then never checked.
In functional mode ``ENA`` is not constant, no condition is decided and the
unconditional arc stays.

The router's timer keeps the unconditional arc in the same case (the same
``report_edges`` under it lists it enabled), so the timing models, which it
writes, were never affected. A shift model written by OpenROAD's
``write_timing_model`` from the logic netlist shows the damage:

================================  ==========  =============  =============
shift model at SS, A0             arcs        ``scan_in``    ``scan_out``
                                              with checks    with clock
                                                             arcs
================================  ==========  =============  =============
OpenROAD, kit's gate views        460         2 of 16        1 of 16
OpenROAD, corrected gate views    739         16 of 16       16 of 16
router, either views              1,032       16 of 16       16 of 16
================================  ==========  =============  =============

The router's model was the same byte for byte with the kit's views and with
the corrected ones. The two OpenROAD models were exploratory and are not
part of the flow.

Fix
---

``scripts/icg_liberty.py`` writes a copy of each of the kit's sequential
Liberty files (LVT and SLVT at SS, TT and FF) with the two conditional clock
arcs of every clock gate removed, 20 arcs in 10 cells a file. It first checks
that the remaining arc has both edges and that the open gate's arc has the
same fall tables as the unconditional one, so that nothing the open gate does
is lost. The closed gate's fall arc describes an output that does not move.
``make`` builds ``build/handoff/shift_kit`` from the kit, with these copies
and links to every other kit file, and the shift sessions take it as their
platform folder. The kit itself is not changed and no copy of it is
committed.

The hand-off now writes ``gallery_hdp_shift_SS.lib`` and
``gallery_hdp_shift_FF.lib`` from the shift constraints without their driving
cell, a corner a session, and refuses to write one while a register has no
timed check. The read-back reads both shift models with the functional ones,
times shift mode on the physical netlist against the corrected views and fails
on any untimed register, and times it once more against the kit's own views
at SS for the figure before. ``scripts/check_shift_model.py`` requires every
``scan_in`` bit of a shift model to have setup and hold checks and every
``scan_out`` bit a clock-to-output arc, on ``reg_clk`` for chain 15 and on
``core_clk`` for the rest.

``scripts/check_abstract.py`` now compares the supply pins too. The straps are
derived from ``flow/power.tcl`` (core grid pin layer M9, pitch of 20 rows,
1.6 um straps at a 1.0 um offset, starting with VDD, 18 nm rails), the core
in ``flow/config.tcl`` and the site height in the kit's cell LEF. Each VDD
strap is centred at 3.16 + 5.4 k um, each VSS strap 2.7 um east of one, and
every strap spans y = 2.151 to 185.769 um. The derivation matched A0's and
B0's abstracts on the first run, 52 VDD and 51 VSS straps.

Results
-------

``make handoff-a0`` and ``make handoff-b0`` pass. Endpoints at SS in shift
mode, from the read-back of the physical netlist:

==========  =======================  ============  ===============
revision    clock gate views         timed         registers and
                                     endpoints     macros untimed
==========  =======================  ============  ===============
A0          kit's own                7,384         23,227 of 26,492
A0          corrected                53,445        0
B0          kit's own                7,384         23,227 of 26,492
B0          corrected                53,445        0
==========  =======================  ============  ===============

The functional mode has the same 53,445 timed endpoints under the kit's own
views. With every register timed, the shift read-back gives setup at SS of
+6503.6 ps in A0 and +6503.2 ps in B0 on the 10 ns clocks (+6512.3 ps with
the kit's own views), and hold of +9.1 ps in A0 and +4.1 ps in B0 at FF, the
functional mode's worst hold. The functional read-back gives setup at SS of
+4.0 ps in A0 and +2.8 ps in B0, within the reference registers' spread of
the source constraints' figures as before.

``make handoff-b0`` and a first ``make handoff-a0`` ran on the tree that
became b3dcec0, whose generator wrote the clock gate copies without a
temporary file; the copies are the same byte for byte. ``make handoff-a0``
ran again at f9034f3 (12.8 minutes) with the same figures, and so did
``make handoff-shift-fails``. ``make handoff-abstract-fails`` ran on the tree
of b3dcec0.

The first try of ``make handoff-shift-fails`` wrote its altered FF model
through a hard link into A0's own ``gallery_hdp_shift_FF.lib`` and left it
empty. The target now removes the link first, as ``handoff-fails`` does, and
A0's views were written again by the second ``make handoff-a0``.

Refusals, each seen once:

- ``make handoff-shift-fails``: the generator refuses views that it has
  already corrected (``ICGx1_ASAP7_75t_L: 1 unconditional and 0 conditional
  clock arcs``), a shift model cut in half stops the read-back, a shift model
  whose ``scan_out[3]`` arcs were turned into combinational ones is refused
  by the shift model check with that port alone, and shift mode timed
  against the kit's own views is refused with ``23227 registers have no
  timed check in shift mode``.
- ``make handoff-abstract-fails``: besides the moved ``core_rst_n``, an
  abstract without the west VDD strap and with the VSS strap at x = 134.66 um
  moved 0.2 um east is refused with exactly three differences.

Not checked
-----------

- The sign-off command's own shift-mode timing was not examined. Whether it
  meets the same arcs is for its owners.
- The shift models were not timed inside a parent. The read-back reads them,
  checks pins and arcs and the chain ports' arcs, but times the netlist.
- ``make handoff-fails`` and ``make handoff-sdc-fails`` ran at a1f5661 and
  still refuse their inputs. The rest of ``make signoff`` was not run.
- The clock arrivals and the functional models still use the kit's own views,
  which time functional mode completely.
- B1 takes the same recipe (``handoff_views`` with its own folder) and has
  not been built.
