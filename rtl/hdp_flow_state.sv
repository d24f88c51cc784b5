// Parse state of 128 flows: register file rows, flip-flop extension, segment ends in flight, clear marks and init.
module hdp_flow_state
    import hdp_front_pkg::*;
(
    input  logic                        clk,
    input  logic                        rst,
    input  logic                        scan_en,

    // READ FOR THE BEAT IN S0
    input  logic [6:0]                  read_flow_next,    // flow of the beat that would enter S0 at this edge
    input  logic                        s0_enter,          // a beat enters S0 at this edge
    input  logic                        s0_valid,
    input  logic [6:0]                  s0_flow,
    output logic [STATE_BITS-1:0]       saved_state,
    output logic                        saved_pending,     // phase and count wait for the decision of saved_tag
    output logic [2:0]                  saved_tag,
    output logic                        saved_forward,     // taken from P3 or P4, later fields still to come
    output logic                        saved_from_p2,     // the lane parse takes the parse state of its P2 pass

    // WRITE AT P5
    input  logic                        write_enable,
    input  logic [6:0]                  write_flow,
    input  logic [STATE_BITS-1:0]       write_state,

    // FLOW CLEAR
    input  logic                        clear_valid,
    input  logic [6:0]                  clear_flow,
    input  logic                        accept,            // a beat is accepted on the stream input at this edge
    input  logic [6:0]                  accept_flow,
    input  logic                        accept_start,      // and starts a segment
    input  logic                        accept_cut,        // and cuts the open segment without tlast
    output logic                        accept_mark,       // that segment starts from the reset state

    // PASSES OF SEGMENT-ENDING BEATS IN P2 TO P6
    input  logic                        p2_end,
    input  logic [6:0]                  p2_flow,
    input  logic                        p3_end,
    input  logic [6:0]                  p3_flow,
    input  logic [STATE_BITS-1:0]       p3_state,          // without the name hash
    input  logic                        p3_pending,
    input  logic [2:0]                  p3_tag,
    input  logic                        p4_end,
    input  logic [6:0]                  p4_flow,
    input  logic [STATE_BITS-1:0]       p4_state,          // without the name hash
    input  logic                        p4_pending,
    input  logic [2:0]                  p4_tag,
    input  logic                        p5_end,            // state: write_state
    input  logic                        p6_end,
    input  logic [6:0]                  p6_flow,

    // COMPLETION OF A FORWARDED STATE
    input  logic                        s1_forward,        // first pass in S1 of a beat restored from P2 to P4
    input  logic [6:0]                  s1_flow,
    output logic                        refresh,
    output logic [STATE_BITS-1:0]       refresh_state,
    input  logic                        p2_forward,        // that pass in P2
    output logic                        p2_hash_refresh,
    input  logic                        p3_forward,        // that pass in P3
    output logic                        p3_hash_refresh,   // the name hash of P5 goes to P4

    output logic                        flow_init_done
);

    localparam int EXTENSION_BITS = STATE_BITS - 64;

    logic [63:0] row_data_in;
    logic [63:0] row_data_out;

    assign row_data_in = write_state[63:0];

    // INIT
    logic       init_busy;
    logic [6:0] init_row;

    always_ff @(posedge clk) begin
        if (rst) begin
            init_busy <= 1'b1;
            init_row <= '0;
        end else if (init_busy) begin
            init_row <= init_row + 7'd1;
            if (init_row == 7'd127) init_busy <= 1'b0;
        end
    end

    assign flow_init_done = !init_busy;

    // REGISTER FILE
    // The write enable waits for the round's hold, too late for the write clock's gate, so the gate opens for
    // every pass of a segment's last beat in P5 and the macro ignores those that do not write.
    logic       row_write;
    logic       row_clock_enable;
    logic [6:0] row_address;

    assign row_write = init_busy || write_enable;
    assign row_clock_enable = init_busy || p5_end;
    assign row_address = init_busy ? init_row : write_flow;

    hdp_rf_128x64 u_rows (
        .clk                (clk),
        .scan_en            (scan_en),
        .read_enable        (!init_busy),
        .read_address       (read_flow_next),
        .read_data          (row_data_out),
        .write_clock_enable (row_clock_enable),
        .write_enable       (row_write),
        .write_address      (row_address),
        .write_data         (init_busy ? 64'b0 : row_data_in),
        .write_mask         ({64{1'b1}})
    );

    // EXTENSION
    // The flip-flop rows are written one cycle after the register file, from registers, so that the row select
    // and the init state do not reach 128 clock gates in the same cycle. A reading beat takes the data register
    // while the writing pass is in P6, since its row still holds the old state.
    logic [127:0][EXTENSION_BITS-1:0] extension;
    logic [EXTENSION_BITS-1:0]        extension_data;
    logic [127:0]                     extension_write;

    always_ff @(posedge clk) begin
        if (rst) begin
            extension_write <= '0;
        end else begin
            for (int row = 0; row < 128; row++) extension_write[row] <= row_write && row_address == 7'(row);
        end
    end

    always_ff @(posedge clk) begin
        if (row_write) extension_data <= init_busy ? '0 : write_state[STATE_BITS-1:64];
    end

    for (genvar row = 0; row < 128; row++) begin : g_row
        logic                      row_clk;
        logic [EXTENSION_BITS-1:0] row_data;
        hdp_clock_gate u_gate (
            .clk         (clk),
            .enable      (extension_write[row]),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );
        always_ff @(posedge row_clk) begin
            row_data <= extension_data;
        end
        assign extension[row] = row_data;
    end

    // S0 ROW COPY
    // The row is read for the beat that may enter S0, and kept for it from then on, with every later write of
    // its flow forwarded, because the read port has moved on to the next beat.
    logic        s0_first;
    logic        entry_written;
    logic [63:0] entry_data;
    logic [63:0] s0_row;
    logic [63:0] s0_kept;

    always_ff @(posedge clk) begin
        if (rst) begin
            s0_first <= 1'b0;
        end else begin
            s0_first <= s0_enter;
        end
    end

    always_ff @(posedge clk) begin
        entry_written <= row_write && row_address == read_flow_next;
        entry_data <= init_busy ? 64'b0 : row_data_in;
    end

    assign s0_row = !s0_first ? s0_kept : entry_written ? entry_data : row_data_out;

    always_ff @(posedge clk) begin
        if (s0_valid) s0_kept <= (row_write && row_address == s0_flow) ? row_data_in : s0_row;
    end

    // SEGMENT ENDS IN FLIGHT
    // The newest segment end of the S0 beat's flow wins, so the lowest stage does. None in S1 can match a beat
    // that reads, since that beat would follow it directly and continue the live state.
    logic                  match_p2;
    logic                  match_p3;
    logic                  match_p4;
    logic                  match_p5;
    logic                  match_p6;
    logic                  take_p2;
    logic                  take_p3;
    logic                  take_p4;
    logic                  take_p5;
    logic                  take_stored;
    logic [STATE_BITS-1:0] stored_state;

    assign match_p2 = p2_end && p2_flow == s0_flow;
    assign match_p3 = p3_end && p3_flow == s0_flow;
    assign match_p4 = p4_end && p4_flow == s0_flow;
    assign match_p5 = p5_end && write_flow == s0_flow;
    assign match_p6 = p6_end && p6_flow == s0_flow;

    assign take_p2 = match_p2;
    assign take_p3 = match_p3 && !match_p2;
    assign take_p4 = match_p4 && !match_p3 && !match_p2;
    assign take_p5 = match_p5 && !match_p4 && !match_p3 && !match_p2;
    assign take_stored = !match_p5 && !match_p4 && !match_p3 && !match_p2;

    assign stored_state[STATE_BITS-1:64] = match_p6 ? extension_data : extension[s0_flow];
    assign stored_state[63:0] = s0_row;

    assign saved_state = ({STATE_BITS{take_p3}} & p3_state)
                       | ({STATE_BITS{take_p4}} & p4_state)
                       | ({STATE_BITS{take_p5}} & write_state)
                       | ({STATE_BITS{take_stored}} & stored_state);
    assign saved_pending = (take_p3 && p3_pending) || (take_p4 && p4_pending);
    assign saved_tag = ({3{take_p3}} & p3_tag) | ({3{take_p4}} & p4_tag);
    assign saved_forward = take_p3 || take_p4;
    assign saved_from_p2 = take_p2;

    // COMPLETION IN S1 TO P3
    // The line and value fields are known from P3 on and the name hash at P5. A forwarded beat takes them from
    // its segment end, which stays at least two stages ahead of it.
    logic refresh_p3;
    logic refresh_p4;
    logic refresh_p5;

    assign refresh_p3 = p3_end && p3_flow == s1_flow;
    assign refresh_p4 = p4_end && p4_flow == s1_flow && !refresh_p3;
    assign refresh_p5 = p5_end && write_flow == s1_flow && !refresh_p4 && !refresh_p3;
    assign refresh = s1_forward && (refresh_p3 || refresh_p4 || refresh_p5);
    assign refresh_state = ({STATE_BITS{refresh_p3}} & p3_state)
                         | ({STATE_BITS{refresh_p4}} & p4_state)
                         | ({STATE_BITS{refresh_p5}} & write_state);

    assign p2_hash_refresh = p2_forward && p5_end && write_flow == p2_flow && !(p4_end && p4_flow == p2_flow);
    assign p3_hash_refresh = p3_forward && p5_end && write_flow == p3_flow;

    // CLEAR MARKS
    logic [127:0] marks;

    // A segment takes its flow's mark as its first beat is accepted. The mark is removed one cycle later and reads
    // as removed until then. A clear of the same flow at the accepting edge stays. A protocol error that cuts the
    // segment which took a mark sets the mark again, since the flow then goes back to the state saved before the
    // clear. Both work from registered copies of the start, so that the stream input reaches the marks' read
    // multiplexer but none of their 128 enables.
    logic       taken;
    logic [6:0] taken_flow;
    logic       started;           // a segment started at the last edge
    logic       started_mark;      // from a mark
    logic       started_cut;       // and cut the open segment
    logic       open_marked;       // the open segment started from a mark
    logic       restore;
    logic [6:0] restore_flow;
    logic       start;

    assign start = accept && accept_start;

    always_ff @(posedge clk) begin
        if (rst) begin
            taken <= 1'b0;
            taken_flow <= '0;
            started <= 1'b0;
            open_marked <= 1'b0;
        end else begin
            taken <= start && !(clear_valid && clear_flow == accept_flow);
            taken_flow <= accept_flow;
            started <= start;
            if (started) open_marked <= started_mark;
        end
    end

    always_ff @(posedge clk) begin
        started_mark <= accept_mark;
        started_cut <= accept_cut;
        if (started) restore_flow <= taken_flow;
    end

    assign restore = started && started_cut && open_marked;

    always_ff @(posedge clk) begin
        if (rst) begin
            marks <= '0;
        end else begin
            if (taken) marks[taken_flow] <= 1'b0;
            if (restore) marks[restore_flow] <= 1'b1;
            if (clear_valid) marks[clear_flow] <= 1'b1;
        end
    end

    assign accept_mark = accept_start
                      && (marks[accept_flow] || (restore && restore_flow == accept_flow))
                      && !(taken && taken_flow == accept_flow);

endmodule
