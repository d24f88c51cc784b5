Run 017: useful skew tried, then synthesis at higher effort closes setup
==========================================================================

Run 015 left setup at SS in ``func`` at -26.5 ps (sign-off), 441 ends, with
the worst on the S1 loop. This run first tried to pay the miss with clock skew
on the run-015 layout, and then built the frozen RTL (4eaf385, unchanged) again
with synthesis at higher effort. The second closed it. The tries ran at 4
threads on copies of the database; the chosen build ran in ``build/flow`` at 8
threads (commit 4ee2676), and its final DEF equals the one built at 4 threads.

Where the time goes
-------------------

The flow's final timing of run 015 (with the flow's extraction) lists 772
failing ends. A few registers launch most of them (``p2_lf[0]``: 207 ends,
``p2_start_sub[1]``: 128, ``p2_lf[2]``: 107, ``p2_parsed[1]``: 96,
``beat_scan[239]``: 89), and their own inputs have 560 to 720 ps of slack. Of
the capturing registers, most (``name_buffer``, ``digit_buffer``,
``p3_give_buffer``, ``start``, ``age``, ``decided``) have 250 ps and more of
setup slack on the paths they launch. The skew is mostly on-chip variation on
the branches below the split at the second tree level: on the worst path the
launch clock reaches ``beat_scan[239]`` at 312.9 ps (late) and the capture
clock reaches ``age[1]`` at 268.6 ps (early), where the late arrival at
``age[1]`` is 314.7 ps. The insertion target leaves about 15 ps above the
latest arrival (335.2 ps).

Useful skew
-----------

On the run-015 placement, from the clock tree stage on (figures are the
flow's, at the tree stage unless said):

=====================================================  ==================  =====================
change                                                 tree WNS, TNS (ps)  final WNS, TNS (ps)
=====================================================  ==================  =====================
none (run 015)                                         -46.4, -13,625      -37.2, -10,465
a. builder's skew repair after the port budgets,        -42.6, -13,092      not routed
   40 ps to spend, all skew within 70 ps
b. the same without the bound on all skew               -47.9, -13,072      not routed
c. delay buffer ahead of the clock pins of failing      -52.3, -9,296       -47.8, -9,653
   ends with room (59 buffers, 572 registers)
d. launching registers clocked a tree level earlier     -55.0 (before       not carried on
   (17 registers)                                       repair)
=====================================================  ==================  =====================

The tree builder's own useful-skew option does nothing on this design: it
declines skew on purpose while hold at the clock gates is not checked, also
with the ports unconstrained and with clock-gating checks set. Its repair of a
standing tree (a, b) gains at most 4 ps. Delay buffers by hand (c) cut the
failing total by a third at the tree but made the worst end worse: the ends
that they delay were read before repair, and the repair and routing found new
worst ends on registers that they did not delay (``p2_parsed[0]`` to
``p3_give_buffer`` and ``digit_buffer``). Moving launching registers up a level
(d) loaded the upper nets, and clocked the registers beside them later (the
worst launch went to 342.5 ps). None of these is kept; the script stays out of
the repository.

Synthesis effort
----------------

Synthesis itself warned that the clock was missed by 3.5% by its estimate of
the layout, and pointed at its higher efforts. Both were built and taken to
the routed layout with the flow unchanged:

=======================  ==============  =================  =============
figure                   default (015)   high               highest
=======================  ==============  =================  =============
synthesis time           not timed       2 min 49 s         9 min 43 s
cells after synthesis    85,615          82,637             81,971
synthesis estimate       32 ps short     1 ps to spare      0 ps to spare
placement WNS, TNS (ps)  -11.6, -296     -8.7, -95          -6.7, -10
tree WNS, TNS            -46.4, -13,625  -1.9, -4           +2.6, 0
global route WNS, TNS    -45.1, -19,141  -18.4, -1,957      -13.8, -346
final WNS, TNS (flow)    -37.2, -10,465  -8.2, -126         -4.1, -39
final hold WNS (flow)    +4.9            not read           +10.8
cells, routed            111,371         105,297            106,215
cell area, routed        18,104 um2      17,642 um2         17,799 um2
SLVT share               15.9%           13.5%              13.6%
sign-off setup at SS     -26.5 ps        -0.007 ps (1 end)  +4.0 ps
sign-off hold at FF      +4.3 ps         +10.1 ps           +9.1 ps
=======================  ==============  =================  =============

Sign-off figures of the two new builds are from ``--only slack`` runs. The
highest effort also builds at the two efforts below and keeps the best; it
leaves fewer cells, less area and fewer SLVT cells than the default. The
equivalence check proved its stitched netlist equal to the RTL in 1 min 41 s.
Synthesis now runs at the highest effort (commit 4ee2676). The miss of run 015
is closed by synthesis, not by the flow; the S1 loop is still the deepest
logic, with 4 ps to spare at sign-off.

Outline
-------

The floorplan sizes the core from the netlist at 53% starting utilization.
The new netlist gives a die of 280.80 x 187.92 um (52,768 um2), 1.9% under
the freeze's 282.96 x 190.08 um and well under the specification's ceiling of
59,235 um2. A build that kept the freeze's core (278.64 x 185.76 um) with the
same netlist read -44.8 ps at the tree and -28.8 ps at the final stage (flow):
its tree spread the register arrivals over 262.6 to 319.6 ps (57.0 ps), where
the smaller die's spread over 257.1 to 302.0 ps (44.9 ps), and the S1 loop
(``parse_from`` to ``start``, both on ungated leaves) lost the difference. The
outline therefore follows the netlist, as the floorplan script was written,
and the hand-off gives the new one. The 4 ps of setup slack rest on this tree;
a change that moves placement can lose them again.

B0 on this layout
-----------------

``make b0`` on this A0 touched 349 instances (130 added, 182 resized, 37
moved; 0.33% of 106,228), all for transition: hold with 10 ps of uncertainty
needed no repair. Sign-off's ``--only slack,electrical`` run of this B0 passes
both: setup at SS +2.8 ps, hold +4.1 ps, every data pin under 90 ps. The ECO
reads its own result on the router's extraction (-5.3 ps setup), which is not
sign-off's.

What was not checked
--------------------

The useful-skew tries were read at the flow's timing, not at sign-off. The high
effort's hold at the flow's final stage was not read. Figures on paths through
the SRAMs rest on their typical-only views and are estimates.
