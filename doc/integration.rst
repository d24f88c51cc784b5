Gallery-HDP integration notes
=============================

Gallery-HDP is delivered as one hardened block, ``gallery_hdp``, in three
revisions. A0 is the block as closed. B0 is A0 with a hold and transition ECO
for the revised aging guidance (10 ps hold uncertainty, 90 ps maximum data
transition); it keeps A0's outline, pins, clock tree and SRAMs. B1 is B0 with
one framing rule changed in metal alone. All three have the ports, registers
and behaviour of the Gallery-HDP interface, but for that rule and the revision
field. Figures are from the release 1.2 layouts (A0 of run 027, B0 of run 028,
B1 of run 029, with the revision field and spare cells) unless a row names
another run. The outline and the pins are those of release 1.0, unchanged.
Every figure on a path through an SRAM rests on the typical-only SRAM views
and is an estimate.

Revisions
---------

Software tells the revisions apart by the revision field of ``CONFIG`` (bits
7:4). Each bit comes from a tie cell, and a tie cell of the other value stands
beside it, so a later metal change can set any bit.

.. list-table::
   :header-rows: 1
   :widths: 8 26 8 32 26

   * - revision
     - both Content-Length and Transfer-Encoding
     - revision field
     - differs from the one before
     - masks changed
   * - A0
     - the chunked rule wins, Content-Length is ignored
     - 0
     - release 1.2's base: spare cells and the revision field
     - all
   * - B0
     - as A0
     - 0
     - hold and transition repair: cells added, resized and moved
     - base and metal
   * - B1
     - the flow goes OPAQUE (counted in ``OPAQUE_EVENTS``)
     - 1
     - framing rule and revision bit 0, on one spare cluster and a tie cell,
       12 nets routed again
     - M1 to M5 wires and V1 to V4 vias; no cell, fill, clock or supply
       change

B1's rule follows RFC 9112 (section 6.1 treats such a request as an error,
section 11.2 names the pair as the means of request smuggling). B1 has one
limit that the parent must cover: a framing name with whitespace before its
colon (``Transfer-Encoding : chunked``) is an unknown name in every revision,
so B1 follows a ``Content-Length`` that comes with it and makes no OPAQUE
event, while a receiver that strips the whitespace reads both fields. RFC 9112
section 5.1 requires such a request to be rejected with status 400, and the
parent must do so ahead of the block. The name match sits on a loop that a
metal change can't reach, so this is left to the next base revision.

Each base holds 155 clusters of spare gates on a 17.28 um grid (inverters, a
buffer, NAND2, NOR2, AND2, OR2, AOI21, OAI21, XOR2 and AO22, all x1) for
further metal-only changes; B1 uses one of them.

Responses framed by their request
---------------------------------

The block frames a response by its own bytes alone, as the specification's
Framing section gives. RFC 9112 section 6.3 frames two more kinds of
response by the request they answer, which travels the other way on the
connection and which the block does not see:

- A response to HEAD has no body, whatever its fields. The block takes its
  Content-Length for a body and skips that many bytes of the responses after
  it, and a HEAD response without the fields makes the flow OPAQUE.
- A 2xx response to CONNECT turns the connection into a tunnel after its
  header end. Without the fields the flow goes OPAQUE, as it should, but
  with a Content-Length or Transfer-Encoding the block parses the tunnel's
  bytes as HTTP.

The parent sees the requests and must cover both. After a HEAD response it
can end the segment at the response's header end, write the flow's ID to
``FLOW_CLEAR`` and hold the flow's next segment until the write is
acknowledged, so that the next segment starts from the reset state. After a
2xx response to CONNECT it must send no more of that direction to the block.

Outline and pins
----------------

==============  ===================================================
die             280.80 x 187.92 um, origin at the south-west corner
core            276.48 x 183.60 um, 2.16 um inside the die
routing layers  M1 to M7 for signals and clocks
supply layers   M8 and M9, the block's supply pins on M9
==============  ===================================================

Signal pins are on M4 on the west and east edges and on M5 on the south edge.
No pin is on the north edge. Places are the pin centres in run 018. The
outline and every pin are fixed at these places for later layouts:
``flow/pin_places.tcl`` gives each pin's layer, centre and size, and
``make handoff`` fails on a LEF abstract that differs from it or from the die.
The supply pins are compared as well (see Power).

