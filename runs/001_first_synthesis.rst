001 First synthesis
===================

The first synthesis of the whole design at SS, 909 ps, LVT and SLVT cells,
with registers kept by name and the RTL's clock gates kept. It was run to count
the design against the plan's estimate and to size the floorplan.

================================  ============  ===============
figure                            plan          first synthesis
================================  ============  ===============
cells                             about 50,000  105,561
registers                         about 11,000  28,739
cell and macro area (um2)         about 18,900  27,732
================================  ============  ===============

The register count is 2.6 times the plan's. The largest groups are the value
FIFO and the value delay line (about 9,500 flip-flops, from 48 entries of 161
bits that the specification fixes), the flow-state extension and its flow marks
(about 6,300), and the name bytes carried from P2 to the P9 compare (about
2,000). The front end alone came to 58,900 cells, 32,000 of them in the S1 parse.

Synthesis estimated the clock missed by 2,132 ps. The latest path runs inside
the S1 parse (``u_front.u_align``), from the beat register to the body count.

Decisions taken from this run:

* The floorplan is sized from this area at 53%: a core of 291.6 x 194.4 um
  (cell area 18,544 um2, macros 11,517 um2), in place of the plan's 231 x 154.
* ``SLOTS`` stays at 2. The same RTL synthesized at the other accepted values
  (``SYNTH_PARAMETERS=SLOTS=N``) gave:

  =======  =======  =========  =================
  SLOTS    cells    registers  cell and macro um2
  =======  =======  =========  =================
  1        86,525   26,025     25,274
  2        105,561  28,739     27,732
  3        119,372  31,438     29,536
  =======  =======  =========  =================

  Every value is well above 50,000 cells, since most registers do not depend
  on ``SLOTS``. 1 comes nearest, but it would drop the requirement of two names
  resolved a cycle, so we keep the planned 2 and record the size as a miss.
* The S1 parse is rebuilt (run 003).
