Run 029: B1, a metal-only ECO on B0
===================================

B1 takes the both-fields framing rule and revision 1 onto B0's routed layout
of run 028 in metal alone (``make b1-layout``, ``eco/b1_eco.tcl``, 4 threads,
127 s). The script reads B0's database with the extraction of
``flow/extract.tcl``, maps the patch onto one spare cluster, moves revision
bit 0's reader, routes the changed nets and checks the result before it
writes B1.

The patch
---------

The phase register's bit 2 (``u_front.u_framing.second_phase[2]``) takes
``D(B0) | (first_valid & first_te_seen & first_cl_seen & !first_chunk)``.
OPAQUE and CHUNK_SIZE differ only in that bit, and with Transfer-Encoding
present and its last token not ``chunked`` the bit is already 1, so this is
the patched RTL's rule. The scan flip-flops give QN only, so the terms come
from the QN nets and the valid bit through the cluster's inverter. The
nearest unused cluster, ``spare_c06_r03``, stands 8.1 um from the register::

  spare_gate spare_c06_r03_nor2x1 NOR2x1_ASAP7_75t_L both
  spare_gate spare_c06_r03_and2x2 AND2x2_ASAP7_75t_L body
  spare_gate spare_c06_r03_invx1 INVx1_ASAP7_75t_L valid
  spare_gate spare_c06_r03_ao22x1 AO22x1_ASAP7_75t_L phase_d
  revision_bit0_readers_moved 1

The AO22 takes the old D net on both inputs of its second AND term. The
revision bit's reader (an AO32 input of the ``CONFIG`` read) moves from the
tie-low cell's net to the tie-high cell's beside it.

Routing
-------

Twelve nets changed: the four QN nets that gained a spare input, the old D
net, four new nets between the spare gates and the register, the cluster's
tie net, and the two revision tie nets. Only they lost their wires. The
router routed them in one pass with no violation, and the comparison of
B0's and B1's DEF (``scripts/eco_wires.py``) found every one of 246,195
cells (fill included), every pin, the supply nets and every other net's wires
unchanged::

  nets_rerouted 12
  layers_changed M1 V1 M2 V2 M3 V3 M4 V4 M5

``make b1-wires-fails`` must see the comparison refuse a B1 DEF with one
wire of another net moved by a track.

Timing
------

=========================================  ==========  ==========
figure, on sign-off's extraction           B0          B1
=========================================  ==========  ==========
setup WNS at SS, functional                +14.81 ps   +14.79 ps
hold WNS at FF, 10 ps, functional          +4.90 ps    +4.90 ps
hold WNS at FF, 10 ps, shift               +4.90 ps    +4.90 ps
pins over 90 ps (func, shift, enables)     0, 0, 0     0, 0, 0
worst slew on the changed nets             n/a         64.0 ps
=========================================  ==========  ==========

The patched path starts at first-stage registers with a whole cycle to the
phase register, so the four gates cost setup nothing that the worst ends see.
The ECO stops with a ``MISS`` line and writes no B1 where setup, hold or
transition would miss or where the comparison finds a change outside the
patch.

Sign-off
--------

A whole sign-off of B1 beside B0's was stopped by the out-of-memory killer
(run 028 says why). Its parts were run on their own:

* The record's checks (``--only
  design,bench,size,placement,routing,power,slack,exceptions --record``)
  passed: the bench 16 of 16 on the B1 netlist with B1's cases, setup
  +16.9 ps at SS, hold +4.9 ps at FF with 10 ps, power 82.0 mW (estimate).
* ``frozen``, ``lvs``, ``crossings``, ``structure`` and ``grid`` passed in the
  stopped run, ``rtl`` and ``gatesim`` in a run of their own.
* ``equiv`` against B1's RTL synthesized on its own failed as undecided::

    error registers: 10 of 26496 registers' next states are undecided: u_front.item_data[26], u_front.item_data[45], ...

  None of them is near the patch. Synthesis, run apart on B1's RTL, had
  built the value path otherwise than for A0 (82,496 cells against 84,067),
  and the prover could not match the two forms of these registers' logic.
  B1's synthesis now follows A0's choices (all 149 operators as A0 built
  them; 82,750 cells), and on it ``equiv`` passed, 6 of 6 items, in 104 s.
  The size figure of the record was written again for that netlist.

The project's own checks on B1 passed: scan shift through all 16 chains,
reset from unknown on B1's RTL and netlist, the clock tree figures (the
same tree as B0's) and transition at every corner in both modes.
