005 Placement with the line-level front end
===========================================

The S1 parse of run 003 is now the design's front end: S0 computes lane-local
facts (``hdp_beat_scan``), S1 runs the line-level parse by a parallel prefix
(``hdp_pass_scan`` inside ``hdp_lane_parse``), and the framing decision is
taken off the loop in ``hdp_framing``, four cycles after the framing pass. The
flow-state read takes the address of the next beat, with the saved-state write
forwarded into a waiting beat, so the input and read-address paths no longer
wait for the parse. The saved state grew from 112 to 120 bits.

=====================  ==============  ==============
figure                 run 002         this run
=====================  ==============  ==============
synthesis cells        105,561         100,949
registers              28,739          31,623
core (um)              291.6 x 194.4   293.76 x 194.4
placed cells           126,696         118,865
utilization            55.8%           55.5%
SLVT share             19.5%           13.5%
setup WNS at SS        -2,048 ps       -49.5 ps
setup TNS at SS        -2,700,762 ps   -8,749 ps
hold WNS               +21.5 ps        +26.6 ps
slew misses (pins)     45              23
=====================  ==============  ==============

The worst endpoints are all in the front end::

    u_front.u_parse.start            (63)   -49.5
    u_front.u_parse.tag_next          (3)   -45.9
    u_front.u_parse.age               (3)   -40.9
    u_front.u_parse.p3_give_buffer   (32)   -39.9
    u_front.u_parse.name_buffer     (175)   -37.5

The worst path is the S1 start-state loop: from the start register through the
pass-end select back into it, 35 cells deep. The goal of this stage, WNS at or
above -45 ps, is missed by 4.5 ps. Repair still keeps synthesis's threshold
choice, so the SLVT share (13.5%) leaves room under the 32% cap that the next
run can use on these paths.

The bench passes every run on this RTL, and the mutation run catches enough in
both draws (``signoff run --only design,bench,coverage,mutants``).
