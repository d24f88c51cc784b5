Run 028: B0 on release 1.2's A0
===============================

``make b0`` ran the B0 ECO (4 threads, 122 s) on the second layout of run 027,
unchanged but for one check: the ECO now stops where a round would add,
resize or move a spare cell, and reports the spare count. The spare gates and
their tie nets are ``dont_touch``, so the repair left them alone::

  A0: 109082 instances, setup 14.87 hold 4.94 slew 44 hold_shift 4.94 slew_shift 44 slew_enables 1004
  round 1: 385 instances changed
  round 2: 0 instances changed
  spare cells: 1860, none touched

==========================================  ==========  ==========
figure, on sign-off's extraction            A0          B0
==========================================  ==========  ==========
instances touched                           n/a         385 (0.35%)
added, resized, moved                       n/a         151, 174, 60
setup WNS at SS, functional                 +14.87 ps   +14.81 ps
hold WNS at FF, 10 ps, both modes           +4.94 ps    +4.90 ps
pins over 90 ps (func, shift, enables)      44, 44,     0, 0, 0
                                            1,004
spare cells touched                         n/a         0 of 1,860
==========================================  ==========  ==========

Hold with B0's 10 ps needed no repair, since A0 already reads +4.94 ps with
it. The repair was for transition alone, and the setup guard had nothing to
take back. B0 is the start of B1 (run 029).

Sign-off
--------

A whole sign-off of B0 (``-j 5``, beside B1's) passed 16 checks, frozen,
equiv, slack, electrical and bench among them, and was then stopped by the
machine's out-of-memory killer while coverage, mutants and gate-level
simulation were still running; an earlier try beside A0's and B1's runs was
stopped the same way. The sign-off command's process holds 10 to 11 GB, and
two or three runs with their timers and simulator builds passed the 47 GB of
the machine. ``make signoff`` therefore runs the three revisions one after the
other (run 030). The figures that the record check compares were written by a
run of the checks that give them (``--only
design,bench,size,placement,routing,power,slack,exceptions,frozen,goals
--record``, all passing): setup +16.9 ps at SS, hold +4.9 ps at FF with
10 ps, power 82.0 mW (estimate), 0.35% touched.
