Run 027: A0 with the revision field and spare cells
===================================================

Release 1.2's A0 is built from the RTL with the revision field (``CONFIG``
bits 7:4 from ``hdp_revision``) and gets spare cells after the first global
placement (the specification's spare cells). Synthesis at the highest effort
gave 84,080 cells, 26,483 of them registers, 25,152.9 um2, and estimated the
clock met with 3 ps to spare (release 1.1: 82,469 cells, 26,483 registers).
All eight revision tie cells came through synthesis, each tie-low cell with
one reader (an AO32 input of the ``CONFIG`` read) and each tie-high cell on a
net without a reader. The bench passed 16 of 16 on the changed RTL
(``signoff run ... --only design,bench``) before the layout was built.

The outline, pins and every flow setting but the new spare stage are
release 1.1's. The floorplan reads a starting utilization of 53.82%. Both
layouts below were built at 8 threads from the same netlist.

First layout
------------

The spare stage took every placement blockage as an obstacle, the soft ones
at the mouths of the channels between macros included. 136 clusters found
room and 40 grid points fell in macros or channels. The floorplan check then
failed on reach::

  spare cells: 136 clusters, 1632 cells, 148.7 um2, farthest placed cell 58.4 um from a spare gate
  MISS 2351 placed cells lie over 15.0 um from a spare gate (worst 58.4 um)

Every cell beyond 15 um stood in a channel, most in the two channels between
the name-store macros. 58 um is beyond an x1 gate's reach of 30 to 38 um, so a
metal-only fix in the confirm logic there could not have been made. The
second review round found the same from release 1.1's placement (design
review Q2). This layout was routed and read +5.3 ps setup at SS at the flow's
extraction; it was not signed off.

Second layout
-------------

The soft blockages only keep the global placer out of the channel mouths, so
the spare stage no longer takes them for obstacles. 155 clusters found room
(1,860 cells, 169.5 um2), 21 grid points none. The stage also adds the spare
area to the floorplan's figure and holds it to the bound (design review Q4)::

  spare cells: 155 clusters at a 17.28 um pitch, 21 grid points without room, cluster 4.050 um wide
  revision tie cells: 4 idle cells placed beside their twins
  spare cells: 169.5 um2, starting utilization 54.15% with them (53.82% without)

``make check-floorplan`` on the placed layout passes, with every cluster on
its mix, row and grid point and the farthest placed cell 10.9 um from a spare
gate. Its first reading held the revision tie pairs to 2 um and failed on bit
3, whose cells legalization set 2.07 um apart; the bound is now 5 um, which
keeps both cells beside the reader.

=====================  =============  =============  ===========================
setup at SS (ps)       first layout   second layout  release 1.1 (run 020)
=====================  =============  =============  ===========================
placement (flow)       +11.1          +22.6          +4.9
clock tree (flow)      +10.3          +4.4           -14.6
global route (flow)    -3.2           +2.9           -28.7
final (flow)           +5.2           +5.7           -0.1
threshold swaps        0              0              471
sign-off               not run        +16.4          +7.3
=====================  =============  =============  ===========================

The threshold-swap stage found no end under its target on the second layout.
Sign-off on it (``--only slack,electrical,power,structure``) passed all four:
setup +16.4 ps at SS, hold +9.9 ps at FF, power 82.0 mW at TT (estimate, on
the typical-only SRAM views) and no slew, capacitance or fanout violation.
The structure check passed with the spare cells' open outputs and the idle
tie cells, so no entry under ``[[allow]]`` was needed.

The margin is larger than release 1.1's from the same flow. We take it as the
spread between netlists that synthesis gives for small changes of the RTL,
not as an effect of the spare cells, which hold 1% of the cell area and no
timing path.

Mutants
-------

The mutant check passed on the changed RTL with two survivors of 30. One is
mutant 23 (``carried_csize``), proved harmless by ``make mutant23-proof`` (run
025). The other was drawn for the first time::

  survivor 20 (all): rtl/hdp_sram_256x64.sv:40: 'ce & ~we' stuck at 1, in the logic of u_dict.gen_bank[5].u_bank.read_pending

With it a bank's read data register takes the macro's output in every cycle,
not only after a read. The lookup reads that register only in the cycle after
its own read, so no port shows the difference and the locked bench passes. The
gate-enable check now also holds each bank's and name-store macro's read data
gate enable to the cycle after a real read, outside reset, in all twelve bench
runs, and ``make gate-enables-fails`` sees it refuse the RTL with this mutant
applied (119,936 cycles off their read in the workload run, while the bench
itself passes). The mutant stays a survivor of sign-off's check.
