Run 025: proof of mutant 23
===========================

Mutant 23 of sign-off's mutation check holds ``carried_csize`` at 1 in the
chunk-size digit accept of the lane parse (``accept_hex``, line 664 of the
lane parse). Run 013 argued it equivalent: the mutant's accept needs
``base.chunk_in_digits`` on every first-line chunk-size lane of a pass that
did not start in CHUNK_SIZE at lane 0, and the argument holds that
``base.chunk_in_digits`` is 1 wherever that makes a difference. We have now
proved this on the RTL of 30d34a4 by k-induction, so the mutant changes
nothing at the ports. It stays listed as a survivor of the mutation check,
since neither the design, the bench nor the sign-off settings changed.

What was proved
---------------

The property file ``tests/mutant23/props.sv`` is bound into the front end.
Its invariant states that in every cycle with a pass in P2 the design's
``accept_hex`` and the mutant's agree on all 16 lanes. ``accept_hex`` reaches
state and outputs only through captures made while P2 holds a pass (the
digit buffer, ``detail``, the P3 registers and the framing sample, whose valid
implies P2's), so agreement in those cycles is agreement at the ports. The
proof goes through a stronger statement: a pass in P2 has
``base.chunk_in_digits`` at 1 or starts in CHUNK_SIZE at lane 0. The helper
invariants that make it inductive are assertions on the RTL's own signals:

* a pass that is not the beat's first, or that continues the live state,
  finds ``detail`` (or the end detail of the pass still in P2) at 1 unless the
  live start is a settled CHUNK_SIZE at lane 0;
* a beat's first pass starts at lane 0;
* for a restored first pass, its saved state, its completed state and the
  newest segment end of its flow in P3 to P5 give a chunk-size digit stop only
  when the start is a settled CHUNK_SIZE, and ``completed`` is set only while
  such a forwarded pass waits;
* an end state that waits for its framing decision has bit 21 set in P3, P4
  and P5;
* the S1 beat's flow is that of S0 when S0 is empty and differs from a reading
  S0 beat's, and no end of a forwarded beat's flow waits in P2.

``make mutant23-proof`` runs sby on ``hdp_front_end`` at ``SLOTS`` = 1 with
``smtbmc z3`` in prove mode. The proof is unbounded: the base case from reset
and the induction step both pass at depth 2. A formal stand-in of the kit's
clock gate (a latch on the low phase and an AND) lets Yosys turn every gated
register into one with an enable on ``clk``. Reset is assumed in the first
cycle and ``scan_en`` held at 0.

========================  ==========================  ================
target                    result                      time (two cores)
========================  ==========================  ================
``mutant23-proof``        PASS, k-induction depth 2   93 s
``mutant23-proof-fails``  refused, FAIL at step 6     96 s
========================  ==========================  ================

From the logs::

    summary: engine_0 (smtbmc z3) returned pass for basecase
    summary: engine_0 (smtbmc z3) returned pass for induction
    summary: successful proof by k-induction.
    summary:   failed assertion hdp_front_end._witness_.check_358042 at props.sv:104.27-104.67 step 6

The refusal runs the invariant alone, without the helpers, as a bounded check
from reset (``smtbmc yices``, depth 7) on a copy of the lane parse in which
every pass sets ``chunk_in_digits`` from its hex run, which breaks the
argument's premise that only a final pass in CHUNK_SIZE changes it. The check
finds the mutant's accept differing from the design's at step 6 and the
target passes only on that failure. The same check with ``z3`` took 12
minutes, hence the other solver there. Both targets run as landing steps.

What is not covered
-------------------

The proof runs on an over-approximation of the front end. The line facts of
S0 and S1 (both beat scans), the name hash, the value extraction, the framing
unit's decisions and table, the stored flow states, the clear marks and the
init counter are left free, since the invariant holds for any values they
give. The S1 pass scan, the lane parse, the flow state's forwarding and the
P3 to P5 registers are the RTL. Because the beat facts are free, the refusal's
trace at step 6 uses line facts that no real beat gives, and we do not claim
that the broken copy differs at the ports. The proof does not cover test mode
(``scan_en`` at 1), ``SLOTS`` other than 1, or the kit's own clock gate
model, and the mutant's netlist was not simulated.
