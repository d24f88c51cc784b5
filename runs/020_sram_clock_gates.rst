Run 020: SRAM clock gates on the fixed outline
==============================================

The release 1.1 RTL gates the clock of each SRAM with a clock gate of its own
(the specification's SRAM clock gates). We synthesized it at the highest
effort (82,469 cells, 26,483 registers; release 1.0 had 81,971 and 26,479) and
built four layouts from that netlist at 5 and 6 threads, each to the final
stage, in build folders of their own. The clock tree script now moves each
SRAM clock gate beside its macro's clock pin in place of the dedicated buffer,
and leaves the register file's free read clock its buffer::

  SRAM clock pins: 13 behind gates moved beside their pins, 1 free ones buffered

Sign-off read the first and the last of these layouts with
``signoff run ... --only slack,power`` (and ``electrical,clocks`` on the last).
Power figures rest on the typical-only SRAM views and are estimates.

First layout
------------

The first layout still had the floorplan of release 1.0, which sized the die
from synthesis (core 276.48 x 185.76 um, one row more than release 1.0's).
Power fell from 119.8 to 82.1 mW at TT, but setup at SS missed::

  FAIL  slack  fail setup/func/SS: -0.009456 ns (at least 0),
        u_front.u_parse.p2_parsed[0]$_DFF_P_/QN to u_front.u_parse.p3_end_state[106]$_DFF_P_/D;
        69 of 53177 endpoints miss, by 0.2541 ns in all
  PASS  power  figures: power_mw=82.14

The failing ends are those of release 1.0's front end (the line parse from P2
to P3), none near a gate. The launching ``p2_parsed`` registers are clocked at
292.8 ps and the capturing ones at 251.9 ps, 23.5 ps apart after pessimism
removal, about 14 ps of it nominal skew and 10 ps on-chip variation below the
common point. The flow's repair stopped at -18.1 ps after routing: it resized
47 cells and swapped none to SLVT (``Resized 47 instances ... 0 VT``), and the
router reported that further steps gained less area than they cost.

Attempts
--------

=======================================  =========  =======  ============  =============
change, from the first layout            placement  tree     global route  final (flow)
=======================================  =========  =======  ============  =============
none                                     -4.6       -17.4    -29.6         -19.9
a. LVT to SLVT on failing paths after    -4.6       -17.4    -29.6         -12.6
   routing (1,706 cells)
b. a, and repair told that area costs    -15.5      -38.1    -56.8         -37.8
   little (1% of period worth 20% of
   area, in place of 2.9%)
c. a, and the tree's skew bound at 40    -4.6       -38.1    -31.4         -21.4
   in place of 60 ps
d. a, on release 1.0's fixed outline     +4.9       -14.6    -28.7         -0.1
   and pins (471 cells swapped)
=======================================  =========  =======  ============  =============

All figures are setup WNS at SS in ps at the flow's own extraction, which reads
the worst ends 6 to 12 ps slower than sign-off (run 009).

* (a) The L and SL cells share their layout, so swapping the LVT cells on the
  data paths of the failing ends changes no wire. It gained 7 ps and left the
  worst paths all SLVT. The capturing register keeps its flavour: an SLVT
  SDFHx3 needs 20.6 ps of setup time against 14.7 ps for the LVT one. Kept
  (``flow/vt_swap.tcl``).
* (b) Larger cells everywhere made placement and the tree worse, not better.
  Not kept.
* (c) A tighter bound gave a slower tree with more levels and lost 9 ps after
  routing. Not kept.
* (d) The fixed outline and pins of release 1.0, which release 1.1 takes as
  a contract with the parent, placed the front end differently and left 11.2 ps
  to the swaps, which closed it. This is the release 1.1 layout.

The release 1.1 layout
----------------------

Starting utilization 53.6% of the fixed core (bound 56%), 57.6% at the end.
Sign-off on it (the flow of commit a2d36d0)::

  PASS  slack       36 of 36 items passed
  PASS  power       4 of 4 items passed
  PASS  electrical  13 of 13 items passed

=================================  ==============  ==================
figure                             release 1.0     release 1.1 layout
                                   (run 018)       (this run)
=================================  ==============  ==================
setup at SS, ``func``              +4.0 ps         +7.3 ps
hold at FF, ``func``               +9.1 ps         +10.3 ps
power at TT on the workload        119.8 mW        82.0 mW
clock insertion delay at SS        313.2 ps        324.0 ps
clock skew at SS                   50.0 ps         39.6 ps
clock slew at SS                   51.8 ps         53.1 ps
SLVT share                         13.5%           14.6%
hold-buffer area                   1.29%           1.32%
utilization                        57.9%           57.6%
=================================  ==============  ==================

The clock figures come from ``make clock-tree-check``, the shares from ``make
layout-figures``. The SRAM clock gates add about 11 ps of insertion delay at
the latest pin, a bank's read data register, and the skew fell, since the
tree was built anew.

Power by group
--------------

At TT on the workload, in mW, by ``make power-groups`` on the sign-off
folders of run 018 (release 1.0) and of this run's release 1.1 layout:

=====================  ==============  ==============  ========
group                  release 1.0     release 1.1     change
=====================  ==============  ==============  ========
SRAM clock pins        41.429          4.247           -37.182
SRAMs, the rest        1.711           1.693           -0.018
fixed macro figures    62.000          62.000          0
registers              7.404           7.380           -0.024
clock tree             4.743           4.125           -0.618
clock gates            0.237 (243)     0.236 (256)     -0.001
other logic            2.283           2.275           -0.008
total                  119.808         81.956          -37.852
=====================  ==============  ==============  ========

Twelve of the fourteen SRAM clock pins now take 0.03 to 0.24 mW each, in
proportion to their gate's duty. The register file's read clock stays free at
2.959 mW. The clock tree lost the thirteen BUFx4 that stood at the macro pins
and the tree builder's buffers behind them. The 62 mW of fixed figures do not
depend on the clock. Every other change (the SLVT swaps included) moves the
total by less than 0.1 mW.

Not run here: IR drop, DRC, LVS and the rest of sign-off, which the release
run covers, and the B0 ECO on this layout.
