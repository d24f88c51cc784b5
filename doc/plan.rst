Gallery-HDP specification
=========================

Gallery-HDP is the HTTP/1.x header parser and field-name lookup engine of the
DPI processor. One instance serves one 100G port. It takes the reassembled TCP
byte streams of up to 128 interleaved flows, one 16-byte beat per cycle of
``core_clk`` at 1.1 GHz, finds every header line, looks its name up in a
dictionary of known field names, and emits one 32-bit record per header line.
Content-Length, Transfer-Encoding and Host are also decoded at line rate, so
that message framing is followed across bodies and pipelined requests, and
their values leave on a separate value stream.

The block is built flat in ASAP7 as the single level ``gallery_hdp`` with 13
SRAM macros. Sizes given as "estimate" rest on the typical-only SRAM views.

Parameters
----------

============  =======  ========================================================
name          default  meaning
============  =======  ========================================================
``SLOTS``     1        name ends handled in one pass (1 to 3 accepted)
============  =======  ========================================================

Everything below is written for any ``SLOTS``. The product is built with
``SLOTS`` = 1, so it resolves one name per cycle. A beat with more name ends
than ``SLOTS`` takes one more pass for each extra group of names, and each
extra pass adds its cycle to the record bound (see Latency).

Size
~~~~

The size follows ``SLOTS``, and 1 is the value in the accepted range whose
synthesis comes nearest the planned size. Synthesis gave 100,538 cells at
``SLOTS`` = 2 and 88,967 at 1 (run 014), and the frozen RTL gives 85,615 cells
with 26,479 registers (81,958 at the highest synthesis effort of release 1.0,
run 018). The planned 50,000 placed cells could not hold at any
``SLOTS``, because the registers alone are over half of it:

=====================================  =========  ============================
unit                                   registers  content
=====================================  =========  ============================
flow-state extension (``u_state``)     7,637      bits of 128 flow states
                                                  beyond the 64-bit macro row
value output (``u_value``)             6,955      value FIFO and delay line
lane parse (``u_parse``)               3,631      S1 state, spans, stage copies
record path (``u_record``)             2,290      record FIFO, P6 to P11
name store (``u_name_store``)          1,577      staged name bytes
register port (``u_regs``)             1,116      bridge, loader, counters
dictionary, framing, arbitration       1,226      bank pins, framing state
other front-end stages                 2,047      skid, S0, name bytes, hash,
                                                  end states in P4 and P5
=====================================  =========  ============================

Each register brings its input logic and, after scan insertion, a scan
flip-flop, so the planned size is about 86,000 cells at synthesis. Layout adds
the clock tree, hold buffers and repair buffers on top (run 008 grew from
100,525 to 143,207 cells at ``SLOTS`` = 2).

Byte stream and message parsing
-------------------------------

Each flow is parsed as an ordered byte stream. The bytes of a beat are its
lanes 0 to *n* - 1, where ``s_axis_tkeep`` is 2^n - 1 (*n* from 0 to 16). A beat
with any other ``tkeep`` is a protocol error (counted in ``PROTOCOL_ERRORS``),
and only its lanes below the first 0 bit are taken. The parse follows RFC
9112 sections 2 to 7, reduced to the rules below. Bytes are compared after
lowercasing ``A`` to ``Z``. LF (0x0A) ends every line. A line whose bytes
before the LF are all CR (0x0D), or that has none, is blank, so CRLF and a bare
LF end a line alike. In values CR is dropped. In names and start lines it is an
ordinary byte, and in chunk-size lines it ends the digits. In BODY and
CHUNK_DATA every byte counts. SP and HTAB are
whitespace (OWS).

Each flow is in one of these phases.

===============  ==============================================================
phase            bytes and what ends the phase
===============  ==============================================================
START            The start line, up to its LF. The message is a response when
                 its first two bytes are ``HT``, else a request. Then HEADER.
HEADER           Header lines. A blank line is the header end. Other lines are header lines (below).
                 At the header end the framing rule chooses the next phase.
BODY             A counted body. Exactly ``count`` bytes are skipped, then
                 START.
CHUNK_SIZE       A chunk-size line up to its LF (below).
CHUNK_DATA       ``count`` bytes of chunk data are skipped, then CHUNK_END.
CHUNK_END        Bytes up to and including the next LF are skipped, then
                 CHUNK_SIZE.
TRAILER          Trailer lines, skipped without records, up to a blank line.
                 Then START.
OPAQUE           Every byte is skipped until the flow is cleared through the
                 register port.
===============  ==============================================================

Header lines
~~~~~~~~~~~~

A header line is split at its first colon. The bytes before it, lowercased,
are the name, from the byte after the previous LF. Names are not checked for
token characters. The bytes after the
colon up to the LF are the value, with every CR removed first and then the
leading OWS, so ``Host:\r abc`` has the value ``abc``.

* A line with no colon is malformed. It gets a line number, gives no record,
  and is counted (``MALFORMED_LINES``).
* A colon as the first byte gives a name of length 0. Its record has status
  EMPTY and no lookup is made.
* A name longer than 32 bytes gives status LONG and no lookup is made.
* Lines are numbered from 0 within their header block. The start line has no
  number. The number saturates at 127.

Framing
~~~~~~~

Three names are recognized by an exact, byte-by-byte match of the lowercased
name, also when the name is split across beats, passes or segments:
``content-length``, ``transfer-encoding`` and ``host``. A hash match alone never
counts, so a forged name with the CRC-32C of ``content-length`` has no effect on
framing.

Content-Length
   The value must be one or more decimal digits, optionally followed by OWS.
   Anything else sets *invalid*. More than 15 digits (leading zeros counted) or
   a value of 2^48 or more sets *overflow*. Only the leading run of digits
   counts toward overflow, so ``x1234567890123456`` is invalid and does not
   overflow, and ``1234567890123456x`` sets both. A second Content-Length
   line in one header block sets *duplicate* on that line and later ones. The
   value is the 48-bit count, or 0 when the line is invalid or overflows.
Transfer-Encoding
   The value is a list of tokens separated by commas and OWS. A token is a
   run of bytes other than comma, SP and HTAB. The flow notes whether the last
   token of the last Transfer-Encoding line of the block is exactly
   ``chunked``.
Host
   Nothing is decoded. The value bytes are forwarded, lowercased.

The status code of a response is read from its start line when the first 13
bytes of that line are ``HTTP/``, a digit, ``.``, a digit, SP, three digits
and SP. They are compared exactly, because the name ``HTTP`` is
case-sensitive (RFC 9112 section 2.3). Any other start line has no status
code, ``HTTP/1.1 304`` followed by CRLF included.

At the header end, the first rule that applies chooses the next phase:

#. Status code 204, 304, or 100 to 199 other than 101: START. RFC 9112
   section 6.3 rule 1 ends such a response at its header end whatever its
   fields, so Content-Length and Transfer-Encoding on it do not frame, and
   their records and value items are sent as on any other block. RFC 9110
   section 8.6 allows a Content-Length on a 304.
