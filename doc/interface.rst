Gallery-HDP interface
=====================

This is what a user of the block sees at its ports and registers. Internal
rules that shape the timing of these signals (passes, stalls, arbitration) are
in the specification's Pipeline section.

Ports
-----

=====================  =====  ====  ======  ====================================================
port                   width  dir   clock   use
=====================  =====  ====  ======  ====================================================
``core_clk``           1      in            core clock, 909 ps
``core_rst_n``         1      in    async   core reset, active low
``reg_clk``            1      in            register clock, 5 ns
``reg_rst_n``          1      in    async   register-port reset, active low
``s_axis_tdata``       128    in    core    stream bytes, lane 0 in bits 7:0
``s_axis_tkeep``       16     in    core    lanes that carry bytes
``s_axis_tid``         7      in    core    flow ID
``s_axis_tlast``       1      in    core    last beat of a segment
``s_axis_tvalid``      1      in    core    beat valid
``s_axis_tready``      1      out   core    beat accepted, from a register
``m_rec_tdata``        64     out   core    one or two records
``m_rec_tkeep``        8      out   core    0x0F for one record, 0xFF for two
``m_rec_tvalid``       1      out   core
``m_rec_tready``       1      in    core
``m_val_tdata``        128    out   core    value bytes or an extracted value
``m_val_tkeep``        16     out   core    valid lanes
``m_val_tid``          7      out   core    flow ID
``m_val_tuser``        12     out   core    kind (1:0), line number (8:2)
``m_val_tlast``        1      out   core    last transfer of an item
``m_val_tvalid``       1      out   core
``m_val_tready``       1      in    core
``reg_req``            1      in    reg     request level
``reg_we``             1      in    reg     write
``reg_addr``           16     in    reg     byte address, 32-bit aligned
``reg_wdata``          32     in    reg     write data
``reg_ack``            1      out   reg     acknowledge level
``reg_err``            1      out   reg     error, valid with ``reg_ack``
``reg_rdata``          32     out   reg     read data, valid with ``reg_ack``
``scan_en``            1      in    static  shift enable, 0 in functional mode
``scan_mode``          1      in    static  test mode, 0 in functional mode
``scan_in``            16     in    shift   chains 0 to 14 on ``core_clk``, 15 on ``reg_clk``
``scan_out``           16     out   shift   chain outputs
=====================  =====  ====  ======  ====================================================

Both streams follow AXI4-Stream. A transfer takes place on a rising edge of
``core_clk`` with ``tvalid`` and ``tready`` both high. The block never drops
``tvalid`` or changes the payload of an output before its transfer.

Records
-------

Every name end (a colon in a header line) gives one record of 32 bits.
Start lines, trailer lines and malformed lines give none.

=======  ===================================================================
bits     field
=======  ===================================================================
31:25    flow ID
24:18    line number
17:15    status
14:5     handler ID (0 unless HIT or TAG_HIT)
4:0      name length minus 1 (0 for EMPTY, 31 for LONG)
=======  ===================================================================

======  ==========  ===========================================================
code    status      meaning
======  ==========  ===========================================================
0       HIT         tag, length and all name bytes matched
1       MISS        no way matched, or the bytes differed
2       TAG_HIT     the name crossed a segment end, so its earlier bytes were
                    not kept; tag and length matched and the bytes of the
                    last segment were not compared
3       LONG        longer than 32 bytes, not looked up
4       EMPTY       length 0, not looked up
======  ==========  ===========================================================

A TAG_HIT name whose tag and length do not match is a MISS. Counters:
``RECORDS`` counts every record, ``HITS``, ``MISSES``, ``TAG_HITS`` and
``LONG_NAMES`` their statuses. They count a record when it is built in P10,
before it enters the record FIFO, so they can run ahead of ``m_rec`` while
back-pressure holds records.

Packing
~~~~~~~

