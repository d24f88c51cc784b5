002 First placement
===================

The flow from the RTL of commit 46cb00a through floorplan, scan swap, global
placement, chain stitching, repair and detailed placement, on the scripts of
commit 865db1a. It takes under two minutes at 8 threads.

=====================  ===================
figure                 value
=====================  ===================
placed cells           126,696
cell area (um2)        20,110
utilization            55.8%
SLVT share of cells    19.5%
setup WNS at SS        -2,048 ps
setup TNS at SS        -2,700,762 ps
hold WNS               +21.5 ps
scan chains            15 of about 1,909 flip-flops on ``core_clk``, 1 of 92 on ``reg_clk``
=====================  ===================

The worst endpoints by register group::

    u_front.u_align.remaining            -2048
    u_front.u_align.p2_lane    (552)     -1975
    u_front.u_align.framing_age          -1880
    u_front.u_state.u_rows.u_macro       -1858
    u_front.s0_data            (128)     -1784
    u_front.skid_data          (256)     -1748
    u_front.s_axis_tready                -1733

All of them are on the S1 parse or fed by it: the worst path runs through about
120 cells of the lane-by-lane loop, and the input skid buffer, ``tready`` and
the flow-state read address wait for its decision whether the beat is done.
The next paths outside the front end are the Content-Length conversion (about
-700 ps) and the hash combine (about -300 ps).

The placement is legal, the floorplan check passes all its items, and early
sign-off passes in both modes. 45 nets are over the 120 ps slew limit after
repair. Timing is far from the 45 ps goal, so no later stage was judged.

Fix that followed: a new S1 parse (run 003), with the input and read-address
paths taken off the loop.