#. Status code 101: OPAQUE (counted in ``OPAQUE_EVENTS``), whatever the
   fields. The connection changes protocol after the header end.
#. Transfer-Encoding present and its last token ``chunked``: CHUNK_SIZE. Any
   Content-Length is then ignored, as RFC 9112 section 6.3 allows.
#. Transfer-Encoding present otherwise: OPAQUE (counted).
#. Content-Length invalid, overflowing or duplicated: OPAQUE (counted).
#. Content-Length present: BODY with the count, or START when it is 0.
#. A request: START. A request without either field has no body.
#. A response: OPAQUE (counted). Its body runs to the connection's close.

A response is framed by its own bytes alone. RFC 9112 section 6.3 (rules 1
and 2) also frames a response to HEAD and a 2xx response to CONNECT by their
request, which the block does not see, so these follow the rules above. A
HEAD response with a Content-Length is taken to have a body, and one without
either field makes the flow OPAQUE. A 2xx response to CONNECT with a framing
field is followed into the tunnel's bytes. The parent must cover both, as the
Gallery-HDP integration notes describe (Responses framed by their request).

These are the rules of A0 and B0, under which ``Content-Length: 3`` with
``Transfer-Encoding: chunked`` is followed as chunked. B1 puts one rule
between rules 2 and 3: a message that carries both fields makes the flow
OPAQUE (counted), whether the count is valid or not and whatever the last
token is. A response under rule 1 still goes to START. RFC 9112
section 6.1 asks that such a request be handled as an error and the
connection closed after the response, and section 11.2 names the pair as the
means of request smuggling. The records and value items of the header block
are the same in every revision. Only the phase after the header end differs.

B1 knows the two fields only by the exact names above. A framing name with SP
or HTAB before its colon (``Transfer-Encoding : chunked``) is an unknown name
in every revision, so B1 follows a ``Content-Length: 3`` that comes with it as
a counted body and counts no OPAQUE event. RFC 9112 section 5.1 requires a
server to reject such a request with status 400, and the parent must do so
itself.

A chunk-size line holds hex digits up to the first byte that is not one. The
rest of the line (extensions, OWS) is ignored. No digit at all, or more than 12
digits (leading zeros counted), makes the flow OPAQUE (counted). A size of zero
goes to TRAILER, any other to CHUNK_DATA with the size as the count. So a
chunked message, its trailer included, is followed to its end, and the next
request on the connection is parsed.

The flow state
--------------

Each flow keeps its whole parse state between segments: the phase, message
kind, line number, the position inside the current name or value, the name's
partial hash and length, the framing matcher state, the Content-Length and
Transfer-Encoding state and the count. Nothing is dropped when a segment ends,
whatever the phase (the state is 64 bits in the flow-state macro plus a
flip-flop extension of the same 128 rows, see the RTL).

A segment's end state is written into its flow's row as the segment's last pass
leaves P5, and into the flip-flop extension one cycle later. A segment never
waits for that write. When a segment of the flow that ended with ``tlast``
still has a pass in P2 to P6, the new segment continues from the end state of
the newest such segment, found by flow ID. A segment that directly follows one
of its own flow continues with the live state. Segments of different flows can
therefore alternate at one beat a cycle, down to single-beat segments, without
a stall. Only a segment that ended on a framing point can delay the flow's next
segment, by the framing wait (see Stall rule).

The end state is not complete when the segment's last pass leaves S1, because
later stages make some of its fields. Each field reaches the new segment at the
stage that uses it:

==============  ==============================  ==============================
final at        fields of the end state         reach the new segment
==============  ==============================  ==============================
S1              phase, header-line position,    as the new segment leaves S0,
                framed flag, framing-name       from the end's pass in P2 to
                matcher, all-CR flag, name      P6 or from the row
                length, crossed flag, body or
                chunk count
P2              line number, open value's       in S1, from the end's pass in
                field and state, the block's    P3 to P5 while the new
                Content-Length and              segment's first pass is in S1,
                Transfer-Encoding state,        or from the row
                chunk-size digits, digit
                buffer
P4              partial hash of an open name    in the new segment's first
                                                pass in P2 or P3, from the
                                                end's pass in P5, or from the
                                                row
framing unit    phase and count after a         from the framing unit's table
                framing point on the            as the new segment leaves S0,
                segment's last byte             or merged into S1 when the
                                                decision arrives (framing
                                                wait)
==============  ==============================  ==============================

An end in P5 or P6 gives every field as the new segment leaves S0, as the row
would. The end's pass stays at least one stage ahead of the new segment's first
pass, so each field is final before that pass uses it. The row write takes the
decision from the framing unit's table as it leaves P5, where the decision is
always present. The outcome is the same as if the new segment had waited for
the row write.

The beat in S0 keeps a copy of its flow's row, read at the edge at which it
entered S0, and every later write to that row is forwarded into the copy while
the beat stays in S0. A write of the row at the very edge that reads it is
forwarded too (``entry_written``), so the register file's data of that read is
never used, and the order of its read and write clocks does not matter. The
extension row and the passes in P2 to P6 are looked at in the cycle in which
the beat leaves S0 for S1, so a beat that stays in S0 for many cycles (S1 busy
with extra passes, a framing wait, output room or a conflict) still takes the
newest end state of its flow.

Up to 32 bytes of a name are kept for the exact name compare while the name
stays within one segment. These bytes are not saved at a segment end, so a name
that crosses a ``tlast`` gives TAG_HIT or MISS, also when the next segment of the
same flow follows directly. An empty start line is a request's start line.

Stream input
------------

A segment is a run of beats of one ``s_axis_tid`` ending with a beat that has
``s_axis_tlast`` set. A beat whose flow ID differs from the previous beat's,
when that beat had no ``tlast``, is a protocol error (counted in
``PROTOCOL_ERRORS``). The open segment then ends without saving its state, and
that flow's next segment continues from the state saved at its last proper end.
The erroneous beat starts a new segment as usual. A beat that changes the flow
ID without ``tlast`` and also has a ``tkeep`` other than 2^n - 1 counts twice
in ``PROTOCOL_ERRORS``.

Pipeline
--------

Cycles are counted from the clock edge at which the beat is accepted (edge 0).
Cycle *k* is the cycle after edge *k*. The unit names are those of the RTL.

=====  ==========  ============================================================
cycle  stage       work
=====  ==========  ============================================================
0      S0          input register; flow-state row copy, and the choice of
                   the flow's newest segment end in P2 to P6 as the beat
                   leaves S0
1      S1          lane classes, state merge, parse of one pass
2      P2          span cut, lowercase, name buffer, name length
3-4    P3, P4      CRC-32C of the fragments, combine with the carried hash,
                   framing-name match, Content-Length and chunk-size
                   conversion