The records of a pass leave in name order, two to a 64-bit transfer: the first
in ``m_rec_tdata[31:0]`` (``m_rec_tkeep`` 0x0F), the second in bits 63:32
(``m_rec_tkeep`` 0xFF). With ``SLOTS`` = 3 a third record takes a second
transfer. Records of different passes never share a transfer. The product is
built with ``SLOTS`` = 1, so it resolves one name per cycle and each transfer
carries one record (``m_rec_tkeep`` 0x0F).

Values
------

Value-stream items carry the flow ID in ``m_val_tid``, and in ``m_val_tuser``
the item kind (bits 1:0) and the line number (bits 8:2). Bits 11:9 are zero.

=====  ==================  ====================================================
kind   item                transfers
=====  ==================  ====================================================
0      Host value bytes    One transfer for each pass that holds value bytes
                           or the end of a Host value, so a pass that holds
                           only leading OWS or CR of the value gives none.
                           The bytes stay in their beat lanes, lowercased,
                           with ``m_val_tkeep`` marking them.
                           ``m_val_tlast`` is set on the pass that holds the
                           line's LF (its ``tkeep`` may be 0).
1      Content-Length      One transfer at the line's LF. ``tdata[47:0]`` is
                           the count, bit 48 overflow, bit 49 duplicate,
                           bit 50 invalid. ``tkeep`` 0x007F, ``tlast`` 1.
2      Transfer-Encoding   One transfer at the line's LF. ``tdata[0]`` is set
                           when the last token is ``chunked``. ``tkeep``
                           0x0001, ``tlast`` 1.
=====  ==================  ====================================================

Items of a pass leave in lane order. A field's items are sent only when the
descriptor fetched at its name's colon was enabled. Records and value items
can be joined by flow ID and line number.

Framing
-------

The block follows each flow's messages by their Content-Length and
Transfer-Encoding fields, as the specification's Framing section gives. A
1xx response other than 101, a 204 and a 304 end at their header end whatever
their fields, and a 101 makes the flow OPAQUE. The revisions differ in one
case, a message that carries both fields.

========  ==========================================================
revision  message with Content-Length and Transfer-Encoding
========  ==========================================================
A0, B0    followed as chunked when the last token is ``chunked``,
          else OPAQUE
B1        OPAQUE, counted in ``OPAQUE_EVENTS``, whatever the count
          and the last token, except where the status ends the
          response at its header end
========  ==========================================================

Records and value items are the same in every revision. A flow that is OPAQUE
gives nothing more until it is cleared with ``FLOW_CLEAR``. A framing name
with SP or HTAB before its colon is an unknown name in every revision, so B1
follows such a message by its other field.

Register port
-------------

The port on ``reg_clk`` is a four-phase handshake. The master sets
``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds them
until ``reg_ack`` rises. ``reg_rdata`` and ``reg_err`` are valid while
``reg_ack`` is high. The master then lowers ``reg_req``, and the block lowers
``reg_ack``. A new request may start once ``reg_ack`` is low. The master lowers
``reg_req`` while ``reg_rst_n`` is low.

Requests to addresses below 0x0010 are answered in the register domain.
All others cross into the core domain through a two-flop synchronizer on the
request level, with address and data held stable until the acknowledge has
returned through a second synchronizer.

==========  ================  ====  ============================================
address     name              type  contents
==========  ================  ====  ============================================
0x0000      ID                RO    0x48445001
0x0004      CONFIG            RO    bits 1:0 ``SLOTS``, bits 7:4 revision
                                    (0x00000001 in A0 and B0, 0x00000011
                                    in B1)
0x0008      STATUS            RO    bit 0 core out of reset and initialized,
                                    through a two-flop synchronizer on
                                    ``reg_clk``, so it follows the core a few
                                    register cycles late (it still reads 1
                                    just after a core reset starts)
0x0010-2C   NAME0 to NAME7    RW    name bytes, byte *i* in NAME(i/4) bits
                                    ``8*(i mod 4)+7 : 8*(i mod 4)``
