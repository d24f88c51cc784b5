`timescale 1ns/1ps

module flow_clear_tb #(
    parameter int SLOTS = 1
);

    localparam logic [15:0] ADDR_FLOW_CLEAR = 16'h0050;
    localparam logic [6:0]  FILLER_FLOW     = 7'd120;   // records held back by the record output
    localparam logic [6:0]  BUSY_FLOW       = 7'd121;   // eight name ends a beat
    localparam int          HEADER_LINES    = 5;
    localparam int          SWEEP_EARLY     = 8;     // core cycles
    localparam int          SWEEP_LATE      = 36;
    localparam int          SWEEP_IDLE      = 24;
    localparam int          QUIET_CYCLES    = 200;
    localparam int          ACCEPT_TIMEOUT  = 400;
    localparam int          REG_TIMEOUT     = 400;

    // CLOCKS AND RESETS
    logic core_clk;
    logic reg_clk;
    logic core_rst_n;
    logic reg_rst_n;

    initial begin
        core_clk = 1'b0;
        forever begin
            #0.455 core_clk = 1'b1;
            #0.454 core_clk = 1'b0;
        end
    end

    initial begin
        reg_clk = 1'b0;
        #1.237;
        forever #2.5 reg_clk = ~reg_clk;
    end

    // DUT
    logic [127:0] s_axis_tdata;
    logic [15:0]  s_axis_tkeep;
    logic [6:0]   s_axis_tid;
    logic         s_axis_tlast;
    logic         s_axis_tvalid;
    logic         s_axis_tready;
    logic [63:0]  m_rec_tdata;
    logic [7:0]   m_rec_tkeep;
    logic         m_rec_tvalid;
    logic         m_rec_tready;
    logic [127:0] m_val_tdata;
    logic [15:0]  m_val_tkeep;
    logic [6:0]   m_val_tid;
    logic [11:0]  m_val_tuser;
    logic         m_val_tlast;
    logic         m_val_tvalid;
    logic         reg_req;
    logic         reg_we;
    logic [15:0]  reg_addr;
    logic [31:0]  reg_wdata;
    logic         reg_ack;
    logic         reg_err;
    logic [31:0]  reg_rdata;
    logic [15:0]  scan_out;

    gallery_hdp #(
        .SLOTS (SLOTS)
    ) dut (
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

    // VERDICT
    int errors;
    int trials;
    int held_trials;
    int same_edge_trials;

    task automatic fail(string message);
        errors++;
        $display("MISS %s", message);
    endtask

    // EDGE MONITOR
    // Core edges are counted from 1. A beat taken at edge N and a mark set at edge N, by clear_valid in the
    // cycle before, carry the same number. The front end's S0 move gives the edge at which X enters S1.
    int          edge_count;
    int          accepted;
    int          accept_edge;
    int          set_edge;
    int          enter_edge;
    logic [6:0]  watched_flow;
    logic [31:0] records[$];

    always @(posedge core_clk) begin
        edge_count++;
        if (s_axis_tvalid && s_axis_tready) begin
            accepted++;
            accept_edge = edge_count;
        end
        if (dut.clear_valid && dut.clear_flow == watched_flow) set_edge = edge_count;
        if (dut.u_front.s0_move && dut.u_front.s0_flow == watched_flow && enter_edge == 0) enter_edge = edge_count;
        if (m_rec_tvalid && m_rec_tready) begin
            records.push_back(m_rec_tdata[31:0]);
            if (m_rec_tkeep == 8'hff) records.push_back(m_rec_tdata[63:32]);
        end
    end

    // STREAM
    // Inputs change at the falling edge. A beat is offered for up to limit cycles.
    task automatic offer(logic [6:0] flow, string text, bit last, int limit, output bit taken);
        int target;
        int waited;
        target = accepted + 1;
        s_axis_tdata = '0;
        s_axis_tkeep = '0;
        for (int lane = 0; lane < text.len() && lane < 16; lane++) begin
            s_axis_tdata[8*lane +: 8] = text.getc(lane);
            s_axis_tkeep[lane] = 1'b1;
        end
        s_axis_tid = flow;
        s_axis_tlast = last;
        s_axis_tvalid = 1'b1;
        waited = 0;
        while (accepted < target && waited < limit) begin
            @(negedge core_clk);
            waited++;
        end
        s_axis_tvalid = 1'b0;
        taken = accepted >= target;
    endtask

    task automatic send(logic [6:0] flow, string text, bit last = 1'b1);
        bit taken;
        offer(flow, text, last, ACCEPT_TIMEOUT, taken);
        if (!taken) $fatal(1, "FLOW CLEAR FAIL beat of flow %0d not accepted", flow);
    endtask

    task automatic send_segment(logic [6:0] flow, string text);
        for (int start = 0; start < text.len(); start += 16) begin
            send(flow, text.substr(start, (start + 15 < text.len() ? start + 15 : text.len() - 1)),
                 start + 16 >= text.len());
        end
    endtask

    task automatic drain();
        int quiet;
        int seen;
        quiet = 0;
        seen = records.size();
        while (quiet < QUIET_CYCLES) begin
            @(negedge core_clk);
            quiet++;
            if (records.size() != seen || m_rec_tvalid || m_val_tvalid) begin
                quiet = 0;
                seen = records.size();
            end
        end
    endtask

    // REGISTER PORT
    task automatic clear_flow(logic [6:0] flow);
        int waited;
        @(posedge reg_clk);
        #0.2;
        reg_we = 1'b1;
        reg_addr = ADDR_FLOW_CLEAR;
        reg_wdata = {25'd0, flow};
        reg_req = 1'b1;
        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
            if (waited > REG_TIMEOUT) $fatal(1, "FLOW CLEAR FAIL no acknowledge");
        end while (reg_ack !== 1'b1);
        if (reg_err !== 1'b0) fail($sformatf("FLOW_CLEAR of flow %0d gave reg_err", flow));
        #0.2;
        reg_req = 1'b0;
        do @(posedge reg_clk); while (reg_ack !== 1'b0);
        #0.2;
        @(negedge core_clk);
    endtask

    // RECORD CHECK
    // Records of a flow: flow 31:25, line 24:18, status 17:15, handler 14:5, length minus 1 4:0.
    function automatic string record_list(logic [6:0] flow);
        string text;
        text = "";
        foreach (records[index]) begin
            if (records[index][31:25] == flow)
                text = {text, $sformatf(" %0d/%0d", records[index][24:18], records[index][4:0] + 5'd1)};
        end
        return text;
    endfunction

    // The flow's header lines give lines 0 to 4 of length 1, then the names of its later segments follow.
    function automatic string expected_list(bit x_from_reset);
        string text;
        text = "";
        for (int line = 0; line < HEADER_LINES; line++) text = {text, $sformatf(" %0d/1", line)};
        if (x_from_reset) return {text, " 0/2 1/2"};
        return {text, " 5/2 0/2"};
    endfunction

    // TRIAL
    // The flow is left in HEADER, then segment X is sent, the flow is cleared and segment Y is sent after the
    // acknowledge, then segment Z. Y must start from the reset state. X starts from it only if its first beat
    // was taken after the edge that set the mark.
    task automatic prepare(logic [6:0] flow);
        string text;
        text = "GET / HTTP/1.1\r\n";
        for (int line = 0; line < HEADER_LINES; line++) text = {text, "q:1\r\n"};
        send_segment(flow, text);
        drain();
        watched_flow = flow;
        set_edge = 0;
        enter_edge = 0;
    endtask

    task automatic finish(logic [6:0] flow, string name, int x_edge);
        bit    x_from_reset;
        string seen;
        string expected;
        send(flow, "Zc:3\r\n");
        drain();
        trials++;
        if (set_edge == 0 || enter_edge == 0) begin
            fail($sformatf("%s: mark or S1 entry of X not seen", name));
            return;
        end
        x_from_reset = x_edge > set_edge;
        if (x_edge <= set_edge && enter_edge > set_edge) held_trials++;
        seen = record_list(flow);
        expected = expected_list(x_from_reset);
        $display("%s: X taken at edge %0d, mark set at %0d, X in S1 at %0d, records%s", name, x_edge, set_edge,
                 enter_edge, seen);
        if (seen != expected) fail($sformatf("%s: flow %0d gave records%s, expected%s", name, flow, seen, expected));
    endtask

    // Segment X waits behind beats whose records the record output holds back.
    task automatic held_by_output(logic [6:0] flow, int fillers);
        int x_edge;
        prepare(flow);
        m_rec_tready = 1'b0;
        for (int beat = 0; beat < fillers; beat++) send(FILLER_FLOW, "gggggggggggg:1\r\n");
        send(flow, "Xa:1\r\n");
        x_edge = accept_edge;
        repeat (4) @(negedge core_clk);
        clear_flow(flow);
        fork
            send(flow, "Yb:2\r\n");
            begin
                repeat (8) @(negedge core_clk);
                m_rec_tready = 1'b1;
            end
        join
        finish(flow, $sformatf("SLOTS=%0d output room, %0d fillers", SLOTS, fillers), x_edge);
    endtask

    // Segment X waits behind four beats of eight name ends each. A negative delay holds X back, a positive one
    // the clear.
    task automatic held_by_passes(logic [6:0] flow, int delay);
        int x_edge;
        prepare(flow);
        fork
            begin
                for (int beat = 0; beat < 4; beat++) send(BUSY_FLOW, ":\n:\n:\n:\n:\n:\n:\n:\n");
                repeat (delay < 0 ? -delay : 0) @(negedge core_clk);
                send(flow, "Xa:1\r\n");
                x_edge = accept_edge;
            end
            begin
                repeat (delay > 0 ? delay : 0) @(negedge core_clk);
                clear_flow(flow);
            end
        join
        send(flow, "Yb:2\r\n");
        finish(flow, $sformatf("SLOTS=%0d extra passes, delay %0d", SLOTS, delay), x_edge);
    endtask

    // Segment X is taken as soon as it is offered, from cycle to cycle around the edge that sets the mark.
    task automatic taken_near_mark(logic [6:0] flow, int delay);
        int x_edge;
        prepare(flow);
        @(posedge reg_clk);
        @(negedge core_clk);
        fork
            begin
                repeat (delay) @(negedge core_clk);
                send(flow, "Xa:1\r\n");
                x_edge = accept_edge;
            end
            clear_flow(flow);
        join
        if (x_edge == set_edge) same_edge_trials++;
        send(flow, "Yb:2\r\n");
        finish(flow, $sformatf("SLOTS=%0d idle input, delay %0d", SLOTS, delay), x_edge);
    endtask

    // A protocol error cuts segment X, which took the mark, and Y follows the cutting beat by gap cycles. The
    // flow goes back to its header state and Y starts from the reset state again, so Z gives line 0.
    task automatic cut_after_mark(logic [6:0] flow, int gap, bit busy);
        string seen;
        string expected;
        prepare(flow);
        clear_flow(flow);
        if (busy) for (int beat = 0; beat < 4; beat++) send(BUSY_FLOW, ":\n:\n:\n:\n:\n:\n:\n:\n");
        send(flow, "Xa:1\r\n", 1'b0);
        send(BUSY_FLOW, ":\n");
        repeat (gap) @(negedge core_clk);
        send(flow, "Yb:2\r\n");
        send(flow, "Zc:3\r\n");
        drain();
        trials++;
        seen = record_list(flow);
        expected = "";
        for (int line = 0; line < HEADER_LINES; line++) expected = {expected, $sformatf(" %0d/1", line)};
        expected = {expected, " 0/2"};
        $display("SLOTS=%0d cut segment, gap %0d, busy %0d: records%s", SLOTS, gap, busy, seen);
        if (seen != expected)
            fail($sformatf("SLOTS=%0d cut segment, gap %0d, busy %0d: flow %0d gave records%s, expected%s", SLOTS,
                           gap, busy, flow, seen, expected));
    endtask

    // After the acknowledge, X and Y follow each other at one beat a cycle. X alone takes the mark.
    task automatic back_to_back(logic [6:0] flow);
        string seen;
        string expected;
        prepare(flow);
        clear_flow(flow);
        send(flow, "Xa:1\r\n");
        send(flow, "Yb:2\r\n");
        send(flow, "Zc:3\r\n");
        drain();
        trials++;
        seen = record_list(flow);
        expected = expected_list(1'b1);
        $display("SLOTS=%0d back to back: records%s", SLOTS, seen);
        if (seen != expected)
            fail($sformatf("SLOTS=%0d back to back: flow %0d gave records%s, expected%s", SLOTS, flow, seen,
                           expected));
    endtask

    // A protocol error cuts segment X of the flow, which took the mark, and a segment of another flow in HEADER
    // is taken in the very next cycle, while the restored mark of the first flow is still in flight. The other
    // flow must continue its header with line 5.
    task automatic other_flow_after_cut(logic [6:0] flow, logic [6:0] other);
        int    cut_edge;
        string name;
        string seen;
        string expected;
        prepare(other);
        prepare(flow);
        clear_flow(flow);
        send(flow, "Xa:1\r\n", 1'b0);
        send(BUSY_FLOW, ":\n");
        cut_edge = accept_edge;
        send(other, "Yb:2\r\n");
        name = $sformatf("SLOTS=%0d other flow after a cut", SLOTS);
        if (accept_edge != cut_edge + 1)
            fail($sformatf("%s: flow %0d taken %0d edges after the cutting beat", name, other, accept_edge - cut_edge));
        drain();
        trials++;
        seen = record_list(other);
        expected = "";
        for (int line = 0; line < HEADER_LINES; line++) expected = {expected, $sformatf(" %0d/1", line)};
        expected = {expected, " 5/2"};
        $display("%s: records%s", name, seen);
        if (seen != expected) fail($sformatf("%s: flow %0d gave records%s, expected%s", name, other, seen, expected));
    endtask

    // Segment X took the mark and stays open without tlast while the input is idle with s_axis_tid on another
    // flow, which AXI4-Stream allows while s_axis_tvalid is low. Y ends X and Z must continue it with line 1.
    task automatic idle_on_other_flow(logic [6:0] flow);
        string seen;
        string expected;
        prepare(flow);
        clear_flow(flow);
        send(flow, "Xa:1\r\n", 1'b0);
        s_axis_tid = FILLER_FLOW;
        repeat (4) @(negedge core_clk);
        send(flow, "Yb:2\r\n");
        send(flow, "Zc:3\r\n");
        drain();
        trials++;
        seen = record_list(flow);
        expected = expected_list(1'b1);
        $display("SLOTS=%0d idle on another flow: records%s", SLOTS, seen);
        if (seen != expected)
            fail($sformatf("SLOTS=%0d idle on another flow: flow %0d gave records%s, expected%s", SLOTS, flow, seen,
                           expected));
    endtask

    // A core reset cuts segment W of the flow, whose last beat before it has no tlast. After the reset the flow is
    // cleared, then segment X (the start line) and segments Y and Z follow. X is the first segment after the reset
    // and takes the mark, so Y and Z continue it with lines 0 and 1.
    task automatic core_reset_cut(logic [6:0] flow);
        int    waited;
        string seen;
        string expected;
        prepare(flow);
        send(flow, "Wa:1\r\n", 1'b0);
        drain();

        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (6) @(posedge reg_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        waited = 0;
        while (s_axis_tready !== 1'b1) begin
            @(negedge core_clk);
            waited++;
            if (waited > ACCEPT_TIMEOUT) $fatal(1, "FLOW CLEAR FAIL s_axis_tready low after the core reset");
        end
        records.delete();

        clear_flow(flow);
        send(flow, "GET / HTTP/1.1\r\n");
        send(flow, "Yb:2\r\n");
        send(flow, "Zc:3\r\n");
        drain();
        trials++;
        seen = record_list(flow);
        expected = " 0/2 1/2";
        $display("SLOTS=%0d cut by core reset: records%s", SLOTS, seen);
        if (seen != expected)
            fail($sformatf("SLOTS=%0d cut by core reset: flow %0d gave records%s, expected%s", SLOTS, flow, seen,
                           expected));
    endtask

    // RUN
    initial begin
        int fillers;
        int held_output;
        bit taken;
        logic [6:0] flow;

        s_axis_tvalid = 1'b0;
        s_axis_tdata = '0;
        s_axis_tkeep = '0;
        s_axis_tid = '0;
        s_axis_tlast = 1'b0;
        m_rec_tready = 1'b1;
        reg_req = 1'b0;
        reg_we = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
        watched_flow = 7'd127;
        core_rst_n = 1'b0;
        reg_rst_n = 1'b0;
        repeat (6) @(posedge reg_clk);
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        @(negedge core_clk);
        while (s_axis_tready !== 1'b1) @(negedge core_clk);

        send(FILLER_FLOW, "GET / HTTP/1.1\r\n");
        send(BUSY_FLOW, "GET / HTTP/1.1\r\n");
        drain();

        // Fillers beyond the input's room: the beat that is not taken marks the count at which S1 stops
        m_rec_tready = 1'b0;
        fillers = 0;
        do begin
            offer(FILLER_FLOW, "gggggggggggg:1\r\n", 1'b1, ACCEPT_TIMEOUT / 4, taken);
            if (taken) fillers++;
        end while (taken);
        s_axis_tvalid = 1'b0;
        m_rec_tready = 1'b1;
        drain();
        $display("SLOTS=%0d: the input stops after %0d filler beats with the record output held", SLOTS, fillers);

        // X in S0, in the skid buffer and at its tail, and with room to spare
        flow = 7'd1;
        for (int back = 1; back <= 4; back++) begin
            held_by_output(flow, fillers - back);
            flow++;
        end
        held_output = held_trials;
        if (held_output == 0) fail("no trial held X past the mark behind the record output");

        for (int delay = -SWEEP_EARLY; delay < SWEEP_LATE; delay++) begin
            held_by_passes(flow, delay);
            flow++;
        end
        if (held_trials == held_output) fail("no trial held X past the mark behind extra passes");

        for (int delay = 0; delay < SWEEP_IDLE; delay++) begin
            taken_near_mark(flow, delay);
            flow++;
        end
        if (same_edge_trials == 0) fail("no trial took X at the edge that set the mark");

        for (int gap = 0; gap < 3; gap++) begin
            for (int busy = 0; busy < 2; busy++) begin
                cut_after_mark(flow, gap, busy[0]);
                flow++;
            end
        end
        back_to_back(flow);
        flow++;
        other_flow_after_cut(flow, flow + 7'd1);
        flow += 2;
        idle_on_other_flow(flow);
        flow++;
        core_reset_cut(flow);

        $display("SLOTS=%0d: %0d trials, %0d with X taken before the mark and entering S1 after it, %0d with X %s",
                 SLOTS, trials, held_trials, same_edge_trials, "taken at the mark's edge");
        if (errors == 0) $display("FLOW CLEAR PASS");
        else $display("FLOW CLEAR FAIL %0d misses", errors);
        $finish;
    end

    initial begin
        #200000;
        $fatal(1, "FLOW CLEAR FAIL time limit");
    end

endmodule
