006 SLVT on the paths that still fail at placement
==================================================

Run 005 missed the placement goal (WNS at or above -45 ps) by 4.5 ps, with
SLVT at 13.5% of cells because placement repair kept synthesis's threshold
choice. Repair now runs a second setup pass that may swap cells to SLVT, only
while the SLVT share is under 20%, so that the clock tree and routing keep room
under the 32% cap.

=====================  ==============  ==============
figure                 run 005         this run
=====================  ==============  ==============
placed cells           118,865         122,020
utilization            55.5%           56.0%
SLVT share             13.5%           14.4%
setup WNS at SS        -49.5 ps        -38.3 ps
setup TNS at SS        -8,749 ps       -340.5 ps
failing endpoints      about 1,350     22
hold WNS               +26.6 ps        +27.1 ps
slew misses (pins)     23              36
=====================  ==============  ==============

What still fails::

    u_front.u_parse.start          (3)   -38.3
    u_front.u_parse.tag_next       (3)   -32.3
    u_front.u_parse.p2_end_start   (3)   -29.4
    u_front.u_parse.age            (3)   -23.5
    u_front.u_parse.name_buffer    (5)    -6.8

All of it is the S1 start-state loop and its immediate outputs, which the
next RTL change has to shorten. The slew misses grew with the extra buffers
and must be repaired before the clock tree.
