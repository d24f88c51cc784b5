// Invariants of the front end behind the chunk-size digit accept of the lane parse.
module mutant23_props
    import hdp_front_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    // S0
    input  logic                  s0_valid,
    input  logic                  s0_reads,
    input  logic [6:0]            s0_flow,
    input  logic                  previous_valid,

    // S1
    input  logic                  s1_valid,
    input  logic                  first_pass,
    input  logic [3:0]            start_lane,
    input  start_t                start,
    input  logic [6:0]            beat_flow,
    input  logic                  beat_restore,
    input  logic                  beat_forward,
    input  logic [STATE_BITS-1:0] beat_state,
    input  logic                  completed,
    input  logic [STATE_BITS-1:0] completed_state,

    // P2
    input  logic                  p2_valid,
    input  logic [6:0]            p2_flow,
    input  logic                  p2_beat_last,
    input  detail_t               detail,
    input  detail_t               detail_end,
    input  detail_t               base,
    input  logic                  carried_csize,
    input  logic [15:0]           first,
    input  logic [15:0]           csize_lane,
    input  logic [15:0]           hex,
    input  logic [16:0]           hex_run,

    // P3 TO P5
    input  logic                  p3_valid,
    input  logic                  p3_beat_last,
    input  logic [6:0]            p3_flow,
    input  logic [STATE_BITS-1:0] p3_end_state,
    input  logic                  p3_end_pending,
    input  logic                  p4_valid,
    input  logic                  p4_beat_last,
    input  logic [6:0]            p4_flow,
    input  logic [STATE_BITS-1:0] p4_end_state,
    input  logic                  p4_end_pending,
    input  logic                  p5_valid,
    input  logic                  p5_beat_last,
    input  logic [6:0]            pass_flow,
    input  logic [STATE_BITS-1:0] p5_end_state,
    input  logic                  p5_end_pending,
    input  logic [STATE_BITS-1:0] save_state
);

    // FUNCTIONAL MODE FROM RESET
    logic started = 1'b0;

    always_ff @(posedge clk) started <= 1'b1;

    always_comb begin
        if (!started) assume (rst);
        assume (!scan_en);
    end

    // A state gives no chunk-size digit stop unless the start it goes with is a settled CHUNK_SIZE
    function automatic logic agrees(input logic [STATE_BITS-1:0] state);
        return state[2:0] != PH_CSIZE || state[21] || (start.phase == PH_CSIZE && !start.pending);
    endfunction

    // DIGIT ACCEPT OF THE DESIGN AND OF MUTANT 23
    logic [15:0] accept_design;
    logic [15:0] accept_mutant;

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            accept_design[lane] = csize_lane[lane] && hex[lane] && hex_run[lane]
                               && (!(first[lane] && carried_csize) || base.chunk_in_digits);
            accept_mutant[lane] = csize_lane[lane] && hex[lane] && hex_run[lane]
                               && (!first[lane] || base.chunk_in_digits);
        end
    end

    // ENDS OF THE S1 FLOW IN P3 TO P5
    logic                  end_p3;
    logic                  end_p4;
    logic                  end_p5;
    logic [STATE_BITS-1:0] newest_end;
    detail_t               next_base;

    assign end_p3 = p3_valid && p3_beat_last && p3_flow == beat_flow;
    assign end_p4 = p4_valid && p4_beat_last && p4_flow == beat_flow;
    assign end_p5 = p5_valid && p5_beat_last && pass_flow == beat_flow;
    assign newest_end = end_p3 ? p3_end_state : end_p4 ? p4_end_state : end_p5 ? save_state
                      : completed ? completed_state : beat_state;
    assign next_base = p2_valid ? detail_end : detail;

    always_comb begin
        if (!rst) begin
            // the invariant
            if (p2_valid) assert (accept_design == accept_mutant);
`ifndef INVARIANT_ONLY

            // P2
            if (p2_valid) assert (base.chunk_in_digits || carried_csize);

            // S1 with the live state
            if (!(s1_valid && first_pass && beat_restore)) begin
                assert (next_base.chunk_in_digits
                        || (start.phase == PH_CSIZE && !start.pending && (start_lane == '0 || !s1_valid)));
            end
            if (first_pass) assert (start_lane == '0);

            // S1 with a restored state
            if (s1_valid && first_pass && beat_restore) begin
                assert (agrees(beat_state));
                if (completed) assert (agrees(completed_state));
                if (beat_forward) assert (agrees(newest_end));
            end
            if (completed) assert (s1_valid && first_pass && beat_forward);
            if (s1_valid && beat_forward) assert (beat_restore);

            // pending end states
            if (p3_valid && p3_end_pending) assert (p3_end_state[21]);
            if (p4_valid && p4_end_pending) assert (p4_end_state[21]);
            if (p5_valid && p5_end_pending) assert (p5_end_state[21]);

            // flows of S0, S1 and P2
            if (s0_valid || s1_valid) assert (previous_valid);
            if (s1_valid && !s0_valid) assert (beat_flow == s0_flow);
            if (s1_valid && s0_valid && s0_reads) assert (beat_flow != s0_flow);
            if (s1_valid && first_pass && beat_forward && p2_valid && p2_beat_last) assert (p2_flow != beat_flow);
`endif
        end
    end

endmodule

bind hdp_front_end mutant23_props u_mutant23 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .s0_valid        (s0_valid),
    .s0_reads        (s0_reads),
    .s0_flow         (s0_flow),
    .previous_valid  (previous_valid),
    .s1_valid        (u_parse.s1_valid),
    .first_pass      (u_parse.first_pass),
    .start_lane      (u_parse.start_lane),
    .start           (u_parse.start),
    .beat_flow       (u_parse.beat_flow),
    .beat_restore    (u_parse.beat_restore),
    .beat_forward    (u_parse.beat_forward),
    .beat_state      (u_parse.beat_state),
    .completed       (u_parse.completed),
    .completed_state (u_parse.completed_state),
    .p2_valid        (u_parse.p2_valid),
    .p2_flow         (u_parse.p2_flow),
    .p2_beat_last    (u_parse.p2_beat_last),
    .detail          (u_parse.detail),
    .detail_end      (u_parse.detail_end),
    .base            (u_parse.base),
    .carried_csize   (u_parse.carried_csize),
    .first           (u_parse.first),
    .csize_lane      (u_parse.csize_lane),
    .hex             (u_parse.hex),
    .hex_run         (u_parse.p2_facts.hex_run),
    .p3_valid        (p3_valid),
    .p3_beat_last    (p3_beat_last),
    .p3_flow         (p3_flow),
    .p3_end_state    (p3_end_state),
    .p3_end_pending  (p3_end_pending),
    .p4_valid        (p4_valid),
    .p4_beat_last    (p4_beat_last),
    .p4_flow         (p4_flow),
    .p4_end_state    (p4_end_state),
    .p4_end_pending  (p4_end_pending),
    .p5_valid        (p5_valid),
    .p5_beat_last    (p5_beat_last),
    .pass_flow       (pass_flow),
    .p5_end_state    (p5_end_state),
    .p5_end_pending  (p5_end_pending),
    .save_state      (save_state)
);
