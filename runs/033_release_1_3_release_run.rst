Run 033: release 1.3, release run from a clean checkout
=======================================================

Run 032 recorded release 1.3's figures in ``runs/signoff.csv`` and applied no
release bars. This run applies them, with the layouts rebuilt from committed
files.

Release run
-----------

We cloned commit e68bc71 into an empty folder beside the lock files and ran,
with an empty home folder::

  make signoff SIGNOFF_JOBS=6 SIGNOFF_RELEASE=--release

The commits after run 032's build (22f1921) change no input of the layout:
testbench trials, the README, the documents and the run records. The run took
3 h 35 min (06:38 to 10:13), synthesis to B1 included, with two runs of
``.ci/run`` beside it (06:38 to 07:09 and 08:40 to 09:10). Its last lines::

  SIGNOFF PASS gallery_hdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS gallery_hdp_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS gallery_hdp_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each revision's record check compared its figures with run 032's::

  PASS  record       18 of 18 items passed, 0 s      (A0)
  PASS  record       19 of 19 items passed, 0 s      (B0)
  PASS  record       18 of 18 items passed, 0 s      (B1)

All 18 own checks printed ``passed``, the eight refusal cases among them (scan
shift and reset from unknown on A0, clock tree, layout figures, B0 sizing, B0
equivalence, B0 setup guard, B1 wire comparison). We did not capture make's
exit status, since the run was started in the background without it; no make
target failed except the refusal cases' own bad inputs, as they must.

The synthesized netlists of A0 and B1 and the routed DEFs of A0, B0 and B1
are byte for byte those of run 032's working build. Every figure in the three
reports' figure lists, and the slack, slew, power and IR items that we
compared, equal run 032's except the RTL simulation time (9.9 s against 9.0 s
on A0). So the hand-off views that run 032's ``make handoff`` built stand
for this run, and the figures of run 032 are release 1.3's signed-off figures.
Sign-off's mutation check lists the same five survivors (23, 90, 91, 94, 103),
which it runs against the locked bench only.

Unchecked and left open
-----------------------

- ``make handoff`` was not run again on this build, because its inputs are
  byte for byte those of run 032's.
- The register bridge testbench gained its reset-race trials after e68bc71
  (commit 21adcc1). They change no input of the layout and ran in CI.