====================================  =====  =====  ===================
ports                                 edge   layer  place (um)
====================================  =====  =====  ===================
``core_clk``                          south  M5     x = 3.2
``core_rst_n``                        west   M4     y = 75.5
``s_axis_tdata``, ``s_axis_tkeep``    west   M4     y = 47.2 to 67.3
``s_axis_tid``, ``s_axis_tlast``      west   M4     y = 82.3 to 87.3
``s_axis_tvalid``, ``s_axis_tready``  west   M4     y = 87.2 to 87.4
``m_rec_*``                           east   M4     y = 78.0 to 97.4
``m_val_*``                           east   M4     y = 20.1 to 114.7
``reg_*``, ``reg_clk``                south  M5     x = 132.2 to 140.4
``scan_en``, ``scan_mode``            south  M5     x = 154.2 and 140.5
``scan_out``                          south  M5     x = 159.4 to 163.1
``scan_in``                           south  M5     x = 275.5 to 277.5
====================================  =====  =====  ===================

Clocks
------

``core_clk`` (909 ps) enters at the south-west corner and ``reg_clk`` (5 ns)
on the south edge. Each drives its own tree inside the block. The parent
balances its clock to the block's insertion delay, from the port to the
register and SRAM clock pins at their active edge (the project's extraction of
the routed layout, with the kit's via resistance):

========  ======  ========  ========  ========
clock     corner  earliest  mean      latest
========  ======  ========  ========  ========
core_clk  SS      284.4 ps  305.6 ps  324.0 ps
core_clk  TT      223.2 ps  240.1 ps  254.2 ps
core_clk  FF      189.7 ps  205.6 ps  218.6 ps
reg_clk   SS      95.8 ps   96.5 ps   99.2 ps
reg_clk   TT      75.1 ps   75.7 ps   77.7 ps
reg_clk   FF      64.0 ps   64.7 ps   66.1 ps
========  ======  ========  ========  ========

These are late arrivals with the constraints' derates over every register and
SRAM clock pin (``make clock-tree-check`` on run 020's layout, which equals run
023's). The mean of early and late arrival, which the hand-off constraints
use, is 283.7 ps at SS, 223.5 ps at TT and 191.7 ps at FF for ``core_clk``.

The earliest ``core_clk`` sink is an output register of the record unit; the
latest is a read data register of dictionary bank 3. Each SRAM clock pin is
clocked through a clock gate of its own beside the pin, between 293 and 313 ps
at SS, and only in the cycles that access the macro. The two
clocks are asynchronous. Every crossing enters a two-flop synchronizer or a
register held stable by a synchronized handshake, and the constraints bound
each crossing to one period of the capturing clock, so the parent needs no
relation between them. In scan shift both clocks run at 100 MHz.

Port budgets
------------

The constraints time the ports against the mean arrival of the block's own
clock at its registers, so the outside delays below are those of the parent's
registers on a clock balanced to that mean.

The hand-off constraints are plain SDC, which a timing tool reads alone with
the netlist and SPEF of the same revision. Their port delays count from the
clock pin of one register of each clock (``-reference_pin``), the register
whose clock arrives nearest that mean at SS, TT and FF. The comments above the
port delays name the register, its distance from the mean and the mean at
each corner. The reference register exists only in the netlist views.
Against the block's clock port instead, as with the Liberty model alone, each
outside delay counts from that corner's mean arrival. The shift constraints
take the same registers, since the tree's delays do not depend on the mode.

``make handoff`` writes the files from the routed layout and refuses one that
sources a file or holds a command outside SDC. It also times the functional
mode under both the hand-off and the project's own constraints, and fails
where the slack differs by more than the two reference registers' arrivals do.

======================================  ============  ==========  =======
ports                                   clock         outside     inside
======================================  ============  ==========  =======
``s_axis_*`` in, ``s_axis_tready`` out  ``core_clk``  364 ps      545 ps
``m_rec_*``, ``m_val_*`` out,           ``core_clk``  455 ps      454 ps
``m_rec_tready``, ``m_val_tready`` in
``core_rst_n``                          ``core_clk``  364 ps      545 ps
``reg_*``, ``reg_rst_n``                ``reg_clk``   2.0 ns      3.0 ns
``scan_in[15]``, ``scan_out[15]``       ``reg_clk``   2.0 ns      3.0 ns
other ``scan_*`` ports                  ``core_clk``  364 ps in,  545 ps,
                                                      455 ps out  454 ps
======================================  ============  ==========  =======

Every input is driven by a ``BUFx2`` and every output drives 4 fF in the
block's constraints. The minimum outside delay is 0 on every port. In shift
mode every port has 3.0 ns outside its 10 ns clock.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins.
Each is synchronized inside the block by two flip-flops of its own clock. They
can be asserted and released in any order, alone or together, and each must
stay low for at least 4 cycles of ``core_clk`` and 4 cycles of ``reg_clk``. After
``core_rst_n`` rises the block clears its flow states and dictionary in 256
cycles of ``core_clk``, and ``s_axis_tready`` rises at the 259th rising edge of
``core_clk`` after ``core_rst_n`` rises. A reset of one domain alone leaves the
other running, as the specification's Resets section states.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The master holds
``reg_we``, ``reg_addr`` and ``reg_wdata`` with ``reg_req`` high until
``reg_ack`` rises, then lowers ``reg_req``, and the block lowers ``reg_ack``.
``reg_rdata`` and ``reg_err`` are valid while ``reg_ack`` is high. A request
that reaches the core crosses two synchronizers each way. The master must
lower ``reg_req`` while ``reg_rst_n`` is low, or the request is carried out
again after the register reset. A read that meets a core reset can complete
with ``reg_err`` set, even one that the core answered just before the reset,
so the master reads again once ``STATUS`` bit 0 is 1.

Scan
----

All flip-flops are scan flip-flops (the kit's ``SDFH`` cells) in 16 chains.
``scan_en`` selects shift and ``scan_mode`` opens the clock gates and holds the
synchronized resets off. Both are 0 in functional mode. Each chain shifts on
its own clock at 100 MHz. Data inverts along a chain, since the scan cells have
only a QN output.

=======  ============  ===================
chain    clock         length (flip-flops)
=======  ============  ===================
0 to 14  ``core_clk``  1,759 or 1,760
15       ``reg_clk``   92
=======  ============  ===================

Timing in shift mode
~~~~~~~~~~~~~~~~~~~~

The parent times shift mode with ``scan_en`` and ``scan_mode`` held at 1, as
the shift constraints do. Either of two sets of views serves:

- the shift-mode Liberty models, ``gallery_hdp_shift_SS.lib`` and
  ``gallery_hdp_shift_FF.lib``, with the parent's own shift constraints. They
  hold the setup and hold checks of the chain inputs and the clock-to-output
  arcs of the chain outputs on each chain's clock, and the other ports' arcs
  as shift mode times them. They are valid only with both enables at 1 and
  have no arcs on ``scan_en`` or ``scan_mode``.
- the netlist, SPEF and ``gallery_hdp_shift.sdc``, with clock gate views whose
  clock arc passes both edges while the gate is open.

The second needs care in OpenROAD. In the kit's clock gate views (``ICG``
cells) the clock-to-output arcs under a ``when`` condition carry only the
falling edge, and OpenROAD's timer drops a gate's unconditional arc once case
analysis makes one of those conditions true, as ``scan_mode`` at 1 does. No
rising edge then reaches the 243 gates' registers and SRAMs, and most
registers go untimed while ``check_setup`` still counts them as clocked. On
A0 and on B0, with the kit's own views, 23,227 of the 26,492 registers and
macros have no timed check and 7,384 endpoints are timed; with the
conditional clock arcs removed every one is timed, on 53,445 endpoints (run
026). Shift setup at SS then has 6.5 ns to spare, and hold at FF is the
functional mode's (+9.1 ps in A0, +4.1 ps in B0). ``make handoff`` writes
such a copy of the kit's sequential views from the kit
(``scripts/icg_liberty.py``), times shift mode against it and fails if a
register is left untimed. The router's timer keeps the unconditional arc, and
the shift models that it writes are the same with either set of views.

Power
-----

The block has one supply pair, VDD and VSS, at 0.63 V at SS (0.7 V at TT).
Its grid ends in M9 straps 1.6 um wide at a 5.4 um pitch a rail, vertical,
across the core, under M8 straps of the same size; the parent joins the M9
straps from its bumps. The straps are the abstract's supply pins:

====  =======  =====================================  =================
pin   straps   centres (um)                           extent in y (um)
====  =======  =====================================  =================
VDD   52       x = 3.16 + 5.4 k, k = 0 to 51          2.151 to 185.769
VSS   51       x = 5.86 + 5.4 k, k = 0 to 50          2.151 to 185.769
====  =======  =====================================  =================

These follow from the grid settings in ``flow/power.tcl`` and the core in
``flow/config.tcl``: the pitch is 20 rows of 0.27 um, the first VDD strap is
centred 1.0 um inside the core's west edge and each VSS strap half a pitch
east of a VDD strap, and the straps end 9 nm beyond the core, over the outer
half of the edge rails. ``make handoff`` derives the straps from those
settings and fails on an abstract that misses one, moves one or adds one.

The IR-drop figures assume one bump a rail every 43.2 um on a square lattice
centred on the die, the VSS lattice half a pitch from the VDD one in x and y
(28 points a rail on this die).

=====================  ===================  =======================
figure                 value                source
=====================  ===================  =======================
power at TT, workload  82.0 mW (estimate)   sign-off power, run 023
static IR drop, VDD    1.09% (7.6 mV)       sign-off ir, run 023
static IR drop, VSS    1.56% (10.9 mV)      sign-off ir, run 023
=====================  ===================  =======================

The drop is the block's own, with ideal supplies at the bump points. The
parent's drop down to those points adds to it, so the parent's share of the
3% budget is what the block leaves (about 1.4% on VSS). The worst VDD point
is a clock buffer east of the die's centre, and the worst VSS point the
flow-state macro in the north-west corner, whose read clock runs every cycle.
The SRAM powers are the specification's estimates (4, 7 and 2 mW a macro).

SRAM views
----------

The 13 SRAMs (eight 256x64 dictionary banks, four 256x128 name-store macros
and one 128x64 two-port flow-state macro) have typical-corner views only. The
block's constraints derate their cell delays by 10% either way at every
corner. Every figure on a path through an SRAM, the block's timing views
included, is therefore an estimate.

Hand-off views
--------------

``make handoff`` writes the views of the three revisions under
``build/handoff/a0``, ``build/handoff/b0`` and ``build/handoff/b1`` and reads
each one back before it passes. Their abstracts are the same: outline, signal
pins and M9 supply straps.

========================  ===================================================
view                      file
========================  ===================================================
routed database           ``gallery_hdp.odb``
DEF                       ``gallery_hdp.def``
GDS                       ``gallery_hdp.gds``
LEF abstract              ``gallery_hdp.lef``
Liberty model, SS and FF  ``gallery_hdp_SS.lib``, ``gallery_hdp_FF.lib``
shift-mode Liberty model  ``gallery_hdp_shift_SS.lib``,
                          ``gallery_hdp_shift_FF.lib``
netlist                   ``gallery_hdp.v`` (no taps or fillers),
                          ``gallery_hdp_physical.v`` (every cell)
SPEF                      ``gallery_hdp_SS.spef``, ``gallery_hdp_TT.spef``,
                          ``gallery_hdp_FF.spef``
constraints (plain SDC)   ``gallery_hdp_func.sdc``, ``gallery_hdp_shift.sdc``
B0 ECO (B0 only)          ``b0_eco.tcl``, its constraint patches and
                          ``b0_eco.txt`` (instances touched)
B1 ECO (B1 only)          ``b1_eco.tcl``, the RTL and constraint patches,
                          ``b1_eco.txt`` (spare gates used, nets rerouted,
                          timing before and after) and ``b1_wires.txt``
========================  ===================================================

The kit has one set of extraction rules, so the three SPEF files hold the same
parasitics. Each Liberty model is written from its mode's hand-off
constraints without their driving cell, one corner a session. The read-back
requires every chain port of a shift model to have its setup and hold checks
or its clock-to-output arc on the chain's clock.

Open items
----------

- A0, B0 and B1 of release 1.3 give ``SIGNOFF PASS`` with the release bars
  from a clean checkout (run 033), with the figures recorded in run 032. The
  block's pending list is empty. Setup at SS has 10.9 ps to spare in A0, 10.9 ps in B0 and
  10.9 ps in B1.
- With ``SLOTS`` = 3, a run of passes of two record transfers, one a cycle,
  misses the record bound: each pass leaves one cycle later than the one
  before, so the fourth of four such passes is three cycles past it. The
  specification's Latency section gives the rule. The product is built with ``SLOTS`` = 1 and
  meets the bound on every record.
- A response to HEAD and a 2xx response to CONNECT are framed by their own
  bytes (Responses framed by their request, above).
- B1's limit: a framing name with whitespace before its colon is unknown in
  every revision (Revisions, above); the parent must reject such requests.
- The SRAM views are typical only (above).