5      P5          arbitration of lookups and descriptor fetches; macro
                   addresses registered
6      P6          dictionary read, data registered at the bank pins
7      P7          way select, tag and length compare, name-store address,
                   descriptor to the value path
8      P8          name-store read
9      P9          byte compare of up to 32 bytes
10-11  P10, P11    record build, output register
=====  ==========  ============================================================

Passes
~~~~~~

S1 parses a beat in one or more *passes*. A pass starts at a lane (0 for the
first pass) with the flow's state, and parses to the beat's end unless one of
these comes first, in which case the pass ends after that lane and the next
pass starts at the following lane:

* the LF of a header end, when the message is a response or has a
  Content-Length or Transfer-Encoding line (the next pass starts in the phase
  that the framing rule chooses);
* the LF of a chunk-size line.

If the lanes up to that end would hold more than ``SLOTS`` name ends, the pass
ends instead at the colon of its ``SLOTS``-th name end.

S1 decides these ends from its own fields. It keeps a framed flag (response, or
a Content-Length or Transfer-Encoding line seen in the block) and its own
matcher of the three framing names, so it never waits for the name match of
P3 and P4.

A pass never ends on the beat's last valid lane for these reasons: a beat whose
last byte is such an LF takes one pass. Each pass carries at most ``SLOTS`` name
ends, ``SLOTS`` + 1 name spans and ``SLOTS`` + 1 value spans.

Stall rule
~~~~~~~~~~

Stages P6 onward never stall, and output back-pressure never reaches a pipeline
enable. Every stall is one of the kinds below. Each stall cycle is counted in
exactly one counter.

Extra passes (``PASS_STALLS``)
   Each pass after a beat's first costs one cycle.
Framing wait (``WAIT_STALLS``)
   A *framing point* is the LF of a header end whose message is a response or
   has a Content-Length or Transfer-Encoding line, or the LF of a chunk-size
   line. The next phase and any count are decided by the framing unit, which
   takes the framing pass as it enters P2 and has the decision 3 cycles later.
   The framing unit does not hold in conflict cycles. The first pass of the
   flow after a framing point is therefore emitted no earlier than 4 clock
   cycles after the framing pass, conflict cycles included. A cycle in which S1
   waits counts in ``WAIT_STALLS``, unless it is a conflict cycle, which counts
   only in ``CONFLICT_STALLS``. When the framing wait and a lack of output room
   fall in the same cycle, the cycle counts in ``WAIT_STALLS``.

   This also holds when the framing point is the last byte of a segment. The
   wait then falls on the flow's next beat with valid lanes, whether it
   continues the live state or the end state of a segment in flight, and
   whatever segments of other flows come between. A beat with no valid lanes
   never waits. Its pass carries the open decision, and its end-state write
   takes the phase and count from the framing unit's table. A segment that
   starts from a clear mark never waits. No beat waits for its flow's saved
   state.

   The wait is served in S1, so the beats behind it wait too, whatever their
   flow, and each waiting cycle adds one cycle to their record bound. It is an
   exception to line rate and to the 12-cycle bound, as conflicts are. A
   framing point costs up to 3 waiting cycles, fewer when other passes are
   emitted between it and the flow's next pass, and none after three. Where
   framing points are dense the rate drops: one flow with a framing point on
   the last byte of every beat passes one beat in 4 cycles (35.2 Gb/s),
   alternating segments A, B, A, B whose A segments all end on a chunk-size LF
   pass two beats in 4 cycles (70.4 Gb/s), and chunks of one byte
   (``1\r\nx\r\n`` repeated) take about 11 cycles a beat, since each
   chunk-size LF inside a beat ends a pass and costs 4 cycles.
Conflicts (``CONFLICT_STALLS``)
   P5 serves a pass's requests in rounds, one round a cycle. Each round after
   the first costs one cycle, in which S0 to P5 hold, S1 emits nothing and P6
   takes a bubble. P6 onward and the framing unit move on.
Output room (``OUTPUT_STALLS``)
   S1 emits a pass only when both output FIFOs have room for the worst case of
   every pass in P2 to P11 and of the pass itself, counting the entries held at
   the start of the cycle.

Cycle model
~~~~~~~~~~~

The stall counters and the model follow this cycle model. In each cycle:

#. If the pass in P5 still has requests waiting after this cycle's round, S0
   to P5 hold, and ``CONFLICT_STALLS`` counts the cycle. P6 onward move on,
   with a bubble into P6. Nothing else below happens in this cycle.
#. Otherwise every pass moves one stage on (P5 to P6 and so on), and S1
   emits its next pass into P2, or a bubble.
#. S1 holding a beat with passes left emits the next one, unless the framing
   wait applies to it (counted in ``WAIT_STALLS``) or the output room lacks
   (counted in ``OUTPUT_STALLS``). Such a cycle emits a bubble. Each pass
   after a beat's first counts once in ``PASS_STALLS``.
#. When S1 emitted its beat's last pass in this cycle, or holds nothing, the
   beat in S0 moves into S1 at the next edge. Otherwise it stays in S0, which
   adds to no counter.

The input takes a new beat into S0 whenever S0 is empty or its beat moves on.
An empty S0 takes a beat in a conflict cycle too.
``s_axis_tready`` comes from a register, so the block accepts through a skid
buffer of two beats ahead of S0, which changes no count when ``s_axis_tvalid``
is held high.

Arbitration
~~~~~~~~~~~

The requests of a pass are, in this order: a descriptor fetch for each
Content-Length, Transfer-Encoding or Host name end (in name order), then a
lookup for each name end of length 1 to 32, then the loader. A lookup of a name
with hash ``h`` and length ``n`` needs dictionary bank ``h[2:0]`` and name-store
macro ``h[1:0]``, and also macro ``(h[1:0] + 1) mod 4`` when ``n`` is more than
16. It reserves the macros even when it will miss. A fetch needs the bank of
its descriptor (below) and no macro. A conflict is a clash on a bank or on a
name-store macro.

In each round the waiting requests are taken in order. A request is served
when its bank and macros are free in this round, and at most one fetch is
served a round. A request that is not served waits for the next round. Later
requests can be served ahead of an earlier waiting one. The loader is served
only on a bank and macros that no request of the pass needs in that round, so
it never costs a stall, except by the starvation rule: a loader access that has
waited 32 rounds in a row is served first in the next round, and the requests
that clash with it wait (a conflict stall).

Latency
~~~~~~~

With no stall of any kind, the record of a name is valid on ``m_rec_tdata`` no
later than cycle 12 after the edge at which the beat holding its colon entered
S0. That is the edge of its AXI handshake while the skid buffer is empty. After
a stall the skid buffer keeps one or two beats for as long as the input offers
a beat every cycle, and each beat then enters S0 one or two cycles after its
handshake.
Each stall cycle in between adds at most one cycle. An extra pass is such a
stall: in a beat with more name ends than ``SLOTS``, the names of its *k*-th
pass (counted from 0) leave no later than cycle 12 + *k*, plus the other
stalls in between.

