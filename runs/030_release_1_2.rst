Run 030: release 1.2
====================

We cloned commit b7487ef into an empty folder beside the lock files and ran,
with an empty home folder::

  make signoff SIGNOFF_JOBS=6 SIGNOFF_RELEASE=--release

The run built A0 from the RTL to GDS, B0 on it, B1's RTL, synthesis and
metal-only ECO on B0, then sign-off of the three revisions one after the
other under the release bars, with the project's own checks beside them.
The layouts equal those of runs 027 to 029: A0's synthesized netlist and
routed DEF are byte for byte those of the working build.

Sign-off
--------

A0 (``gallery_hdp``)::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS gallery_hdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its lock and record checks passed, so the figures of run 027 stand:
setup +16.4 ps at SS, hold +9.9 ps at FF, 82.0 mW, DRC 0. The mutant check
listed the same two survivors as run 027 (20 and 23).

B0 (``gallery_hdp_b0``)::

  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS gallery_hdp_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check held B0 to A0's ports, logic, clock tree, pins and outline,
and the worst data slew is 76.2 ps against 90 ps (the select pin of an output
clock gate at SS); IR drop 1.10% VDD and 1.56% VSS, as A0's.

B1 (``gallery_hdp_b1``)::

  FAIL  record       16 of 17 items passed, 0 s
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints
  SIGNOFF FAIL gallery_hdp_b1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check of B1 but the record passed under the release bars: frozen on
B0's final layout (ports, clock tree, pins, outline, base layers, V7 to M9),
equivalence with B1's RTL as synthesized with A0's choices, the bench on B1's
netlist with B1's cases, coverage, mutants, slack, electrical (worst data
slew 76.2 ps against 90), IR, DRC and LVS. The record failed because B1's
recording runs (runs 029) renewed only the figures of the checks they ran,
and the check that gives ``timed_endpoints`` was not among them. B1 is
therefore not signed off by this run. The missing figure is written by a
recording run of that check after the release run, and run 031 is the
release run with it.

Own checks
----------

Every own check passed and every ``-fails`` target refused its bad input:
scan shift through all 16 chains of A0 and of B1, reset from unknown on A0's
and B1's RTL and netlists, the clock trees of A0 and B1, the layout figures,
B0 sizing, B0 equivalence with A0, the B0 setup guard's refusal of a 50 ps
margin, B1's transition at every corner in both modes, and the wire
comparison's refusal of a B1 with a wire moved outside the patch.

Memory
------

Two whole sign-off runs side by side ran out of memory on this machine
(runs 028 and 029): the command's process holds 10 to 11 GB, and its timers
and simulator builds take several more each. ``make signoff`` now runs the
three sign-offs one after the other, with the own checks beside the first.

Hand-off
--------

``make handoff`` built and read back every view of A0, B0 and B1 from the
working build, whose layouts are the release run's. The read-back's
parasitics check first failed on A0's logic netlist: it allowed unannotated
drivers up to 1% of the instances, and the spare gates' open outputs (1,705),
with the adders' unused outputs (214) and the idle revision tie cells (4),
made 1,923 of 110,578. None of them had a load. The check now requires
parasitics on every driver that has a load and allows none without
(``make handoff-fails`` refuses parasitics that lack one loaded net).

With that change all three revisions passed (``make handoff``), each
abstract with its outline, 516 signal pins and supply straps (VDD 52, VSS 51)
as committed, each shift model timing all 26,496 registers (53,466
endpoints; 6,682 with the kit's own clock gate views), and functional slack
under the plain hand-off constraints within the allowed margin of that under
the project's (A0 -0.11 ps, B0 -0.77 ps, B1 -0.70 ps at FF setup). The
refusal targets ``handoff-fails`` (both cases), ``handoff-sdc-fails`` and
``handoff-abstract-fails`` refused their bad inputs again, and so did
``handoff-shift-fails`` in all four of its cases.
