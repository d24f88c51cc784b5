Run 007: first routed layouts and GDS
=====================================

We took the full design from placement to GDS for the first time, read each
layout with sign-off's timing checks, and changed the flow and one RTL module
from what they showed. The layouts are from commit 338f77b (first pass) and
commit 7d1fe4e (second pass) with the flow changes of this run, before they
were committed.

Clock tree of the first script
------------------------------

The clock tree script of the previous runs hung each SRAM clock pin on the
leaf net of its nearest flip-flop. On the placement of run 006 the four
name-store SRAMs ended on one leaf net driven by a BUFx4:

::

  611.66 source latency u_name_store.gen_macro[0].u_store.u_macro/clk ^
 -348.42 target latency u_name_store.gen_macro[0].u_store.rdata[103]$_DFF_P_/CLK ^

Hold repair then inserted 22,698 buffers, and setup missed by 54.8 ps at the
clock gate of S0, whose clock arrived 124 ps before its registers' and whose
enable setup is 88 ps.

First pass: the layout tool's sign-off aim
------------------------------------------

The first pass timed every stage with the layout tool's aim at sign-off, which
counts crosstalk from neighbouring wires. Placement read -199 ps and the clock
tree stage -282 ps. The routed layout then read quite differently in three
timers:

==========================================  ===========  ========================
reading of the same routed layout           SS setup     clock arrival at the
                                            WNS (ps)     S1 loop registers (ps)
==========================================  ===========  ========================
layout tool with the crosstalk aim          -280.6       n/a
layout tool, own extraction, no aim         -51.9        213
sign-off (``signoff run --only slack``)     -106.5       340
==========================================  ===========  ========================

Sign-off times with OpenROAD on an extraction that includes the kit's via
resistance, which the layout tool's extraction leaves out. That puts about
127 ps more on every clock path. Sign-off does not count crosstalk, so we
dropped the aim. Repairs now aim 50 ps past the period instead, which covers
the 40 to 55 ps by which sign-off read the S1 loop slower.

The worst sign-off path was a defect of the new clock-tree script, not slow
logic:

::

  Endpoint: u_dict.gen_bank[4].u_bank.u_macro (rising edge-triggered flip-flop clocked by core_clk)
  ...  1.1711 ^ u_regs.gen_name[4].u_gate.u_cell/GCLK (ICGx4DC_ASAP7_75t_L)
  ...  1.2243 ^ clkbuf_sram_4/Y (BUFx4_ASAP7_75t_SL)
  ...  -0.1065   slack (VIOLATED)

Each SRAM clock pin had been hung on the nearest leaf buffer, and four of those
leaves lay behind register clock gates. The netlist reset check showed what that
does: the flow-state macro never took its initial writes, ``beat_state`` went
unknown from 335 ns on, and no record left the block. The script now looks only
at leaves reached through buffers alone. Each SRAM gets a BUFx12 placed beside
that leaf buffer and fed from the same net.

The hold margin of 10 ps gave 26,588 hold buffers at the clock tree stage, on
18,632 endpoints, most of them scan inputs. With the margin at 3 ps, on top of
the constraints' 5 ps of uncertainty, the count fell to 9,608.

S1 loop in the RTL
------------------

The S1 start-state loop ran through the four levels of the lane-state prefix,
since the table of the first LF of a pass depends on the start state. That
table is now left out of the prefix and applied to the start state alone. Each
later lane looks up its state after that LF, so the start state enters after
the prefix (``hdp_pass_scan``). A SAT miter of the old and new module proved
them equal, and the bench passes every run. Placement slack of the loop went
from -38.3 ps to -16.6 ps, this time with repairs aiming 50 ps past the period.

Clock tree
----------

The tree of BUFx4 to BUFx12 buffers had an insertion delay of 323 to 350 ps by
the builder's own estimate, with no room under the 350 ps target. We tried two
trees on the same placement:

==============================================  ================  =============  ===========
tree                                            latency (ps)      setup WNS      hold buffers
==============================================  ================  =============  ===========
BUFx4 to BUFx12 SLVT, clock gates copied        323.6 to 350.3    -11.1          9,608
BUFx8 to BUFx24 SLVT, clock gates copied        296.2 to 326.6    -44.1          9,294
BUFx8 to BUFx24 SLVT, no copies                 291.9 to 317.0    -23.6          11,586
==============================================  ================  =============  ===========

We kept the last one. Latencies are the tree builder's estimates, and WNS is
the layout tool's reading after the clock tree stage's repair.

Second pass
-----------

The second pass (commit 7d1fe4e) reached GDS with 140,934 cells.
``signoff run --only timing`` read:

::

  func SS  worst max -0.000611  worst min 0.013533
  func FF  worst max  0.192301
  -0.0006 u_front.u_parse.p2_end_start[65]$_DFF_P_
   0.0005 u_front.u_parse.start[67]$_DFF_P_

The project's own clock-tree check read an insertion delay of 332.8 ps and a
skew of 48.8 ps at SS. The clock slew missed at the inputs of the 14 SRAM clock
buffers (123.7 ps at SS), because the buffers stood at the SRAM pins, up to
33 um from the net that fed them. They now stand beside their leaf buffer.
Hold buffers took 4.3% of the cell area and SLVT cells were 15.5% of the
cells.

What was not checked
--------------------

The trees were compared on one placement and one draw each. The tree builder's
latency estimate and sign-off's reading of the second pass differ by about
15 ps. We did not measure how far apart they are on other trees.
