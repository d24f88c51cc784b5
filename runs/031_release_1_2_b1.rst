Run 031: release 1.2, second release run
========================================

Run 030 signed off A0 and B0 and failed B1 on one item of the record check:
``runs/signoff.csv`` had no ``timed_endpoints`` figure for B1, because B1's
recording runs (run 029) renewed only the figures of the checks they ran, and
the constrained check, which gives that figure, was not among them.

Fix
---

We ran the constrained check of B1 alone with ``--record`` on the working
build, whose layouts are run 030's (``signoff run signoff/gallery_hdp_b1.toml
--only constrained --record``, 4 jobs, 2,112 s). It passed 19 of 19 items and
wrote the figure::

  PASS  constrained  19 of 19 items passed, 2112 s
  N/A   record       1 figures were written to runs/signoff.csv, not compared
  figures: timed_endpoints=1.0693e+05

The row (106,932, as A0's and B0's) was committed in 898d846. A first attempt
at the end of the previous session was stopped by a 15-minute time limit that
we had put on it, before the check ended.

Release run
-----------

We cloned commit 898d846 into an empty folder beside the lock files and ran,
with an empty home folder::

  make signoff SIGNOFF_JOBS=6 SIGNOFF_RELEASE=--release

It took 3 h 16 min (12:30 to 15:46) and ended with exit 0::

  SIGNOFF PASS gallery_hdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS gallery_hdp_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS gallery_hdp_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

B1's record check now passes with the other 29::

  PASS  frozen       9 of 9 items passed, 262 s
  PASS  equiv        6 of 6 items passed, 863 s
  PASS  bench        16 of 16 items passed, 976 s
  PASS  constrained  19 of 19 items passed, 2310 s
  PASS  record       18 of 18 items passed, 0 s

Every own check passed and every refusal case refused its bad input (scan
shift and reset from unknown on A0 and B1, clock trees of A0 and B1, layout
figures, B0 sizing, B0 equivalence, B0 setup guard, B1 transition, B1 wire
comparison). The synthesized netlists of A0 and B1 and the routed DEFs of
A0, B0 and B1 are byte for byte those of the working build. The GDS files
have the same records but for the library's and structures' dates. So the
hand-off views of run 030 stand for this run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - A0
     - B0
     - B1
   * - setup WNS at SS (ps)
     - +16.4
     - +16.9
     - +16.9
   * - hold WNS at FF (ps)
     - +9.9 (5 ps)
     - +4.9 (10 ps)
     - +4.9 (10 ps)
   * - worst data slew at SS (ps)
     - 108.1 (limit 120)
     - 76.2 (limit 90)
     - 76.2 (limit 90)
   * - clock skew, insertion (ps)
     - 31.1, 277.8
     - 31.1, 277.8
     - 31.1, 277.8
   * - power at TT on the workload (mW, estimate)
     - 82.0
     - 82.0
     - 82.0
   * - IR drop, worst rail
     - 1.56%
     - 1.56%
     - 1.56%
   * - DRC
     - 0
     - 0
     - 0
   * - coverage, lines and branches
     - 98.88%, 95.89%
     - 98.88%, 95.89%
     - 98.88%, 95.89%
   * - instances touched
     - n/a
     - 385 (0.35%)
     - 0 added, resized or moved; 12 nets routed

Skew and insertion here are sign-off's clock figures; the clock-tree check's
own figures (insertion 312.1 ps, skew 53.7 ps at SS) are those of run 027.

Unchecked and left open
-----------------------

- The run used the transition script of 898d846, which printed "worst 0.0 ps"
  where no data pin was over the limit, since it takes the worst of the
  violators only. Commit dbe8266 prints a worst slew only where a pin is over
  (run on the working B1 and in its 20 ps refusal case, which reads 76.2 ps at
  SS); it was not part of this run.
- ``make handoff`` was not run again, since the layouts are run 030's.