The record output carries one transfer a cycle. With ``SLOTS`` = 1 or 2 a pass
makes one transfer, which is valid in its cycle 12. With ``SLOTS`` = 3 a pass
of three records makes two, and a pass's first transfer can go straight into
the output register, so its transfers can be valid in its cycles 11 and 12.
Each transfer of an earlier pass that is not yet valid on ``m_rec_tdata`` in
the pass's cycle 10 then delays them by one cycle, an exception to the bound
above that no stall counter counts. In a run of passes of two transfers, one
a cycle, each pass leaves one cycle later than the one before: the first meets
the bound, the second is one cycle past it and the fourth three cycles past it.

Hash and dictionary
-------------------

The hash ``h`` of a name is the standard CRC-32C (Castagnoli, reflected,
initial value and final XOR 0xFFFFFFFF) of the lowercased name bytes.

The dictionary has eight banks of 256 rows of 64 bits. Bank ``h[2:0]``, row
``h[10:3]`` holds the set of the name. Each row holds two ways, way 0 in bits
31:0 and way 1 in bits 63:32.

======  ===========================================================
bits    way field
======  ===========================================================
31      valid
30:23   tag, ``h[18:11]``
22:18   name length minus 1
17:10   name-store row
9:0     handler ID
======  ===========================================================

A lookup hits a way that is valid with equal tag and length, and whose name
store bytes equal the name. The loader never stores two ways of one set with
the same tag and length, so at most one way matches.

Row 255 of banks 0, 1 and 2 is reserved for the descriptors of
Content-Length, Transfer-Encoding and Host. Bit 0 of a descriptor enables that
field's value-stream items. Bits 63:1 are zero. After reset all three are
enabled.

The name store holds 1,024 rows of 16 bytes in four macros of 256 rows. A name
lives in macro ``h[1:0]`` at the way's row, byte *i* in bits ``8i+7:8i``. A name
of 17 to 32 bytes also takes the same row of macro ``(h[1:0] + 1) mod 4`` for
bytes 16 to 31. Bytes past the name's end are not compared. With names of
typical length (12 to 20 bytes) the store holds about 1,000 names, fewer than
the dictionary's 4,096 ways. Software allocates name-store rows.

Record status
-------------

Every name end (colon) in HEADER gives one record. The record and value
formats, the register map and the resets seen at the ports are in the Gallery-HDP
interface, sections Records, Values and Register port.

Output FIFOs
~~~~~~~~~~~~

The record FIFO holds 32 transfers and the value FIFO 16 x (``SLOTS`` + 1). A pass needs at most
``ceil(SLOTS / 2)`` record transfers and ``SLOTS`` + 1 value transfers, and S1
emits a pass only when the FIFOs can take the worst case of every pass in flight
and of that pass. Back-pressure on either output therefore stops S1 and the
input, never a stage after S1.

Loader
------

The loader inserts and removes names and writes descriptors. Software puts the
name bytes, its hash, length, name-store row and handler ID in the loader
registers and writes ``LOAD_CMD``. The write is acknowledged when the command
is done, and ``LOAD_RESULT`` then holds its result.

Insert reads the set. It is refused, with nothing written, when

* the set is reserved (bank 0, 1 or 2, row 255): result 3,
* both ways are valid: result 1 (set full),
* a valid way has the same tag and length: result 2 (duplicate).

The first of these that applies gives the result, so an insert into a full set
that already holds the same tag and length gives 1.

Otherwise it writes the name-store row (both macros for a long name) and then
the way (way 0 if free, else way 1): result 0. Remove clears the valid bit of
the way with the same tag and length (result 0), or finds none (result 2).
Every result other than 0 counts in ``LOADER_REFUSALS``.

A lookup arbitrated before the way's write sees the old set, and one after sees
the new entry. Software must not reuse a name-store row that a valid way still
points to.

Clearing a flow
~~~~~~~~~~~~~~~

A write of ``FLOW_CLEAR`` marks the flow and is acknowledged at once. A
segment takes its flow's mark when its first beat is accepted on ``s_axis``,
and carries it through the skid buffer and S0. At S1 that segment starts from
the reset state (START, line 0), whether it would read the saved state, take
the end state of a segment in flight or continue the live state. A segment
accepted before the mark is set never takes it, however long it waits in the
skid buffer or S0. A segment whose first beat is accepted at the edge at which
the mark is set does not take it either, and the mark stays for the next one.
The mark is used up when that segment ends with ``tlast``. If a protocol error
cuts that segment, the flow goes back to its last saved state and the mark
stays, so the flow's next segment again starts from the reset state. A clear
that arrives while the flow's segment is open, also one that took a mark, is a
new mark for its next segment. The mark is therefore in place for the first
segment whose first beat is accepted after the acknowledge, as long as no
segment of the flow starts while the write is under way. Software clears a
flow when its connection closes.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins.
Each enters a two-flop synchronizer in its own domain, and every flip-flop
has a synchronous reset or none. ``scan_mode`` holds the synchronized resets
inactive.

Core reset
   Clears the pipeline, the FIFOs, the counters, the flow-clear marks and the
   loader registers in the core. After it ends the core writes the reset state
   into all 128 flow states and clears every dictionary row (the three
   descriptors become enabled) in 256 cycles. ``s_axis_tready`` rises at the
   259th rising edge of ``core_clk`` after ``core_rst_n`` rises, the three
   cycles beyond the clearing being spent in the reset synchronizer and the
   registers around it. ``m_rec_tvalid`` and ``m_val_tvalid`` are low during reset, and
   everything in flight is lost. A register request that needs the core and
   reaches it during the reset or the initialization waits until the core is
   back. A request that is still up when the core reset ends was caught by
   the reset. It is never carried out, and the bridge completes it with
   ``reg_err`` set once the core is back. A request made during the
   initialization is carried out when the initialization ends. The core
   reset clears the bridge's acknowledge but not its response. An answer
   whose acknowledge was sampled by a rising edge of ``reg_clk`` before the
   reset cleared it reaches the register side with its data, which can
   happen while the core is in reset. A core reset that takes hold less than
   about one ``reg_clk`` period after the core answered can clear the
   acknowledge first. The request is then still up when the core is back and
   completes as a caught one, with ``reg_err`` and read data 0. A write in
   that case was carried out, and the reset then cleared its effect.
Register reset
   Clears the handshake state of the bridge's register side and ``reg_ack``.
   The stream is not disturbed. A request in flight may or may not take effect
   in the core, and is never acknowledged. The master must lower ``reg_req``
   while ``reg_rst_n`` is low, because a request still up after the register
   reset is taken as a new one: it is carried out again and acknowledged (a
   ``LOAD_CMD`` held that way runs twice). The held address and data keep
   their values until the next request, because the core can still sample
   the cut request for a few cycles. The core drops a request whose level
   falls before it is answered. A caught request is then never answered, and
   a loader command runs to its end without an acknowledge, after which the
   core takes the next request.

