// Front end: input skid buffer, flow state, lane parse, hashes and value extraction up to P5.
module hdp_front_end #(
    parameter int SLOTS = 1
) (
    input  logic                          clk,
    input  logic                          rst,               // synchronized core reset, active high
    input  logic                          scan_en,

    // STREAM INPUT
    input  logic [127:0]                  s_axis_tdata,
    input  logic [15:0]                   s_axis_tkeep,
    input  logic [6:0]                    s_axis_tid,
    input  logic                          s_axis_tlast,
    input  logic                          s_axis_tvalid,
    output logic                          s_axis_tready,

    // FROM THE BACK END
    input  logic                          dict_init_done,
    input  logic                          hold,              // P5 keeps its pass for another round
    input  logic [6:0]                    record_room,       // record FIFO entries free beyond P6 to P11
    input  logic [7:0]                    value_room,        // value FIFO entries free beyond P6 to P11

    // FLOW CLEAR
    input  logic                          clear_valid,
    input  logic [6:0]                    clear_flow,

    // PASS AT P5
    output logic                          pass_valid,
    output logic [6:0]                    pass_flow,
    output logic [127:0]                  pass_bytes,        // beat bytes, lowercased
    output logic [SLOTS-1:0]              name_valid,        // name ends in name order, packed from index 0
    output logic [SLOTS-1:0][31:0]        name_hash,
    output logic [SLOTS-1:0][5:0]         name_length,       // saturates at 63
    output logic [SLOTS-1:0][6:0]         name_line,
    output logic [SLOTS-1:0]              name_split,        // crossed a segment end
    output logic [SLOTS-1:0][255:0]       name_bytes,
    output logic [SLOTS-1:0][1:0]         name_field,        // 0 none, 1 Content-Length, 2 Transfer-Encoding, 3 Host
    output logic [SLOTS:0]                item_valid,        // value items in lane order, packed from index 0
    output logic [SLOTS:0][1:0]           item_kind,
    output logic [SLOTS:0][15:0]          item_keep,
    output logic [SLOTS:0]                item_last,
    output logic [SLOTS:0][6:0]           item_line,
    output logic [SLOTS:0][50:0]          item_data,

    // COUNTER EVENTS
    output logic                          count_beat,
    output logic                          count_pass_stall,
    output logic                          count_wait_stall,
    output logic                          count_output_stall,
    output logic                          count_protocol_error,
    output logic [1:0]                    count_opaque,
    output logic [3:0]                    count_malformed,

    // INIT
    output logic                          flow_init_done
);

    localparam int RECORD_WORST = (SLOTS + 1) / 2;
    localparam int VALUE_WORST = SLOTS + 1;

    // INPUT SKID BUFFER
    logic [1:0][127:0] skid_data;
    logic [1:0][15:0]  skid_keep;
    logic [1:0][6:0]   skid_flow;
    logic [1:0]        skid_last;
    logic [1:0]        skid_mark;
    logic              skid_read;
    logic              skid_write;
    logic [1:0]        skid_count;
    logic              accept;
    logic              s0_load;
    logic              take_skid;
    logic              take_input;
    logic              skid_push;
    logic [1:0]        skid_count_next;
    logic              input_started;     // a beat was accepted since reset
    logic [6:0]        input_flow;        // flow and tlast of the last beat accepted
    logic              input_last;
    logic              input_start;
    logic              input_cut;
    logic              input_mark;

    assign accept = s_axis_tvalid && s_axis_tready;
    assign take_skid = s0_load && skid_count != 2'd0;
    assign take_input = s0_load && skid_count == 2'd0 && accept;
    assign skid_push = accept && !take_input;
    assign skid_count_next = skid_count + 2'(skid_push) - 2'(take_skid);

    // SEGMENT START AT THE INPUT
    // A segment takes its flow's clear mark as its first beat is accepted, and carries it through the skid
    // buffer and S0, so that a segment queued ahead of the clear never takes it.
    assign input_start = !input_started || input_last || s_axis_tid != input_flow;
    assign input_cut = input_started && !input_last && s_axis_tid != input_flow;

    always_ff @(posedge clk) begin
        if (rst) begin
            input_started <= 1'b0;
        end else if (accept) begin
            input_started <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            input_flow <= s_axis_tid;
            input_last <= s_axis_tlast;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            skid_read <= 1'b0;
            skid_write <= 1'b0;
            skid_count <= '0;
            s_axis_tready <= 1'b0;
        end else begin
            if (skid_push) skid_write <= !skid_write;
            if (take_skid) skid_read <= !skid_read;
            skid_count <= skid_count_next;
            // Pops are left out, so that the ready register does not wait for the S1 parse
            s_axis_tready <= flow_init_done && dict_init_done && 2'(skid_count) + 2'(accept) <= 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        // A beat that goes straight into S0 is written too, into the free slot, which is never read for it
        if (accept) begin
            skid_data[skid_write] <= s_axis_tdata;
            skid_keep[skid_write] <= s_axis_tkeep;
            skid_flow[skid_write] <= s_axis_tid;
            skid_last[skid_write] <= s_axis_tlast;
            skid_mark[skid_write] <= input_mark;
        end
    end

    // S0
    logic         s0_valid;
    logic [127:0] s0_data;
    logic [15:0]  s0_keep;
    logic [6:0]   s0_flow;
    logic         s0_last;
    logic         s0_mark;           // the segment starts from the reset state
    logic         s0_segment;
    logic         s0_reads;
    logic         s0_error;
    logic         s0_new;
    logic         previous_valid;
    logic         next_valid;
    logic [127:0] next_data;
    logic [15:0]  next_keep;
    logic [6:0]   next_flow;
    logic         next_last;
    logic         next_mark;
    logic         next_reads;
    logic         next_error;

    always_comb begin
        next_valid = take_skid || take_input;
        next_data = (skid_count != 2'd0) ? skid_data[skid_read] : s_axis_tdata;
        next_keep = (skid_count != 2'd0) ? skid_keep[skid_read] : s_axis_tkeep;
        next_flow = (skid_count != 2'd0) ? skid_flow[skid_read] : s_axis_tid;
        next_last = (skid_count != 2'd0) ? skid_last[skid_read] : s_axis_tlast;
        next_mark = (skid_count != 2'd0) ? skid_mark[skid_read] : input_mark;
        // S0 keeps the flow and tlast of the last beat taken, also after it moved on
        next_reads = !previous_valid || next_flow != s0_flow;
        next_error = previous_valid && !s0_last && next_flow != s0_flow;
    end

    logic s0_gated_clk;
    hdp_clock_gate u_gate_s0 (
        .clk         (clk),
        .enable      (next_valid),
        .test_enable (scan_en),
        .gated_clk   (s0_gated_clk)
    );

    always_ff @(posedge s0_gated_clk) begin
        s0_data <= next_data;
        s0_keep <= next_keep;
        s0_flow <= next_flow;
        s0_last <= next_last;
        s0_mark <= next_mark;
        s0_reads <= next_reads;
        s0_segment <= next_reads || !previous_valid || s0_last;
        s0_error <= next_error;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            s0_valid <= 1'b0;
            s0_new <= 1'b0;
            previous_valid <= 1'b0;
        end else begin
            if (s0_load) s0_valid <= next_valid;
            s0_new <= next_valid;
            if (next_valid) begin
                previous_valid <= 1'b1;
            end
        end
    end

    // S0 TO S1 CONTROL
    logic       s1_valid;
    logic [6:0] s1_flow;
    logic       s1_ready;
    logic       s1_final;
    logic       s1_first;
    logic       s1_wait;
    logic [3:0] p2_malformed;
    logic       s1_emit;
    logic       s1_frees;
    logic       s1_forward;
    logic       room_ok;
    logic       s0_move;
    logic [2:0] passes_ahead;
    logic [hdp_front_pkg::STATE_BITS-1:0] saved_state;
    logic       saved_pending;
    logic [2:0] saved_tag;
    logic       saved_forward;
    logic       saved_from_p2;
    logic       refresh;
    logic [hdp_front_pkg::STATE_BITS-1:0] refresh_state;
    logic       p2_hash_refresh;
    logic       p3_hash_refresh;
    logic       framing_issue;
    logic [2:0] framing_issue_tag;
    logic [2:0] early_tag;
    logic       early_done;
    logic [2:0] early_phase;
    logic [47:0] early_count;

    logic       p2_valid;
    logic [6:0] p2_flow;
    logic       p2_beat_last;
    logic       p2_forward;
    logic       p3_valid;
    logic       p4_valid;
    logic       p5_valid;
    logic       p6_valid;
    logic [6:0] p6_flow;
    logic [31:0] p5_end_hash;

    assign s1_emit = s1_ready && !hold;
    assign s1_frees = !s1_valid || (s1_emit && s1_final);
    // room for the passes in P2 to P5 and the one that S1 emits, from registers and the back end's room
    assign passes_ahead = 3'(p2_valid) + 3'(p3_valid) + 3'(p4_valid) + 3'(p5_valid);
    assign room_ok = (8'(record_room) >= 8'(RECORD_WORST) * (8'(passes_ahead) + 8'd1))
                  && (8'(value_room) >= 8'(VALUE_WORST) * (8'(passes_ahead) + 8'd1));
    assign s0_move = s0_valid && s1_frees && !hold;
    assign s0_load = !s0_valid || s0_move;

    // S1 AND P2
    logic                   p3_beat_last;
    logic [6:0]             p3_flow;
    logic                   p3_pass_last;
    logic                   p3_restore;
    logic                   p3_forward;
    logic [31:0]            p3_restore_hash;
    logic [hdp_front_pkg::STATE_BITS-1:0] p3_end_state;
    logic                   p3_end_pending;
    logic [2:0]             p3_end_tag;
    logic [127:0]           p3_bytes;
    logic                   p3_carry_name;
    logic                   p3_open_name;
    logic [1:0]             p3_open_span;
    logic [SLOTS:0][127:0]  p3_window;
    logic [SLOTS:0][4:0]    p3_window_length;
    logic [SLOTS-1:0]       p3_name_valid;
    logic [SLOTS-1:0][255:0] p3_name_bytes;
    logic [SLOTS-1:0][5:0]  p3_name_length;
    logic [SLOTS-1:0][6:0]  p3_name_line;
    logic [SLOTS-1:0][1:0]  p3_name_field;
    logic [SLOTS-1:0]       p3_name_crossed;
    logic [SLOTS:0]         p3_value_valid;
    logic [SLOTS:0][1:0]    p3_value_kind;
    logic [SLOTS:0][15:0]   p3_value_keep;
    logic [SLOTS:0]         p3_value_last;
    logic [SLOTS:0][6:0]    p3_value_line;
    logic [SLOTS:0]         p3_value_chunked;
    logic [SLOTS:0][2:0]    p3_value_flags;
    logic [SLOTS:0]         p3_value_fifteen;
    logic [79:0]            p3_give_buffer;

    logic                   sample_valid;
    logic [2:0]             sample_tag;
    logic                   sample_chunk;
    logic                   sample_te_seen;
    logic                   sample_te_chunked;
    logic                   sample_cl_seen;
    logic                   sample_cl_bad;
    logic                   sample_cl_fifteen;
    logic                   sample_bodiless;
    logic                   sample_switching;
    logic [3:0]             sample_chunk_digits;
    logic [59:0]            sample_digits;
    logic                   decision_valid;
    logic [2:0]             decision_tag;
    logic [2:0]             decision_phase;
    logic [47:0]            decision_count;
    logic [4:0]             decision_small;
    logic                   opaque_event;
    logic [2:0]             decided_phase;
    logic [47:0]            decided_count;
    logic [2:0]             p5_end_tag;

    hdp_lane_parse #(
        .SLOTS (SLOTS)
    ) u_parse (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .hold                (hold),
        .room                (room_ok),
        .load                (s0_move),
        .load_data           (s0_data),
        .load_keep           (s0_keep),
        .load_flow           (s0_flow),
        .load_last           (s0_last),
        .load_segment        (s0_segment),
        .load_restore        (s0_segment && (s0_reads || s0_mark)),
        .load_state          (s0_mark ? '0 : saved_state),
        .load_pending        (!s0_mark && saved_pending),
        .load_tag            (saved_tag),
        .load_forward        (!s0_mark && saved_forward),
        .load_from_p2        (!s0_mark && saved_from_p2),
        .refresh             (refresh),
        .refresh_state       (refresh_state),
        .p2_hash_refresh     (p2_hash_refresh),
        .refresh_hash        (p5_end_hash),
        .decision_valid      (decision_valid),
        .decision_tag        (decision_tag),
        .decision_phase      (decision_phase),
        .decision_count      (decision_count),
        .decision_small      (decision_small),
        .early_tag           (early_tag),
        .early_done          (early_done),
        .early_phase         (early_phase),
        .early_count         (early_count),
        .s1_valid            (s1_valid),
        .s1_flow             (s1_flow),
        .s1_ready            (s1_ready),
        .s1_final            (s1_final),
        .s1_first            (s1_first),
        .s1_wait             (s1_wait),
        .s1_forward          (s1_forward),
        .framing_issue       (framing_issue),
        .framing_issue_tag   (framing_issue_tag),
        .p2_valid            (p2_valid),
        .p2_flow             (p2_flow),
        .p2_beat_last        (p2_beat_last),
        .p2_forward          (p2_forward),
        .p2_malformed        (p2_malformed),
        .sample_valid        (sample_valid),
        .sample_tag          (sample_tag),
        .sample_chunk        (sample_chunk),
        .sample_te_seen      (sample_te_seen),
        .sample_te_chunked   (sample_te_chunked),
        .sample_cl_seen      (sample_cl_seen),
        .sample_cl_bad       (sample_cl_bad),
        .sample_cl_fifteen   (sample_cl_fifteen),
        .sample_bodiless     (sample_bodiless),
        .sample_switching    (sample_switching),
        .sample_chunk_digits (sample_chunk_digits),
        .sample_digits       (sample_digits),
        .p3_valid            (p3_valid),
        .p3_flow             (p3_flow),
        .p3_beat_last        (p3_beat_last),
        .p3_pass_last        (p3_pass_last),
        .p3_restore          (p3_restore),
        .p3_forward          (p3_forward),
        .p3_restore_hash     (p3_restore_hash),
        .p3_end_state        (p3_end_state),
        .p3_end_pending      (p3_end_pending),
        .p3_end_tag          (p3_end_tag),
        .p3_bytes            (p3_bytes),
        .p3_carry_name       (p3_carry_name),
        .p3_open_name        (p3_open_name),
        .p3_open_span        (p3_open_span),
        .p3_window           (p3_window),
        .p3_window_length    (p3_window_length),
        .p3_name_valid       (p3_name_valid),
        .p3_name_bytes       (p3_name_bytes),
        .p3_name_length      (p3_name_length),
        .p3_name_line        (p3_name_line),
        .p3_name_field       (p3_name_field),
        .p3_name_crossed     (p3_name_crossed),
        .p3_value_valid      (p3_value_valid),
        .p3_value_kind       (p3_value_kind),
        .p3_value_keep       (p3_value_keep),
        .p3_value_last       (p3_value_last),
        .p3_value_line       (p3_value_line),
        .p3_value_chunked    (p3_value_chunked),
        .p3_value_flags      (p3_value_flags),
        .p3_value_fifteen    (p3_value_fifteen),
        .p3_give_buffer      (p3_give_buffer)
    );

    hdp_framing u_framing (
        .clk                 (clk),
        .rst                 (rst),
        .sample_valid        (sample_valid),
        .sample_tag          (sample_tag),
        .sample_chunk        (sample_chunk),
        .sample_te_seen      (sample_te_seen),
        .sample_te_chunked   (sample_te_chunked),
        .sample_cl_seen      (sample_cl_seen),
        .sample_cl_bad       (sample_cl_bad),
        .sample_cl_fifteen   (sample_cl_fifteen),
        .sample_bodiless     (sample_bodiless),
        .sample_switching    (sample_switching),
        .sample_chunk_digits (sample_chunk_digits),
        .sample_digits       (sample_digits),
        .decision_valid      (decision_valid),
        .decision_tag        (decision_tag),
        .decision_phase      (decision_phase),
        .decision_count      (decision_count),
        .decision_small      (decision_small),
        .opaque_event        (opaque_event),
        .read_tag            (p5_end_tag),
        .read_phase          (decided_phase),
        .read_count          (decided_count),
        .issue_valid         (framing_issue),
        .issue_tag           (framing_issue_tag),
        .early_tag           (early_tag),
        .early_done          (early_done),
        .early_phase         (early_phase),
        .early_count         (early_count)
    );

    // P3 AND P4 UNITS
    logic [SLOTS-1:0][31:0] p4_name_hash;
    logic [31:0]            p4_end_hash;
    logic [SLOTS:0]         p4_item_valid;
    logic [SLOTS:0][1:0]    p4_item_kind;
    logic [SLOTS:0][15:0]   p4_item_keep;
    logic [SLOTS:0]         p4_item_last;
    logic [SLOTS:0][6:0]    p4_item_line;
    logic [SLOTS:0][50:0]   p4_item_data;

    hdp_name_hash #(
        .SLOTS (SLOTS)
    ) u_hash (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .hold             (hold),
        .p3_valid         (p3_valid),
        .p3_restore       (p3_restore),
        .p3_restore_hash  (p3_hash_refresh ? p5_end_hash : p3_restore_hash),
        .p3_carry_name    (p3_carry_name),
        .p3_open_name     (p3_open_name),
        .p3_open_span     (p3_open_span),
        .p3_window        (p3_window),
        .p3_window_length (p3_window_length),
        .p4_name_hash     (p4_name_hash),
        .p4_end_hash      (p4_end_hash)
    );

    hdp_value_ext #(
        .SLOTS (SLOTS)
    ) u_value (
        .clk              (clk),
        .scan_en          (scan_en),
        .hold             (hold),
        .p3_valid         (p3_valid),
        .p3_give_buffer   (p3_give_buffer),
        .p3_value_valid   (p3_value_valid),
        .p3_value_kind    (p3_value_kind),
        .p3_value_keep    (p3_value_keep),
        .p3_value_last    (p3_value_last),
        .p3_value_line    (p3_value_line),
        .p3_value_chunked (p3_value_chunked),
        .p3_value_flags   (p3_value_flags),
        .p3_value_fifteen (p3_value_fifteen),
        .p4_item_valid    (p4_item_valid),
        .p4_item_kind     (p4_item_kind),
        .p4_item_keep     (p4_item_keep),
        .p4_item_last     (p4_item_last),
        .p4_item_line     (p4_item_line),
        .p4_item_data     (p4_item_data)
    );

    // P4 REGISTERS
    logic [6:0]              p4_flow;
    logic                    p4_beat_last;
    logic                    p4_pass_last;
    logic [hdp_front_pkg::STATE_BITS-1:0] p4_end_state;
    logic                    p4_end_pending;
    logic [2:0]              p4_end_tag;
    logic [127:0]            p4_bytes;
    logic [SLOTS-1:0]        p4_name_valid;
    logic [SLOTS-1:0][255:0] p4_name_bytes;
    logic [SLOTS-1:0][5:0]   p4_name_length;
    logic [SLOTS-1:0][6:0]   p4_name_line;
    logic [SLOTS-1:0][1:0]   p4_name_field;
    logic [SLOTS-1:0]        p4_name_crossed;

    logic p4_gated_clk;
    hdp_clock_gate u_gate_p4 (
        .clk         (clk),
        .enable      (p3_valid && !hold),
        .test_enable (scan_en),
        .gated_clk   (p4_gated_clk)
    );

    always_ff @(posedge p4_gated_clk) begin
        p4_flow <= p3_flow;
        p4_beat_last <= p3_beat_last;
        p4_pass_last <= p3_pass_last;
        p4_end_state <= p3_end_state;
        p4_end_pending <= p3_end_pending;
        p4_end_tag <= p3_end_tag;
        p4_bytes <= p3_bytes;
        p4_name_valid <= p3_name_valid;
        p4_name_bytes <= p3_name_bytes;
        p4_name_length <= p3_name_length;
        p4_name_line <= p3_name_line;
        p4_name_field <= p3_name_field;
        p4_name_crossed <= p3_name_crossed;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            p4_valid <= 1'b0;
        end else if (!hold) begin
            p4_valid <= p3_valid;
        end
    end

    // P5 PASS REGISTER
    logic                    p5_beat_last;
    logic                    p5_pass_last;
    logic [hdp_front_pkg::STATE_BITS-1:0] p5_end_state;
    logic                    p5_end_pending;

    logic p5_gated_clk;
    hdp_clock_gate u_gate_p5 (
        .clk         (clk),
        .enable      (p4_valid && !hold),
        .test_enable (scan_en),
        .gated_clk   (p5_gated_clk)
    );

    always_ff @(posedge p5_gated_clk) begin
        pass_flow <= p4_flow;
        pass_bytes <= p4_bytes;
        name_valid <= p4_name_valid;
        name_hash <= p4_name_hash;
        name_length <= p4_name_length;
        name_line <= p4_name_line;
        name_split <= p4_name_crossed;
        name_bytes <= p4_name_bytes;
        name_field <= p4_name_field;
        item_valid <= p4_item_valid;
        item_kind <= p4_item_kind;
        item_keep <= p4_item_keep;
        item_last <= p4_item_last;
        item_line <= p4_item_line;
        item_data <= p4_item_data;
        p5_beat_last <= p4_beat_last;
        p5_pass_last <= p4_pass_last;
        p5_end_state <= p4_end_state;
        p5_end_pending <= p4_end_pending;
        p5_end_tag <= p4_end_tag;
        p5_end_hash <= p4_end_hash;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            p5_valid <= 1'b0;
            p6_valid <= 1'b0;
            p6_flow <= '0;
        end else begin
            if (!hold) p5_valid <= p4_valid;
            p6_valid <= !hold && p5_valid && p5_beat_last;
            p6_flow <= pass_flow;
        end
    end

    assign pass_valid = p5_valid;

    // FLOW STATE
    logic                  save;
    logic [hdp_front_pkg::STATE_BITS-1:0] save_state;
    logic [6:0]            read_flow_next;

    assign save = p5_valid && p5_pass_last && p5_beat_last && !hold;
    // The framing decision of a segment that ended on a framing point comes from the decision table
    always_comb begin
        save_state = p5_end_state;
        if (p5_end_pending) begin
            save_state[2:0] = decided_phase;
            save_state[hdp_front_pkg::DIGITS_LOW +: 48] = decided_count;
        end
        if (save_state[2:0] == hdp_front_pkg::PH_HEADER && save_state[4:3] == hdp_front_pkg::LINE_NAME) begin
            save_state[hdp_front_pkg::HASH_LOW +: 32] = p5_end_hash;
        end
    end

    assign read_flow_next = (skid_count != 2'd0) ? skid_flow[skid_read] : s_axis_tid;

    hdp_flow_state u_state (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .read_flow_next (read_flow_next),
        .s0_enter       (next_valid),
        .s0_valid       (s0_valid),
        .s0_flow        (s0_flow),
        .saved_state    (saved_state),
        .saved_pending  (saved_pending),
        .saved_tag      (saved_tag),
        .saved_forward  (saved_forward),
        .saved_from_p2  (saved_from_p2),
        .write_enable   (save),
        .write_flow     (pass_flow),
        .write_state    (save_state),
        .clear_valid    (clear_valid),
        .clear_flow     (clear_flow),
        .accept         (accept),
        .accept_flow    (s_axis_tid),
        .accept_start   (input_start),
        .accept_cut     (input_cut),
        .accept_mark    (input_mark),
        .p2_end         (p2_valid && p2_beat_last),
        .p2_flow        (p2_flow),
        .p3_end         (p3_valid && p3_beat_last),
        .p3_flow        (p3_flow),
        .p3_state       (p3_end_state),
        .p3_pending     (p3_end_pending),
        .p3_tag         (p3_end_tag),
        .p4_end         (p4_valid && p4_beat_last),
        .p4_flow        (p4_flow),
        .p4_state       (p4_end_state),
        .p4_pending     (p4_end_pending),
        .p4_tag         (p4_end_tag),
        .p5_end         (p5_valid && p5_beat_last),
        .p6_end         (p6_valid),
        .p6_flow        (p6_flow),
        .s1_forward     (s1_forward),
        .s1_flow        (s1_flow),
        .refresh        (refresh),
        .refresh_state  (refresh_state),
        .p2_forward     (p2_valid && p2_forward),
        .p2_hash_refresh (p2_hash_refresh),
        .p3_forward     (p3_valid && p3_forward),
        .p3_hash_refresh (p3_hash_refresh),
        .flow_init_done (flow_init_done)
    );

    // COUNTER EVENTS
    // A beat can raise two protocol errors (a torn segment and a gap in tkeep), so they queue for the one-bit pulse.
    logic [3:0] protocol_pending;
    logic [4:0] protocol_total;

    assign protocol_total = 5'(protocol_pending)
                          + 5'(s0_new && s0_error)
                          + 5'(s0_new && (s0_keep & (s0_keep + 16'd1)) != '0);

    always_ff @(posedge clk) begin
        if (rst) begin
            protocol_pending <= '0;
        end else begin
            protocol_pending <= (protocol_total == '0) ? '0 : 4'(protocol_total - 5'd1);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            count_beat <= 1'b0;
            count_pass_stall <= 1'b0;
            count_wait_stall <= 1'b0;
            count_output_stall <= 1'b0;
            count_protocol_error <= 1'b0;
            count_opaque <= '0;
            count_malformed <= '0;
        end else begin
            count_beat <= accept;
            count_pass_stall <= s1_emit && !s1_first;
            count_wait_stall <= !hold && s1_valid && s1_wait;
            count_output_stall <= !hold && s1_valid && !s1_wait && !room_ok;
            count_protocol_error <= protocol_total != '0;
            count_opaque <= {1'b0, opaque_event};
            count_malformed <= p2_malformed;
        end
    end

endmodule
