Design review
=============

The plan was reviewed twice by engineers who had only the requirements and the
plan, each working concrete cases through it. The flow-state forwarding of S5
was reviewed again in the same way, and so were the SRAM clock gates, the
fixed abstract of release 1.1 and the mends of release 1.3. Every fault they
could show is
listed here with the fix now in the specification and the bench run or flow run
that covers it. The bench runs are named after their ``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Beat ``ength: 5\r\n\r\nhell`` then ``oGET /b HTTP/1.1``. The count came
       from the dictionary path at cycle 10, after the aligner had already
       classified the next beat, so ``hello`` was parsed or ``GET /b`` skipped.
     - serious
     - Content-Length, Transfer-Encoding and Host are matched in the front end
       and their values converted at line rate. A pass that starts in a counted
       body waits for its count (framing wait, 4 cycles).
     - ``framing``: Content-Length one and three beats before the header end,
       bodies of 0, 5 and 40 bytes, next request mid-beat
   * - R2
     - Segment 1 ends ``Content-Length: 10\r\nUser-Ag``, segment 2 continues
       ``ent: x\r\n\r\n0123456789GET /b``. The state needed about 90 bits against
       64 and was written before the count existed.
     - serious
     - The whole parse state is kept: 64 bits in the macro and a flip-flop
       extension of 128 rows. It is written when the segment's last pass
       leaves P5. Until then the flow's next segment takes it from the
       pipeline (S5).
     - ``splits``: cuts inside names, Content-Length values and Host values;
       flows A, B, A with a short B
   * - R3
     - ``GET /a HTTP/1.1\r\nHost: x\r\n\r\nGET /b ...`` on one flow went
       opaque, so ``/b`` gave no records.
     - serious
     - Framing follows RFC 9112 section 6: a request without either field has
       no body.
     - ``framing``: pipelined requests without bodies, a response without a
       length
   * - R4
     - With ``SLOTS`` = 2, ``st: x\r\nA: 1\r\nUse`` has three name spans and
       ``x\r\nAb: 1\r\nC: 2\r\n`` three value spans. The third was dropped.
     - serious
     - A pass carries ``SLOTS`` + 1 name spans and ``SLOTS`` + 1 value spans.
     - ``slots``: both beats, also at a segment end
   * - R5
     - ``DNT: 1\r\nTE: x\r\n`` ends two names in one beat. One 64-bit record a
       cycle held two-name beats to 70.4 Gb/s.
     - serious
     - 32-bit records, two to a 64-bit transfer.
     - ``slots``: sustained two-name beats; ``workload``: throughput and the
       12-cycle bound
   * - R6
     - With the name-store macro taken from ``h[12:11]``, short names clashed
       one time in four and the workload read about 112 Gb/s.
     - serious
     - Macro ``h[1:0]``, and one definition of a conflict (bank or macro) in
       the specification, model and bench.
     - ``conflicts``: stall count predicted exactly by the model
   * - R7
     - ``: 5\r\nHost: ab\r\n`` ends two handled names in one beat. The second
       descriptor fetch was arbitrated after the tag compare and arrived after
       its value had passed.
     - serious
     - Fetches are arbitrated at P5 with the lookups, one a round. A second
       fetch in a pass costs one round.
     - ``conflicts``: that beat, and Host with Transfer-Encoding
   * - R8
     - An XOR2xp5 with fanout 3 reaches about 103 ps at SS, legal in A0 and
       over B0's 90 ps. Short hold paths between 5 and 10 ps of slack can need
       more than B0's 4% budget.
     - moderate
     - A0 repairs to internal targets below its limits and keeps room near
       fast-corner hold endpoints. The B0 script runs on every routed A0.
     - run records: B0 touched-instance count for each routed A0 (not run
       yet)
   * - R9
     - The pipeline's flip-flops alone took 4,000 um2, leaving 0.064 um2 for
       each other cell.
     - moderate
     - Cell area and the core were re-estimated; the first synthesis replaces
       the estimate.
     - run records: first synthesis cell, flip-flop and area counts
   * - R10
     - ``dnt`` and ``x-forwarded-for`` hash to bank 3, row 6. Direct mapped, one
       could not be loaded.
     - moderate
     - Two ways a set with 8-bit tags, loader refusals stated, and the name
       store's capacity (about 1,000 names) stated.
     - ``loader``: both names loaded, a third name refused

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Flow 5 has ``Content-Length: 5`` and its segment ends after
       ``Transfer-Enc``. Flow 6 sends a segment, then flow 5 sends
       ``oding: chunked``. With a pending count the cut name kept no state, so
       the body was skipped by count, and a second Content-Length cut the same
       way escaped the duplicate check. The line number had no field either.
     - serious
     - Nothing is dropped at a segment end: the whole state, line number
       included, is saved (R2's fix).
     - ``splits`` and ``framing``
   * - S2
     - CRC-32C is linear, so a name with the hash and length of
       ``content-length`` is easily computed. A request with that name and the
       value 40 made the block skip the start of the next request.
     - serious
     - The three framing names are matched byte by byte, also across beats and
       segments. A hash match alone never affects framing.
     - ``framing``: the forged name
   * - S3
     - A chunked POST followed by ``GET /b`` on one flow. The flow went opaque
       after the chunked message and lost every later header line.
     - serious
     - Chunk-size lines are parsed, chunk data skipped by count, and the
       trailer followed back to a start line.
     - ``framing``: chunked message then a request with a Host line
   * - S4
     - A flow goes opaque, software clears it, and the next segment of the
       same flow follows directly. It continued from the live state and stayed
       opaque.
     - serious
     - A clear marks the flow. Its next segment starts from the reset state
       whether it reads the saved state or continues the live one.
     - ``registers``: clear between two segments of one flow
   * - S5
     - Single-beat segments A, B, A, B. Each A waits for the previous A's
       state write, so two beats pass in six cycles (47 Gb/s) and a record can
       leave after about 15 cycles.
     - serious
     - Fixed. The end state of a segment still in P2 to P6 is taken from the
       pipeline by flow ID, the newest segment first, so a segment start never
       waits for its flow's state. The framing wait stays where a segment ends
       on a framing point (F5).
     - ``splits`` and ``review`` pass; ``interleave``: alternating single-beat
       segments over 128 flows, throughput and the 12-cycle bound
   * - S6
     - Two lines ``ab: cd\r\n`` a beat, both on one bank, keep that bank busy
       every cycle. The loader never got the bank and the register port hung.
     - moderate
     - A loader access that waited 32 rounds is served first, and the clashing
       lookups wait one round.
     - ``loader``: insert under sustained traffic on its bank

Review of the flow-state forwarding
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A1 ends ``...Content-Le`` with ``tlast``, then B1, then A2
       ``ngth: 5\r\n\r\nhello``. The plan took A1's end state in S0, before
       the hash, line fields and count made in P2 to P4 existed, so
       ``content-length`` would be lost and ``hello`` parsed as a start line.
     - serious
     - The RTL already completes the late fields. The specification now gives
       the stage at which each field of the end state is final and where it
       reaches the new segment.
     - ``review``: cuts at every byte from the Host line to the body, with 0
       to 6 other segments between; model test
   * - F2
     - A in CHUNK_SIZE. A1 ``5\r\n`` with ``tlast``, A2 with no valid lanes
       and ``tlast``, B1, A3 ``hello\r\n0\r\n\r\n``. The empty A2 never
       waits, so its write could carry A1's state without the chunk count.
     - serious
     - No fault in the RTL or model. The empty beat's pass carries the open
       decision, its write takes phase and count from the framing unit's
       table, and A3 waits for the decision. The specification says so.
     - ``review``: one and two empty beats, 0 to 4 other segments around
       them, chunk-size and Content-Length ends; model test
   * - F3
     - A1, B1, A2 with A2 held in S0 for 8 cycles. The plan did not say in
       which S0 cycle the row is read and the forward chosen.
     - moderate
     - The S0 row copy takes every write of its row while the beat holds, and
       the choice is made in the cycle the beat leaves S0. The specification
       says so.
     - ``review``: B1 of 5 to 13 passes; the same stimulus with random output
       ready in the simulator; model test
   * - F4
     - A framing point at a segment end while a beat of two names on one bank
       holds P5. The wait could be read in clock cycles or in moving cycles,
       with 2 or 4 waits counted.
     - moderate
     - The framing unit does not hold, so the wait is 4 clock cycles, and a
       conflict cycle counts only as a conflict. The specification says so.
     - model test at ``SLOTS`` = 2 (2 waits, 1 conflict); ``review`` at
       ``SLOTS`` = 2 in the simulator
   * - F5
     - A, B, A, B with every A segment ending on a chunk-size LF passes two
       beats in 4 cycles, B's records leave 2 cycles late, and one byte
       chunks take about 11 cycles a beat.
     - serious
     - Not fixed. The phase and count after a framing point are made after S1,
       and S1 holds the flow's next pass until then. The specification states
       the wait as an exception to line rate and the 12-cycle bound, with its
       cost of up to 3 cycles a framing point for every beat behind it.
     - model tests of both patterns and of a framing point on every beat's
       last byte
   * - F6
     - A's FLOW_CLEAR is used by A2, a protocol error cuts A2, and A3
       continued from A's state before the clear, so the new connection was
       parsed as OPAQUE.
     - moderate
     - A protocol error that cuts the segment which used a mark sets the mark
       again, in the model and the RTL.
     - ``review``: response, clear, torn request, request; model test
   * - F7
     - Ambiguities: passes of a beat with no valid lanes, which stage decides
       a pass end at a header end, what holds in a conflict cycle, the counter
       of a cycle with a framing wait and no output room, the wait of a
       cleared flow, a clear at the edge that accepts its segment's first
       beat, and the edge the record bound counts from.
     - moderate
     - Settled in the specification as the RTL and model do them: one pass, S1
       with its own framed flag and name matcher, S0 to P5 hold, the wait
       counter, no wait, the flow's next segment, the S0 entry edge.
     - model tests; ``review``, ``registers``, ``workload``; the flow-clear
       testbench

Release 1.1 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A known name of up to 16 bytes with no conflict. The name-store chip
       enable is the tag compare at P7, and as a gate enable it must settle
       about 68 to 77 ps earlier than at the macro pin (the gate and its
       buffer ahead of the pin, and the gate's longer enable setup), where the
       block's worst setup slack is +4.0 ps (run 017). A late enable leaves the
       macro unclocked while ``read_pending`` is set, so the read data register
       takes a stale row and the name is reported unknown. Registering the
       enable a cycle earlier moves the record to cycle 13, past the bound.
     - serious
     - The name-store gates are enabled by the round's registered reservation
       of each macro (``reserved``, 1 while the lookup is in P7) and by the
       loader's registered write. The chip enable stays the compare result.
       ``reserved`` is 1 during reset and right after it.
     - all twelve bench runs on the gated RTL under the gate-enable check,
       with no access outside its gate; the bench on the routed netlist and
       setup at SS on the gate enables at sign-off of the release 1.1 layout
       (not run yet)
   * - P2
     - The macro clock pins sit behind a gate and its buffer and can be
       clocked about 65 ps after the registers, where release 1.0 had only a
       BUFx4's delay. That puts at risk the 350 ps insertion delay and 80 ps
       skew, the setup of read paths launched at the macros, and hold at the
       macro inputs.
     - serious
     - Each gate stands beside its macro's clock pin in place of the
       dedicated BUFx4, and the tree builder balances the gate's input with
       the register clock pins.
     - the clock tree check (insertion, skew and clock slew at every corner)
       and setup and hold at sign-off on the release 1.1 layout, figures in
       run 020. On the release 1.1 layout the insertion delay is 324.0 ps
       and the skew 39.6 ps over register and macro clock pins at SS (313.2
       and 50.0 ps at release 1.0), the clock slew 53.1 ps, and sign-off
       reads setup +7.3 ps at SS and hold +10.3 ps at FF.
   * - P3
     - The requirements ship A0 as closed and take B0 from it with the RTL
       unchanged. The gates change the RTL after the freeze.
     - serious
     - Not fixed. The release 1.1 plan asks for the change. Release 1.1 is a
       new A0 from the changed RTL, frozen again once the bench, coverage,
       mutants and equivalence pass, and B0 is taken again from it and proved
       equal to it. The specification says so.
     - sign-off of release 1.1 on the new A0 and B0, with the B0 equivalence
       check (not run yet)
   * - P4
     - The register file's read clock is free and its write clock gated, so
       the two now arrive at different times. A read of a row at the edge that
       writes it could return the old row.
     - moderate
     - No fault. A write at the edge of the read is forwarded into the S0 row
       copy (``entry_written``, ``entry_data``), so the macro's read of that
       row is never used. The specification now says so.
     - the bench: the gate-enable check counts such edges in eight of the
       twelve runs, most in ``interleave``, and a copy of the RTL without the
       forward fails ``random``, ``resets`` and ``malformed`` then ``review``
   * - P5
     - The plan put the cycle in which ``reserved[m]`` is 1 at "the
       name-store read (P7)", while the pipeline table has the name-store read
       at P8, so the gate's cycle could be read either way.
     - minor
     - The specification now says that ``reserved[m]`` moves with the lookup
       from P5 through P7 and is 1 in the cycle the lookup is in P7, whose
       closing edge clocks the macro, as the RTL does.
     - the gate-enable check on all twelve bench runs
   * - P6
     - A gate enable that is too wide (stuck at 1, say) costs only power, so
       the bench cannot see it, and one that is too narrow shows only as
       stale data.
     - minor
     - A simulation check of its own runs the bench beside a monitor that
       fails any cycle in which a macro's chip enable (the register file's
       write enable) is high and its gate enable is not, and prints each
       gate's enable duty. A widened enable shows only in the duty and in the
       power figure.
     - ``make gate-enables`` on all twelve runs; ``make gate-enables-fails``:
       an RTL copy without the loader's term in the name-store gate enables
       is refused

Looked for and not found: lost or extra accesses (lookups, descriptor fetches,
the loader, the clearing sequence and the flow-state initialization), reset and
the first cycle after it, scan shift, hold at FF on the enables, clock slew,
and power (about 83 mW at the enable duty measured in run 019, an estimate).

Release 1.2 review
------------------

Two rounds, each by one reviewer with the requirements and the changed
specification. The first (E1 to E5) read the plan of the spare cells, the
revision field and the B1 framing rule, with the framing RTL, the scan and
ECO scripts and the kit's cell views. The second (Q1 to Q4) read the
specification's new sections and the changed RTL, spare stage and floorplan
check before the first layout with them was built.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A spare scan flip-flop with clock, D, SE and SI tied and out of the
       chains. Inserted before the stitch, the stitch stops on a flip-flop of
       no known clock; after it, the chain order stops on an SI driven by a
       tie cell, and the floorplan check fails on a scan flip-flop in no
       chain. Clocking it in B1 would add a sink to a frozen clock tree.
     - serious
     - No spare flip-flops; the specification says why.
     - the clock tree stage, ``make check-floorplan`` and ``make
       scan-shift`` on the rebuilt A0 (run 027)
   * - E2
     - An xp33 spare NAND2, NOR2 or AOI21 reaches 90 ps at SS at about 2.3
       to 2.5 fF, about 11 um of route; a gate 15 um from its cluster rises in
       about 108 ps against B1's 90 ps, and a metal-only fix can't resize it.
     - moderate
     - Spare gates at x1 drive (an x1 NAND2 reaches 90 ps at about 6.7 fF);
       a longer patched net goes through the cluster's buffer.
     - the B1 ECO's transition check in both modes before B1 is written,
       and sign-off's electrical check of B1 (run 029)
   * - E3
     - The plan's mix listed MUX2, which the kit's cell set lacks; the
       insertion would stop or a hand-written mix lose it quietly.
     - moderate
     - AO22x1 with the cluster's inverter on the select.
     - the spare stage prints each master's count; ``make check-floorplan``
       compares every cluster with the mix (run 027)
   * - E4
     - Regenerated under the new rule, the splits case turns all 128 flows
       OPAQUE at their first header end, and about 256 records after it
       (counts and Host values across segment ends) are no longer checked,
       while B1's bench still passes. The framing and conflicts cases lose
       what follows their both-fields messages the same way.
     - moderate
     - B1's case generator patch puts both-fields messages where nothing
       checked follows them; a comparison lists the records of the release
       1.1 cases that B1's cases lack, and only records behind a both-fields
       header end may be missing; B1's coverage no lower than A0's.
     - ``make b1-records`` and its ``-fails`` target; sign-off's coverage of
       B1 against A0's (run 024)
   * - E5
     - ``Transfer-Encoding : chunked`` with ``Content-Length: 3``: the name
       with whitespace before its colon is unknown, so B1 follows the 3-byte
       body with no OPAQUE event, while a receiver that strips the
       whitespace reads both fields.
     - moderate
     - Not fixed: the name match is on the S1 loop and can't change in metal.
       The specification and the integration notes state this limit of B1.
     - B1 cases with SP and HTAB before the colon of each framing name in
       both orders (run 024)
   * - Q1
     - The revision stage took an idle tie cell for one without a net, but
       the layout keeps a net on a single pin, so all eight cells were
       skipped and the spare stage stopped: no A0.
     - serious
     - The idle cell is the one whose output net has no reader. Found before
       the stage first ran on the changed netlist.
     - the spare stage requires four idle cells; ``make check-floorplan``
       holds each pair within 5 um (run 027)
   * - Q2
     - The spare stage took the soft blockages at the channel mouths for
       obstacles, so no cluster stood in a channel between macros, and
       release 1.1's placement put 2,322 cells more than 15 um from a spare
       gate, the worst 58.4 um, beyond an x1 gate's reach.
     - serious
     - Soft blockages no longer keep clusters out; 155 clusters in place of
       136, and the farthest placed cell is 10.9 um from a spare gate.
     - ``make check-floorplan`` (reach), run 027 with both layouts
   * - Q3
     - The interface and the model knew no revision field, so a bench with
       B1's cases would expect ``CONFIG`` 0x1 where B1 reads 0x11.
     - moderate
     - The interface gives ``CONFIG`` bits 7:4; B1's model patch reads
       revision 1, and B1's cases check it.
     - B1's bench on B1's RTL and on the B1 netlist (runs 024, 029)
   * - Q4
     - The 56% starting utilization bound was checked before the spare
       cells existed, so a netlist at 55.8% would pass and exceed it with
       them.
     - minor
     - The spare stage adds the spare area to the floorplan's figure and
       stops above the bound; the floorplan check reads that figure.
     - ``make check-floorplan`` (run 027: 53.82% without, 54.15% with)

Looked for and not found: a gate-level realization of the patch (OPAQUE and
CHUNK_SIZE differ in one bit of the phase); the cases in which
``cl_seen`` is set (an invalid, empty or split Content-Length included); a path
that bypasses the phase decision; ``OPAQUE_EVENTS``; equivalence of B1 (scan
through the inserted-ports table, spares need no entry); timing on the patched
path; FLOW_CLEAR, protocol errors and reset; the revision read path (each
tie-low cell has one reader, so each bit can be set alone), scan, reset and
``reg_clk`` timing of the field; spare overlap with taps, halos and other
spares; FIRM status through legalization, the clock tree and repair; tied
inputs and antennas; leakage.

Release 1.3 review
------------------

One reviewer with the requirements, the specification and the interface read
the RTL change of the four mends (``FLOW_CLEAR`` at acceptance, the register
bridge under either reset, the ``SLOTS`` = 3 record bypass and framing by
status code) after run 032, and worked cases through it by reading and by
short simulations: the three directed testbenches, a status-line probe on the
bench at ``SLOTS`` 1 and 3 with and without back-pressure (25 start lines at
every lane, split at every byte across beats and across segments, with and
without framing fields), and a probe of the bridge's acknowledge against a core
reset and a held request through a register reset. The status-line probe
fails on release 1.2's RTL (40 of its 64 parts) and passes on release 1.3's.
No fault of the parse, the framing, the clearing or the record output was
found. The three faults are in what the documents promised.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A read of ``LOAD_HASH`` with a core reset that takes hold right after
       the core raises its acknowledge. The reset clears the acknowledge before
       ``reg_clk`` samples it, so the request is still up when the core is
       back and completes as caught, with ``reg_err`` and data 0 (at 25 MHz
       in 78 of the bench's 98 trials with resets 0 to 48 core cycles after
       the acknowledge, at 200 MHz in 1 of 98). The specification said such
       an answer always arrives with its data.
     - minor
     - The specification, the interface and the integration notes give the
       race: an answer arrives only if ``reg_clk`` sampled its acknowledge,
       and a read that meets a core reset is read again.
     - ``make register-bridge``, trials of a core reset 0 to 48 core cycles
       after the acknowledge at 200 and 25 MHz, which fail unless both
       outcomes occur
   * - V2
     - A read held up through a register reset is started again after it
       and acknowledged; a ``LOAD_CMD`` held that way runs twice. The
       documents said such a request is never acknowledged.
     - minor
     - The interface and the specification say the master lowers
       ``reg_req`` while ``reg_rst_n`` is low, and that a request still up
       after the reset is a new one.
     - ``make register-bridge``, reads and writes held through a register
       reset at 200 and 25 MHz
   * - V3
     - The integration notes' HEAD workaround wrote ``FLOW_CLEAR`` without
       waiting for its acknowledge, so a next segment sent at once keeps the
       HEAD response's body state and the mark lands on a later segment.
     - text only
     - The workaround holds the flow's next segment until the write is
       acknowledged.
     - ``make flow-clear`` (segment sent after the acknowledge starts from
       the reset state); the workaround itself by reasoning only

Looked for and not found: the mark read at acceptance on the skid and the direct
path and carried with the beat; a clear at the accepting edge; the
protocol-error restore and its bypass against later and other flows; the bridge's
caught, loader and dropped states and the stability of the held command; the
``SLOTS`` = 3 bypass against FIFO order, back-pressure and overwrite; the
status pattern (exact case, three digits and a space), its bits in the saved
state and lines longer than a beat; 204, 304, 1xx and 101 with valid, invalid,
duplicate or no framing fields. Not done in the review: ``SLOTS`` = 2, a clear
inside a start line, B1's patches on the mended framing (B1's bench and
sign-off ran in run 032), a four-state check of the unreset bridge registers,
and HEAD and CONNECT, which were read only.
