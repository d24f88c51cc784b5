Run 019: power of release 1.0 by group
======================================

Sign-off's power check of release 1.0 (run 018, A0) read 119.8 mW at TT on
the workload. We split that figure into groups and read the chip-enable duty
of every SRAM from the same check's files, as the baseline for the SRAM clock
gates of release 1.1. The split is made by a new script,
``scripts/power_groups.py``, run on the release build's sign-off folder::

  make power-groups POWER_DIR=<release build>/build/signoff/gallery_hdp/power

Every figure here rests on the typical-only SRAM views and is an estimate.

Power by group
--------------

At TT on the workload, in mW:

=====================  =======  ========  =========  =======  =======
group                  count    internal  switching  leakage  total
=====================  =======  ========  =========  =======  =======
SRAM clock pins        14 pins  41.429    0          0        41.429
SRAMs, the rest        13       0.006     0.029      1.676    1.711
fixed macro figures    13                                     62.000
registers              26,479   7.112     0.204      0.089    7.404
clock tree             1,593    1.822     2.817      0.103    4.743
clock gates            243      0.209     0.020      0.008    0.237
other logic            79,233   0.736     1.336      0.211    2.283
fill, tap and decap    135,387  0         0          0        0
total                           51.315    4.406      2.087    119.808
=====================  =======  ========  =========  =======  =======

::

  sign-off report                     51.315      4.406     2.087   119.808
  POWER GROUPS PASS: 119.808 mW in groups, the report's total is 119.808 mW

The groups are read as follows:

* The power check writes one row an instance (internal, switching and leakage
  power), and these rows add up to 57.808 mW. The 62 mW of fixed macro
  figures are not in that table. Sign-off adds the ``power.macro_mw`` figure
  of the locked limits for each macro instance to its total and to its macro
  group (8 x 4 + 4 x 7 + 1 x 2 mW). The script takes them from the limits
  file.
* An SRAM clock pin's power is its energy per edge in the macro library
  (1.345 pJ on the rising and on the falling edge, whatever the slew) times
  the pin's transition rate in the activity. Each pin reads 2.959 mW. The
  power tool's internal power of the 13 macros is 0.006 mW more than their 14
  clock pins, which is the energy of the address, data and enable pins.
* The rest of the SRAMs is almost all their leakage (0.129 mW a macro in the
  libraries) and the switching of their read data nets.
* The clock tree and the clock gates are found by walking the routed netlist
  from the clock ports of ``func`` through buffers and clock gates. The tree
  holds 1,593 buffers and no inverters, 28 of them on the macro clocks (0.484
  mW). Every ICG cell is a clock gate.
* Registers are the 26,479 scan flip-flops. Other logic is every other cell
  of the netlist. Fill, tap and decap cells are in the table with no power.

The groups give sign-off's own split back exactly: its clock group
(4.980 mW) is the tree and the gates, its sequential group (7.404 mW) the
registers, its combinational group (2.283 mW) the other logic, and its macro
group (105.140 mW) the SRAMs with their fixed figures. The same script on B0's
power check reads 119.809 mW, with 130 more cells of other logic (+0.001 mW).

The register file has two clock pins, ``rclk`` and ``wclk``, each with its
own 1.345 pJ an edge, and they hang on separate clock nets, each behind its own
two buffers. Together they take 5.918 mW, twice a single-port macro.

Enable duty
-----------

