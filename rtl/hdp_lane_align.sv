// Lane parse of one pass per cycle (S1), then span cut, name buffer and digit collection (P2).
module hdp_lane_align
    import hdp_front_pkg::*;
#(
    parameter int SLOTS = 2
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

    // COUNT OF THE PASS AT P5
    input  logic [47:0]                   p5_count,

    // S1 STATUS
    output logic                          s1_valid,
    output logic [6:0]                    s1_flow,
    output logic                          s1_last,
    output logic                          s1_ready,          // a pass can leave S1 unless held
    output logic                          s1_final,          // that pass is the beat's last
    output logic                          s1_first,
    output logic                          s1_wait,           // framing wait
    output logic [3:0]                    s1_malformed,
    output logic [1:0]                    s1_opaque,

    // P2 OCCUPANCY
    output logic                          p2_valid,
    output logic [6:0]                    p2_flow,
    output logic                          p2_beat_last,

    // PASS AT P3
    output logic                          p3_valid,
    output logic [6:0]                    p3_flow,
    output logic                          p3_beat_last,
    output logic                          p3_pass_last,
    output logic                          p3_restore,
    output logic [31:0]                   p3_restore_hash,
    output logic [47:0]                   p3_restore_count,
    output logic [29:0]                   p3_end_control,
    output logic                          p3_end_digits,     // end state keeps digits in place of hash and count
    output logic [79:0]                   p3_end_buffer,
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
    output logic [SLOTS:0][2:0]           p3_value_flags,    // invalid, duplicate, overflow
    output logic                          p3_give_count,
    output logic                          p3_give_hex,
    output logic [79:0]                   p3_give_buffer,
    output logic                          p3_body,
    output logic [4:0]                    p3_body_lanes
);

    localparam logic [7:0] CR = 8'h0D;
    localparam logic [7:0] LF = 8'h0A;
    localparam logic [7:0] SP = 8'h20;
    localparam logic [7:0] HTAB = 8'h09;
    localparam logic [7:0] COLON = 8'h3A;
    localparam logic [7:0] COMMA = 8'h2C;

    localparam logic [8*14-1:0] NAME_CL = "content-length";
    localparam logic [8*17-1:0] NAME_TE = "transfer-encoding";
    localparam logic [8*4-1:0]  NAME_HOST = "host";
    localparam logic [8*7-1:0]  TOKEN_CHUNKED = "chunked";
    localparam logic [4*15-1:0] LIMIT_DIGITS = 60'h281474976710656;

    // S1 REGISTERS
    logic [127:0] beat_data;
    logic [15:0]  beat_keep;
    logic [6:0]   beat_flow;
    logic         beat_last;
    logic         beat_segment;
    logic         beat_restore;
    logic [3:0]   start_lane;
    logic         first_pass;
    sweep_t       state;
    logic [31:0]  restore_hash;
    logic [47:0]  restore_count;
    logic [47:0]  remaining;
    logic         remaining_known;
    logic [6:0]   used;
    logic [2:0]   framing_age;       // cycles since a pass ended on a framing point
    logic [2:0]   source_stage;

    // CHARACTER TESTS
    function automatic logic is_digit(input logic [7:0] value);
        return value >= 8'h30 && value <= 8'h39;
    endfunction

    function automatic logic is_hex(input logic [7:0] value);
        return (value >= 8'h30 && value <= 8'h39) || (value >= 8'h61 && value <= 8'h66);
    endfunction

    function automatic logic [3:0] hex_nibble(input logic [7:0] value);
        return (value <= 8'h39) ? value[3:0] : value[3:0] + 4'd9;
    endfunction

    function automatic logic [7:0] name_char(input logic [1:0] which, input logic [5:0] position);
        logic [7:0] result;
        logic [4:0] index;
        result = 8'h00;
        case (which)
            2'd0: begin
                index = (position < 6'd14) ? 5'd13 - position[4:0] : 5'd0;
                if (position < 6'd14) result = NAME_CL[8*index +: 8];
            end
            2'd1: begin
                index = (position < 6'd17) ? 5'd16 - position[4:0] : 5'd0;
                if (position < 6'd17) result = NAME_TE[8*index +: 8];
            end
            default: begin
                index = (position < 6'd4) ? 5'd3 - position[4:0] : 5'd0;
                if (position < 6'd4) result = NAME_HOST[8*index[1:0] +: 8];
            end
        endcase
        return result;
    endfunction

    function automatic logic [6:0] saturate_small(input logic [10:0] value);
        return (value > 11'd126) ? SMALL_MAX : value[6:0];
    endfunction

    // S1 SWEEP
    sweep_t       after [16];
    lane_t        lane_info [16];
    logic [15:0]  name_end;
    logic [15:0]  cut_event;
    logic [15:0]  malformed;
    logic [15:0]  blank_end;
    logic [15:0]  opaque;
    logic [15:0]  line_break;
    logic [15:0]  give;
    logic [15:0]  give_hex;
    logic [6:0]   give_small [16];

    always_comb begin
        sweep_t     current;
        logic [7:0] raw;
        logic [7:0] byte_value;
        logic [1:0] colons;
        logic [10:0] scaled;
        logic [1:0] matched;
        logic [3:0] limit;
        logic [2:0] token_index;
        current = state;
        limit = '0;
        token_index = '0;
        matched = FIELD_OTHER;
        scaled = '0;
        if (current.phase == PH_BODY || current.phase == PH_CDATA) begin
            current.body_left = (remaining_known && remaining[47:5] == '0) ? remaining[4:0] : 5'd31;
        end
        colons = '0;
        for (int lane = 0; lane < 16; lane++) begin
            lane_info[lane] = '0;
            name_end[lane] = 1'b0;
            cut_event[lane] = 1'b0;
            malformed[lane] = 1'b0;
            blank_end[lane] = 1'b0;
            opaque[lane] = 1'b0;
            line_break[lane] = 1'b0;
            give[lane] = 1'b0;
            give_hex[lane] = 1'b0;
            give_small[lane] = '0;
            raw = beat_data[8*lane +: 8];
            byte_value = lowercase(raw);
            if (beat_keep[lane] && 4'(lane) >= start_lane) begin
                if (current.phase == PH_BODY || current.phase == PH_CDATA) begin
                    lane_info[lane].body = 1'b1;
                    if (current.body_left != 5'd31) begin
                        current.body_left = current.body_left - 5'd1;
                        if (current.body_left == '0) begin
                            current.phase = (current.phase == PH_BODY) ? PH_START : PH_CEND;
                            current.sub = START_NONE;
                        end
                    end
                end else if (current.phase == PH_OPAQUE || (raw == CR && current.phase == PH_TRAILER)) begin
                    // skipped
                end else if (current.phase == PH_HEADER && current.sub == LINE_VALUE && raw == CR) begin
                    lane_info[lane].line = current.line;
                    lane_info[lane].value_span = colons;
                    lane_info[lane].value_field = current.field;
                end else if (current.phase == PH_START) begin
                    if (raw == LF) begin
                        line_break[lane] = 1'b1;
                        current.response = (current.sub == START_RESPONSE);
                        current.phase = PH_HEADER;
                        current.line = '0;
                        current.sub = LINE_START;
                        current.crossed = 1'b0;
                        current.field = FIELD_OTHER;
                        current.cl_seen = 1'b0;
                        current.cl_bad = 1'b0;
                        current.te_seen = 1'b0;
                        current.te_chunked = 1'b0;
                    end else if (current.sub == START_NONE) begin
                        current.sub = (byte_value == 8'h68) ? START_H : START_REQUEST;
                    end else if (current.sub == START_H) begin
                        current.sub = (byte_value == 8'h74) ? START_RESPONSE : START_REQUEST;
                    end
                end else if (current.phase == PH_HEADER) begin
                    lane_info[lane].line = current.line;
                    if (current.sub == LINE_START || current.sub == LINE_NAME) begin
                        if (raw == LF) begin
                            line_break[lane] = 1'b1;
                            if (current.sub == LINE_START || current.all_cr) begin
                                // header end
                                blank_end[lane] = 1'b1;
                                cut_event[lane] = current.response || current.cl_seen || current.te_seen;
                                if (current.te_seen && current.te_chunked) begin
                                    current.phase = PH_CSIZE;
                                    current.chunk_digits = '0;
                                    current.chunk_in_digits = 1'b1;
                                    current.chunk_nonzero = 1'b0;
                                    current.digits_small = '0;
                                    lane_info[lane].digit_reset = 1'b1;
                                end else if (current.te_seen || (current.cl_seen && current.cl_bad)) begin
                                    current.phase = PH_OPAQUE;
                                    opaque[lane] = 1'b1;
                                end else if (current.cl_seen) begin
                                    if (current.cl_small == '0) begin
                                        current.phase = PH_START;
                                        current.sub = START_NONE;
                                    end else begin
                                        current.phase = PH_BODY;
                                        current.body_left = (current.cl_small > 7'd30) ? 5'd31 : current.cl_small[4:0];
                                    end
                                end else if (!current.response) begin
                                    current.phase = PH_START;
                                    current.sub = START_NONE;
                                end else begin
                                    current.phase = PH_OPAQUE;
                                    opaque[lane] = 1'b1;
                                end
                            end else begin
                                malformed[lane] = 1'b1;
                                current.line = (current.line == 7'd127) ? current.line : current.line + 7'd1;
                                current.sub = LINE_START;
                                current.crossed = 1'b0;
                                current.field = FIELD_OTHER;
                            end
                        end else if (raw == COLON) begin
                            line_break[lane] = 1'b1;
                            name_end[lane] = 1'b1;
                            if (current.sub == LINE_START) begin
                                current.name_length = '0;
                                current.candidates = '0;
                            end
                            matched = FIELD_OTHER;
                            if (current.candidates[0] && current.name_length == 6'd14) matched = FIELD_CL;
                            if (current.candidates[1] && current.name_length == 6'd17) matched = FIELD_TE;
                            if (current.candidates[2] && current.name_length == 6'd4) matched = FIELD_HOST;
                            lane_info[lane].colon = 1'b1;
                            lane_info[lane].span = colons;
                            lane_info[lane].position = current.name_length;
                            lane_info[lane].name_field = matched;
                            lane_info[lane].crossed = current.crossed;
                            lane_info[lane].value_span = (colons == 2'd3) ? colons : colons + 2'd1;
                            lane_info[lane].digit_reset = (matched == FIELD_CL);
                            colons = (colons == 2'd3) ? colons : colons + 2'd1;
                            current.sub = LINE_VALUE;
                            current.field = matched;
                            current.value_started = 1'b0;
                            if (matched == FIELD_CL) begin
                                current.cl_state = CL_NONE;
                                current.cl_digits = '0;
                                current.cl_compare = CMP_EQUAL;
                                current.cl_duplicate = current.cl_seen;
                                current.cl_seen = 1'b1;
                                current.digits_small = '0;
                            end
                            if (matched == FIELD_TE) begin
                                current.te_seen = 1'b1;
                                current.te_position = '0;
                                current.te_last = 1'b0;
                            end
                        end else begin
                            if (current.sub == LINE_START) begin
                                current.name_length = '0;
                                current.candidates = 3'b111;
                                current.all_cr = 1'b1;
                                current.sub = LINE_NAME;
                            end
                            if (raw != CR) current.all_cr = 1'b0;
                            lane_info[lane].name = 1'b1;
                            lane_info[lane].span = colons;
                            lane_info[lane].position = current.name_length;
                            for (int which = 0; which < 3; which++) begin
                                if (byte_value != name_char(2'(which), current.name_length)) begin
                                    current.candidates[which] = 1'b0;
                                end
                            end
                            current.name_length = (current.name_length == 6'd63) ? current.name_length
                                                                                 : current.name_length + 6'd1;
                        end
                    end else begin
                        lane_info[lane].value_span = colons;
                        lane_info[lane].value_field = current.field;
                        if (raw == LF) begin
                            line_break[lane] = 1'b1;
                            lane_info[lane].value_end = 1'b1;
                            if (current.field == FIELD_CL) begin
                                lane_info[lane].cl_invalid = (current.cl_state == CL_NONE || current.cl_state == CL_BAD);
                                lane_info[lane].cl_overflow = (current.cl_digits > 5'd15)
                                    || (current.cl_digits == 5'd15 && current.cl_compare != CMP_LESS);
                                lane_info[lane].cl_duplicate = current.cl_duplicate;
                                current.cl_bad = current.cl_bad || lane_info[lane].cl_invalid
                                    || lane_info[lane].cl_overflow || lane_info[lane].cl_duplicate;
                                current.cl_small = current.digits_small;
                                give[lane] = 1'b1;
                                lane_info[lane].give = 1'b1;
                                give_small[lane] = current.digits_small;
                            end else if (current.field == FIELD_TE) begin
                                if (current.te_position != '0) current.te_last = (current.te_position == 4'd7);
                                current.te_chunked = current.te_last;
                                lane_info[lane].te_chunked = current.te_last;
                            end
                            current.line = (current.line == 7'd127) ? current.line : current.line + 7'd1;
                            current.sub = LINE_START;
                            current.crossed = 1'b0;
                            current.field = FIELD_OTHER;
                        end else if (!current.value_started && (raw == SP || raw == HTAB)) begin
                            // leading whitespace
                        end else begin
                            current.value_started = 1'b1;
                            if (current.field == FIELD_CL) begin
                                if ((current.cl_state == CL_NONE || current.cl_state == CL_DIGITS) && is_digit(raw)) begin
                                    limit = LIMIT_DIGITS[4*((current.cl_digits < 5'd15) ? 4'd14 - current.cl_digits[3:0] : 4'd0) +: 4];
                                    if (current.cl_compare == CMP_EQUAL && current.cl_digits < 5'd15) begin
                                        if (raw[3:0] < limit) current.cl_compare = CMP_LESS;
                                        if (raw[3:0] > limit) current.cl_compare = CMP_MORE;
                                    end
                                    current.cl_state = CL_DIGITS;
                                    current.cl_digits = (current.cl_digits == 5'd31) ? current.cl_digits : current.cl_digits + 5'd1;
                                    scaled = 11'(current.digits_small) * 11'd10 + 11'(raw[3:0]);
                                    current.digits_small = saturate_small(scaled);
                                    lane_info[lane].digit = 1'b1;
                                    lane_info[lane].nibble = raw[3:0];
                                end else if ((current.cl_state == CL_DIGITS || current.cl_state == CL_TRAIL)
                                             && (raw == SP || raw == HTAB)) begin
                                    current.cl_state = CL_TRAIL;
                                end else begin
                                    current.cl_state = CL_BAD;
                                end
                            end else if (current.field == FIELD_TE) begin
                                token_index = (current.te_position < 4'd7) ? 3'd6 - current.te_position[2:0] : 3'd0;
                                if (raw == COMMA || raw == SP || raw == HTAB) begin
                                    if (current.te_position != '0) current.te_last = (current.te_position == 4'd7);
                                    current.te_position = '0;
                                end else if (current.te_position < 4'd7 && byte_value == TOKEN_CHUNKED[8*token_index +: 8]) begin
                                    current.te_position = current.te_position + 4'd1;
                                end else begin
                                    current.te_position = 4'd8;
                                end
                            end else if (current.field == FIELD_HOST) begin
                                lane_info[lane].host_byte = 1'b1;
                            end
                        end
                    end
                end else if (current.phase == PH_CSIZE) begin
                    if (raw == LF) begin
                        line_break[lane] = 1'b1;
                        cut_event[lane] = 1'b1;
                        if (current.chunk_digits == '0 || current.chunk_digits > 4'd12) begin
                            current.phase = PH_OPAQUE;
                            opaque[lane] = 1'b1;
                        end else if (!current.chunk_nonzero) begin
                            current.phase = PH_TRAILER;
                            current.sub = 2'd0;
                        end else begin
                            current.phase = PH_CDATA;
                            current.body_left = (current.digits_small > 7'd30) ? 5'd31 : current.digits_small[4:0];
                            give[lane] = 1'b1;
                            lane_info[lane].give = 1'b1;
                            give_hex[lane] = 1'b1;
                            give_small[lane] = current.digits_small;
                        end
                        current.chunk_digits = '0;
                        current.chunk_in_digits = 1'b1;
                        current.chunk_nonzero = 1'b0;
                    end else if (current.chunk_in_digits && is_hex(byte_value)) begin
                        current.chunk_digits = (current.chunk_digits == 4'd15) ? current.chunk_digits
                                                                              : current.chunk_digits + 4'd1;
                        current.chunk_nonzero = current.chunk_nonzero || (hex_nibble(byte_value) != '0);
                        scaled = {current.digits_small, 4'b0} + 11'(hex_nibble(byte_value));
                        current.digits_small = saturate_small(scaled);
                        lane_info[lane].digit = 1'b1;
                        lane_info[lane].nibble = hex_nibble(byte_value);
                    end else begin
                        current.chunk_in_digits = 1'b0;
                    end
                end else if (current.phase == PH_CEND) begin
                    if (raw == LF) begin
                        line_break[lane] = 1'b1;
                        current.phase = PH_CSIZE;
                        current.chunk_digits = '0;
                        current.chunk_in_digits = 1'b1;
                        current.chunk_nonzero = 1'b0;
                        current.digits_small = '0;
                        lane_info[lane].digit_reset = 1'b1;
                    end
                end else begin
                    // trailer
                    if (raw == LF) begin
                        line_break[lane] = 1'b1;
                        if (current.sub[0] == 1'b0) begin
                            current.phase = PH_START;
                        end
                        current.sub = 2'd0;
                    end else begin
                        current.sub = 2'd1;
                    end
                end
            end
            after[lane] = current;
        end
    end

    // PASS CUT
    logic [3:0]  last_valid;
    logic        cut_found;
    logic [3:0]  cut_lane;
    logic [3:0]  pass_end;

    always_comb begin
        last_valid = '0;
        for (int lane = 0; lane < 16; lane++) begin
            if (beat_keep[lane]) last_valid = 4'(lane);
        end
    end

    always_comb begin
        logic [2:0] ends;
        logic       hard_found;
        logic [3:0] hard_lane;
        logic [3:0] slot_lane;
        hard_found = 1'b0;
        hard_lane = 4'd15;
        for (int lane = 15; lane >= 0; lane--) begin
            if (cut_event[lane] && 4'(lane) != last_valid) begin
                hard_found = 1'b1;
                hard_lane = 4'(lane);
            end
        end
        ends = '0;
        slot_lane = '0;
        for (int lane = 0; lane < 16; lane++) begin
            if (name_end[lane] && 4'(lane) <= hard_lane) begin
                ends = (ends == 3'd4) ? ends : ends + 3'd1;
                if (ends == 3'(SLOTS)) slot_lane = 4'(lane);
            end
        end
        cut_found = hard_found || ends > 3'(SLOTS);
        cut_lane = (ends > 3'(SLOTS)) ? slot_lane : hard_lane;
        pass_end = cut_found ? cut_lane : 4'd15;
    end

    // PASS SUMMARY
    sweep_t      end_state;
    lane_t       pass_lane [16];
    logic [1:0]  colon_count;
    logic        carry_killed;
    logic        pass_give;
    logic        pass_give_hex;
    logic [6:0]  pass_give_small;
    logic        body_pass;
    logic [4:0]  body_lanes;
    logic [3:0]  malformed_count;
    logic [1:0]  opaque_count;

    always_comb begin
        logic kill;
        logic first_break_seen;
        end_state = after[pass_end];
        kill = 1'b0;
        for (int lane = 15; lane >= 0; lane--) begin
            pass_lane[lane] = (4'(lane) <= pass_end) ? lane_info[lane] : '0;
            if (4'(lane) <= pass_end) begin
                if (malformed[lane] || blank_end[lane]) begin
                    kill = 1'b1;
                end else if (line_break[lane]) begin
                    kill = 1'b0;
                end
                if (kill) pass_lane[lane].name = 1'b0;
            end
        end
        colon_count = '0;
        carry_killed = 1'b0;
        first_break_seen = 1'b0;
        pass_give = 1'b0;
        pass_give_hex = 1'b0;
        pass_give_small = '0;
        body_lanes = '0;
        malformed_count = '0;
        opaque_count = '0;
        for (int lane = 0; lane < 16; lane++) begin
            if (4'(lane) <= pass_end) begin
                if (name_end[lane]) colon_count = colon_count + 2'd1;
                if (!first_break_seen && line_break[lane]) begin
                    first_break_seen = 1'b1;
                    carry_killed = malformed[lane] || blank_end[lane];
                end
                if (give[lane]) begin
                    pass_give = 1'b1;
                    pass_give_hex = give_hex[lane];
                    pass_give_small = give_small[lane];
                end
                if (lane_info[lane].body) body_lanes = body_lanes + 5'd1;
                if (malformed[lane]) malformed_count = malformed_count + 4'd1;
                if (opaque[lane]) opaque_count = opaque_count + 2'd1;
            end
        end
        body_pass = (state.phase == PH_BODY || state.phase == PH_CDATA);
    end

    // S1 CONTROL
    logic emit;
    logic framing_wait;
    logic framing_end;

    // Only a pass with lanes waits, and an empty beat leaves the age alone
    assign framing_wait = s1_valid && beat_keep[0] && framing_age < 3'd4;
    assign framing_end = cut_event[cut_found ? cut_lane : last_valid];
    assign s1_ready = s1_valid && !framing_wait && room;
    assign s1_final = !cut_found;
    assign s1_first = first_pass;
    assign s1_wait = framing_wait;
    assign s1_flow = beat_flow;
    assign s1_last = beat_last;
    assign s1_malformed = malformed_count;
    assign s1_opaque = opaque_count;
    assign emit = s1_ready && !hold;

    // live state after this cycle's pass, for a beat that continues it
    sweep_t live_state;
    sweep_t next_state;

    always_comb begin
        live_state = emit ? end_state : state;
        next_state = live_state;
        if (load) begin
            if (load_restore) begin
                next_state = unpack_state(load_state);
            end else if (load_segment) begin
                next_state.crossed = (live_state.phase == PH_HEADER && live_state.sub == LINE_NAME);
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
        restore_hash <= load_state[61:30];
        restore_count <= load_state[111:64];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
            start_lane <= '0;
            first_pass <= 1'b0;
            state <= '0;
        end else if (!hold) begin
            if (load) begin
                s1_valid <= 1'b1;
                start_lane <= '0;
                first_pass <= 1'b1;
            end else if (emit) begin
                s1_valid <= !s1_final;
                start_lane <= cut_lane + 4'd1;
                first_pass <= 1'b0;
            end
            if (load || emit) state <= next_state;
        end
    end

    // COUNT TRACKING
    // A count of 127 or more is known only when its line reaches P5, at most three body passes later.
    logic [6:0]  used_next;
    logic [47:0] remaining_next;
    logic        known_next;

    always_comb begin
        used_next = used;
        remaining_next = remaining;
        known_next = remaining_known;
        if (emit && body_pass) begin
            if (remaining_known) begin
                remaining_next = remaining - 48'(body_lanes);
            end else begin
                used_next = used + 7'(body_lanes);
            end
        end
        if (!remaining_known && source_stage == 3'd5) begin
            remaining_next = p5_count - 48'(used_next);
            known_next = 1'b1;
        end
        if (emit && pass_give) begin
            remaining_next = 48'(pass_give_small);
            known_next = (pass_give_small != SMALL_MAX);
            used_next = '0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            remaining <= '0;
            remaining_known <= 1'b1;
            used <= '0;
            framing_age <= 3'd4;
            source_stage <= 3'd7;
        end else begin
            if (load && load_restore && !hold) begin
                remaining <= load_state[111:64];
                remaining_known <= 1'b1;
                used <= '0;
            end else begin
                remaining <= remaining_next;
                remaining_known <= known_next;
                used <= used_next;
            end
            if (load && load_restore && !hold) begin
                framing_age <= 3'd4;
            end else if (emit && framing_end) begin
                framing_age <= 3'd1;
            end else if (framing_age != 3'd4) begin
                framing_age <= framing_age + 3'd1;
            end
            if (emit && pass_give) begin
                source_stage <= 3'd2;
            end else if (!hold && source_stage != 3'd7) begin
                source_stage <= source_stage + 3'd1;
            end
        end
    end

    // P2 REGISTERS
    logic [127:0] p2_data;
    logic         p2_pass_last;
    logic         p2_segment;
    logic         p2_restore;
    logic [31:0]  p2_restore_hash;
    logic [47:0]  p2_restore_count;
    lane_t        p2_lane [16];
    logic [1:0]   p2_colons;
    logic         p2_carry_name;
    logic [5:0]   p2_carry_length;
    logic         p2_open_name;
    logic [29:0]  p2_end_control;
    logic         p2_end_digits;
    logic         p2_give;
    logic         p2_give_hex;
    logic         p2_body;
    logic [4:0]   p2_body_lanes;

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
        p2_restore_hash <= restore_hash;
        p2_restore_count <= restore_count;
        p2_lane <= pass_lane;
        p2_colons <= colon_count;
        p2_carry_name <= (state.phase == PH_HEADER && state.sub == LINE_NAME) && !carry_killed;
        p2_carry_length <= state.name_length;
        p2_open_name <= (end_state.phase == PH_HEADER && end_state.sub == LINE_NAME);
        p2_end_control <= pack_control(end_state);
        p2_end_digits <= in_digits(end_state);
        p2_give <= pass_give;
        p2_give_hex <= pass_give_hex;
        p2_body <= body_pass;
        p2_body_lanes <= body_lanes;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            p2_valid <= 1'b0;
        end else if (!hold) begin
            p2_valid <= emit;
        end
    end

    // P2 SPANS
    logic [127:0]         lower_bytes;
    logic [255:0]         name_buffer;
    logic [79:0]          digit_buffer;
    logic [255:0]         buffer_base;
    logic [SLOTS:0][255:0] span_bytes;
    logic [SLOTS:0][127:0] span_window;
    logic [SLOTS:0][4:0]  span_length;
    logic [255:0]         buffer_next;
    logic [79:0]          digits_next;
    logic [79:0]          digits_at_give;

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            lower_bytes[8*lane +: 8] = lowercase(p2_data[8*lane +: 8]);
        end
        buffer_base = p2_segment ? '0 : name_buffer;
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
            stage_valid[lane] = p2_lane[lane].name;
            stage_shift[lane] = holes;
            if (!p2_lane[lane].name) holes = holes + 4'd1;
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
        logic [4:0] first;
        first = '0;
        for (int span = 0; span <= SLOTS; span++) begin
            span_length[span] = '0;
            for (int lane = 0; lane < 16; lane++) begin
                if (p2_lane[lane].name && p2_lane[lane].span == 2'(span)) span_length[span] = span_length[span] + 5'd1;
            end
            span_first[span] = first;
            first = first + span_length[span];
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
            if (span == 0 && p2_carry_name) begin
                placed = {128'b0, left} << (8 * p2_carry_length[4:0]);
                if (p2_carry_length[5]) placed = '0;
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
        buffer_next = span_bytes[(p2_colons > 2'(SLOTS)) ? 2'(SLOTS) : p2_colons];
    end

    always_comb begin
        logic [79:0] value;
        value = p2_restore ? {p2_restore_count, p2_restore_hash} : digit_buffer;
        digits_at_give = '0;
        for (int lane = 0; lane < 16; lane++) begin
            if (p2_lane[lane].digit_reset) value = '0;
            if (p2_lane[lane].digit) value = {value[75:0], p2_lane[lane].nibble};
            if (p2_lane[lane].give) digits_at_give = value;
        end
        digits_next = value;
    end

    always_ff @(posedge clk) begin
        if (!hold && p2_valid) begin
            if (p2_open_name) name_buffer <= buffer_next;
            digit_buffer <= digits_next;
        end
    end

    // P2 VALUE SPANS
    logic [SLOTS:0]       value_valid;
    logic [SLOTS:0][1:0]  value_kind;
    logic [SLOTS:0][15:0] value_keep;
    logic [SLOTS:0]       value_last;
    logic [SLOTS:0][6:0]  value_line;
    logic [SLOTS:0]       value_chunked;
    logic [SLOTS:0][2:0]  value_flags;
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
            for (int lane = 0; lane < 16; lane++) begin
                if (p2_lane[lane].value_span == 2'(span) && (p2_lane[lane].host_byte || p2_lane[lane].value_end)) begin
                    field = p2_lane[lane].value_field;
                    value_line[span] = p2_lane[lane].line;
                    if (p2_lane[lane].host_byte) value_keep[span][lane] = 1'b1;
                    if (p2_lane[lane].value_end) begin
                        value_last[span] = 1'b1;
                        value_chunked[span] = p2_lane[lane].te_chunked;
                        value_flags[span] = {p2_lane[lane].cl_invalid, p2_lane[lane].cl_duplicate,
                                             p2_lane[lane].cl_overflow};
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
                if (p2_lane[lane].colon && p2_lane[lane].span == 2'(slot)) begin
                    end_length[slot] = p2_lane[lane].position;
                    end_line[slot] = p2_lane[lane].line;
                    end_field[slot] = p2_lane[lane].name_field;
                    end_crossed[slot] = p2_lane[lane].crossed;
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
        p3_restore_hash <= p2_restore_hash;
        p3_restore_count <= p2_restore_count;
        p3_end_control <= p2_end_control;
        p3_end_digits <= p2_end_digits;
        p3_end_buffer <= digits_next;
        p3_bytes <= lower_bytes;
        p3_carry_name <= p2_carry_name;
        p3_open_name <= p2_open_name;
        p3_open_span <= p2_colons;
        p3_window <= span_window;
        p3_window_length <= span_length;
        for (int slot = 0; slot < SLOTS; slot++) begin
            p3_name_valid[slot] <= (2'(slot) < p2_colons);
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
        p3_give_count <= p2_give;
        p3_give_hex <= p2_give_hex;
        p3_give_buffer <= digits_at_give;
        p3_body <= p2_body;
        p3_body_lanes <= p2_body_lanes;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            p3_valid <= 1'b0;
        end else if (!hold) begin
            p3_valid <= p2_valid;
        end
    end

endmodule
