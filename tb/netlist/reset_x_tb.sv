// Reset testbench: from an unknown start, the shortest reset must leave no control output unknown.
`timescale 1ns/1ps

module reset_x_tb;

    localparam realtime CORE_PERIOD = 0.909;
    localparam realtime REG_PERIOD = 5.0;
    localparam int IDLE_CYCLES = 300;           // past the 256 cycles of init
    localparam int READY_TIMEOUT = 2000;
    localparam int DRAIN_CYCLES = 200;
    localparam int HANDSHAKE_TIMEOUT = 400;     // register cycles
    localparam int SHOWN = 8;                   // unknown outputs printed
    localparam logic [31:0] ID_VALUE = 32'h48445001;

    // PORTS
    logic         core_clk = 1'b0;
    logic         reg_clk = 1'b0;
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
    logic         m_rec_tready = 1'b0;
    logic [127:0] m_val_tdata;
    logic [15:0]  m_val_tkeep;
    logic [6:0]   m_val_tid;
    logic [11:0]  m_val_tuser;
    logic         m_val_tlast;
    logic         m_val_tvalid;
    logic         m_val_tready = 1'b0;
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
        .m_rec_tready  (m_rec_tready),
        .m_val_tdata   (m_val_tdata),
        .m_val_tkeep   (m_val_tkeep),
        .m_val_tid     (m_val_tid),
        .m_val_tuser   (m_val_tuser),
        .m_val_tlast   (m_val_tlast),
        .m_val_tvalid  (m_val_tvalid),
        .m_val_tready  (m_val_tready),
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

    // CLOCKS
    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    // Odd start offset keeps register edges away from core edges
    initial begin
        #1.237;
        forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
    end

    // VERDICT
    typedef enum int {
        S_AXIS_TREADY,
        M_REC_TVALID,
        M_REC_TKEEP,
        M_REC_TDATA,
        M_VAL_TVALID,
        M_VAL_TLAST,
        M_VAL_TKEEP,
        M_VAL_TUSER,
        M_VAL_TID,
        M_VAL_TDATA,
        REG_ACK,
        REG_ERR,
        REG_RDATA,
        OUTPUTS
    } output_t;

    localparam string OUTPUT_NAMES [OUTPUTS] = '{"s_axis_tready", "m_rec_tvalid", "m_rec_tkeep", "m_rec_tdata",
        "m_val_tvalid", "m_val_tlast", "m_val_tkeep", "m_val_tuser", "m_val_tid", "m_val_tdata", "reg_ack", "reg_err",
        "reg_rdata"};

    int errors;
    bit checking;
    int unknown [OUTPUTS];
    int unknown_valid [OUTPUTS];
    realtime first_unknown [OUTPUTS];
    string first_value [OUTPUTS];

    function automatic void fail(string message);
        $display("RESET MISS %s", message);
        errors++;
    endfunction

    function automatic void note_unknown(output_t port, logic valid, string value);
        if (unknown[port] == 0) begin
            first_unknown[port] = $realtime;
            first_value[port] = value;
            $display("%s first unknown (%s) at %t", OUTPUT_NAMES[port], value, $realtime);
        end
        unknown[port]++;
        if (valid === 1'b1)
            unknown_valid[port]++;
    endfunction

    // UNKNOWN OUTPUTS
    // Outputs are read at the falling edge, half a cycle away from every change. The handshake outputs must be
    // known throughout. Sideband and data qualify a transfer, so they may be unknown while its valid or
    // acknowledge is low, and only kept lanes count.
    function automatic logic [63:0] record_lanes(logic [7:0] keep);
        logic [63:0] mask;
        for (int lane = 0; lane < 8; lane++)
            mask[8 * lane +: 8] = {8{keep[lane]}};
        return mask;
    endfunction

    function automatic logic [127:0] value_lanes(logic [15:0] keep);
        logic [127:0] mask;
        for (int lane = 0; lane < 16; lane++)
            mask[8 * lane +: 8] = {8{keep[lane]}};
        return mask;
    endfunction

    always @(negedge core_clk) begin
        if (checking) begin
            if ($isunknown(s_axis_tready))
                note_unknown(S_AXIS_TREADY, 1'b0, $sformatf("%b", s_axis_tready));
            if ($isunknown(m_rec_tvalid))
                note_unknown(M_REC_TVALID, 1'b0, $sformatf("%b", m_rec_tvalid));
            if (m_rec_tvalid === 1'b1 && $isunknown(m_rec_tkeep))
                note_unknown(M_REC_TKEEP, m_rec_tvalid, $sformatf("%b", m_rec_tkeep));
            if (m_rec_tvalid === 1'b1 && !$isunknown(m_rec_tkeep)
                    && $isunknown(m_rec_tdata & record_lanes(m_rec_tkeep)))
                note_unknown(M_REC_TDATA, 1'b1, $sformatf("%h", m_rec_tdata));
            if ($isunknown(m_val_tvalid))
                note_unknown(M_VAL_TVALID, 1'b0, $sformatf("%b", m_val_tvalid));
            if (m_val_tvalid === 1'b1 && $isunknown(m_val_tlast))
                note_unknown(M_VAL_TLAST, m_val_tvalid, $sformatf("%b", m_val_tlast));
            if (m_val_tvalid === 1'b1 && $isunknown(m_val_tkeep))
                note_unknown(M_VAL_TKEEP, m_val_tvalid, $sformatf("%b", m_val_tkeep));
            if (m_val_tvalid === 1'b1 && $isunknown(m_val_tuser))
                note_unknown(M_VAL_TUSER, m_val_tvalid, $sformatf("%b", m_val_tuser));
            if (m_val_tvalid === 1'b1 && $isunknown(m_val_tid))
                note_unknown(M_VAL_TID, 1'b1, $sformatf("%b", m_val_tid));
            if (m_val_tvalid === 1'b1 && !$isunknown(m_val_tkeep)
                    && $isunknown(m_val_tdata & value_lanes(m_val_tkeep)))
                note_unknown(M_VAL_TDATA, 1'b1, $sformatf("%h", m_val_tdata));
        end
    end

    always @(negedge reg_clk) begin
        if (checking) begin
            if ($isunknown(reg_ack))
                note_unknown(REG_ACK, 1'b0, $sformatf("%b", reg_ack));
            if (reg_ack === 1'b1 && $isunknown(reg_err))
                note_unknown(REG_ERR, reg_ack, $sformatf("%b", reg_err));
            if (reg_ack === 1'b1 && $isunknown(reg_rdata))
                note_unknown(REG_RDATA, 1'b1, $sformatf("%h", reg_rdata));
        end
    end

    // OUTPUT STREAMS
    // Ready follows a fixed pattern, so that both outputs also see back-pressure.
    int records;
    int values;
    int core_cycles;

    always @(negedge core_clk) begin
        core_cycles++;
        if (checking) begin
            m_rec_tready = core_cycles % 4 != 1;
            m_val_tready = core_cycles % 3 != 2;
            if (m_rec_tvalid === 1'b1 && m_rec_tready)
                records++;
            if (m_val_tvalid === 1'b1 && m_val_tready)
                values++;
        end
    end

    // STREAM INPUT
    // Requests of two flows, sixteen bytes a beat with lane 0 first.
    localparam string CRLF = "\015\012";
    localparam string FIRST = {"GET /index.html HTTP/1.1", CRLF, "Host: www.example.com", CRLF,
                               "Content-Length: 0", CRLF, "Accept: */*", CRLF, CRLF};
    localparam string SECOND = {"POST /upload HTTP/1.1", CRLF, "Host: Files.Example.org", CRLF,
                                "Transfer-Encoding: chunked", CRLF, CRLF};

    int beats_sent;

    task automatic send_message(string message, logic [6:0] flow);
        int length;
        int offset;
        int waited;

        length = message.len();
        offset = 0;
        while (offset < length) begin
            @(negedge core_clk);
            s_axis_tdata  = '0;
            s_axis_tkeep  = '0;
            for (int lane = 0; lane < 16 && offset + lane < length; lane++) begin
                s_axis_tdata[8 * lane +: 8] = message.getc(offset + lane);
                s_axis_tkeep[lane] = 1'b1;
            end
            s_axis_tid    = flow;
            s_axis_tlast  = offset + 16 >= length;
            s_axis_tvalid = 1'b1;
            // The beat is taken at the next rising edge if ready is high now.
            waited = 0;
            while (s_axis_tready !== 1'b1) begin
                @(negedge core_clk);
                if (++waited > READY_TIMEOUT) begin
                    fail($sformatf("beat %0d of flow %0d not accepted", beats_sent, flow));
                    s_axis_tvalid = 1'b0;
                    return;
                end
            end
            offset += 16;
            beats_sent++;
        end
        @(negedge core_clk);
        s_axis_tvalid = 1'b0;
        s_axis_tlast  = 1'b0;
        s_axis_tdata  = '0;
        s_axis_tkeep  = '0;
    endtask

    // REGISTER PORT
    task automatic read_register(logic [15:0] address, output logic [31:0] data, output logic error);
        int waited;

        @(posedge reg_clk);
        #0.1;
        reg_addr = address;
        reg_we   = 1'b0;
        reg_req  = 1'b1;
        waited   = 0;
        while (reg_ack !== 1'b1) begin
            @(posedge reg_clk);
            #0.1;
            if (++waited > HANDSHAKE_TIMEOUT) begin
                fail($sformatf("no acknowledge of a read of %h", address));
                reg_req = 1'b0;
                data    = 'x;
                error   = 1'bx;
                return;
            end
        end
        data    = reg_rdata;
        error   = reg_err;
        reg_req = 1'b0;
        while (reg_ack !== 1'b0) begin
            @(posedge reg_clk);
            #0.1;
            if (++waited > HANDSHAKE_TIMEOUT) begin
                fail($sformatf("acknowledge of %h never fell", address));
                return;
            end
        end
    endtask

    // RUN
    initial begin
        logic [31:0] data;
        logic        error;
        int          waited;

        $timeformat(-9, 3, " ns", 0);

        // Both resets from time 0 for four rising edges of each clock, the shortest allowed
        fork
            repeat (4) @(posedge core_clk);
            repeat (4) @(posedge reg_clk);
        join
        #0.05;
        core_rst_n = 1'b1;
        reg_rst_n  = 1'b1;
        checking   = 1'b1;
        $display("resets released at %0t", $realtime);

        repeat (IDLE_CYCLES) @(negedge core_clk);
        waited = 0;
        while (s_axis_tready !== 1'b1 && waited < READY_TIMEOUT) begin
            @(negedge core_clk);
            waited++;
        end
        if (s_axis_tready !== 1'b1)
            fail($sformatf("s_axis_tready not high %0d cycles after the reset", IDLE_CYCLES + READY_TIMEOUT));

        read_register(16'h0000, data, error);
        if (data !== ID_VALUE || error !== 1'b0)
            fail($sformatf("ID read as %h with reg_err %b", data, error));
        read_register(16'h0008, data, error);
        if (data !== 32'd1 || error !== 1'b0)
            fail($sformatf("STATUS read as %h with reg_err %b", data, error));
        read_register(16'h000C, data, error);
        if (error !== 1'b1)
            fail($sformatf("unmapped address read with reg_err %b", error));

        send_message(FIRST, 7'd5);
        send_message(SECOND, 7'd77);
        repeat (DRAIN_CYCLES) @(negedge core_clk);
        read_register(16'h0100, data, error);
        if (data !== 32'(beats_sent) || error !== 1'b0)
            fail($sformatf("BEATS read as %h with reg_err %b after %0d beats", data, error, beats_sent));

        if (records == 0 || values == 0)
            fail($sformatf("%0d records and %0d value transfers left the block", records, values));
        $display("%0d beats in, %0d record and %0d value transfers out", beats_sent, records, values);
        for (int port = 0; port < OUTPUTS; port++)
            if (unknown[port] != 0)
                fail($sformatf("%s unknown in %0d samples (%0d with valid high), first %s at %t", OUTPUT_NAMES[port],
                               unknown[port], unknown_valid[port], first_value[port], first_unknown[port]));
        if (errors == 0)
            $display("RESET PASS");
        else
            $error("RESET FAIL %0d unknown or wrong outputs", errors);
        $finish;
    end

    initial begin
        #20us;
        $fatal(1, "RESET FAIL watchdog at 20 us");
    end

endmodule