The minimum length of either reset is 4 cycles of ``core_clk`` and 4 cycles of
``reg_clk`` (0.8 us when the register clock runs at 5 MHz, 20 ns at 200 MHz).
That covers both reset synchronizers. After a core reset of that length, an
answer whose acknowledge the register side sampled before the reset has
reached the register side before the core is back. After a register reset of
that length, the core has seen the
cut request fall and withdrawn any acknowledge it raised for it before the
register side starts the next request.

Scan
----

All flip-flops are scan flip-flops in 16 chains: chains 0 to 14 on ``core_clk``
and chain 15 on ``reg_clk``, from ``scan_in[i]`` to ``scan_out[i]``. In the RTL
``scan_out`` is tied low and the chains are stitched after placement. The first
stage of each synchronizer ends no chain. ``scan_en`` and ``scan_mode`` enter
through a port buffer each, and design-rule repair builds their buffer trees.

Floorplan
---------

The outline is a 1.5:1 rectangle with its long edges north and south. The core
was sized from the synthesis of the frozen RTL at a starting utilization of 53%:
15,888 um2 of cells and 11,517 um2 of macros gave a core of 278.64 x 185.76 um at
the freeze, and the synthesis of release 1.0 (run 018) gave 276.48 x 183.60 um
(die 280.80 x 187.92 um).
The core sits 2.16 um inside the die, and every macro place is a multiple of
2.16 um from the core's corner, a common multiple of the row height and the M4
and M5 pitches, so that macro pins land on tracks.

Since release 1.0 the outline and the pins are fixed, because the parent holds
that release's abstract. ``flow/config.tcl`` sets release 1.0's die and core,
and ``flow/pin_places.tcl`` places every signal pin on its release 1.0 edge,
layer and track. ``scripts/abstract_pins.py`` wrote that file once from the
routed DEF of run 018. ``make handoff`` compares the LEF abstract of each
revision with both and fails on any difference.

The floorplan reports the starting utilization of the netlist in the fixed
core and stops above 56%. We took the bound from release 1.0:

* The netlist of run 018 starts at 53.4%, where the specification asks 53%.
* The flow adds 4.5 points to it (repair, clock tree, hold buffers), to 57.9%
  routed, and setup at SS is met with 4.0 ps to spare.
* At 56% a netlist has about 1,300 um2 (8.5%) more cells than release 1.0,
  room for changes of the size of the SRAM clock gates. With the same growth
  it would route near 60.5%.
* A netlist that needs more is no longer the design that the outline was
  derived for. It should go back to the parent as an outline change rather
  than be pressed into the fixed core.

No layout above release 1.0's 53.4% has been built on this core, so the bound
is a judgement and not a measured limit. The floorplan check holds the placed
layout to the same die, core and bound.

Data flows west to east.

* The flow-state macro stands in the north-west corner, its pins toward the
  aligner.
* The eight dictionary banks stand in two rows of four, flush with the south
  and north core edges, starting 14% of the core width from the west edge. The
  lookup band between the rows is 110 um high, so every bank's pins lie within
  about 60 um of the arbiter and the tag compare.
* The four name-store macros are 84 um tall, so they stand in one row flush
  with the north edge, east of the northern banks, with the confirm logic below
  them.
* Macros stand in mirrored pairs (MY then R0), so that the pins of a pair face
  the 10.8 um channel between them, and neighbouring pairs stand back to back.
  Every macro has a 2.16 um halo, and each channel mouth a soft placement
  blockage.
* Stream inputs are on the west edge below the flow-state macro, both outputs
  on the east edge, and register and scan ports on the south edge east of the
  banks. ``core_clk`` enters at the south-west corner.

Power grid
~~~~~~~~~~

The grid is built from the floorplan by ``flow/power.tcl``. Pitches count in
cell rows (0.27 um), offsets from the core's corner or from a macro's own edge,
and VDD and VSS straps alternate at half the pitch.

=====  ==========  ==========  ==========  ==========================================
layer  direction   width (um)  pitch (um)  where
=====  ==========  ==========  ==========  ==========================================
M1-M2  rails       0.018       row         cell rows
M5     vertical    0.12        5.4         cells
M6     horizontal  0.288       5.4         cells and name-store macros
M7     vertical    0.544       21.6        cells
M8     horizontal  1.6         5.4         everywhere
M9     vertical    1.6         5.4         everywhere; the block's supply pins
M5     vertical    0.12        2.7         over each SRAM, from its edge
M6     horizontal  0.288       2.7         over each bank and the flow-state macro
M7     vertical    0.544       5.4         over each SRAM, joined to M8
=====  ==========  ==========  ==========  ==========================================

The pitch is that of each rail. The macros' M4 rails join their M5 straps, and
the core's straps stop at the 2.16 um macro halo on each layer that a macro
grid draws. M8 and M9 carry no signals, so they are as dense as the 1 um
spacing of wide metal allows. Over a macro M6 is the only horizontal routing
layer, so the name store, which lies across the data path, keeps the core's M6
pitch. Signal and clock routing stays on M1 to M7. The grid's straps cover
about 7% of the M5 tracks, 14% of M6 and 9% of M7 (run 011).

For IR drop, sign-off feeds each rail at M9 points that stand for the parent's
bumps. Each rail's bumps lie on a 43.2 um square lattice centred on the die,
with the VSS lattice half a pitch from the VDD lattice in x and in y, and each
bump feeds the nearest point of its rail's M9 straps. The two rails therefore
get the same number of points, 28 each on the 281 x 188 um die of release 1.0
and on the 283 x 190 um die of the freeze (35 each on the earlier 298 x 199 um
die).
``scripts/power_sources.py --update`` writes them from the routed DEF into
``signoff/gallery_hdp.toml``. The specification allows 3% of the supply on each
rail, and the grid is sized for 2.5%.

Clocking
--------

``core_clk`` runs at 909 ps and ``reg_clk`` at 5 ns. They are asynchronous and
cross only in the register bridge and the reset synchronizers. Clock gates
(``hdp_clock_gate``) enable the pipeline registers of each stage, the FIFOs,
the loader registers and the SRAM clocks. In scan shift both clocks run at
10 ns.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper drives its macro's clock pin through a clock gate of its own,
so a macro is clocked only in cycles that may access it. The register file's
write clock is gated. Its read clock stays on ``core_clk``, because the flow
state is read in nearly every cycle. The test enable of every gate is
``scan_en``, as for the other gates, so all SRAM clocks run in scan shift.

