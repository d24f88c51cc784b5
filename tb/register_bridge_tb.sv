// Directed testbench of the register bridge across core and register resets.
`timescale 1ns/1ps

module register_bridge_tb;

    // REGISTER MAP
    localparam logic [15:0] ADDR_STATUS    = 16'h0008;
    localparam logic [15:0] ADDR_NAME0     = 16'h0010;
    localparam logic [15:0] ADDR_LOAD_HASH = 16'h0030;
    localparam logic [15:0] ADDR_LOAD_INFO = 16'h0034;
    localparam logic [15:0] ADDR_LOAD_CMD  = 16'h0038;
    localparam logic [15:0] ADDR_BEATS     = 16'h0100;

    localparam realtime CORE_PERIOD = 0.909;
    localparam int INIT_CYCLES = 256;
    localparam int ACK_LIMIT = 2000;            // register cycles
    localparam int RESTART_LIMIT = 50;          // register cycles
    localparam int RACE_DELAYS = 48;            // core cycles
    localparam int LOAD_SEGMENTS = 2500;
    localparam int COUNT_SEGMENTS = 46;

    function automatic logic [15:0] name_address(int word);
        return ADDR_NAME0 + 16'(4 * word);
    endfunction

    // CLOCKS
    logic    core_clk = 1'b0;
    logic    reg_clk = 1'b0;
    realtime reg_period = 5.0;

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    // Odd start offset keeps register edges away from core edges
    initial begin
        #1.237;
        forever #(reg_period / 2) reg_clk = ~reg_clk;
    end

    // DUT
    logic         core_rst_n = 1'b0;
    logic         reg_rst_n = 1'b0;
    logic [127:0] s_axis_tdata = '0;
    logic [15:0]  s_axis_tkeep = '0;
    logic [6:0]   s_axis_tid = '0;
    logic         s_axis_tlast = 1'b0;
    logic         s_axis_tvalid = 1'b0;
    logic         s_axis_tready;
    logic [63:0]  m_rec_tdata;
    logic [7:0]   m_rec_tkeep;
    logic         m_rec_tvalid;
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

    gallery_hdp dut (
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
        .m_rec_tready  (1'b1),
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

    // VERDICT
    string case_name;
    int    trial;
    int    trials;
    int    trial_misses;
    int    failed_trials;
    int    failed_in_case;
    string case_summary [$];

    function automatic void miss(string message);
        if (trial_misses == 0)
            failed_in_case++;
        trial_misses++;
        $display("BRIDGE MISS %s trial %0d: %s", case_name, trial, message);
    endfunction

    task automatic start_case(string name);
        case_name      = name;
        trial          = 0;
        failed_in_case = 0;
    endtask

    task automatic end_trial();
        trials++;
        if (trial_misses != 0)
            failed_trials++;
        trial_misses = 0;
        trial++;
    endtask

    task automatic end_case();
        string line;
        line = $sformatf("%s: %0d of %0d trials failed", case_name, failed_in_case, trial);
        case_summary.push_back(line);
        $display("BRIDGE CASE %s", line);
    endtask

    // CORE DOMAIN TRACKING
    int core_since_release;

    always @(posedge core_clk) begin
        if (core_rst_n !== 1'b1)
            core_since_release = 0;
        else
            core_since_release++;
    end

    function automatic bit core_back();
        return core_rst_n === 1'b1 && core_since_release >= INIT_CYCLES;
    endfunction

    // HELD COMMAND MONITOR
    // The command crosses without a synchronizer, so it must not change in a core cycle that can sample it.
    // The synchronized request is read inside the block, since no port shows when the core stops sampling.
    logic [48:0] command_before;
    bit          sampled_before;

    always @(posedge core_clk) begin
        logic [48:0] command;
        command = {dut.u_regs.bridge_we, dut.u_regs.bridge_addr, dut.u_regs.bridge_wdata};
        if (sampled_before && dut.u_regs.req_synced === 1'b1 && command !== command_before)
            miss($sformatf("held command changed from %h to %h while the core could sample it", command_before,
                           command));
        command_before = command;
        sampled_before = dut.u_regs.req_synced === 1'b1;
    end

    // REGISTER HANDSHAKE MONITOR
    // reg_ack may rise only for a request that is up, and never during a register reset.
    logic reg_ack_before = 1'b0;
    int   reg_low_edges;

    always @(posedge reg_clk) begin
        if (reg_rst_n !== 1'b1)
            reg_low_edges++;
        else
            reg_low_edges = 0;
        if (reg_low_edges >= 4 && reg_ack !== 1'b0)
            miss("reg_ack high during the register reset");
        if (reg_rst_n === 1'b1 && reg_ack === 1'b1 && reg_ack_before !== 1'b1 && reg_req !== 1'b1)
            miss("reg_ack rose without a request");
        reg_ack_before = reg_ack;
    end

    // ACKNOWLEDGE COUNT
    int   reg_ack_rises;
    logic reg_ack_seen = 1'b0;

    always @(posedge reg_clk) begin
        if (reg_ack === 1'b1 && reg_ack_seen !== 1'b1)
            reg_ack_rises++;
        reg_ack_seen = reg_ack;
    end

    // REGISTER MASTER
    // Signals change a fifth of a nanosecond after the register edge
    task automatic reg_step();
        @(posedge reg_clk);
        #0.2;
    endtask

    // A master in reset lowers every output, also the command it was holding
    task automatic reg_master_reset();
        reg_req   = 1'b0;
        reg_we    = 1'b0;
        reg_addr  = '0;
        reg_wdata = '0;
    endtask

    task automatic reg_raise(bit write, logic [15:0] addr, logic [31:0] data);
        reg_we    = write;
        reg_addr  = addr;
        reg_wdata = data;
        reg_req   = 1'b1;
    endtask

    // Wait for reg_ack, then lower the request and wait for the acknowledge to fall.
    task automatic reg_complete(output bit acked, output logic [31:0] rdata, output logic err,
                                output bit ack_core_back, input int limit = ACK_LIMIT);
        acked         = 1'b0;
        rdata         = 'x;
        err           = 1'bx;
        ack_core_back = 1'b0;
        for (int n = 0; n < limit; n++) begin
            @(posedge reg_clk);
            if (reg_ack === 1'b1) begin
                acked         = 1'b1;
                rdata         = reg_rdata;
                err           = reg_err;
                ack_core_back = core_back();
                break;
            end
        end
        #0.2;
        reg_req = 1'b0;
        if (!acked) begin
            miss($sformatf("no reg_ack for %s %h", reg_we ? "write" : "read", reg_addr));
            return;
        end
        for (int n = 0; n < ACK_LIMIT; n++) begin
            reg_step();
            if (reg_ack === 1'b0)
                return;
        end
        miss("reg_ack stays high after reg_req fell");
    endtask

    task automatic reg_access(bit write, logic [15:0] addr, logic [31:0] data, output logic [31:0] rdata,
                              output logic err);
        bit acked;
        bit back;
        reg_raise(write, addr, data);
        reg_complete(acked, rdata, err, back);
    endtask

    task automatic write_expect(logic [15:0] addr, logic [31:0] data, string what);
        logic [31:0] rdata;
        logic        err;
        reg_access(1'b1, addr, data, rdata, err);
        if (err !== 1'b0)
            miss($sformatf("%s: write %h gave reg_err %b", what, addr, err));
    endtask

    task automatic read_expect(logic [15:0] addr, logic [31:0] expected, string what);
        logic [31:0] rdata;
        logic        err;
        reg_access(1'b0, addr, 32'd0, rdata, err);
        if (err !== 1'b0 || rdata !== expected)
            miss($sformatf("%s: read %h gave %h with reg_err %b, expected %h", what, addr, rdata, err, expected));
    endtask

    // RESETS
    // Each reset is held for 4 cycles of each clock, the shortest the specification allows.
    function automatic realtime reset_length();
        realtime longer;
        longer = reg_period > CORE_PERIOD ? reg_period : CORE_PERIOD;
        return 4.0 * longer + 0.1;
    endfunction

    task automatic core_reset_pulse();
        core_rst_n = 1'b0;
        #(reset_length());
        core_rst_n = 1'b1;
    endtask

    task automatic wait_core_back();
        for (int n = 0; n < 4 * INIT_CYCLES && !core_back(); n++)
            @(posedge core_clk);
        repeat (4)
            @(posedge core_clk);
        if (s_axis_tready !== 1'b1)
            miss("s_axis_tready low after the initialization");
    endtask

    // Both resets from power-on, then STATUS.
    task automatic full_reset();
        reg_req    = 1'b0;
        core_rst_n = 1'b0;
        reg_rst_n  = 1'b0;
        #(reset_length() + 2.0 * reg_period);
        core_rst_n = 1'b1;
        reg_rst_n  = 1'b1;
        wait_core_back();
        repeat (4)
            reg_step();
        read_expect(ADDR_STATUS, 32'd1, "STATUS after reset");
    endtask

    // STREAM
    // CRC-32C, the dictionary hash of a name
    function automatic logic [31:0] name_hash(logic [7:0] name [6]);
        logic [31:0] value;
        value = 32'hFFFF_FFFF;
        for (int i = 0; i < 6; i++) begin
            value = value ^ 32'(name[i]);
            for (int bit_index = 0; bit_index < 8; bit_index++)
                value = value[0] ? (value >> 1) ^ 32'h82F6_3B78 : value >> 1;
        end
        return ~value;
    endfunction

    // A 6-byte lowercase name whose hash selects the bank
    function automatic void bank_name(int bank, output logic [7:0] name [6]);
        for (int serial = 0; serial < 676; serial++) begin
            name = '{8'h62, 8'h72, 8'h69, 8'h64, 8'h61 + 8'(serial / 26), 8'h61 + 8'(serial % 26)};
            if (name_hash(name)[2:0] == 3'(bank))
                return;
        end
    endfunction

    function automatic logic [127:0] text_beat(string text);
        logic [127:0] beat;
        beat = '0;
        for (int i = 0; i < 16; i++)
            beat[8 * i +: 8] = text[i];
        return beat;
    endfunction

    // One 16-byte header line: the name, ": ", six value bytes, CRLF
    function automatic logic [127:0] header_beat(logic [7:0] name [6], int serial);
        logic [127:0] beat;
        string        value;
        beat  = '0;
        value = $sformatf("%06d", serial % 1000000);
        for (int i = 0; i < 6; i++)
            beat[8 * i +: 8] = name[i];
        beat[8 * 6 +: 8] = 8'h3A;
        beat[8 * 7 +: 8] = 8'h20;
        for (int i = 0; i < 6; i++)
            beat[8 * (8 + i) +: 8] = value[i];
        beat[8 * 14 +: 8] = 8'h0D;
        beat[8 * 15 +: 8] = 8'h0A;
        return beat;
    endfunction

    int beats_accepted;
    bit stream_stop;

    // A request line, then one-beat header segments of the name, one a cycle where the input takes them.
    task automatic send_flow(int flow, int bank, int segments);
        logic [7:0] name [6];
        bank_name(bank, name);
        beats_accepted = 0;
        @(posedge core_clk);
        #0.1;
        for (int i = 0; i <= segments && !stream_stop; i++) begin
            s_axis_tdata  = i == 0 ? text_beat("GET / HTTP/1.1\r\n") : header_beat(name, i);
            s_axis_tkeep  = 16'hFFFF;
            s_axis_tid    = 7'(flow);
            s_axis_tlast  = 1'b1;
            s_axis_tvalid = 1'b1;
            do
                @(posedge core_clk);
            while (s_axis_tready !== 1'b1 && core_rst_n === 1'b1);
            #0.1;
            beats_accepted++;
        end
        s_axis_tvalid = 1'b0;
        s_axis_tlast  = 1'b0;
    endtask

    task automatic drain();
        repeat (200)
            @(posedge core_clk);
        reg_step();
    endtask

    // CASE A
    // A loader insert on bank b, which waits behind a lookup on that bank in every cycle, is cut by a register
    // reset. The next request, started in the first register cycle after the reset, must get its own answer.
    task automatic case_loader_cut();
        logic [31:0] rdata;
        logic        err;
        bit          acked;
        bit          back;
        int          bank;
        int          delay;
        bit          write;
        logic [31:0] marker;
        logic [31:0] value;
        int          loader_busy;

        start_case("a loader command cut by a register reset");
        loader_busy = 0;
        for (int index = 0; index < 16; index++) begin
            bank   = 3 + index % 5;
            delay  = 1 + index % 7;
            write  = index % 2 == 1;
            marker = 32'h5EED_0000 | 32'(index);
            value  = 32'hA5A5_0000 | 32'(index);

            write_expect(name_address(3), marker, "NAME3 set-up");
            write_expect(name_address(4), 32'd0, "NAME4 set-up");
            write_expect(name_address(0), 32'h6864_706C, "NAME0 set-up");
            write_expect(name_address(1), 32'h616F_6C5F, "NAME1 set-up");
            write_expect(name_address(2), 32'h0000_0064 | 32'(index), "NAME2 set-up");
            write_expect(ADDR_LOAD_HASH, {13'd0, 8'(index), 8'(16 + index), 3'(bank)}, "LOAD_HASH set-up");
            write_expect(ADDR_LOAD_INFO, {9'd0, 10'd7, 8'(16 + index), 5'd8}, "LOAD_INFO set-up");

            stream_stop = 1'b0;
            fork
                send_flow(index, bank, LOAD_SEGMENTS);
                begin
                    wait (beats_accepted >= 100);
                    reg_step();
                    reg_raise(1'b1, ADDR_LOAD_CMD, 32'd1);
                    repeat (delay)
                        reg_step();
                    reg_rst_n = 1'b0;
                    reg_master_reset();
                    if (dut.u_regs.load_state != 0)
                        loader_busy++;
                    #(reset_length());
                    reg_rst_n = 1'b1;
                    if (write)
                        reg_raise(1'b1, name_address(4), value);
                    else
                        reg_raise(1'b0, name_address(3), 32'd0);
                    reg_complete(acked, rdata, err, back);
                    if (acked && write && err !== 1'b0)
                        miss($sformatf("bank %0d, reset %0d cycles in: write of NAME4 gave reg_err %b",
                                       bank, delay, err));
                    if (acked && !write && (err !== 1'b0 || rdata !== marker))
                        miss($sformatf("bank %0d, reset %0d cycles in: read of NAME3 gave %h with reg_err %b, expected %h",
                                       bank, delay, rdata, err, marker));
                    if (write)
                        read_expect(name_address(4), value, $sformatf("bank %0d, reset %0d cycles in: NAME4", bank, delay));
                    else
                        read_expect(name_address(3), marker, $sformatf("bank %0d, reset %0d cycles in: NAME3 again", bank, delay));
                    if (beats_accepted > LOAD_SEGMENTS - 200)
                        miss($sformatf("the stream ended before the check (%0d beats)", beats_accepted));
                    stream_stop = 1'b1;
                end
            join
            drain();
            end_trial();
        end
        // The loader's state is read inside the block only to show that the set-up reached its window
        $display("BRIDGE NOTE the register reset met a running loader command in %0d of %0d trials", loader_busy, trial);
        end_case();
    endtask

    // CASE B
    // A write caught by a core reset, then a register reset while the core initializes. A write started in the
    // first register cycle after the register reset is made during the initialization and must be carried out.
    task automatic case_caught_then_cut();
        logic [31:0] value;
        int          delay;
        logic [31:0] rdata;
        logic        err;
        bit          acked;
        bit          back;

        start_case("b caught request, then a register reset");
        for (int index = 0; index < 12; index++) begin
            delay = 5 + (150 * index) / 11;
            value = 32'hB0B0_0000 | 32'(index);

            core_rst_n = 1'b0;
            repeat (2)
                reg_step();
            reg_raise(1'b1, name_address(1), 32'hCA06_0000 | 32'(index));
            #(reset_length());
            core_rst_n = 1'b1;
            repeat (delay)
                @(posedge core_clk);
            #0.1;
            reg_rst_n = 1'b0;
            reg_master_reset();
            #(reset_length());
            reg_rst_n = 1'b1;
            reg_raise(1'b1, name_address(6), value);
            reg_complete(acked, rdata, err, back);
            if (acked && err !== 1'b0)
                miss($sformatf("register reset %0d core cycles after the core reset: write of NAME6 gave reg_err %b",
                               delay, err));
            read_expect(name_address(6), value, $sformatf("register reset %0d core cycles in: NAME6", delay));
            read_expect(name_address(1), 32'd0, $sformatf("register reset %0d core cycles in: caught NAME1", delay));
            end_trial();
        end
        end_case();
    endtask

    // CASE C
    // A core reset while a read of BEATS or a write of NAME5 crosses. An answer without reg_err must be the
    // register's, and reg_err may come only once the core is back. A core write never survives the reset.
    task automatic case_answer_wiped(int first, int last, int step);
        logic [31:0] rdata;
        logic        err;
        bit          acked;
        bit          back;
        logic [31:0] counted;
        bit          write;

        start_case($sformatf("c core reset under a crossing request at %0.0f MHz", 1000.0 / reg_period));
        for (int delay = first; delay <= last; delay += step) begin
            for (int kind = 0; kind < 2; kind++) begin
                write = kind == 1;
                stream_stop = 1'b0;
                send_flow(1, 3, COUNT_SEGMENTS - 1);
                drain();
                reg_access(1'b0, ADDR_BEATS, 32'd0, counted, err);
                if (err !== 1'b0 || counted != 32'(COUNT_SEGMENTS))
                    miss($sformatf("BEATS set-up read %0d with reg_err %b", counted, err));

                reg_step();
                if (write)
                    reg_raise(1'b1, name_address(5), 32'hC0DE_0000 | 32'(delay));
                else
                    reg_raise(1'b0, ADDR_BEATS, 32'd0);
                fork
                    begin
                        repeat (delay)
                            @(posedge core_clk);
                        #0.1;
                        core_reset_pulse();
                    end
                    reg_complete(acked, rdata, err, back);
                join
                if (acked && err === 1'b1 && !back)
                    miss($sformatf("%s %0d core cycles before the reset: reg_err before the core was back",
                                   write ? "write" : "read", delay));
                if (acked && !write && err === 1'b0 && rdata !== counted)
                    miss($sformatf("read %0d core cycles before the reset gave %h without reg_err, BEATS held %h",
                                   delay, rdata, counted));
                if (acked && err !== 1'b0 && err !== 1'b1)
                    miss("reg_err unknown");
                wait_core_back();
                reg_step();
                if (write)
                    read_expect(name_address(5), 32'd0, $sformatf("NAME5 after a write %0d core cycles before the reset",
                                                                  delay));
                end_trial();
            end
        end
        end_case();
    endtask

    // BOTH RESETS
    // Both resets cut a write of NAME7 together. A write in the first register cycle after them must be carried
    // out, and the cut write never is, since the core reset wipes it and the request is gone before the core is back.
    task automatic case_both_resets();
        logic [31:0] value;
        logic [31:0] rdata;
        logic        err;
        bit          acked;
        bit          back;

        start_case("both resets together");
        for (int index = 0; index < 8; index++) begin
            value = 32'hD0D0_0000 | 32'(index);
            reg_step();
            reg_raise(1'b1, name_address(7), 32'h0BAD_0000 | 32'(index));
            repeat (index % 4)
                reg_step();
            if (index >= 4)
                #(CORE_PERIOD * (index - 3));
            core_rst_n = 1'b0;
            reg_rst_n  = 1'b0;
            reg_master_reset();
            #(reset_length());
            core_rst_n = 1'b1;
            reg_rst_n  = 1'b1;
            reg_raise(1'b1, name_address(6), value);
            reg_complete(acked, rdata, err, back);
            if (acked && err !== 1'b0)
                miss($sformatf("write of NAME6 after both resets gave reg_err %b", err));
            read_expect(name_address(6), value, "NAME6 after both resets");
            read_expect(name_address(7), 32'd0, "NAME7 cut by both resets");
            end_trial();
        end
        end_case();
    endtask

    // FIRST CYCLE AFTER A CORE RESET
    // A write started as the core reset ends is made during the initialization and is carried out. One started
    // while the core reset is low is caught and completes with reg_err once the core is back.
    task automatic case_after_core_reset();
        logic [31:0] value;
        logic [31:0] rdata;
        logic        err;
        bit          acked;
        bit          back;
        bit          caught;

        start_case("request at a core reset's end");
        for (int index = 0; index < 6; index++) begin
            caught = index % 2 == 1;
            value  = 32'hE0E0_0000 | 32'(index);
            reg_step();
            #(0.8 * (index / 2));
            core_rst_n = 1'b0;
            if (caught) begin
                #(reset_length() / 2.0);
                reg_raise(1'b1, name_address(2), value);
                #(reset_length() / 2.0);
                core_rst_n = 1'b1;
            end else begin
                #(reset_length());
                core_rst_n = 1'b1;
                reg_raise(1'b1, name_address(2), value);
            end
            reg_complete(acked, rdata, err, back);
            if (acked && !back)
                miss($sformatf("write of NAME2 acknowledged %0d core cycles after the reset, before the core was back",
                               core_since_release));
            if (acked && err !== caught)
                miss($sformatf("write of NAME2 %s the core reset gave reg_err %b", caught ? "during" : "after", err));
            read_expect(name_address(2), caught ? 32'd0 : value, "NAME2 after the core reset");
            end_trial();
        end
        end_case();
    endtask

    // CASE D
    // A core reset at each core cycle after the core answers a read of LOAD_HASH. The answer arrives with its
    // data if a register edge took the acknowledge first, or else the request is caught and completes with
    // reg_err and data 0 once the core is back. Both outcomes must occur, so the race window is reached.
    // bridge_ack is read inside the block only to time the reset, since no port shows when the core answers.
    // At 200 MHz a register cycle is 5.5 core cycles, so register edges alternate between two core phases and the
    // window is narrower than a core cycle there. Each delay is run from two consecutive register edges.
    task automatic case_answer_raced();
        logic [31:0] value;
        logic [31:0] rdata;
        logic        err;
        bit          acked;
        bit          back;
        int          rises;
        int          answered;
        int          caught;
        string       what;

        start_case($sformatf("d core reset as the answer crosses at %0.0f MHz", 1000.0 / reg_period));
        answered = 0;
        caught   = 0;
        for (int delay = 0; delay <= RACE_DELAYS; delay++) begin
            for (int edge_index = 0; edge_index < 2; edge_index++) begin
                value = 32'hD1D1_0000 | 32'(2 * delay + edge_index);
                what  = $sformatf("reset %0d core cycles after the answer, register edge %0d", delay, edge_index);
                write_expect(ADDR_LOAD_HASH, value, "LOAD_HASH set-up");

                repeat (1 + edge_index)
                    reg_step();
                rises = reg_ack_rises;
                reg_raise(1'b0, ADDR_LOAD_HASH, 32'd0);
                fork
                    begin
                        wait (dut.u_regs.bridge_ack === 1'b1);
                        repeat (delay)
                            @(posedge core_clk);
                        #0.1;
                        core_reset_pulse();
                    end
                    reg_complete(acked, rdata, err, back);
                join
                wait_core_back();
                reg_step();

                if (acked && err === 1'b0 && rdata === value)
                    answered++;
                else if (acked && err === 1'b1 && rdata === 32'd0 && back)
                    caught++;
                else if (acked && err === 1'b1 && rdata === 32'd0)
                    miss($sformatf("%s: reg_err before the core was back", what));
                else if (acked)
                    miss($sformatf("%s: read of LOAD_HASH gave %h with reg_err %b, wrote %h", what, rdata, err, value));
                if (acked && reg_ack_rises - rises != 1)
                    miss($sformatf("%s: %0d acknowledges", what, reg_ack_rises - rises));
                if (delay == RACE_DELAYS && edge_index == 1 && answered == 0)
                    miss("no read was answered with its data");
                if (delay == RACE_DELAYS && edge_index == 1 && caught == 0)
                    miss("no read was caught by the reset");
                end_trial();
            end
        end
        $display("BRIDGE NOTE %s: %0d answered with data, %0d caught with reg_err", case_name, answered, caught);
        end_case();
    endtask

    // CASE E
    // The master keeps a read or write of LOAD_HASH up through a register reset, the one place in the bench where
    // reg_req does not fall with reg_rst_n. The bridge takes it as a new request once the reset ends.
    task automatic case_held_through_reset();
        logic [31:0] value;
        logic [31:0] rdata;
        logic        err;
        bit          acked;
        bit          back;
        bit          write;
        int          rises;
        string       what;

        start_case($sformatf("e request held through a register reset at %0.0f MHz", 1000.0 / reg_period));
        for (int kind = 0; kind < 2; kind++) begin
            write = kind == 1;
            for (int start = 0; start <= 3; start++) begin
                for (int hold = 4; hold <= 6; hold++) begin
                    value = 32'hE1E1_0000 | 32'(100 * kind + 10 * start + hold);
                    what  = $sformatf("%s held through a reset %0d cycles in, %0d long", write ? "write" : "read",
                                      start, hold);
                    if (!write)
                        write_expect(ADDR_LOAD_HASH, value, "LOAD_HASH set-up");

                    reg_step();
                    reg_raise(write, ADDR_LOAD_HASH, write ? value : 32'd0);
                    repeat (start)
                        reg_step();
                    reg_rst_n = 1'b0;
                    repeat (hold)
                        reg_step();
                    reg_rst_n = 1'b1;
                    rises = reg_ack_rises;
                    reg_complete(acked, rdata, err, back, RESTART_LIMIT);
                    repeat (8)
                        reg_step();

                    if (acked && err !== 1'b0)
                        miss($sformatf("%s: reg_err %b", what, err));
                    if (acked && !write && rdata !== value)
                        miss($sformatf("%s: read %h, expected %h", what, rdata, value));
                    if (acked && reg_ack_rises - rises != 1)
                        miss($sformatf("%s: %0d acknowledges after the reset", what, reg_ack_rises - rises));
                    if (write)
                        read_expect(ADDR_LOAD_HASH, value, what);
                    end_trial();
                end
            end
        end
        end_case();
    endtask

    // RUN
    initial begin
        case_name = "set-up";
        full_reset();

        case_loader_cut();
        case_caught_then_cut();
        case_both_resets();
        case_after_core_reset();
        case_answer_wiped(6, 16, 2);

        reg_period = 40.0;
        case_name  = "set-up at 25 MHz";
        full_reset();
        case_answer_wiped(66, 138, 12);
        case_answer_raced();
        case_held_through_reset();

        reg_period = 5.0;
        case_name  = "set-up at 200 MHz";
        full_reset();
        case_answer_raced();
        case_held_through_reset();

        foreach (case_summary[i])
            $display("BRIDGE %s", case_summary[i]);
        if (failed_trials == 0)
            $display("BRIDGE PASS %0d trials", trials);
        else
            $display("BRIDGE FAIL %0d of %0d trials", failed_trials, trials);
        $finish;
    end

    // A hung handshake or stream ends the run
    initial begin
        #2ms;
        $display("BRIDGE FAIL watchdog at %0t", $realtime);
        $finish;
    end

endmodule
