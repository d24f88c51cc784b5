003 Structure of the S1 parse
=============================

The S1 parse was first written lane by lane: each byte's state follows from the
previous one, so the loop through 16 bytes took about 3.5 ns at SS. We changed
the specification so that every phase decision in a pass rests on lane-local
facts:

* a pass is cut after every header end that can start a body and after every
  chunk-size line, and the next pass waits 4 cycles (the framing wait), so
  Content-Length, Transfer-Encoding and chunk-size data are finished in P2 to
  P4 and never needed in S1;
* CR is an ordinary byte in names, so a framing name is recognized from the
  bytes before its colon and the LF before them;
* ``tkeep`` is contiguous from lane 0.

S1 is then a line-level state machine of eight states that changes only at LF
lanes. Its per-lane functions compose by a parallel prefix over the 16 lanes,
and the start state is applied last. S0 computes the lane-local facts from the
beat's bytes alone.

A synthesis at SS of the new S0 and S1 in a wrapper with registers on both
sides gave a worst slack of -189 ps in 8,392 cells and 752 registers, against
about -2,650 ps for the old loop. The worst path runs from the pending framing
decision in the start register through the body count compare and the start
lane plus count, ahead of the prefix. Loading the decision into the start
register a cycle early and registering the parse start lane take both off the
loop.

This run was made on files that are not yet in the design; the figures are
from that wrapper only.