A gate samples its enable about 65 ps before the edge reaches the macro pin
(the gate's own delay and the buffer behind it), and its enable setup of 52 to
60 ps is longer than the pin's 50 ps. No chip enable has that room. A bank's
comes out of the round's arbitration, the register file's write enable waits
for the round's hold, and a name-store macro's is the tag compare at P7, which
cannot move a cycle earlier without breaking the 12-cycle record bound. The
chip enables therefore stay on the macro pins as in release 1.0, and each gate
is enabled by a superset of its macro's accesses, taken from flip-flops through
at most a decode and an OR. A macro clocked with its chip enable low does
nothing.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - gate
     - clock pin
     - enable
   * - ``u_dict.gen_bank[b].u_bank.u_macro_gate``, bank *b* = 0 to 7
     - ``clk``
     - The bank's ``clearing`` flag, or ``bank_request[b]``. That is set while
       the pass in P5 (``pass_valid``) has a Content-Length,
       Transfer-Encoding or Host name end whose descriptor lies in bank *b*
       (banks 0, 1 and 2), or a name of 1 to 32 bytes with ``h[2:0]`` = *b*,
       or while the loader's request register
       (``loader_req``) asks for bank *b*. Whether the round serves the
       request is not looked at.
   * - ``u_name_store.gen_macro[m].u_store.u_macro_gate``, macro *m* = 0 to 3
     - ``clk``
     - ``reserved[m]``, or the loader's registered name-store write
       (``loader_write``) with *m* in ``loader_macros``. ``reserved[m]``
       moves with the lookup from P5 through P7 and is 1 in the cycle the
       lookup is in P7, whose closing edge clocks the macro. Every lookup that
       reserved macro *m* in its round sets it, whether the lookup then hits
       or not.
   * - ``u_front.u_state.u_rows.u_write_gate``
     - ``wclk``
     - ``init_busy``, or a pass of a segment's last beat in P5 (``p5_end``),
       whether the round holds it or not.

The flip-flops ``clearing``, ``reserved`` and ``init_busy`` reset to 1, so
every gate enable is 1 during reset and in the first cycle after it. The
clearing sequence and the flow-state initialization access their macros from
that cycle on.

Every access that reached a macro in release 1.0 still reaches it: lookups,
descriptor fetches, loader reads and writes, the clearing sequence, the
flow-state initialization and the flow-state writes. The read data register
behind each bank and name-store macro still captures only in the cycle after a
real read (``read_pending``). A macro that is not clocked holds its output, and
no register takes it.

A simulation check of its own (``make gate-enables``) runs the bench with a
monitor beside the block. In every core cycle each macro's chip enable, and the
register file's write enable, must find its gate enabled, and the check prints
the enable duty of every gate. A widened enable costs only power and is not
failed, but it shows in the duty. The check must refuse an RTL copy whose
name-store gate enables have lost the loader's term.

Clock trees
~~~~~~~~~~~

``core_clk`` enters at the south-west corner and reaches 31,500 sinks, nine in
ten of them behind the 268 clock gates. The tree builder starts with a BUFx24
root at the port and builds a balanced tree of SLVT BUFx8 to BUFx24 buffers,
with 60 ps of skew allowed to the tree so that routing keeps it under the 80 ps
target. Built from the port, it balances the branches behind the clock gates
against the free ones. The gates stay where it puts them. The tree's wires are
estimated on M5 and routed on M4 to M7.

Each SRAM clock gate stands beside its macro's clock pin, in place of the
BUFx4 that release 1.0 placed there, and the register file's read clock pin
keeps a BUFx4 of its own. The builder balances the input of each gate and of
that buffer with the register clock pins, so every SRAM has a leaf within a few
microns of its pin and is clocked with the registers. Earlier schemes left
a long wire on an SRAM clock: hung on the leaf net of the nearest flip-flop,
four SRAMs were clocked about 260 ps after the registers (run 007), and beside
the nearest ungated leaf buffer the register file's clock ran 94 um, 83 ps of
slew (run 008).

Once the tree stands, a clock buffer that drives only buffers takes the next
larger size where a load's slew exceeds 40 ps at the placement estimate, in up
to three rounds. The routed wires and their vias add 8 to 12 ps there, most at
the leaf buffers behind the gates.

We tried a designed trunk, BUFx24 every 125 um on M6 and M7 from the port to
the core's centre with 0.16 um wires at twice their spacing, the builder
branching from its end. Its skew was as low as that of the builder's own tree
(41 ps routed), but its insertion delay was 23 ps higher, over the 350 ps
limit, since the builder adds levels of its own below the trunk (run 010). The
script keeps it as a setting, off.

``reg_clk`` gets a three-level tree in the register block.

The router's extraction counts the kit's via resistance, as sign-off's does,
and its clock arrivals read 2 to 4 ps below sign-off's (run 009). The
clock-tree figures of the project's own check come from an OpenROAD extraction
of the final DEF with the same via resistance (``flow/extract.tcl``).

Setup after routing
~~~~~~~~~~~~~~~~~~~

The router's repair sizes cells and adds buffers but keeps each cell's
threshold voltage. After it, the LVT cells on the data paths of every end under
0 ps at the router's extraction are swapped to their SLVT twins
(``flow/vt_swap.tcl``, in up to four rounds). The two flavours share their
layout, so no cell or wire moves, and the final stage applies the list before
the fill. The capturing register keeps its flavour, since an SLVT scan
flip-flop needs about 6 ps more setup time. A swap that leaves a hold end at FF
under the 3 ps margin is taken back. The router's extraction reads the worst
ends 6 to 12 ps slower than sign-off (run 009), so a target of zero leaves that
much in hand. On the release 1.1 layout 471 cells were swapped, and setup at
the router's extraction went from -11.2 to +0.1 ps (run 020).

Scan chains and hold
~~~~~~~~~~~~~~~~~~~~

The chains are stitched by place after the first global placement, before the
tree exists. Once the tree stands, each core chain is ordered again leaf by
leaf: it keeps its flip-flops, its scan input and its tail (falling-edge
flip-flops and the last one, which is no synchronizer's first stage), so the
chain count, lengths and domains stay those of the stitch, and the ``reg_clk``
chain is not touched. The next leaf in a chain is the nearest one clocked no
more than 5 ps later than the current one, so that a step between leaves
launches at most 5 ps before it captures wherever it can. The new chain report
replaces the stitch's.

The kit's scan flip-flops keep a hold check on SI whatever SE holds, so the
functional hold repair also times the shift paths. With the chains in leaf
order they need few buffers: hold buffers fell from 5.2% to 1.8% of the cell
area (run 010).

Netlist simulation
------------------

We simulate the layout netlist in four states with the kit's cell models, each
cell on its regular-Vt model, and our own SRAM models. Fill, decap and tap
cells are left out of the simulation copy. Neither run has timing.

Scan shift
   With ``scan_en`` and ``scan_mode`` at 1 and both clocks at 10 ns, every
   chain takes a pattern of its own: 64 ones, 64 zeros, ``01100101`` twice,
   the chain number in eight bits and a pseudo-random fill, the chain length
   plus 200 bits in all. Each bit must leave ``scan_out[i]`` after as many
   cycles as the chain report gives for the chain. The polarity is found by
   following the chain back from its output through the netlist. Every scan
   flip-flop inverts, as it has only QN, and so does every inverter on the way.
Reset from unknown
   From an all-X start both resets are held for four rising edges of each
   clock. We then idle 300 core cycles, read ``ID``, ``STATUS`` and an unmapped
   address, send two requests of 11 beats in all and read ``BEATS``. From the
   release on, the handshake outputs ``s_axis_tready``, ``m_rec_tvalid``,
   ``m_val_tvalid`` and ``reg_ack`` must never be X or Z. Sideband and data
   qualify a transfer, so ``m_rec_tkeep``, ``m_val_tlast``, ``m_val_tkeep``,
   ``m_val_tuser``, ``m_val_tid``, ``reg_err``, ``reg_rdata`` and the data in
   kept lanes must be known while their valid or acknowledge is high. The
   check runs on the RTL and on the netlist.

Each check must refuse a broken copy. The scan check gets a netlist with
``scan_in[3]`` and ``scan_in[4]`` swapped and the SI of the 1000th flip-flop of
chain 9 tied low, and exactly chains 3, 4 and 9 must fail. The reset check
gets an RTL copy in which ``m_rec_tvalid`` has lost its reset.

Mutant 23
---------

Mutant 23 of the mutation check holds ``carried_csize`` at 1 in the
chunk-size digit accept of P2. No bench run catches it, and it stays listed
as a survivor. ``make mutant23-proof`` proves it harmless instead: by
k-induction on the front end (sby, ``smtbmc z3``, depth 2), every pass in P2
has ``base.chunk_in_digits`` at 1 unless it starts in CHUNK_SIZE at lane 0, so
the mutant's accept equals the design's wherever it is captured. The helper
invariants and the free inputs are listed in run 025. ``make
mutant23-proof-fails`` must see the invariant fail from reset on a lane parse
copy whose non-final passes also set ``chunk_in_digits``. Both are landing
steps.

B0 ECO
------

B0 takes 10 ps of hold uncertainty in place of 5 ps and a data transition
limit of 90 ps in place of 120 ps. Its constraints are A0's with these two
lines changed by the patches in ``eco/``. The ECO (``eco/b0_eco.tcl``) starts
from a copy of A0's routed database and only sizes cells and adds buffers. The
clock trees with their sinks, the macros and the pins are frozen, and at most
4% of A0's instances may be touched.

Each round repairs transition with 15% in hand and hold with a 2 ps margin,
first in functional mode and then under the shift mode's case analysis, and
then the two test enable trees with their case analysis lifted. The new and
resized cells are legalized with every other cell locked, their nets are
routed again and the layout is extracted again. The rounds end when one
changes nothing, after four at most.

Setup guard
~~~~~~~~~~~

B0 must meet setup at SS as A0 does, and its repairs can cost setup. On the
release layout one inverter that the transition repair enlarged, a load on a
net of the S1 loop, took 1.2 ps from the worst ends (run 021). The ECO
therefore times every round as sign-off will. Each routed round is written to
DEF and extracted by ``flow/extract.tcl``, which reads setup at SS within
0.2 ps of sign-off on both release layouts. The router's own extraction counts
the via resistance as well, but it gives about 10% more capacitance and read
the release B0 8 ps below sign-off (-5.3 against +2.8 ps), so the ECO does not
time on it (run 021).

Before each round's repair we look for setup ends at SS in functional mode
under the margin (``B0_SETUP_MARGIN_PS``, 0 by default):

* every cell that the ECO resized on a net of such a path, as driver or as
  load, gets its A0 size back and is held, so that the transition repair
  buffers its net instead;
* ends still under the margin after the round's repair are resized, with no
  buffer added and the clock tree left as it is.

The ECO stops with a ``MISS`` line and writes no B0 where A0 already reads
setup under the margin, or where the extraction of the last round reads setup
under the margin, hold under zero at FF in either mode, or a pin over the
transition limit. Transition is also counted with both test enables free,
since the timer gives their nets no slew under case analysis. The report
(``build/b0/reports/b0_eco.txt``) gives setup, hold and transition for A0 and
B0 on the same extraction, and the cells taken back and resized. ``make
b0-setup-guard-fails`` must see the ECO refuse a 50 ps margin.

=================================  ======================  ======================
figure                             release 1.0 (run 018)   with the guard (021)
=================================  ======================  ======================
instances touched                  349 (0.33%)             309 (0.29%)
rounds                             4                       3
the ECO's setup reading of B0      -5.3 ps                 +2.6 ps
sign-off setup at SS               +2.8 ps                 +2.8 ps
sign-off hold at FF, 10 ps         +4.1 ps                 +4.1 ps
worst data slew at sign-off        76.3 ps                 76.3 ps
ECO run time, 4 threads            about 1 min             about 3 min
=================================  ======================  ======================

Rounds after the first read fewer pins over the transition target on the
lighter extraction, so the ECO touches fewer cells. At the default margin the
guard had nothing to do. With a margin of 3.82 ps it took back the inverter
above, and B0 read +3.84 ps against A0's +3.83 ps.

Spare cells
-----------

The base of every revision holds spare gates, so that a late fix can be made
in metal alone. They stand in clusters, one at each point of a square grid
over the standard-cell area, and are placed after the first global placement
by ``flow/spares.tcl``.

Each cluster holds these gates, all at x1 drive and in LVT:

=============  =====  ==========================================================
gate           count  use
=============  =====  ==========================================================
``INVx1``      2      polarity, and the select of a multiplexer
``BUFx2``      1      a patched net longer than a gate's reach
``NAND2x1``    1      two-input functions in either polarity
``NOR2x1``     1
``AND2x2``     1
``OR2x2``      1
``AOI21x1``    1      any function of three inputs with an inverter
``OAI21x1``    1
``XOR2x1``     1      compares and parity
``AO22x1``     1      a two-way multiplexer, with one inverter on the select
``TIELOx1``    1      ties every input of the cluster
=============  =====  ==========================================================

The kit has no MUX2 cell in the set that synthesis uses, so the multiplexer is
an AO22 (design review E3). There are no spare flip-flops (E1): a metal-only
fix can't clock one, since that adds a sink to a frozen clock tree, and the
scan scripts and checks take every scan flip-flop for a chained one. Inputs
are tied low through the cluster's tie cell, outputs are left open, and every
spare gate and the tie net are ``dont_touch``, so repair and resizing leave
them. A spare is placed ``FIRM``, so legalization moves other cells around it.

A metal-only fix can't resize a spare, so the drive must reach what a cluster
serves (E2). At SS with a 40 ps input slew, the x1 gates reach 90 ps of output
transition at 6.7 fF (``NAND2x1``) to 7.3 fF (``INVx1``, ``AO22x1``), and
``AND2x2``, ``OR2x2`` and ``BUFx2`` at 14.6 to 14.9 fF. M2 to M4 carry 0.15 to
0.19 fF per um in the kit's estimate, so with one x1 input as load (about
1 fF) an x1 NAND2 drives about 30 to 38 um of route before it reaches B0's
90 ps. The xp33 gates reach 90 ps at 2.3 to 2.4 fF, about 10 um.

The pitch is 17.28 um, eight floorplan steps. A point of the grid's area then
lies at most 12.2 um from a grid point, well inside the reach. The core is
276.48 x 183.60 um, which gives 16 x 11 grid points. A point that falls in a
macro, its halo or a blockage moves to the nearest free span of a row within
8.64 um, or is dropped. A cluster is 4.05 um wide and 1.09 um2. On release
1.2's A0 136 clusters found room (1,632 cells, 148.7 um2, about 1% of the
standard-cell area), and the starting utilization rose by 0.29 points
(run 027).

