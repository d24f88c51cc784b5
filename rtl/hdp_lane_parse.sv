// Line parse of one pass per cycle (S1), then lane fields, spans, name buffer and digits (P2).
module hdp_lane_parse
    import hdp_front_pkg::*;
#(
    parameter int SLOTS = 1
) (
    input  logic                          clk,
    input  logic                          rst,
    input  logic                          scan_en,
    input  logic                          hold,
    input  logic                          room,              // output FIFOs can take one more pass

    // S0 INTO S1
    input  logic                          load,
    input  logic [127:0]                  load_data,
    input  logic [15:0]                   load_keep,
    input  logic [6:0]                    load_flow,
    input  logic                          load_last,
    input  logic                          load_segment,      // beat starts a segment
    input  logic                          load_restore,      // take load_state in place of the live state
    input  logic [STATE_BITS-1:0]         load_state,
    input  logic                          load_pending,      // its phase and count wait for the decision of load_tag
    input  logic [2:0]                    load_tag,
    input  logic                          load_forward,      // its later fields come from a segment end in flight
    input  logic                          load_from_p2,      // restore from the parse state of the pass in P2

    // STATE OF A SEGMENT END IN FLIGHT
    input  logic                          refresh,           // completes the state of the first pass in S1
    input  logic [STATE_BITS-1:0]         refresh_state,
    input  logic                          p2_hash_refresh,   // completes the name hash of the pass in P2
    input  logic [31:0]                   refresh_hash,

    // FRAMING DECISION
    input  logic                          decision_valid,
    input  logic [2:0]                    decision_tag,
    input  logic [2:0]                    decision_phase,
    input  logic [47:0]                   decision_count,
    input  logic [4:0]                    decision_small,    // count up to 16
    output logic [2:0]                    early_tag,         // decision table read for a restored start
    input  logic                          early_done,
    input  logic [2:0]                    early_phase,
    input  logic [47:0]                   early_count,

    // S1 STATUS
    output logic                          s1_valid,
    output logic [6:0]                    s1_flow,
    output logic                          s1_ready,          // a pass can leave S1 unless held
    output logic                          s1_final,          // that pass is the beat's last
    output logic                          s1_first,
    output logic                          s1_wait,           // framing wait
    output logic                          s1_forward,        // first pass of a beat whose state is being completed
    output logic                          framing_issue,     // a framing pass leaves S1
    output logic [2:0]                    framing_issue_tag,

    // P2 OCCUPANCY AND FRAMING SAMPLE
    output logic                          p2_valid,
    output logic [6:0]                    p2_flow,
    output logic                          p2_beat_last,
    output logic                          p2_forward,
    output logic [3:0]                    p2_malformed,      // malformed lines of a pass new in P2
    output logic                          sample_valid,
    output logic [2:0]                    sample_tag,
    output logic                          sample_chunk,
    output logic                          sample_te_seen,
    output logic                          sample_te_chunked,
    output logic                          sample_cl_seen,
    output logic                          sample_cl_bad,
    output logic                          sample_cl_fifteen,
    output logic                          sample_bodiless,
    output logic                          sample_switching,
    output logic [3:0]                    sample_chunk_digits,
    output logic [59:0]                   sample_digits,

    // PASS AT P3
    output logic                          p3_valid,
    output logic [6:0]                    p3_flow,
    output logic                          p3_beat_last,
    output logic                          p3_pass_last,
    output logic                          p3_restore,
    output logic                          p3_forward,
    output logic [31:0]                   p3_restore_hash,
    output logic [STATE_BITS-1:0]         p3_end_state,
    output logic                          p3_end_pending,
    output logic [2:0]                    p3_end_tag,
    output logic [127:0]                  p3_bytes,
    output logic                          p3_carry_name,
    output logic                          p3_open_name,
    output logic [1:0]                    p3_open_span,
    output logic [SLOTS:0][127:0]         p3_window,
    output logic [SLOTS:0][4:0]           p3_window_length,
    output logic [SLOTS-1:0]              p3_name_valid,
    output logic [SLOTS-1:0][255:0]       p3_name_bytes,
    output logic [SLOTS-1:0][5:0]         p3_name_length,
    output logic [SLOTS-1:0][6:0]         p3_name_line,
    output logic [SLOTS-1:0][1:0]         p3_name_field,
    output logic [SLOTS-1:0]              p3_name_crossed,
    output logic [SLOTS:0]                p3_value_valid,
    output logic [SLOTS:0][1:0]           p3_value_kind,
    output logic [SLOTS:0][15:0]          p3_value_keep,
    output logic [SLOTS:0]                p3_value_last,
    output logic [SLOTS:0][6:0]           p3_value_line,
    output logic [SLOTS:0]                p3_value_chunked,
    output logic [SLOTS:0][2:0]           p3_value_flags,    // invalid, duplicate, more than 15 digits
    output logic [SLOTS:0]                p3_value_fifteen,  // exactly 15 digits
    output logic [79:0]                   p3_give_buffer
);

    // S0 LINE FACTS
    line_scan_t  load_scan;
    token_scan_t load_tokens;
    value_scan_t load_facts;
    logic        unused_load_facts;

    hdp_beat_scan u_load_scan (
        .data      (load_data),
        .keep      (load_keep),
        .tokens_in ('0),
        .tokens    (load_tokens),
        .scan      (load_scan),
        .facts     (load_facts)
    );

    assign unused_load_facts = ^load_facts;

    // S1 REGISTERS
    logic [127:0]          beat_data;
    logic [15:0]           beat_keep;
    logic [6:0]            beat_flow;
    logic                  beat_last;
    logic                  beat_segment;
    logic                  beat_restore;
    logic                  beat_forward;
    logic [STATE_BITS-1:0] beat_state;
    line_scan_t            beat_scan;
    token_scan_t           beat_tokens;
    logic [3:0]            start_lane;
    logic [4:0]            parse_start;
    logic [15:0]           parse_from;
    logic                  first_pass;
    start_t                start;
    logic [2:0]            age;
    logic [2:0]            tag_next;

    // S1 PARSE
    logic [15:0][2:0] lane_state;
    logic [15:0]      parsed;
    logic [15:0]      body_lanes;
    logic [15:0]      first_line;
    logic [15:0]      name_end;
    logic [15:0][1:0] name_field;
    logic [15:0]      malformed;
    logic [15:0]      header_end;
    logic [15:0]      block_start;
    logic [3:0]       end_lane;
    logic             final_pass;
    logic             framing_point;
    logic [3:0]       next_lane;
    logic [4:0]       next_parse;
    logic [15:0]      next_from;
    start_t           next_start;

    hdp_pass_scan #(
        .SLOTS (SLOTS)
    ) u_pass (
        .scan          (beat_scan),
        .start_lane    (start_lane),
        .parse_start   (parse_start),
        .parse_from    (parse_from),
        .start         (start),
        .segment_end   (beat_last),
        .lane_state    (lane_state),
        .parsed        (parsed),
        .body          (body_lanes),
        .first_line    (first_line),
        .name_end      (name_end),
        .name_field    (name_field),
        .malformed     (malformed),
        .header_end    (header_end),
        .block_start   (block_start),
        .end_lane      (end_lane),
        .final_pass    (final_pass),
        .framing_point (framing_point),
        .next_lane     (next_lane),
        .next_parse    (next_parse),
        .next_from     (next_from),
        .next_start    (next_start)
    );

    logic unused_parse;
    assign unused_parse = ^{body_lanes, first_line};

    value_scan_t beat_facts;
    line_scan_t  beat_lines;
    token_scan_t beat_tokens_again;
    logic        unused_lines;

    hdp_beat_scan u_beat_facts (
        .data      (beat_data),
        .keep      (beat_keep),
        .tokens_in (beat_tokens),
        .tokens    (beat_tokens_again),
        .scan      (beat_lines),
        .facts     (beat_facts)
    );

    assign unused_lines = ^{beat_lines, beat_tokens_again};

    // S1 CONTROL
    logic emit;
    logic framing_wait;

    assign framing_wait = s1_valid && age < 3'd4 && beat_scan.count != '0;
    assign s1_ready = s1_valid && !framing_wait && room;
    assign s1_final = final_pass;
    assign s1_first = first_pass;
    assign s1_wait = framing_wait;
    assign s1_flow = beat_flow;
    assign s1_forward = s1_valid && first_pass && beat_forward;
    assign emit = s1_ready && !hold;
    assign framing_issue = emit && framing_point;
    assign framing_issue_tag = tag_next;

    // START STATE AFTER THIS CYCLE
    // The framing decision goes into the start register while S1 waits for it; a pass emitted in the same cycle
    // cannot need it, since its own decision comes three cycles later. The first parsed lane is kept in
    // registers, so that the parse need not wait for the body count.
    start_t     emitted_start;
    start_t     merged_start;
    logic       merge;
    start_t     restored;
    logic [4:0] restored_small;
    logic       restored_pending;
    logic       restored_merge;
    start_t     p2_end_restored;
    start_t     start_after;
    logic [4:0] parse_after;
    logic [15:0] from_after;

    function automatic logic [4:0] parse_lane(input logic [2:0] phase, input logic [4:0] lane, input logic [4:0] body_count);
        logic [4:0] result;
        if (phase == PH_OPAQUE) result = 5'd16;
        else if (phase == PH_BODY || phase == PH_CDATA) result = (6'(lane) + 6'(body_count) > 6'd16) ? 5'd16 : lane + body_count;
        else result = lane;
        return result;
    endfunction

    function automatic logic [15:0] lanes_from(input logic [4:0] first_lane);
        logic [15:0] mask;
        for (int lane = 0; lane < 16; lane++) mask[lane] = 5'(lane) >= first_lane;
        return mask;
    endfunction

    always_comb begin
        emitted_start = next_start;
        emitted_start.tag = framing_point ? tag_next : start.tag;
        merge = decision_valid && start.pending && start.tag == decision_tag;
        merged_start = start;
        if (merge) begin
            merged_start.pending = 1'b0;
            merged_start.phase = decision_phase;
            merged_start.sub = '0;
            merged_start.framed = 1'b0;
            merged_start.all_cr = 1'b0;
            merged_start.alive = '0;
            merged_start.name_length = '0;
            merged_start.crossed = 1'b0;
            merged_start.count = decision_count;
        end

        // A state taken from a segment end in flight may still wait for its framing decision, which is taken from
        // the table when it is already there
        restored = load_from_p2 ? p2_end_restored : saved_start(load_state);
        restored_merge = restored_pending && decision_valid && decision_tag == early_tag;
        if (restored_pending && early_done) begin
            restored.phase = early_phase;
            restored.count = early_count;
        end else if (restored_merge) begin
            restored.phase = decision_phase;
            restored.count = decision_count;
        end else if (restored_pending) begin
            restored.pending = 1'b1;
            restored.tag = early_tag;
        end
        restored_small = (|restored.count[47:4]) ? 5'd16 : 5'(restored.count[3:0]);
        if (restored_merge && !early_done) restored_small = decision_small;

        start_after = merged_start;
        parse_after = merge ? parse_lane(decision_phase, 5'(start_lane), decision_small) : parse_start;
        from_after = merge ? lanes_from(parse_lane(decision_phase, 5'(start_lane), decision_small)) : parse_from;
        if (!hold && emit && beat_scan.count != '0) begin
            start_after = emitted_start;
            parse_after = next_parse;
            from_after = next_from;
        end
        if (!hold && load) begin
            if (load_restore) begin
                start_after = restored;
                parse_after = parse_lane(restored.phase, 5'd0, restored_small);
                from_after = lanes_from(parse_after);
            end else if (load_segment && start_after.phase == PH_HEADER && start_after.sub == LINE_NAME) begin
                start_after.crossed = 1'b1;
            end
        end
    end

    logic s1_gated_clk;
    hdp_clock_gate u_gate_s1 (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (s1_gated_clk)
    );

    always_ff @(posedge s1_gated_clk) begin
        beat_data <= load_data;
        beat_keep <= load_keep;
        beat_flow <= load_flow;
        beat_last <= load_last;
        beat_segment <= load_segment;
        beat_restore <= load_restore;
        beat_forward <= load_restore && (load_forward || load_from_p2);
        beat_state <= load_state;
        beat_scan <= load_scan;
        beat_tokens <= load_tokens;
    end

    // COMPLETED STATE
    // A beat that continues a segment end in flight keeps that end's state here as later stages complete it, so
    // that the state outlives the end's write while the beat still waits in S1. The load is kept out of this
    // clock gate, since it is the latest enable of S1.
    logic                  completed;
    logic [STATE_BITS-1:0] completed_state;

    logic completed_gated_clk;
    hdp_clock_gate u_gate_completed (
        .clk         (clk),
        .enable      (refresh),
        .test_enable (scan_en),
        .gated_clk   (completed_gated_clk)
    );

    always_ff @(posedge completed_gated_clk) begin
        completed_state <= refresh_state;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            completed <= 1'b0;
        end else if (emit && first_pass) begin
            completed <= 1'b0;
        end else if (refresh) begin
            completed <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
            start_lane <= '0;
            first_pass <= 1'b0;
            start <= '0;
            parse_start <= '0;
            parse_from <= '1;
            tag_next <= '0;
        end else begin
            start <= start_after;
            parse_start <= parse_after;
            parse_from <= from_after;
            if (!hold) begin
                if (load) begin
                    s1_valid <= 1'b1;
                    start_lane <= '0;
                    first_pass <= 1'b1;
                end else if (emit) begin
                    s1_valid <= !s1_final;
                    start_lane <= next_lane;
                    first_pass <= 1'b0;
                end
                if (emit && framing_point) tag_next <= tag_next + 3'd1;
            end
        end
    end

    // Cycles since the last framing pass of the live flow; conflict cycles count too. A restored state that
    // still waits for its decision starts at 0 and is released by the merge, which comes within two cycles.
    always_ff @(posedge clk) begin
        if (rst) begin
            age <= 3'd4;
        end else if (!hold && load && load_restore) begin
            age <= restored.pending ? 3'd0 : 3'd4;
        end else if (emit && framing_point) begin
            age <= 3'd1;
        end else if (merge) begin
            age <= 3'd4;
        end else if (age != 3'd4) begin
            age <= age + 3'd1;
        end
    end

    // P2 REGISTERS
    logic [127:0]          p2_data;
    logic                  p2_pass_last;
    logic                  p2_segment;
    logic                  p2_restore;
    logic [STATE_BITS-1:0] p2_restore_state;
    logic [4:0]            p2_count;
    logic [15:0]           p2_lf;
    logic [15:0]           p2_cr;
    logic [15:0]           p2_colon;
    logic [15:0]           p2_colon_before;
    value_scan_t           p2_facts;
    logic [15:0][2:0]      p2_lane_state;
    logic [15:0]           p2_parsed;
    logic [15:0]           p2_name_end;
    logic [15:0][1:0]      p2_name_field;
    logic [15:0]           p2_header_end;
    logic [15:0]           p2_malformed_lanes;
    logic [15:0]           p2_block_start;
    logic [3:0]            p2_start_lane;
    logic [3:0]            p2_end_lane;
    logic [2:0]            p2_start_phase;
    logic [1:0]            p2_start_sub;
    logic [5:0]            p2_start_name_length;
    logic                  p2_start_crossed;
    start_t                p2_end_start;
    logic                  p2_framing;
    logic [2:0]            p2_tag;
    logic                  p2_new;

    logic p2_gated_clk;
    hdp_clock_gate u_gate_p2 (
        .clk         (clk),
        .enable      (emit),
        .test_enable (scan_en),
        .gated_clk   (p2_gated_clk)
    );

    always_ff @(posedge p2_gated_clk) begin
        p2_data <= beat_data;
        p2_flow <= beat_flow;
        p2_beat_last <= beat_last;
        p2_pass_last <= s1_final;
        p2_segment <= first_pass && beat_segment;
        p2_restore <= first_pass && beat_restore;
        p2_forward <= first_pass && beat_forward;
        p2_restore_state <= refresh ? refresh_state : completed ? completed_state : beat_state;
        p2_count <= beat_scan.count;
        p2_lf <= beat_scan.lf;
        p2_cr <= beat_scan.cr;
        p2_colon <= beat_scan.colon;
        p2_colon_before <= beat_scan.colon_before;
        p2_facts <= beat_facts;
        p2_lane_state <= lane_state;
        p2_parsed <= parsed;
        p2_name_end <= name_end;
        p2_name_field <= name_field;
        p2_header_end <= header_end;
        p2_malformed_lanes <= malformed;
        p2_block_start <= block_start;
        p2_start_lane <= start_lane;
        p2_end_lane <= end_lane;
        p2_start_phase <= start.phase;
        p2_start_sub <= start.sub;
        p2_start_name_length <= start.name_length;
        p2_start_crossed <= start.crossed;
        p2_end_start <= emitted_start;
        p2_framing <= framing_point;
        p2_tag <= tag_next;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            p2_valid <= 1'b0;
            p2_new <= 1'b0;
        end else begin
            p2_new <= emit;
            if (!hold) p2_valid <= emit;
        end
    end

    always_comb begin
        p2_malformed = '0;
        for (int lane = 0; lane < 16; lane++) p2_malformed = p2_malformed + 4'(p2_malformed_lanes[lane]);
        if (!p2_new) p2_malformed = '0;
    end

    // P2 BASE STATE
    detail_t     detail;
    logic [79:0] digit_buffer;
    detail_t     base;
    logic [79:0] digit_base;

    always_comb begin
        base = p2_restore ? saved_detail(p2_restore_state) : detail;
        digit_base = p2_restore ? {20'b0, p2_restore_state[DIGITS_LOW +: 60]} : digit_buffer;
    end

    // P2 LANE CLASSES
    logic [15:0]      valid;
    logic [15:0]      lf;
    logic [15:0]      cr;
    logic [15:0]      colon;
    logic [15:0]      ows;
    logic [15:0]      digit;
    logic [15:0]      hex;
    logic [15:0][3:0] nibble;

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            logic [7:0] raw;
            logic [7:0] low;
            raw = p2_data[8*lane +: 8];
            low = lowercase(raw);
            valid[lane] = 5'(lane) < p2_count;
            lf[lane] = p2_lf[lane];
            cr[lane] = p2_cr[lane];
            colon[lane] = p2_colon[lane];
            ows[lane] = valid[lane] && (raw == 8'h20 || raw == 8'h09);
            digit[lane] = p2_facts.digit[lane];
            hex[lane] = p2_facts.hex[lane];
            nibble[lane] = (low <= 8'h39) ? low[3:0] : low[3:0] + 4'd9;
        end
    end

    // P2 LINES OF THE PASS
    logic [15:0] header_lane;
    logic [15:0] csize_lane;
    logic [15:0] first;          // first line of the pass
    logic        header_name;
    logic        header_value;
    logic        carried_value;  // value carried in from the previous beat
    logic        carried_csize;  // chunk-size line carried in from the previous beat
    logic [15:0] zero_line;
    logic [15:0] continued;
    logic [15:0] in_value;
    logic [15:0] in_name;
    logic        any_lf;

    always_comb begin
        header_name = p2_start_phase == PH_HEADER && p2_start_sub == LINE_NAME;
        header_value = p2_start_phase == PH_HEADER && p2_start_sub == LINE_VALUE;
        carried_value = header_value && p2_start_lane == '0;
        carried_csize = p2_start_phase == PH_CSIZE && p2_start_lane == '0;
        any_lf = |(p2_parsed & lf);
        for (int lane = 0; lane < 16; lane++) begin
            header_lane[lane] = p2_parsed[lane]
                             && (p2_lane_state[lane] == LS_HEADER || p2_lane_state[lane] == LS_FRAMED);
            csize_lane[lane] = p2_parsed[lane] && p2_lane_state[lane] == LS_CSIZE;
            first[lane] = p2_parsed[lane];
            for (int other_lane = 0; other_lane < lane; other_lane++) begin
                if (p2_parsed[other_lane] && lf[other_lane]) first[lane] = 1'b0;
            end
            zero_line[lane] = first[lane] && carried_value;
            continued[lane] = first[lane] && header_value;
            in_value[lane] = header_lane[lane] && (p2_colon_before[lane] || continued[lane]);
            in_name[lane] = header_lane[lane] && !in_value[lane] && !colon[lane] && !lf[lane];
        end
    end

    // field of the colon that ends a name carried into the pass
    logic [1:0] carried_field;

    always_comb begin
        carried_field = FIELD_OTHER;
        for (int lane = 0; lane < 16; lane++) begin
            if (p2_name_end[lane] && first[lane] && header_name) carried_field = p2_name_field[lane];
        end
    end

    function automatic logic [1:0] field_at(input logic first_lane_line, input logic [1:0] fact);
        logic [1:0] field;
        if (first_lane_line && header_value) field = base.field;
        else if (first_lane_line && header_name) field = carried_field;
        else field = fact;
        return field;
    endfunction

    logic [15:0][1:0] value_field;

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            value_field[lane] = field_at(first[lane], p2_facts.line_field[lane]);
        end
    end

    // P2 LINE NUMBERS AND BLOCK COUNTS
    // Counts are taken before each position 0 to 16, since the last start line LF of the pass when there is one.
    logic [15:0]       line_step;
    logic [15:0]       cl_colon;
    logic [15:0]       te_colon;
    logic [16:0][4:0]  step_before;
    logic [16:0][1:0]  cl_colons_before;
    logic [16:0]       te_colons_before;
    logic [16:0]       block_before;
    logic [16:0][15:0] since_block;   // lanes after the last block start and before the position
    logic [16:0][6:0]  line_at;
    logic [16:0][1:0]  cl_count;      // Content-Length names in the block before the position, saturated
    logic              unused_counts;

    assign unused_counts = ^{te_colons_before[15:0], since_block[15:0]};

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            line_step[lane] = header_lane[lane] && lf[lane] && !p2_header_end[lane];
            cl_colon[lane] = p2_name_end[lane] && p2_name_field[lane] == FIELD_CL;
            te_colon[lane] = p2_name_end[lane] && p2_name_field[lane] == FIELD_TE;
        end
        for (int position = 0; position <= 16; position++) begin
            logic [15:0] mask;
            logic [2:0]  cl_in_block;
            mask = '0;
            block_before[position] = 1'b0;
            for (int lane = 0; lane < 16; lane++) begin
                if (lane < position) begin
                    if (p2_block_start[lane]) begin
                        mask = '0;
                        block_before[position] = 1'b1;
                    end else begin
                        mask[lane] = 1'b1;
                    end
                end
            end
            since_block[position] = mask;
            step_before[position] = '0;
            cl_in_block = '0;
            te_colons_before[position] = 1'b0;
            for (int lane = 0; lane < 16; lane++) begin
                step_before[position] = step_before[position] + 5'(line_step[lane] && mask[lane]);
                cl_in_block = cl_in_block + 3'(cl_colon[lane] && mask[lane]);
                if (te_colon[lane] && mask[lane]) te_colons_before[position] = 1'b1;
            end
            cl_colons_before[position] = (cl_in_block > 3'd2) ? 2'd2 : cl_in_block[1:0];
            if (block_before[position]) begin
                line_at[position] = 7'(step_before[position]);
                cl_count[position] = cl_colons_before[position];
            end else begin
                line_at[position] = (8'(base.line) + 8'(step_before[position]) > 8'd127)
                                  ? 7'd127 : base.line + 7'(step_before[position]);
                cl_count[position] = (cl_in_block + 3'(base.cl_seen) > 3'd2) ? 2'd2
                                   : cl_colons_before[position] + 2'(base.cl_seen);
                if (base.te_seen) te_colons_before[position] = 1'b1;
            end
        end
    end

    // P2 DIGITS
    logic [15:0] accept_cl;
    logic [15:0] accept_hex;
    logic [15:0] digit_reset;

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            accept_cl[lane] = 1'b0;
            if (in_value[lane] && value_field[lane] == FIELD_CL && digit[lane]) begin
                if (zero_line[lane]) begin
                    case (base.cl_state)
                        CL_NONE:   accept_cl[lane] = !p2_facts.cl_other_zero[lane] && !p2_facts.cl_gap_zero[lane];
                        CL_DIGITS: accept_cl[lane] = !p2_facts.cl_other_zero[lane] && !p2_facts.cl_ows_zero[lane];
                        default:   accept_cl[lane] = 1'b0;
                    endcase
                end else begin
                    accept_cl[lane] = !p2_facts.cl_other_fresh[lane] && !p2_facts.cl_gap_fresh[lane];
                end
            end
            accept_hex[lane] = csize_lane[lane] && hex[lane] && p2_facts.hex_run[lane]
                            && (!(first[lane] && carried_csize) || base.chunk_in_digits);
            digit_reset[lane] = 1'b0;
            if (accept_cl[lane]) begin
                digit_reset[lane] = zero_line[lane] ? (base.cl_digits == '0 && !p2_facts.cl_digit_zero[lane])
                                                    : !p2_facts.cl_digit_fresh[lane];
            end
            if (accept_hex[lane]) begin
                digit_reset[lane] = p2_facts.offset[lane] == '0
                                 && !(first[lane] && carried_csize && base.chunk_digits != '0);
            end
        end
    end

    // Content-Length digits before each lane of the pass
    logic [16:0][4:0] cl_digits_before;
    logic [4:0]       hex_digits;

    always_comb begin
        hex_digits = '0;
        for (int position = 0; position <= 16; position++) begin
            logic [5:0] total;
            total = '0;
            for (int lane = 0; lane < 16; lane++) begin
                if (lane < position) total = total + 6'(accept_cl[lane]);
            end
            if (carried_value && base.field == FIELD_CL && !(|({1'b0, p2_parsed & lf} & ((17'd1 << position) - 17'd1)))) begin
                total = total + 6'(base.cl_digits);
            end
            cl_digits_before[position] = (total > 6'd31) ? 5'd31 : total[4:0];
        end
        for (int lane = 0; lane < 16; lane++) hex_digits = hex_digits + 5'(accept_hex[lane]);
    end

    // Digit buffer: the digits kept since the last reset, right-aligned, after the carried ones
    logic [79:0] digits_next;

    always_comb begin
        logic [15:0] reset_after;
        logic [15:0] kept;
        logic [4:0]  kept_count;
        logic [63:0] packed_digits;
        logic [79:0] carried;
        for (int lane = 0; lane < 16; lane++) begin
            reset_after[lane] = |(digit_reset >> (lane + 1));
        end
        kept = (accept_cl | accept_hex) & ~reset_after;
        kept_count = '0;
        for (int lane = 0; lane < 16; lane++) kept_count = kept_count + 5'(kept[lane]);
        packed_digits = '0;
        for (int lane = 0; lane < 16; lane++) begin
            logic [4:0] place;
            place = '0;
            for (int other_lane = 0; other_lane < 16; other_lane++) begin
                if (other_lane > lane) place = place + 5'(kept[other_lane]);
            end
            for (int slot = 0; slot < 16; slot++) begin
                if (kept[lane] && place == 5'(slot)) packed_digits[4*slot +: 4] = packed_digits[4*slot +: 4] | nibble[lane];
            end
        end
        carried = (|digit_reset) ? 80'b0 : digit_base << (4 * kept_count);
        digits_next = carried | {16'b0, packed_digits};
    end

    // P2 LANE FIELDS
    lane_t [15:0] lane_info;
    logic  [79:0] digits_at_give;
    logic  [15:0] cl_end;
    logic  [15:0] cl_bad_end;
    logic  [15:0] cl_fifteen_end;
    logic  [15:0] te_end;
    logic  [15:0] te_chunked_end;

    function automatic logic te_chunked_zero(input int position, input logic [3:0] carried_position,
                                             input logic carried_last);
        logic result;
        if (p2_facts.te_any_zero[position]) begin
            if (p2_facts.te_first_zero[position] && carried_position != '0) begin
                result = carried_position <= 4'd7
                      && p2_facts.te_carried_zero[position][(carried_position >= 4'd1 && carried_position <= 4'd7) ? int'(carried_position) : 1]
                      && carried_position + p2_facts.te_length_zero[position] == 4'd7;
            end else begin
                result = p2_facts.te_match_zero[position] && p2_facts.te_length_zero[position] == 4'd7;
            end
        end else if (carried_position != '0) begin
            result = carried_position == 4'd7;
        end else begin
            result = carried_last;
        end
        return result;
    endfunction

    always_comb begin
        digits_at_give = '0;
        for (int lane = 0; lane < 16; lane++) begin
            logic [4:0] digit_count;
            lane_info[lane] = '0;
            lane_info[lane].name = in_name[lane] && !p2_facts.kill[lane];
            lane_info[lane].colon = p2_name_end[lane];
            lane_info[lane].name_field = p2_name_field[lane];
            lane_info[lane].crossed = first[lane] && header_name && p2_start_crossed;
            lane_info[lane].line = line_at[lane];
            lane_info[lane].position = (first[lane] && header_name)
                ? ((7'(p2_start_name_length) + 7'(lane) > 7'd63) ? 6'd63 : p2_start_name_length + 6'(lane))
                : 6'(p2_facts.offset[lane]);
            for (int other_lane = 0; other_lane < 16; other_lane++) begin
                if (other_lane < lane && p2_name_end[other_lane]) lane_info[lane].span = lane_info[lane].span + 2'd1;
            end
            lane_info[lane].value_span = lane_info[lane].span + 2'(p2_name_end[lane]);
            lane_info[lane].value_field = value_field[lane];
            lane_info[lane].host_byte = in_value[lane] && value_field[lane] == FIELD_HOST && !lf[lane] && !cr[lane]
                && (!ows[lane] || (zero_line[lane] ? (base.started || p2_facts.started_zero[lane])
                                                   : p2_facts.started_fresh[lane]));
            lane_info[lane].value_end = in_value[lane] && lf[lane];
            lane_info[lane].digit_reset = digit_reset[lane];
            lane_info[lane].digit = accept_cl[lane] || accept_hex[lane];
            lane_info[lane].nibble = nibble[lane];

            // Content-Length value end
            cl_end[lane] = in_value[lane] && lf[lane] && value_field[lane] == FIELD_CL;
            if (zero_line[lane]) begin
                case (base.cl_state)
                    CL_NONE:   lane_info[lane].cl_invalid = !p2_facts.cl_digit_zero[lane] || p2_facts.cl_other_zero[lane]
                                                         || p2_facts.cl_split_zero[lane];
                    CL_DIGITS: lane_info[lane].cl_invalid = p2_facts.cl_other_zero[lane] || p2_facts.cl_ows_digit_zero[lane];
                    CL_TRAIL:  lane_info[lane].cl_invalid = p2_facts.cl_other_zero[lane] || p2_facts.cl_digit_zero[lane];
                    default:   lane_info[lane].cl_invalid = 1'b1;
                endcase
            end else begin
                lane_info[lane].cl_invalid = !p2_facts.cl_digit_fresh[lane] || p2_facts.cl_other_fresh[lane]
                                          || p2_facts.cl_split_fresh[lane];
            end
            digit_count = cl_digits_before[lane];
            lane_info[lane].cl_overflow = digit_count > 5'd15;
            cl_fifteen_end[lane] = cl_end[lane] && digit_count == 5'd15;
            lane_info[lane].cl_duplicate = continued[lane] ? base.cl_duplicate : cl_count[lane] == 2'd2;
            cl_bad_end[lane] = lane_info[lane].cl_invalid || lane_info[lane].cl_overflow || lane_info[lane].cl_duplicate;
            if (!cl_end[lane]) begin
                lane_info[lane].cl_invalid = 1'b0;
                lane_info[lane].cl_overflow = 1'b0;
                lane_info[lane].cl_duplicate = 1'b0;
            end
            // no digit follows the end of a Content-Length value in its pass
            if (cl_end[lane]) digits_at_give = digits_next;

            // Transfer-Encoding value end
            te_end[lane] = in_value[lane] && lf[lane] && value_field[lane] == FIELD_TE;
            te_chunked_end[lane] = zero_line[lane] ? te_chunked_zero(lane, base.te_position, base.te_last)
                                                   : p2_facts.te_chunked_fresh[lane];
            lane_info[lane].te_chunked = te_end[lane] && te_chunked_end[lane];
        end
    end

    // P2 STATUS LINE
    // The first 13 bytes of a start line are compared with "HTTP/d.d ddd ". A pass ends inside a start line only
    // at a beat end, so a line carried in starts at lane 0. A pass closes at most one status line, because that
    // block's header end ends the pass.
    localparam int STATUS_LENGTH = 13;

    function automatic logic status_fit(input logic [7:0] value, input int place);
        logic fit;
        case (place)
            0:       fit = value == 8'h48;
            1, 2:    fit = value == 8'h54;
            3:       fit = value == 8'h50;
            4:       fit = value == 8'h2F;
            6:       fit = value == 8'h2E;
            8, 12:   fit = value == 8'h20;
            default: fit = value >= 8'h30 && value <= 8'h39;
        endcase
        return fit;
    endfunction

    function automatic logic [1:0] status_kind(input logic [2:0][3:0] code);
        logic bodiless;
        logic switching;
        switching = code[0] == 4'd1 && code[1] == 4'd0 && code[2] == 4'd1;
        bodiless = (code[0] == 4'd1 && !switching)
                || ((code[0] == 4'd2 || code[0] == 4'd3) && code[1] == 4'd0 && code[2] == 4'd4);
        return {switching, bodiless};
    endfunction

    logic [15:0]                   start_line;      // parsed lanes of a start line
    logic                          status_open;     // a start line is carried in
    logic [15:0]                   line_head;       // first lane of a start line that begins in the pass
    logic [15:0]                   closed_from;     // a start line LF at or after the lane
    logic [15:0][STATUS_LENGTH-1:0] status_hit;     // the byte fits that place, or the lane is empty
    logic [15:0]                   fresh_fit;       // bytes from the lane on fit the pattern from its start
    logic [STATUS_LENGTH:1]        carried_fit;     // bytes from lane 0 on fit the pattern from that place
    logic [15:0][3:0]              byte_digit;
    logic [2:0][3:0]               carried_code;
    logic                          carried_match;
    logic [1:0]                    closed_kind;
    logic [3:0]                    open_length;
    logic                          open_match;
    logic [2:0][3:0]               open_code;

    always_comb begin
        status_open = base.status_length != '0;
        for (int lane = 0; lane < 16; lane++) begin
            start_line[lane] = p2_parsed[lane]
                            && (p2_lane_state[lane] == LS_REQUEST || p2_lane_state[lane] == LS_RESPONSE);
            closed_from[lane] = |(p2_block_start >> lane);
            byte_digit[lane] = p2_data[8*lane +: 4];
            for (int place = 0; place < STATUS_LENGTH; place++) begin
                status_hit[lane][place] = !valid[lane] || status_fit(p2_data[8*lane +: 8], place);
            end
        end
        line_head[0] = start_line[0] && !status_open;
        for (int lane = 1; lane < 16; lane++) line_head[lane] = start_line[lane] && !start_line[lane - 1];
        for (int lane = 0; lane < 16; lane++) begin
            fresh_fit[lane] = 1'b1;
            for (int place = 0; place < STATUS_LENGTH; place++) begin
                if (lane + place < 16 && !status_hit[(lane + place < 16) ? lane + place : 0][place]) begin
                    fresh_fit[lane] = 1'b0;
                end
            end
        end
        for (int start_place = 1; start_place <= STATUS_LENGTH; start_place++) begin
            carried_fit[start_place] = 1'b1;
            for (int place = start_place; place < STATUS_LENGTH; place++) begin
                if (!status_hit[place - start_place][place]) carried_fit[start_place] = 1'b0;
            end
        end

        // code of the carried line, each digit from the carried state or from its lane here
        for (int code_digit = 0; code_digit < 3; code_digit++) begin
            carried_code[code_digit] = base.status_code[code_digit];
            for (int start_place = 1; start_place <= 9 + code_digit; start_place++) begin
                if (32'(base.status_length) == start_place && 9 + code_digit - start_place < 32'(p2_count)) begin
                    carried_code[code_digit] = byte_digit[9 + code_digit - start_place];
                end
            end
        end

        carried_match = base.status_match;
        for (int start_place = 1; start_place <= STATUS_LENGTH; start_place++) begin
            if (32'(base.status_length) == start_place && !carried_fit[start_place]) carried_match = 1'b0;
        end

        // status of a start line closed in the pass
        closed_kind = '0;
        if (status_open && carried_match) closed_kind = status_kind(carried_code);
        for (int lane = 0; lane + STATUS_LENGTH < 16; lane++) begin
            if (line_head[lane] && closed_from[lane] && fresh_fit[lane]) begin
                closed_kind = closed_kind
                            | status_kind({byte_digit[lane + 11], byte_digit[lane + 10], byte_digit[lane + 9]});
            end
        end

        // start line open at the beat end
        open_length = '0;
        open_match = 1'b0;
        open_code = '0;
        if (status_open && !(|p2_block_start)) begin
            open_length = (5'(base.status_length) + p2_count > 5'(STATUS_LENGTH)) ? 4'(STATUS_LENGTH)
                        : base.status_length + 4'(p2_count);
            open_match = carried_match;
            open_code = carried_code;
        end
        for (int lane = 0; lane < 16; lane++) begin
            if (line_head[lane] && !closed_from[lane]) begin
                open_length = (p2_count - 5'(lane) > 5'(STATUS_LENGTH)) ? 4'(STATUS_LENGTH) : 4'(p2_count - 5'(lane));
                open_match = fresh_fit[lane];
                for (int code_digit = 0; code_digit < 3; code_digit++) begin
                    open_code[code_digit] = (lane + 9 + code_digit < 16 && 5'(lane + 9 + code_digit) < p2_count)
                                     ? byte_digit[(lane + 9 + code_digit < 16) ? lane + 9 + code_digit : 0] : 4'd0;
                end
            end
        end
    end

    // P2 STATE AT THE PASS END
    detail_t detail_end;
    logic    block_cl_bad;
    logic    block_cl_fifteen;
    logic    block_te_chunked;

    always_comb begin
        logic tail_zero;
        logic tail_first;
        block_cl_bad = base.cl_bad && !block_before[16];
        block_cl_fifteen = base.cl_fifteen && !block_before[16];
        block_te_chunked = base.te_chunked && !block_before[16];
        for (int lane = 0; lane < 16; lane++) begin
            if (since_block[16][lane] && cl_end[lane] && cl_bad_end[lane]) block_cl_bad = 1'b1;
            if (since_block[16][lane] && cl_fifteen_end[lane]) block_cl_fifteen = 1'b1;
            if (since_block[16][lane] && te_end[lane]) begin
                block_te_chunked = te_chunked_end[lane];
            end
        end

        detail_end = '0;
        detail_end.line = line_at[16];
        detail_end.cl_seen = cl_count[16] != '0;
        detail_end.cl_bad = block_cl_bad;
        detail_end.cl_fifteen = block_cl_fifteen;
        detail_end.te_seen = te_colons_before[16];
        detail_end.te_chunked = block_te_chunked;
        detail_end.chunk_in_digits = 1'b1;
        {detail_end.switching, detail_end.bodiless} = (|p2_block_start) ? closed_kind : {base.switching, base.bodiless};
        detail_end.status_length = open_length;
        detail_end.status_match = open_match;
        detail_end.status_code = open_code;

        // the last line of a final pass stays open
        tail_first = !any_lf;
        tail_zero = tail_first && carried_value;
        if (p2_pass_last && !p2_end_start.pending && p2_end_start.phase == PH_HEADER && p2_end_start.sub == LINE_VALUE) begin
            detail_end.field = field_at(tail_first, p2_facts.line_field[16]);
            detail_end.started = tail_zero ? (base.started || p2_facts.started_zero[16]) : p2_facts.started_fresh[16];
            if (tail_zero) begin
                case (base.cl_state)
                    CL_NONE: begin
                        if (p2_facts.cl_other_zero[16] || p2_facts.cl_split_zero[16]) detail_end.cl_state = CL_BAD;
                        else if (p2_facts.cl_gap_zero[16]) detail_end.cl_state = CL_TRAIL;
                        else if (p2_facts.cl_digit_zero[16]) detail_end.cl_state = CL_DIGITS;
                        else detail_end.cl_state = CL_NONE;
                    end
                    CL_DIGITS: begin
                        if (p2_facts.cl_other_zero[16] || p2_facts.cl_ows_digit_zero[16]) detail_end.cl_state = CL_BAD;
                        else if (p2_facts.cl_ows_zero[16]) detail_end.cl_state = CL_TRAIL;
                        else detail_end.cl_state = CL_DIGITS;
                    end
                    CL_TRAIL: begin
                        detail_end.cl_state = (p2_facts.cl_other_zero[16] || p2_facts.cl_digit_zero[16]) ? CL_BAD : CL_TRAIL;
                    end
                    default: detail_end.cl_state = CL_BAD;
                endcase
            end else begin
                if (p2_facts.cl_other_fresh[16] || p2_facts.cl_split_fresh[16]) detail_end.cl_state = CL_BAD;
                else if (p2_facts.cl_gap_fresh[16]) detail_end.cl_state = CL_TRAIL;
                else if (p2_facts.cl_digit_fresh[16]) detail_end.cl_state = CL_DIGITS;
                else detail_end.cl_state = CL_NONE;
            end
            detail_end.cl_digits = cl_digits_before[16];
            detail_end.cl_duplicate = (tail_first && header_value) ? base.cl_duplicate : cl_count[16] == 2'd2;
            if (tail_zero) begin
                if (p2_facts.te_open_zero[16]) begin
                    if (p2_facts.te_first_zero[16] && base.te_position != '0) begin
                        detail_end.te_position = (base.te_position <= 4'd7
                            && p2_facts.te_carried_zero[16][(base.te_position >= 4'd1 && base.te_position <= 4'd7) ? int'(base.te_position) : 1])
                            ? base.te_position + p2_facts.te_length_zero[16] : 4'd8;
                    end else begin
                        detail_end.te_position = p2_facts.te_match_zero[16] ? p2_facts.te_length_zero[16] : 4'd8;
                    end
                end else if (!p2_facts.te_any_zero[16] && !p2_facts.te_separator_zero[16]) begin
                    detail_end.te_position = base.te_position;
                end
                detail_end.te_last = te_chunked_zero(16, base.te_position, base.te_last);
            end else begin
                detail_end.te_position = p2_facts.te_open_fresh[16] ? p2_facts.te_length_fresh[16] : 4'd0;
                detail_end.te_last = p2_facts.te_chunked_fresh[16];
            end
        end else if (!p2_pass_last && p2_name_end[p2_end_lane]) begin
            detail_end.field = p2_name_field[p2_end_lane];
            detail_end.cl_duplicate = p2_name_field[p2_end_lane] == FIELD_CL && cl_count[p2_end_lane] != '0;
        end
        if (p2_pass_last && !p2_end_start.pending && p2_end_start.phase == PH_CSIZE) begin
            if (tail_first && carried_csize) begin
                detail_end.chunk_digits = (5'(base.chunk_digits) + hex_digits > 5'd15) ? 4'd15
                                        : base.chunk_digits + 4'(hex_digits);
                detail_end.chunk_in_digits = base.chunk_in_digits && p2_facts.hex_run[16];
            end else begin
                detail_end.chunk_digits = (hex_digits > 5'd15) ? 4'd15 : 4'(hex_digits);
                detail_end.chunk_in_digits = p2_facts.hex_run[16];
            end
        end
    end

    // P2 FRAMING SAMPLE
    always_comb begin
        logic [4:0] chunk_total;
        chunk_total = hex_digits;
        if (carried_csize && first[p2_end_lane]) chunk_total = chunk_total + 5'(base.chunk_digits);
        sample_valid = p2_new && p2_framing;
        sample_tag = p2_tag;
        sample_chunk = p2_lane_state[p2_end_lane] == LS_CSIZE;
        sample_te_seen = detail_end.te_seen;
        sample_te_chunked = detail_end.te_chunked;
        sample_cl_seen = detail_end.cl_seen;
        sample_cl_bad = detail_end.cl_bad;
        sample_cl_fifteen = detail_end.cl_fifteen;
        sample_bodiless = detail_end.bodiless;
        sample_switching = detail_end.switching;
        sample_chunk_digits = (chunk_total > 5'd15) ? 4'd15 : 4'(chunk_total);
        sample_digits = digits_next[59:0];
    end

    // P2 STATE UPDATE
    always_ff @(posedge clk) begin
        if (rst) begin
            detail <= saved_detail('0);
        end else if (!hold && p2_valid) begin
            detail <= detail_end;
        end
    end

    always_ff @(posedge clk) begin
        if (!hold && p2_valid) digit_buffer <= digits_next;
    end

    // state saved when the segment ends with this pass
    start_t                save_start;
    logic [STATE_BITS-1:0] end_state;

    always_comb begin
        save_start = p2_end_start;
        if (save_start.pending) begin
            save_start.sub = '0;
            save_start.framed = 1'b0;
        end
        end_state = pack_state(save_start, detail_end, digits_next[59:0]);
        if (save_start.pending) end_state[21:17] = {1'b1, 4'b0};
    end

    // Parse state of a segment end in P2, as the row would give it, for a beat of its flow in S0
    assign p2_end_restored = saved_start(pack_state(save_start, '0, '0));
    assign restored_pending = load_from_p2 ? p2_end_start.pending : load_pending;
    assign early_tag = load_from_p2 ? p2_end_start.tag : load_tag;

    // P2 SPANS
    logic [127:0]          lower_bytes;
    logic [255:0]          name_buffer;
    logic [255:0]          buffer_base;
    logic [SLOTS:0][255:0] span_bytes;
    logic [SLOTS:0][127:0] span_window;
    logic [SLOTS:0][4:0]   span_length;
    logic [255:0]          buffer_next;
    logic [1:0]            colon_count;
    logic                  carry_name;
    logic                  open_name;

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            lower_bytes[8*lane +: 8] = lowercase(p2_data[8*lane +: 8]);
        end
        buffer_base = p2_segment ? '0 : name_buffer;
        colon_count = '0;
        for (int lane = 0; lane < 16; lane++) colon_count = colon_count + 2'(p2_name_end[lane]);
        carry_name = header_name && !(|(first & lf & ~p2_colon_before));
        open_name = p2_end_start.phase == PH_HEADER && p2_end_start.sub == LINE_NAME && !p2_end_start.pending;
    end

    // Name bytes of every span are packed to the low lanes first, in lane order
    logic [15:0][7:0] packed_bytes;
    logic [SLOTS:0][4:0] span_first;

    always_comb begin
        logic [15:0][7:0] stage_bytes;
        logic [15:0]      stage_valid;
        logic [15:0][3:0] stage_shift;
        logic [15:0][7:0] next_bytes;
        logic [15:0]      next_valid;
        logic [15:0][3:0] next_shift;
        logic [3:0]       holes;
        holes = '0;
        for (int lane = 0; lane < 16; lane++) begin
            stage_bytes[lane] = lower_bytes[8*lane +: 8];
            stage_valid[lane] = lane_info[lane].name;
            stage_shift[lane] = holes;
            if (!lane_info[lane].name) holes = holes + 4'd1;
        end
        // A shift by the low bits first never lets two bytes meet, because the shifts grow with the lane
        for (int level = 0; level < 4; level++) begin
            for (int slot = 0; slot < 16; slot++) begin
                next_bytes[slot] = '0;
                next_valid[slot] = 1'b0;
                next_shift[slot] = '0;
                if (stage_valid[slot] && !stage_shift[slot][level]) begin
                    next_bytes[slot] = stage_bytes[slot];
                    next_valid[slot] = 1'b1;
                    next_shift[slot] = stage_shift[slot];
                end
                if (slot + (1 << level) < 16) begin
                    if (stage_valid[slot + (1 << level)] && stage_shift[slot + (1 << level)][level]) begin
                        next_bytes[slot] = stage_bytes[slot + (1 << level)];
                        next_valid[slot] = 1'b1;
                        next_shift[slot] = stage_shift[slot + (1 << level)];
                    end
                end
            end
            stage_bytes = next_bytes;
            stage_valid = next_valid;
            stage_shift = next_shift;
        end
        packed_bytes = stage_bytes;
    end

    always_comb begin
        logic [4:0] first_slot;
        first_slot = '0;
        for (int span = 0; span <= SLOTS; span++) begin
            span_length[span] = '0;
            for (int lane = 0; lane < 16; lane++) begin
                if (lane_info[lane].name && lane_info[lane].span == 2'(span)) span_length[span] = span_length[span] + 5'd1;
            end
            span_first[span] = first_slot;
            first_slot = first_slot + span_length[span];
        end
    end

    always_comb begin
        logic [127:0] left;
        logic [255:0] placed;
        logic [127:0] right;
        logic [4:0]   right_shift;
        left = '0;
        placed = '0;
        right = '0;
        right_shift = '0;
        span_bytes = '0;
        span_window = '0;
        for (int span = 0; span <= SLOTS; span++) begin
            left = packed_bytes >> (8 * span_first[span]);
            if (span == 0 && carry_name) begin
                placed = {128'b0, left} << (8 * p2_start_name_length[4:0]);
                if (p2_start_name_length[5]) placed = '0;
                span_bytes[span] = buffer_base | placed;
            end else begin
                span_bytes[span] = {128'b0, left};
            end
            right_shift = 5'd16 - span_first[span] - span_length[span];
            right = packed_bytes << (8 * right_shift);
            for (int slot = 0; slot < 16; slot++) begin
                if (5'(slot) < 5'd16 - span_length[span]) right[8*slot +: 8] = '0;
            end
            span_window[span] = right;
        end
        buffer_next = span_bytes[(colon_count >= 2'(SLOTS)) ? 2'(SLOTS) : colon_count];
    end

    always_ff @(posedge clk) begin
        if (!hold && p2_valid && open_name) name_buffer <= buffer_next;
    end

    // P2 VALUE SPANS
    logic [SLOTS:0]       value_valid;
    logic [SLOTS:0][1:0]  value_kind;
    logic [SLOTS:0][15:0] value_keep;
    logic [SLOTS:0]       value_last;
    logic [SLOTS:0][6:0]  value_line;
    logic [SLOTS:0]       value_chunked;
    logic [SLOTS:0][2:0]  value_flags;
    logic [SLOTS:0]       value_fifteen;
    logic [SLOTS-1:0][5:0] end_length;
    logic [SLOTS-1:0][6:0] end_line;
    logic [SLOTS-1:0][1:0] end_field;
    logic [SLOTS-1:0]      end_crossed;

    always_comb begin
        logic [1:0] field;
        for (int span = 0; span <= SLOTS; span++) begin
            field = FIELD_OTHER;
            value_keep[span] = '0;
            value_last[span] = 1'b0;
            value_line[span] = '0;
            value_chunked[span] = 1'b0;
            value_flags[span] = '0;
            value_fifteen[span] = 1'b0;
            for (int lane = 0; lane < 16; lane++) begin
                if (lane_info[lane].value_span == 2'(span) && (lane_info[lane].host_byte || lane_info[lane].value_end)) begin
                    field = lane_info[lane].value_field;
                    value_line[span] = lane_info[lane].line;
                    if (lane_info[lane].host_byte) value_keep[span][lane] = 1'b1;
                    if (lane_info[lane].value_end) begin
                        value_last[span] = 1'b1;
                        value_chunked[span] = lane_info[lane].te_chunked;
                        value_flags[span] = {lane_info[lane].cl_invalid, lane_info[lane].cl_duplicate,
                                             lane_info[lane].cl_overflow};
                        value_fifteen[span] = cl_fifteen_end[lane];
                    end
                end
            end
            value_valid[span] = (field == FIELD_HOST) || ((field == FIELD_CL || field == FIELD_TE) && value_last[span]);
            value_kind[span] = (field == FIELD_CL) ? ITEM_CL : (field == FIELD_TE) ? ITEM_TE : ITEM_HOST;
        end
        for (int slot = 0; slot < SLOTS; slot++) begin
            end_length[slot] = '0;
            end_line[slot] = '0;
            end_field[slot] = '0;
            end_crossed[slot] = 1'b0;
            for (int lane = 0; lane < 16; lane++) begin
                if (lane_info[lane].colon && lane_info[lane].span == 2'(slot)) begin
                    end_length[slot] = lane_info[lane].position;
                    end_line[slot] = lane_info[lane].line;
                    end_field[slot] = lane_info[lane].name_field;
                    end_crossed[slot] = lane_info[lane].crossed;
                end
            end
        end
    end

    // P3 REGISTERS
    logic p3_gated_clk;
    hdp_clock_gate u_gate_p3 (
        .clk         (clk),
        .enable      (p2_valid && !hold),
        .test_enable (scan_en),
        .gated_clk   (p3_gated_clk)
    );

    always_ff @(posedge p3_gated_clk) begin
        p3_flow <= p2_flow;
        p3_beat_last <= p2_beat_last;
        p3_pass_last <= p2_pass_last;
        p3_restore <= p2_restore;
        p3_forward <= p2_forward;
        p3_restore_hash <= p2_hash_refresh ? refresh_hash : p2_restore_state[HASH_LOW +: 32];
        p3_end_state <= end_state;
        p3_end_pending <= p2_end_start.pending;
        p3_end_tag <= p2_end_start.tag;
        p3_bytes <= lower_bytes;
        p3_carry_name <= carry_name;
        p3_open_name <= open_name;
        p3_open_span <= colon_count;
        p3_window <= span_window;
        p3_window_length <= span_length;
        for (int slot = 0; slot < SLOTS; slot++) begin
            p3_name_valid[slot] <= (2'(slot) < colon_count);
            p3_name_bytes[slot] <= span_bytes[slot];
        end
        p3_name_length <= end_length;
        p3_name_line <= end_line;
        p3_name_field <= end_field;
        p3_name_crossed <= end_crossed;
        p3_value_valid <= value_valid;
        p3_value_kind <= value_kind;
        p3_value_keep <= value_keep;
        p3_value_last <= value_last;
        p3_value_line <= value_line;
        p3_value_chunked <= value_chunked;
        p3_value_flags <= value_flags;
        p3_value_fifteen <= value_fifteen;
        p3_give_buffer <= digits_at_give;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            p3_valid <= 1'b0;
        end else if (!hold) begin
            p3_valid <= p2_valid;
        end
    end

endmodule