0x0030      LOAD_HASH         RW    CRC-32C of the name
0x0034      LOAD_INFO         RW    4:0 length minus 1, 12:5 name-store row,
                                    22:13 handler ID
0x0038      LOAD_CMD          WO    bits 1:0 select the command: 1 insert,
                                    2 remove. 0 and 3 do nothing and leave
                                    ``LOAD_RESULT`` as it was
0x003C      LOAD_RESULT       RO    1:0 result of the last command
0x0040      DESC_CL           RW    bit 0 Content-Length items enabled
0x0044      DESC_TE           RW    bit 0 Transfer-Encoding items enabled
0x0048      DESC_HOST         RW    bit 0 Host items enabled
0x0050      FLOW_CLEAR        WO    6:0 flow to clear
0x0100      BEATS             RO    beats accepted
0x0104      RECORDS           RO    records built
0x0108      HITS              RO
0x010C      MISSES            RO
0x0110      TAG_HITS          RO
0x0114      LONG_NAMES        RO
0x0118      MALFORMED_LINES   RO
0x011C      CONFLICT_STALLS   RO
0x0120      PASS_STALLS       RO
0x0124      WAIT_STALLS       RO
0x0128      OUTPUT_STALLS     RO
0x012C      PROTOCOL_ERRORS   RO
0x0130      OPAQUE_EVENTS     RO
0x0134      LOADER_REFUSALS   RO
==========  ================  ====  ============================================

Counters are 32 bits, wrap, and clear at the core reset. Writes to read-only
registers are ignored. Bits that the table does not name read 0 and are
ignored when written (``LOAD_INFO`` bits 31:23, ``FLOW_CLEAR`` bits 31:7, the
``DESC_*`` bits 31:1, ``LOAD_CMD`` bits 31:2). ``LOAD_CMD`` and ``FLOW_CLEAR``
read 0 without ``reg_err``. An unmapped address reads 0 and sets ``reg_err``.
Writing a descriptor register writes row 255 of its bank through the loader.
The write is acknowledged once row 255 is written, so every line whose colon
is accepted after the acknowledge uses the new value.

Where requests meet
-------------------

=============================================  ================================================
case                                           outcome
=============================================  ================================================
Two names of one pass on one bank or macro     Both are served, the later one a round later
                                               (one stall cycle). Records keep name order.
Two handled names in one pass                  The second descriptor fetch takes another round.
Loader against lookups on one bank             Lookups win. A loader access that has waited
                                               32 rounds wins the next round.
Lookup of a name being inserted                The old set or the new entry, decided by
                                               whether the lookup's round is before the way's
                                               write. Either is a correct outcome.
Two register requests                          Never at once: the port carries one at a time.
Register access during a core reset            Not acknowledged until the core is back. An
                                               answer given before the reset still arrives
                                               if a ``reg_clk`` edge sampled its acknowledge
                                               first, which is not sure within about one
                                               ``reg_clk`` period of the reset. Every other
                                               request caught by the reset, raised while the
                                               core is in reset or in flight when it starts,
                                               completes with ``reg_err`` and no effect once
                                               the core is back.
Register access during a register reset        Never acknowledged, if the master lowers
                                               ``reg_req`` during the reset as it must. Its
                                               effect in the core is free. A request still
                                               up after the reset is taken as a new one.
``FLOW_CLEAR`` during the flow's segment,      Takes effect at the flow's next segment, the
also one still queued ahead of S1              first whose first beat is accepted after the
                                               edge at which the mark is set.
``FLOW_CLEAR`` set at the edge at which the    That segment is not reset. The mark stays for
first beat of the flow's segment is accepted   the flow's next segment.
Protocol error cutting a segment that started  The flow goes back to its saved state and the
from a clear                                   mark stays, so its next segment starts from
                                               the reset state.
Segment start during its flow's state write    Continues from the end state that is being
                                               written, taken from the pipeline, and never
                                               waits for the write.
Descriptor write during traffic                A line uses the descriptor read at its colon.
=============================================  ================================================