``make check-floorplan`` holds every cluster to the mix above, to one row and
to within 8.64 um of its grid point, and every placed cell to within 15 um of
a spare gate. ``make check-floorplan-fails`` must see it refuse a cluster
without its XOR2 and one far from its grid point.

Revision field
--------------

``CONFIG`` bits 7:4 hold the revision, which software reads to tell the
framing rules apart. Each bit comes from ``hdp_revision``, which holds a
tie-high and a tie-low cell for the bit and drives the bit from one of them.
Synthesis keeps both cells (``dont_touch`` on the instances), the spare stage
sets them ``dont_touch`` in the layout and places the idle one beside the one
in use. A metal-only change then sets a bit by moving its reader's pin from
one cell's net to the other's.

=========  ========  ==============================================
revision   field     framing rule
=========  ========  ==============================================
A0, B0     0         both fields: the chunked rule wins
B1         1         both fields: OPAQUE
=========  ========  ==============================================

B1 ECO
------

B1 is a metal-only ECO on B0 that makes the both-fields rule above. It
changes two places of the RTL: the framing unit's first stage, where a
Transfer-Encoding ending in ``chunked`` leads to CHUNK_SIZE only when no
Content-Length was seen, and the revision field (``CONFIG`` bits 7:4), which
reads 1. Each revision bit has a tie-high and a tie-low cell, and a metal
change moves its reader from one to the other. The frozen RTL, the model and
the case generator stay as A0 has them. The patches in ``eco/`` change
copies of them, and ``make b1`` writes B1's RTL, model, cases and design
description under ``build/b1``.