Sign-off's activity step simulates the routed netlist on the workload test of
the locked bench, without cell delays, and counts each net's transitions and
its time high over the whole run (13,833.9 ns, 15,218 cycles of
``core_clk``, from reset through the loader's writes to the end). It keeps
no VCD or SAIF. It writes one line a pin into ``activity/activity.tcl``
(transitions per second and the fraction of time high), which the power check
applies before it reads power. We read the duty of an enable as its fraction of
time high. Without cell delays an enable changes only just after the clock
edge, so this is also the fraction of cycles in which it is high. Every macro
clock pin carries 2.2002e9 transitions per second, as ``core_clk`` does at its
port, so every SRAM clock runs every cycle.

======================  ======  ========  ==========  ==================
macro                   enable  duty (%)  clock (mW)  clock with enable
                                                      low (mW)
======================  ======  ========  ==========  ==================
dictionary bank 0       ce_in   4.75      2.959       2.819
dictionary bank 1       ce_in   2.60      2.959       2.882
dictionary bank 2       ce_in   3.61      2.959       2.852
dictionary bank 3       ce_in   4.03      2.959       2.840
dictionary bank 4       ce_in   2.55      2.959       2.884
dictionary bank 5       ce_in   2.75      2.959       2.878
dictionary bank 6       ce_in   2.27      2.959       2.892
dictionary bank 7       ce_in   2.92      2.959       2.873
name store 0            ce_in   2.75      2.959       2.878
name store 1            ce_in   0.91      2.959       2.932
name store 2            ce_in   0.53      2.959       2.944
name store 3            ce_in   2.14      2.959       2.896
flow state, write       wen_in  7.95      2.959       2.724
flow state, read        ren_in  98.96     2.959       0.031
======================  ======  ========  ==========  ==================

Against the stated figures
--------------------------

Release 1.1 was planned on the split below, stated for release 1.0 before
this run. The architecture's section Release 1.1: outline contract and SRAM
clocks gives its SRAM and duty figures. Most of it holds:

==========================  ===============  ===============================
figure                      stated           read here
==========================  ===============  ===============================
total at TT                 119.8 mW         119.808 mW
fixed macro figures         62 mW            62.000 mW, added by sign-off
                                             outside the instance table
from the timing views       57.8 mW          57.808 mW
SRAM clock pins             41.4 mW          41.429 mW on 14 pins
registers                   7.4 mW           7.404 mW
clock buffers               4.7 mW           4.743 mW
other cells                 about 2.5 mW     2.283 mW, 2.520 mW with the
                                             clock gates
bank chip enable            2 to 5%          2.27 to 4.75%
name-store chip enable      1 to 3%          0.53 to 2.75%
flow-state write enable     8%               7.95%
flow-state read enable      99%              98.96%
==========================  ===============  ===============================

Where they differ:

* The 41.4 mW is reached only with the register file's two clock pins, 12 +
  2 = 14 pins. The statement names the 1.345 pJ an edge for the 256x64 and
  256x128 macros alone, but the 128x64 macro takes it on each of its two
  pins.
* "About 2.5 mW" of other cells holds if the 243 clock gates (0.237 mW) are
  counted with them. Sign-off counts them with the clock tree.
* The stated groups add up to 56.0 mW of the 57.8 mW. The missing 1.7 mW is
  the SRAMs' power beyond their clock pins, almost all of it their leakage.
* Two name-store macros are enabled in fewer than 1% of cycles (0.91% and
  0.53%), below the stated range.

What the SRAM clock gates can save
----------------------------------

With each gated pin taking its clock power only while its enable is high, the
saving is the pin's power times one minus the duty. The register file's read
clock stays free. By the figures above (estimate):

====================================  ============  ==========  ==========
pins                                  duty (%)      clock (mW)  saved (mW)
====================================  ============  ==========  ==========
8 bank clocks, on ``ce_in``           2.27 to 4.75  23.672      22.920
4 name-store clocks, on ``ce_in``     0.53 to 2.75  11.836      11.650
flow-state write clock, ``wen_in``    7.95          2.959       2.724
flow-state read clock, not gated      98.96         2.959       0
total                                               41.429      37.294
====================================  ============  ==========  ==========

The timing views would then give 20.5 mW, and the block 82.5 mW with the
fixed 62 mW, against the goal of 90 mW. The fixed figures don't change with
gating, so the goal leaves 28 mW to the cells and the SRAM views.

This saving is an upper bound in several ways:

* The name-store gates open on the round's registered reservation of each
  macro, a superset of its chip enable, so they will be open in more cycles
  than the duty above. The reservation's duty was not read.
* A registered gate enable is 1 during and right after reset.
* The gates' own power and their enable logic are left out. Each gate takes
  the place of the BUFx24 that now drives the macro pin, 0.030 mW apiece.

What was not checked
--------------------

* No gated netlist has been through the power check yet. The saving is
  computed from release 1.0's activity, which the locked bench keeps for
  release 1.1.
* The duty is the fraction of time high, not a count of cycles. The count
  file behind the activity is not kept by sign-off.
* Sign-off notes that the activity comes from a run without cell delays, so
  glitch power is left out, and that the SRAM powers are only what the
  libraries and the fixed figures state. The three macro libraries give the
  same clock energy (1.345 pJ) and leakage (128.9 uW) to the 256x64, 256x128
  and 128x64 macros, whatever their size.

The script fails with exit 1 on a missing input, an unparsed line of the
instance table, the activity or the netlist, an instance that is in only one
of the table and the netlist, and a total or a power column that differs from
sign-off's report by more than 0.01 mW. ``make power-groups-fails`` refused
three bad inputs made from run 018's own files:

::

  FAIL instances.tsv line 121475: unparsed: FILLER_69_3192  FILLER_ASAP7_75t_L  0.0
  FAIL the groups add up to 119.808 mW (62.000 mW of it fixed macro figures), the report's total is 120.808 mW
  FAIL input missing: build/power_groups_bad/absent.v
