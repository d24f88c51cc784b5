// Record latency of passes with two record transfers, at SLOTS = 3.
`timescale 1ns / 1ps

module record_latency_tb;

    localparam real CORE_PERIOD_NS = 0.909;
    localparam real REG_PERIOD_NS  = 5.0;
    localparam int  RECORD_CYCLE   = 12;      // latest cycle of a valid record after the beat enters S0
    localparam int  INIT_TIMEOUT   = 2000;    // core cycles
    localparam int  DRAIN_CYCLES   = 64;
    localparam int  REG_TIMEOUT    = 400;     // register cycles for one handshake step
    localparam int  TIME_LIMIT_NS  = 50000;

    // Counter addresses
    localparam logic [15:0] CONFIG          = 16'h0004;
    localparam logic [15:0] RECORDS         = 16'h0104;
    localparam logic [15:0] MISSES          = 16'h010C;
    localparam logic [15:0] CONFLICT_STALLS = 16'h011C;
    localparam logic [15:0] PASS_STALLS     = 16'h0120;
    localparam logic [15:0] WAIT_STALLS     = 16'h0124;
    localparam logic [15:0] OUTPUT_STALLS   = 16'h0128;

    // CLOCKS AND PORTS
    logic         core_clk = 1'b0;
    logic         reg_clk  = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         reg_rst_n  = 1'b0;
    logic [127:0] s_axis_tdata = '0;
    logic [15:0]  s_axis_tkeep = '0;
    logic [6:0]   s_axis_tid = '0;
    logic         s_axis_tlast = 1'b0;
    logic         s_axis_tvalid = 1'b0;
    logic         s_axis_tready;
    logic [63:0]  m_rec_tdata;
    logic [7:0]   m_rec_tkeep;
    logic         m_rec_tvalid;
    logic         m_rec_tready = 1'b1;
    logic [127:0] m_val_tdata;
    logic [15:0]  m_val_tkeep;
    logic [6:0]   m_val_tid;
    logic [11:0]  m_val_tuser;
    logic         m_val_tlast;
    logic         m_val_tvalid;
    logic         reg_req = 1'b0;
    logic         reg_we = 1'b0;
    logic [15:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic         reg_ack;
    logic         reg_err;
    logic [31:0]  reg_rdata;
    logic [15:0]  scan_out;

    always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

    initial begin
        #1.237;
        forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
    end

    gallery_hdp #(
        .SLOTS (3)
    ) u_dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tkeep  (s_axis_tkeep),
        .s_axis_tid    (s_axis_tid),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_rec_tdata   (m_rec_tdata),
        .m_rec_tkeep   (m_rec_tkeep),
        .m_rec_tvalid  (m_rec_tvalid),
        .m_rec_tready  (m_rec_tready),
        .m_val_tdata   (m_val_tdata),
        .m_val_tkeep   (m_val_tkeep),
        .m_val_tid     (m_val_tid),
        .m_val_tuser   (m_val_tuser),
        .m_val_tlast   (m_val_tlast),
        .m_val_tvalid  (m_val_tvalid),
        .m_val_tready  (1'b1),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_err       (reg_err),
        .reg_rdata     (reg_rdata),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // RESULTS
    int failures;

    task automatic fail(string message);
        failures++;
        $display("MISS %s", message);
    endtask

    task automatic fatal(string message);
        $display("MISS %s", message);
        $display("LATENCY FAIL");
        $fatal(1, "%s", message);
    endtask

    // TRAFFIC
    typedef struct {
        string text;
        int    flow;
        bit    last;
        int    idle;     // idle cycles before the beat
        bit    timed;    // records checked against the bound
        int    late;     // cycles past the bound that the output's rate forces
        string label;
    } beat_t;

    typedef struct {
        logic [31:0] record;
        int          beat;
    } record_t;

    beat_t       beats[$];
    record_t     expected[$];
    int          beat_records[$];
    longint      accept_edge[$];
    longint      offer_edge[$];
    longint      last_take_edge[$];
    longint      first_take_edge[$];

    // Reference parse of each flow, which starts in START and never leaves HEADER
    bit          in_start[128];
    int          line_number[128];
    int          name_length[128];
    bit          colon_seen[128];
    int          transfers_planned;
    int          misses_expected;
    int          first_bank_count[2];

    task automatic add(string text, int flow, bit last, int idle, bit timed, int late = 0, string label = "");
        beat_t beat;
        int    records;
        byte   value;
        if (text.len() == 0 || text.len() > 16)
            fatal($sformatf("beat '%s' has %0d bytes", text, text.len()));
        records = 0;
        for (int lane = 0; lane < text.len(); lane++) begin
            value = text[lane];
            if (in_start[flow]) begin
                if (value == 8'h0A) begin
                    in_start[flow]    = 1'b0;
                    line_number[flow] = 0;
                    name_length[flow] = 0;
                    colon_seen[flow]  = 1'b0;
                end
            end else if (value == 8'h0A) begin
                if (!colon_seen[flow] && name_length[flow] == 0)
                    fatal($sformatf("blank line in beat %0d", beats.size()));
                line_number[flow]++;
                name_length[flow] = 0;
                colon_seen[flow]  = 1'b0;
            end else if (!colon_seen[flow]) begin
                if (value == ":") begin
                    // an empty name gives EMPTY and no lookup, every other name here is a MISS
                    if (name_length[flow] == 0) begin
                        expected.push_back('{record: {7'(flow), 7'(line_number[flow]), 3'd4, 15'd0},
                                             beat: beats.size()});
                    end else begin
                        expected.push_back('{record: {7'(flow), 7'(line_number[flow]), 3'd1, 10'd0,
                                                      5'(name_length[flow] - 1)},
                                             beat: beats.size()});
                        misses_expected++;
                    end
                    colon_seen[flow] = 1'b1;
                    records++;
                end else begin
                    name_length[flow]++;
                end
            end
        end
        if (records > 3)
            fatal($sformatf("beat %0d holds %0d names, more than one pass", beats.size(), records));
        if (timed && records == 3)
            first_bank_count[transfers_planned % 2]++;
        transfers_planned += (records + 1) / 2;
        beat_records.push_back(records);
        beat = '{text: text, flow: flow, last: last, idle: idle, timed: timed, late: late, label: label};
        beats.push_back(beat);
    endtask

    // Beats of the timed groups. Names of one beat take distinct name-store macros (CRC-32C bits 1:0), so no
    // pass has a conflict: af 1, aa 2, ba 3, b 0, ac 1, aac 2, ab 2, bb 3, aaa 1, bc 0, abc 3, ae 1.
    task automatic add_timed_group(string group);
        add("af:\naa:\nba:\n", 1, 1'b1, 24, 1'b1, 0, {group, " three names after idle"});
        add("b:1\nac:2\naac:3\n", 2, 1'b1, 24, 1'b1, 0, {group, " colons at lanes 1, 5, 11"});
        add("ab:12\nbb:34\naaa:", 3, 1'b0, 24, 1'b1, 0, {group, " last colon at lane 15"});
        add("56\n", 3, 1'b1, 0, 1'b1);
        add("ac:1\nbc", 4, 1'b0, 24, 1'b1, 0, {group, " one name, then a name across beats"});
        add(":2\nab:3\nabc:4\n", 4, 1'b1, 24, 1'b1, 0, {group, " first colon at lane 0"});
        add("ac:\n", 5, 1'b1, 24, 1'b1, 0, {group, " one record"});
        add("af:\naa:\nba:\n", 6, 1'b1, 0, 1'b1, 0, {group, " three names right behind one record"});
        add("b:\nac:\n", 1, 1'b1, 24, 1'b1, 0, {group, " two records"});
        add("aac:\nbb:\nae:\n", 2, 1'b1, 0, 1'b1, 0, {group, " three names right behind two records"});
        add("af:\naa:\nba:\n", 3, 1'b1, 24, 1'b1, 0, {group, " three names"});
        add("b:1\nac:2\naac:3\n", 4, 1'b1, 1, 1'b1, 0, {group, " three names one idle cycle behind three"});
        add("ab:\nbb:\naaa:\n", 5, 1'b1, 24, 1'b1, 0, {group, " three names"});
        add("ae:\n", 6, 1'b1, 0, 1'b1, 0, {group, " one record right behind three names"});
        add("af:\naa:\nba:\n", 1, 1'b1, 1, 1'b1, 0, {group, " three names one idle cycle behind that"});
        add("ac:\n", 2, 1'b1, 24, 1'b1, 0, {group, " one record a cycle"});
        add("b:\n", 3, 1'b1, 0, 1'b1, 0, {group, " one record a cycle"});
        add("ab:\n", 4, 1'b1, 0, 1'b1, 0, {group, " one record a cycle"});
        add("bc:\n", 5, 1'b1, 0, 1'b1, 0, {group, " one record a cycle"});
        add(":\n", 6, 1'b1, 0, 1'b1, 0, {group, " empty name a cycle"});
        add("aac:\nbb:\nae:\n", 1, 1'b1, 0, 1'b1, 0, {group, " three names at the end of that run"});
        // The output takes one transfer a cycle, so the second of two passes of two transfers a cycle apart is late
        add("ab:\nbb:\naaa:\n", 2, 1'b1, 24, 1'b1, 0, {group, " three names"});
        add("bc:\nab:\nabc:\n", 3, 1'b1, 0, 1'b1, 1, {group, " three names right behind three"});
    endtask

    // Random back-pressure in between leaves the FIFO and the output register at other places
    task automatic add_pressure_group();
        for (int round = 0; round < 4; round++) begin
            add("af:\naa:\nba:\n", 1, 1'b1, 0, 1'b0);
            add("aa:\nba:\n", 2, 1'b1, 0, 1'b0);
            add("ac:2\nbc:3\nab:4\n", 3, 1'b1, 0, 1'b0);
            add("b:\n", 4, 1'b1, 0, 1'b0);
            add("aac:\nbb:\nae:\n", 5, 1'b1, 0, 1'b0);
            add("af:\naa:\nbb:\n", 6, 1'b1, round, 1'b0);
        end
    endtask

    // CORE MONITOR AND DRIVER
    longint      core_edge;
    int          offer_index;
    int          offer_limit;
    int          idle_left;
    bit          offering;
    bit          stream_go;
    int          records_seen;
    int          transfers_seen;
    int          pressure_pct;
    bit          rec_waiting;
    int          held_cycles;
    logic [63:0] held_data;
    logic [7:0]  held_keep;
    int unsigned random_state = 32'h1234_5678;

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic logic [127:0] beat_data(string text);
        logic [127:0] data;
        data = '0;
        for (int lane = 0; lane < text.len(); lane++)
            data[8*lane +: 8] = text[lane];
        return data;
    endfunction

    task automatic take_record(logic [31:0] record, longint take);
        int beat;
        if (records_seen >= expected.size()) begin
            fail($sformatf("extra record %h", record));
            return;
        end
        if (record !== expected[records_seen].record)
            fail($sformatf("record %0d is %h, expected %h", records_seen, record, expected[records_seen].record));
        beat = expected[records_seen].beat;
        if (first_take_edge[beat] < 0)
            first_take_edge[beat] = take;
        last_take_edge[beat] = take;
        records_seen++;
    endtask

    task automatic take_transfer(longint take);
        int  beat;
        int  index;
        int  left;
        logic [7:0] keep;
        if (records_seen >= expected.size()) begin
            fail($sformatf("extra record transfer %h %h", m_rec_tkeep, m_rec_tdata));
            return;
        end
        beat  = expected[records_seen].beat;
        index = 0;
        while (records_seen - index > 0 && expected[records_seen - index - 1].beat == beat)
            index++;
        left = beat_records[beat] - index;
        keep = (left >= 2 && index % 2 == 0) ? 8'hFF : 8'h0F;
        if (m_rec_tkeep !== keep) begin
            fail($sformatf("transfer %0d of beat %0d has keep %h, expected %h", transfers_seen, beat, m_rec_tkeep, keep));
            return;
        end
        take_record(m_rec_tdata[31:0], take);
        if (keep == 8'hFF)
            take_record(m_rec_tdata[63:32], take);
        transfers_seen++;
    endtask

    always @(posedge core_clk) begin
        core_edge++;

        // input handshake
        if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
            accept_edge.push_back(core_edge);
            offer_index++;
            offering = 1'b0;
        end

        // record stream
        if (rec_waiting && (m_rec_tvalid !== 1'b1 || m_rec_tdata !== held_data || m_rec_tkeep !== held_keep))
            fail("m_rec_tvalid dropped or payload changed while m_rec_tready was low");
        if (m_rec_tvalid !== 1'b0 && m_rec_tvalid !== 1'b1)
            fail("m_rec_tvalid unknown");
        if (m_rec_tvalid === 1'b1 && m_rec_tready === 1'b1)
            take_transfer(core_edge);
        rec_waiting = (m_rec_tvalid === 1'b1 && m_rec_tready !== 1'b1);
        if (rec_waiting)
            held_cycles++;
        held_data   = m_rec_tdata;
        held_keep   = m_rec_tkeep;
        if (m_val_tvalid === 1'b1 && core_rst_n === 1'b1)
            fail($sformatf("unexpected value item tuser %h", m_val_tuser));

        // stream
        if (!stream_go) begin
            s_axis_tvalid <= 1'b0;
        end else if (!offering) begin
            if (offer_index < offer_limit) begin
                if (idle_left < 0)
                    idle_left = beats[offer_index].idle;
                if (idle_left > 0) begin
                    idle_left--;
                    s_axis_tvalid <= 1'b0;
                end else begin
                    s_axis_tdata  <= beat_data(beats[offer_index].text);
                    s_axis_tkeep  <= 16'((17'd1 << beats[offer_index].text.len()) - 17'd1);
                    s_axis_tid    <= 7'(beats[offer_index].flow);
                    s_axis_tlast  <= beats[offer_index].last;
                    s_axis_tvalid <= 1'b1;
                    offer_edge.push_back(core_edge);
                    offering  = 1'b1;
                    idle_left = -1;
                end
            end else begin
                s_axis_tvalid <= 1'b0;
            end
        end

        m_rec_tready <= (pressure_pct == 0) || ((next_random() % 100) >= pressure_pct);
    end

    // REGISTER PORT
    task automatic reg_read(logic [15:0] address, output logic [31:0] data);
        int steps;
        @(posedge reg_clk);
        reg_we   <= 1'b0;
        reg_addr <= address;
        reg_req  <= 1'b1;
        steps = 0;
        do begin
            @(posedge reg_clk);
            if (++steps > REG_TIMEOUT)
                fatal($sformatf("no acknowledge for address %h", address));
        end while (reg_ack !== 1'b1);
        if (reg_err !== 1'b0)
            fatal($sformatf("reg_err on address %h", address));
        data = reg_rdata;
        reg_req <= 1'b0;
        steps = 0;
        do begin
            @(posedge reg_clk);
            if (++steps > REG_TIMEOUT)
                fatal($sformatf("acknowledge of address %h never fell", address));
        end while (reg_ack !== 1'b0);
    endtask

    task automatic read_stalls(output logic [31:0] total);
        logic [15:0] counters[4];
        logic [31:0] value;
        counters = '{CONFLICT_STALLS, PASS_STALLS, WAIT_STALLS, OUTPUT_STALLS};
        total    = '0;
        foreach (counters[counter]) begin
            reg_read(counters[counter], value);
            total += value;
        end
    endtask

    // Offer the beats up to count and wait for their records
    task automatic run_until(int count);
        longint start;
        int     due;
        due = 0;
        foreach (expected[index])
            if (expected[index].beat < count)
                due++;
        offer_limit = count;
        start       = core_edge;
        while (offer_index < count || records_seen < due) begin
            @(posedge core_clk);
            if (core_edge - start > 20000)
                fatal($sformatf("stream stuck at beat %0d, record %0d", offer_index, records_seen));
        end
        repeat (DRAIN_CYCLES) @(posedge core_clk);
    endtask

    // Beat b's records are due by its cycle 12, later only by the cycles its table entry gives
    task automatic check_beats(int first, int count);
        longint cycle;
        longint first_cycle;
        for (int beat = first; beat < first + count; beat++) begin
            if (!beats[beat].timed)
                continue;
            if (accept_edge[beat] != offer_edge[beat] + 1)
                fail($sformatf("beat %0d waited %0d cycles for s_axis_tready", beat,
                               accept_edge[beat] - offer_edge[beat] - 1));
            if (beat_records[beat] == 0)
                continue;
            first_cycle = first_take_edge[beat] - accept_edge[beat] - 1;
            cycle       = last_take_edge[beat] - accept_edge[beat] - 1;
            $display("beat %0d (%s): %0d records, first valid in cycle %0d, last in cycle %0d", beat,
                     beats[beat].label, beat_records[beat], first_cycle, cycle);
            if (cycle > RECORD_CYCLE + beats[beat].late)
                fail($sformatf("beat %0d (%s): record valid in cycle %0d, due by cycle %0d", beat, beats[beat].label,
                               cycle, RECORD_CYCLE + beats[beat].late));
        end
    endtask

    // SEQUENCE
    logic [31:0] value;
    logic [31:0] stalls_before;
    logic [31:0] stalls_after;
    int          first_timed;
    int          first_pressure;
    int          first_again;
    int          init_wait;

    initial begin
        offer_index = 0;
        idle_left   = -1;
        for (int flow = 0; flow < 128; flow++)
            in_start[flow] = 1'b1;
        fork
            begin
                #(TIME_LIMIT_NS * 1.0);
                fatal("time limit");
            end
        join_none

        // reset and init
        #30;
        core_rst_n = 1'b1;
        reg_rst_n  = 1'b1;
        init_wait  = 0;
        while (s_axis_tready !== 1'b1) begin
            @(posedge core_clk);
            if (++init_wait > INIT_TIMEOUT)
                fatal("s_axis_tready never rose after reset");
        end
        reg_read(CONFIG, value);
        if (value[1:0] != 2'd3)
            fatal($sformatf("CONFIG %h does not give SLOTS = 3", value));

        // start lines, then the timed beats with m_rec_tready high
        for (int flow = 1; flow <= 6; flow++)
            add("GET / HTTP/1.1\n", flow, 1'b1, 0, 1'b0);
        first_timed = beats.size();
        add_timed_group("idle FIFO:");
        foreach (beats[beat]) begin
            first_take_edge.push_back(-1);
            last_take_edge.push_back(-1);
        end
        stream_go = 1'b1;
        run_until(beats.size());
        read_stalls(stalls_after);
        if (stalls_after != 0)
            fail($sformatf("%0d stall cycles in the timed beats", stalls_after));
        check_beats(0, beats.size());

        // back-pressure, then the timed beats again
        first_pressure = beats.size();
        add_pressure_group();
        first_again = beats.size();
        add_timed_group("after back-pressure:");
        for (int beat = first_pressure; beat < beats.size(); beat++) begin
            first_take_edge.push_back(-1);
            last_take_edge.push_back(-1);
        end
        pressure_pct = 60;
        run_until(first_again);
        pressure_pct = 0;
        repeat (DRAIN_CYCLES) @(posedge core_clk);
        read_stalls(stalls_before);
        $display("back-pressure: %0d cycles with a record transfer held, %0d stall cycles", held_cycles,
                 stalls_before - stalls_after);
        if (held_cycles == 0)
            fail("no record transfer was held by back-pressure");
        run_until(beats.size());
        read_stalls(stalls_after);
        if (stalls_after != stalls_before)
            fail($sformatf("%0d stall cycles in the timed beats after back-pressure", stalls_after - stalls_before));
        check_beats(first_pressure, beats.size() - first_pressure);

        // counters and coverage of the FIFO's two banks
        reg_read(RECORDS, value);
        if (value != 32'(expected.size()))
            fail($sformatf("RECORDS %0d, expected %0d", value, expected.size()));
        reg_read(MISSES, value);
        if (value != 32'(misses_expected))
            fail($sformatf("MISSES %0d, expected %0d", value, misses_expected));
        if (records_seen != expected.size())
            fail($sformatf("%0d records out of %0d", records_seen, expected.size()));
        $display("timed passes of two transfers: %0d starting in FIFO bank 0, %0d in bank 1", first_bank_count[0],
                 first_bank_count[1]);
        if (first_bank_count[0] == 0 || first_bank_count[1] == 0)
            fail("timed passes of two transfers do not start in both FIFO banks");
        $display("%0d beats, %0d records in %0d transfers", beats.size(), records_seen, transfers_seen);
        if (failures != 0) begin
            $display("LATENCY FAIL");
            $fatal(1, "%0d misses", failures);
        end
        $display("LATENCY PASS");
        $finish;
    end

endmodule