B1's generator keeps every checked record of the release 1.1 cases. A message
with both fields ends its flow's parsed traffic, so the generator places each
such message last on its flow. The splits run takes its 128 flows of cut
counts after its other segments, and the framing run puts its request before
the message with both fields. B1 also adds the ``b1_framing`` case, which runs
after ``random`` in the same bench run: both fields in either order with
counts of 3, 0, invalid, overflowing and duplicated and with four kinds of
last token, responses, both fields cut by segment ends, requests behind such
messages in the same and in later segments, a flow cleared after one, and SP
and HTAB before the colon of each framing name in both orders.

We hold B1 to these checks (run 024):

* ``make b1-bench`` runs sign-off's bench on B1's RTL and cases, and
  ``make b1-coverage`` its coverage check.
* ``make b1-records`` lists, run by run, the records and value items of the
  release 1.1 cases that B1's cases lack, and fails on any that is not behind
  a header end with both fields on its flow. ``make b1-records-fails`` must
  see it refuse a removed record, a missing file and an unparsed line.
* ``make b1-bench-fails`` runs the release 1.1 cases on B1's RTL, and ``make
  a0-bench-on-b1-fails`` B1's cases on A0's RTL. Each must fail in exactly the
  runs that the other rule changes.
* ``make b1-model`` runs the model's tests on B1's model.

B1 takes B0's constraints. Its layout is B0's with the metal change, made by
``eco/b1_eco.tcl`` (``make b1-layout``) on B0's routed database:

* The framing decision's phase register, bit 2, takes ``D(B0) | (first_valid
  & first_te_seen & first_cl_seen & !first_chunk)``. OPAQUE and CHUNK_SIZE
  differ only in that bit, and a Transfer-Encoding without a final
  ``chunked`` already sets it, so this is B1's rule. The scan flip-flops
  give QN only, so a NOR2 takes the two ``seen`` terms from their QN nets,
  an AND2 the chunk term, the cluster's inverter the valid bit, and an AO22
  ORs the product into the old D net on both inputs of its second term. The
  gates are those of the unused cluster nearest the register.
* Revision bit 0's reader moves from its tie-low cell's net to the tie-high
  cell's beside it.
* Only the changed nets lose their wires and are routed again; every other
  wire stays. The script then compares B0's and B1's DEF: every cell, fill
  included, every pin, the supply nets and every other net must be as B0 has
  them, and the changed nets may use M1 to M7 only.
* It times B1 as the B0 ECO does, on the extraction of ``flow/extract.tcl``:
  setup at SS, hold at FF with 10 ps in both modes and transition against
  90 ps. It stops with a ``MISS`` line and writes no B1 where one misses or
  where the comparison finds a change outside the patch.

Its report (``build/b1/reports/b1_eco.txt``) gives the spare gates used, the
nets routed again, the layers they changed, and setup, hold and transition
before and after. Sign-off's configuration of B1 holds B1 to B0's final
layout in its ``[frozen]`` table (ports, clock tree, pins, outline, base
layers, and V7 to M9 held) and proves B1's netlist equal to B1's RTL as
synthesized.

Changes after the freeze
------------------------

The SRAM clock gates are an RTL change after the release 1.0 freeze. The
reason is the power report of release 1.0: 119.8 mW at TT on the workload, of
which 41.4 mW is at the SRAM clock pins (run 018, an estimate on the
typical-only SRAM views). Every SRAM clock then ran in every cycle, and the
macros draw their clock energy on each edge whether enabled or not. The bench
and its cases are unchanged.

Release 1.1 is therefore a new A0 from the changed RTL. It is frozen again once
the bench, coverage, mutants and equivalence pass, and B0 is taken again from
it and proved equal to it. The RTL was frozen again at d5a22fb. With the gates the
power at TT on the workload is 82.0 mW, 4.2 mW of it at the SRAM clock pins
(run 023, estimate).

Release 1.2 adds the revision field and the spare cells. The revision field is
an RTL change after the release 1.1 freeze, and its reason is the release 1.2
design review (B1 must be told from B0 by software). ``CONFIG`` reads as before
in A0 and B0, and no other register changes. The spare cells change only the
layout. A0 is built again from the changed RTL and frozen once the bench,
coverage, mutants and equivalence pass, and B0 is taken again from it.
