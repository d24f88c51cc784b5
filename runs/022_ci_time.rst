Run 022: landing checks side by side
====================================

``.ci/run`` took 42.1 and 41.5 minutes on two clean checkouts of release 1.0,
against the 20 minutes that CI aims at. ``make test`` ran its parts one after
the other: the model and the cases, one sign-off run of the function groups at
8 cores, and then the flow with its checks. We changed only the order in which
the checks run. The flow, its settings and synthesis effort
are those of release 1.0, and every check that CI ran before still runs.

Where the time went
-------------------

The sign-off run of the function groups starts its checks together, so it
lasts as long as its longest check. From the log of the first release CI run:

=====================  ==========  =========================================
part                   seconds     note
=====================  ==========  =========================================
model, cases           about 12
design                 8           sign-off, 8 cores
bench                  134         sign-off, 8 cores
mutants                562         sign-off, 8 cores
coverage               1656        sign-off, the longest check of the run
flow and its checks    about 850   what is left of 2525 s: synthesis (about
                                   600), placement, early run (169),
                                   equivalence, floorplan checks
=====================  ==========  =========================================

Coverage is the longest part by far. It builds the testbench with line
coverage, runs it, and then builds the RTL alone, again with line coverage, to
find code that the simulator removes. Each build takes Verilator about 710 s on
one core, and the two run one after the other. In a build of the RTL alone with
statistics on, the statement reordering stage took 732 of 761 s. Built alone,
``hdp_beat_scan`` spends 142 s there and ``hdp_pass_scan`` 122 s. Their
``always_comb`` blocks unroll loops over 16 lanes, three deep in places, into
thousands of statements, and each carries a coverage counter. Without coverage
Verilator converts the testbench in 78 s (the bench check).

Change
------

``make test`` now runs each landing check as a step of its own under one
``make -k -j``. A step starts as soon as the steps it needs have passed, a
failing step does not stop the others, and the steps that need a failed one are
reported as not run. Each step writes its log to ``build/ci/STEP.log`` and its
start and end into ``build/ci/steps.txt``, and ``make test`` ends with the table
below and the exit status of the steps.

- Coverage has a sign-off run of its own (``build/signoff/coverage``), so that
  its builds and runs never wait for a core behind the mutants. The other
  function groups (lock, design, bench, mutants) share a second run.
- The flow checks, the refusal of the bad floorplan case, the model and the
  cases need no netlist and start at once.
- Synthesis, then placement. The floorplan targets, the early sign-off run and
  the equivalence check start together once placement has passed. They take
  the placed layout as it stands (``make -o``), so that three makes do not
  rewrite the same source stamps at once.
- Thread counts: 4 cores for each sign-off run (``CI_FUNCTION_JOBS``,
  ``CI_COVERAGE_JOBS``, ``EARLY_JOBS``), 8 for synthesis, the layout stages and
  the equivalence check, as their scripts set them.

The failure path was tried twice. With the synthesis step forced to exit 3,
the other steps ran to their end, placement and the three steps behind it were
listed as not run, and ``make test`` exited 2. In a scratch clone with two real
faults (the workload case drawn from another seed, and one bad input of the
flow checks no longer read), the short steps alone gave::

  FAIL unconstrained endpoint: the check did not stop the flow
  tests/cases/workload differs from the model

  step                       start     end seconds  result
  model                          0       7       7  passed
  cases                          0       4       4  failed (exit 2)
  flow_checks                    0       1       1  failed (exit 2)
  floorplan_check_refuses        0       1       1  passed

Result
------

A clean clone of commit 429a24a, run as CI runs it (empty ``HOME``, only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and ``PYTHON_EXE`` set)::

  step                       start     end seconds  result
  model                          0       8       8  passed
  cases                          0       4       4  passed
  function                       0     635     635  passed
  coverage                       0    1480    1480  passed
  flow_checks                    0       1       1  passed
  floorplan_check_refuses        0       1       1  passed
  synthesis                      0     626     626  passed
  placement                    626     669      43  passed
  floorplan_targets            669     673       4  passed
  early                        669     932     263  passed
  equivalence                  669     782     113  passed
  wall 1480 s

A second clean clone (commit a3e3d1b, the same Makefile) took 1393 s: coverage
1392 s (its two builds 772 and 568 s), the other function groups 583 s,
synthesis 594 s, placement 41 s, early run 238 s, equivalence 106 s.

==============================  ============  =========================
figure                          before        after (first clone)
==============================  ============  =========================
wall time of ``.ci/run``        42.1 min      24.7 min (second: 23.2)
coverage                        1656 s        1480 s
mutants                         562 s (-j 8)  632 s (-j 4)
bench                           134 s (-j 8)  131 s (-j 4)
early sign-off run              169 s         263 s (-j 4)
CPU time, user and system       93.7 min      93.3 min
==============================  ============  =========================

The synthesized netlist and the placed DEF equal those of the release build
byte for byte (81,971 cells, WNS -6.7 ps and TNS -10.4 ps after placement), the
floorplan check passes 27,640 items and the stitched netlist is proved equal to
the RTL, in both clones. The machine was shared: in both runs other work kept
about 6 of its 15 cores busy on average, and the load average stood at about
10 to 11. Our own steps used 3.8 cores on average and 9.8 at most (15 s
samples).

From 932 s on, only the second coverage build runs. Coverage, and not the
mutants, sets the wall time. The mutants take 632 s on 4 cores and 562 s on 8,
so more than 4 cores hardly shorten them. On 2 cores (the function groups
alone, ``SIGNOFF_FUNCTION_JOBS=2``) the bench took 355 s and the mutants
1127 s, which still ends inside the coverage step but with little to spare, so
we kept 4.

Open
----

- CI takes 23 to 25 minutes, not 20. Two single-threaded coverage builds,
  22 to 24 minutes together, set the floor, and no order of the checks can go
  below it. Shorter builds need the long ``always_comb`` blocks of ``hdp_beat_scan``
  and ``hdp_pass_scan`` split, an RTL change with its own verification, or a
  sign-off command that runs its two builds side by side.
- A failing check was tried on the short steps only. No long step (coverage,
  mutants, synthesis) was made to fail.
