Run 023: release 1.1, one make signoff with the release bars
=============================================================

We cloned the repository at commit 44e8537 into a folder beside the lock
files and ran, with an empty home folder::

  make signoff SIGNOFF_JOBS=8 SIGNOFF_RELEASE=--release

It synthesized the RTL frozen at d5a22fb (the SRAM clock gates) at the highest
effort, built the layout to GDS at 8 threads, ran the B0 ECO, ran the whole
sign-off on A0 and on B0 with the release bars, under which an open item
fails, and then every own check with its ``-fails`` target. The whole command
took 2 h 14 min on this machine and ended with exit 0. The final DEFs of A0 and B0
equal, byte for byte, those built at 6 threads in run 020's folder, where
``make handoff`` then ran (35 minutes at a low priority, both revisions
passing).

The release bars and the record's figures cannot be written in one run
(``CI and releases compare figures with the record; write it in a run of your
own``). A first try with both stopped there. The figures in
``runs/signoff.csv`` were therefore written first, by recording runs of the
checks that give them on a clean checkout of 9cb31dc, whose layouts are the
same, and this run compared them (``record``, 18 of 18 within 2%).

A0
--

``SIGNOFF PASS gallery_hdp``: 29 checks pass, lock and record among them;
frozen, antenna, rebuilt, levels and faults are not applicable.

=============  ==============================================================
check          result
=============  ==============================================================
lock           pass: the project's locked files equal the lock
design, size   pass: 82,456 cells at synthesis
bench          pass, 16 of 16 (140.81 Gb/s in ``workload`` and ``interleave``)
coverage       pass: 98.88% of lines, 95.88% of branches
mutants        pass: 29 of 30 caught in all logic, 20 of 20 in control logic;
               survivor 23 (``carried_csize`` stuck at 1) as in run 008
gatesim        pass, 24 of 24
equiv, rtl     pass
crossings      pass, 7 of 7
placement      pass
macros, grid   pass
routing        pass: 0 router violations, 886 mm of wire
power          pass: 82.0 mW at TT on the workload (estimate)
ir             pass: 1.09% on VDD at a clock buffer, 1.56% on VSS at the
               flow-state macro (estimate)
drc            pass: 0 violations; 94,892 markers in 14 rules that stock
               blocks break, on 111 of 551 windows
lvs            pass: metal and vias traced to the cells' pins
corners        pass
parasitics     pass
slack          pass: setup at SS in ``func`` +7.3 ps, TT +159.3 ps, FF
               +220.5 ps; hold +24.3 (SS), +16.3 (TT), +10.3 ps (FF)
clocks         pass: port skew 20.4 ps at SS
electrical     pass: worst data slew 110 ps at SS (limit 120), at the test
               enable of a clock gate
sdc            pass
constrained    pass
exceptions     pass: 12 exceptions over 1,664 ends, each with its reason
goals          pass: 140.81 Gb/s; die 52,768 um2 against 52,768; 82.0 mW
               against 90
record         pass: 18 figures within 2% of ``runs/signoff.csv``
=============  ==============================================================

B0
--

``SIGNOFF PASS gallery_hdp_b0``: 30 checks pass, lock, frozen and record
among them; antenna, rebuilt, levels and faults are not applicable.

==============  ==============================================================
check           result
==============  ==============================================================
frozen          pass: no change to ports, logic, clock tree or pins against
                A0's routed layout
electrical      pass: worst data slew 76.6 ps at SS against B0's 90 ps, at the
                test enable of a clock gate
slack           pass: setup at SS in ``func`` +7.3 ps; hold +5.3 ps at FF with
                10 ps of uncertainty
goals           pass: 0.51% of A0's instances touched (limit 4%); 140.81 Gb/s;
                82.0 mW
record          pass: 19 figures within 2% of ``runs/signoff.csv``
others          pass, as for A0 (IR 1.09% and 1.56%, DRC 0 violations)
==============  ==============================================================

The ECO (``build/b0/reports/b0_eco.txt``) touched 546 instances by its own
count (148 added, 284 resized, 114 moved) in three rounds. On its own
extraction, which agrees with sign-off, setup at SS read +7.15 ps on A0 and
+7.16 ps on B0, so the guard took nothing back. A0 had 164 data pins over
90 ps at SS (1,123 with both test enables free), B0 none.

Own checks
----------

Every own check passed, and every ``-fails`` target refused its broken
input:

========================  ====================================================
own check                 result
========================  ====================================================
scan shift                16 chains flushed (15 on ``core_clk`` of 1,759 and
                          1,760 flip-flops, one of 92 on ``reg_clk``)
reset from unknown        no control output unknown after reset, RTL and
                          routed netlist
clock trees               insertion 324.0 ps and skew 39.6 ps at SS; clock
                          slew 53.1 (SS), 43.5 (TT), 40.0 ps (FF)
layout figures            utilization 57.6%, SLVT 14.6%, hold buffers 1.32%
                          (3,977 cells)
B0 sizing                 on A0 under B0's limits: 929 pins over 90 ps on 52
                          drivers, no hold end under zero with 10 ps
B0 equivalence            B0 proved equal to A0, register by register
B0 setup guard            the ECO refuses a 50 ps setup margin and writes no B0
========================  ====================================================

Power and IR against release 1.0
--------------------------------

======================  ==============  ==============
figure                  release 1.0     release 1.1
======================  ==============  ==============
power at TT             119.8 mW        82.0 mW
IR drop on VDD          1.96%           1.09%
IR drop on VSS          2.68%           1.56%
setup at SS, A0         +4.0 ps         +7.3 ps
hold at FF, A0          +9.1 ps         +10.3 ps
======================  ==============  ==============

The drop fell with the SRAM clock power: the worst VSS point is now the
flow-state macro in the north-west corner, whose read clock still runs every
cycle. Every power and IR figure rests on the typical-only SRAM views and is
an estimate.
