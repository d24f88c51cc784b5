// Lane facts of one beat that follow from its bytes alone (S0).
module hdp_beat_scan
    import hdp_front_pkg::*;
(
    input  logic [127:0] data,
    input  logic [15:0]  keep,
    input  token_scan_t  tokens_in,     // tokens of the same beat, from the S0 copy of this unit
    output token_scan_t  tokens,
    output line_scan_t   scan,
    output value_scan_t  facts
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

    // Character k of a name, first character at k = 0
    function automatic logic [7:0] cl_char(input int k);
        return NAME_CL[8*(13-k) +: 8];
    endfunction

    function automatic logic [7:0] te_char(input int k);
        return NAME_TE[8*(16-k) +: 8];
    endfunction

    function automatic logic [7:0] host_char(input int k);
        return NAME_HOST[8*(3-k) +: 8];
    endfunction

    function automatic logic [7:0] chunked_char(input int k);
        return TOKEN_CHUNKED[8*(6-k) +: 8];
    endfunction

    // LANE CLASSES
    logic [15:0][7:0] raw;
    logic [15:0][7:0] low;
    logic [15:0]      valid;
    logic [15:0]      lf;
    logic [15:0]      cr;
    logic [15:0]      colon;
    logic [15:0]      ows;
    logic [15:0]      digit;
    logic [15:0]      hex;
    logic [15:0]      separator;
    logic [15:0]      token;
    logic [15:0]      other;
    logic [4:0]       count;

    always_comb begin
        count = 5'd16;
        for (int lane = 15; lane >= 0; lane--) begin
            if (!keep[lane]) count = 5'(lane);
        end
        for (int lane = 0; lane < 16; lane++) begin
            valid[lane] = 5'(lane) < count;
            raw[lane] = data[8*lane +: 8];
            low[lane] = lowercase(raw[lane]);
            lf[lane] = valid[lane] && raw[lane] == LF;
            cr[lane] = valid[lane] && raw[lane] == CR;
            colon[lane] = valid[lane] && raw[lane] == COLON;
            ows[lane] = valid[lane] && (raw[lane] == SP || raw[lane] == HTAB);
            digit[lane] = valid[lane] && raw[lane] >= 8'h30 && raw[lane] <= 8'h39;
            hex[lane] = valid[lane] && ((low[lane] >= 8'h30 && low[lane] <= 8'h39)
                                        || (low[lane] >= 8'h61 && low[lane] <= 8'h66));
            separator[lane] = ows[lane] || (valid[lane] && raw[lane] == COMMA);
            token[lane] = valid[lane] && !separator[lane] && !cr[lane] && !lf[lane];
            other[lane] = valid[lane] && !digit[lane] && !ows[lane] && !cr[lane] && !lf[lane];
        end
    end

    // LINE MASKS
    // in_line[p][k]: lane k lies in the line of position p, before it (a line starts after an LF or at lane 0)
    logic [16:0][15:0] in_line;
    logic [16:0][4:0]  line_length;
    logic [15:0]       colon_seen;
    logic [16:0][15:0] value_part;   // lanes after the first colon of the line, before the position

    always_comb begin
        for (int position = 0; position <= 16; position++) begin
            line_length[position] = '0;
            for (int lane = 0; lane < 16; lane++) begin
                logic clear;
                clear = lane < position;
                for (int other_lane = 0; other_lane < 16; other_lane++) begin
                    if (other_lane >= lane && other_lane < position && lf[other_lane]) clear = 1'b0;
                end
                in_line[position][lane] = clear;
                line_length[position] = line_length[position] + 5'(clear);
            end
        end
        for (int lane = 0; lane < 16; lane++) begin
            colon_seen[lane] = |(colon & in_line[lane]);
        end
        for (int position = 0; position <= 16; position++) begin
            value_part[position] = in_line[position] & colon_seen;
        end
    end

    // LINE FACTS
    logic [15:0][3:0] facts_offset;
    logic [15:0]      facts_kill;

    always_comb begin
        scan = '0;
        scan.count = count;
        scan.valid = valid;
        scan.last = valid & ~(valid >> 1);
        scan.lf = lf;
        scan.cr = cr;
        scan.colon = colon;
        for (int lane = 0; lane < 16; lane++) begin
            facts_offset[lane] = 4'(line_length[lane]);
            scan.blank[lane] = !(|(~cr & in_line[lane]));
            scan.colon_before[lane] = colon_seen[lane];
            scan.h[lane] = valid[lane] && low[lane] == 8'h68;
        end
        for (int lane = 0; lane < 15; lane++) begin
            scan.ht[lane] = scan.h[lane] && valid[lane + 1] && low[lane + 1] == 8'h74;
        end
        scan.t_first = valid[0] && low[0] == 8'h74;

        // a name byte is dropped when its line ends in this beat before any colon
        for (int lane = 0; lane < 16; lane++) begin
            facts_kill[lane] = 1'b0;
            for (int end_lane = 0; end_lane < 16; end_lane++) begin
                logic reach;
                reach = end_lane >= lane && lf[end_lane];
                for (int other_lane = 0; other_lane < 16; other_lane++) begin
                    if (other_lane >= lane && other_lane <= end_lane && colon[other_lane]) reach = 1'b0;
                end
                if (reach) facts_kill[lane] = 1'b1;
            end
        end

        // names from the line start up to a colon
        for (int lane = 0; lane < 16; lane++) begin
            logic equal;
            equal = colon[lane] && lane >= 14 && (lane == 14 || lf[(lane >= 15) ? lane - 15 : 0]);
            for (int k = 0; k < 14; k++) begin
                if (lane >= 14 && low[(lane >= 14) ? lane - 14 + k : 0] != cl_char(k)) equal = 1'b0;
            end
            scan.match_cl[lane] = equal;
            equal = colon[lane] && lane >= 4 && (lane == 4 || lf[(lane >= 5) ? lane - 5 : 0]);
            for (int k = 0; k < 4; k++) begin
                if (lane >= 4 && low[(lane >= 4) ? lane - 4 + k : 0] != host_char(k)) equal = 1'b0;
            end
            scan.match_host[lane] = equal;
        end
        for (int lane = 0; lane < 16; lane++) begin
            scan.line_cl[lane] = lf[lane] && |(scan.match_cl & in_line[lane]);
        end

        // a name carried in from the previous beat ends at the colon of lane r
        for (int r = 0; r <= 14; r++) begin
            logic equal;
            equal = colon[r];
            for (int k = 0; k < r; k++) begin
                if (low[k] != cl_char(14 - r + k)) equal = 1'b0;
            end
            scan.suffix_cl[r] = equal;
        end
        for (int r = 0; r <= 15; r++) begin
            logic equal;
            equal = colon[r];
            for (int k = 0; k < r; k++) begin
                if (low[k] != te_char(17 - r + k)) equal = 1'b0;
            end
            scan.suffix_te[r] = equal;
        end
        for (int r = 0; r <= 4; r++) begin
            logic equal;
            equal = colon[r];
            for (int k = 0; k < r; k++) begin
                if (low[k] != host_char(4 - r + k)) equal = 1'b0;
            end
            scan.suffix_host[r] = equal;
        end

        // a carried name that runs through the whole beat, m bytes matched before it
        for (int m = 0; m < 15; m++) begin
            logic equal;
            equal = 5'(m) + count <= 5'd14;
            for (int k = 0; k < 16; k++) begin
                if (valid[k] && m + k < 14 && low[k] != cl_char((m + k < 14) ? m + k : 0)) equal = 1'b0;
            end
            scan.middle_cl[m] = equal;
        end
        for (int m = 0; m < 18; m++) begin
            logic equal;
            equal = 5'(m) + count <= 5'd17;
            for (int k = 0; k < 16; k++) begin
                if (valid[k] && m + k < 17 && low[k] != te_char((m + k < 17) ? m + k : 0)) equal = 1'b0;
            end
            scan.middle_te[m] = equal;
        end
        for (int m = 0; m < 5; m++) begin
            logic equal;
            equal = 5'(m) + count <= 5'd4;
            for (int k = 0; k < 16; k++) begin
                if (valid[k] && m + k < 4 && low[k] != host_char((m + k < 4) ? m + k : 0)) equal = 1'b0;
            end
            scan.middle_host[m] = equal;
        end

        // the line that runs off the end of the beat
        scan.tail_start = 5'd16 - line_length[16];
        scan.tail_length = count - scan.tail_start;
        scan.tail_cr = !(|(in_line[16] & valid & ~cr));
        scan.tail_colon = |(in_line[16] & colon);
        scan.tail_field = FIELD_OTHER;
        if (|(in_line[16] & scan.match_cl)) scan.tail_field = FIELD_CL;
        if (|(in_line[16] & scan.match_host)) scan.tail_field = FIELD_HOST;
        scan.prefix_tail = 3'b111;
        for (int start = 0; start <= 16; start++) begin
            if (scan.tail_start == 5'(start)) begin
                for (int k = 0; start + k < 16; k++) begin
                    if (valid[start + k]) begin
                        if (k >= 14 || low[start + k] != cl_char((k < 14) ? k : 0)) scan.prefix_tail[0] = 1'b0;
                        if (k >= 17 || low[start + k] != te_char((k < 17) ? k : 0)) scan.prefix_tail[1] = 1'b0;
                        if (k >= 4 || low[start + k] != host_char((k < 4) ? k : 0)) scan.prefix_tail[2] = 1'b0;
                    end
                end
            end
        end
    end

    // TRANSFER-ENCODING TOKENS
    // A token starts after a separator, after an LF or at lane 0. In a line that starts in this beat the first
    // colon also starts one (variant 0); a value carried in from the previous beat has no such colon (variant 1).
    // A token byte matches when it equals the byte of "chunked" at its place in the token, CR lanes not counted.
    logic [15:0]             token_restart;
    logic [1:0][15:0][15:0]  same_token;      // lanes of the token before the lane
    logic [1:0][15:0][3:0]   token_place;
    logic [15:0]             token_opening;   // no restart before the lane, in a carried value
    logic [1:0][15:0][3:0]   token_length;
    logic [1:0][15:0]        token_fresh;
    logic [1:0][7:1][15:0]   token_carried;
    logic                    unused_token;

    assign unused_token = ^token_carried[0];

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            tokens.chunked_fresh[lane] = token_fresh[0][lane] && token_length[0][lane] == 4'd7;
            tokens.length_fresh[lane] = token_fresh[0][lane] ? token_length[0][lane] : 4'd8;
            tokens.opening[lane] = token_opening[lane];
            tokens.length_zero[lane] = token_length[1][lane];
            tokens.match_zero[lane] = token_fresh[1][lane];
            for (int carried = 1; carried <= 7; carried++) tokens.carried_zero[lane][carried] = token_carried[1][carried][lane];
        end
    end
    logic [15:0][6:0]        chunked_equal;

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            for (int k = 0; k < 7; k++) chunked_equal[lane][k] = low[lane] == chunked_char(k);
        end
        token_restart = separator | lf;
        for (int variant = 0; variant < 2; variant++) begin
            for (int lane = 0; lane < 16; lane++) begin
                logic [4:0] place;
                place = '0;
                if (variant == 1) token_opening[lane] = !(|(token_restart & ((16'd1 << lane) - 16'd1)));
                // Past the first colon of its line a lane sees the same token boundaries in both variants, so
                // variant 0 takes those of variant 1 and keeps only the lanes after a colon.
                for (int other_lane = 0; other_lane < 16; other_lane++) begin
                    logic same;
                    same = other_lane < lane;
                    for (int between = 0; between < 16; between++) begin
                        if (between >= other_lane && between < lane && token_restart[between]) same = 1'b0;
                    end
                    if (variant == 0) same = same && colon_seen[other_lane];
                    same_token[variant][lane][other_lane] = same;
                    place = place + 5'(same && token[other_lane]);
                end
                token_place[variant][lane] = (place > 5'd8) ? 4'd8 : 4'(place);
            end
            for (int lane = 0; lane < 16; lane++) begin
                logic [15:0] members;
                logic [15:0] good;
                logic [7:1][15:0] good_carried;
                members = (same_token[variant][lane] | (16'd1 << lane)) & token;
                for (int other_lane = 0; other_lane < 16; other_lane++) begin
                    logic [3:0] place;
                    place = token_place[variant][other_lane];
                    good[other_lane] = place < 4'd7 && chunked_equal[other_lane][(place < 4'd7) ? place[2:0] : 3'd0];
                    for (int carried = 1; carried <= 7; carried++) begin
                        good_carried[carried][other_lane] = 4'(carried) + place < 4'd7
                            && chunked_equal[other_lane][(4'(carried) + place < 4'd7) ? 3'(4'(carried) + place) : 3'd0];
                    end
                end
                token_length[variant][lane] = (token_place[variant][lane] == 4'd8) ? 4'd8
                                            : token_place[variant][lane] + 4'(token[lane]);
                token_fresh[variant][lane] = !(|(members & ~good));
                for (int carried = 1; carried <= 7; carried++) begin
                    token_carried[variant][carried][lane] = !(|(members & ~good_carried[carried]));
                end
            end
        end
    end

    // VALUE FACTS
    // Each fact is taken over the lanes before a position in two ways: after the first colon of a line that
    // starts in this beat (fresh), and from the line start, for a value carried in from the previous beat (zero).
    logic [16:0][15:0] fresh;
    logic [16:0][15:0] zero;
    logic [16:0][15:0] last_fresh;   // last token byte of the fresh lanes
    logic [16:0][15:0] last_zero;

    always_comb begin
        for (int position = 0; position <= 16; position++) begin
            fresh[position] = value_part[position] & valid;
            zero[position] = in_line[position] & valid;
            for (int lane = 0; lane < 16; lane++) begin
                logic later;
                later = 1'b0;
                for (int other_lane = 0; other_lane < 16; other_lane++) begin
                    if (other_lane > lane && other_lane < position && token[other_lane]) later = 1'b1;
                end
                last_fresh[position][lane] = fresh[position][lane] && token[lane] && !later;
                last_zero[position][lane] = zero[position][lane] && token[lane] && !later;
            end
        end
    end

    always_comb begin
        facts = '0;
        facts.offset = facts_offset;
        facts.kill = facts_kill;
        facts.digit = digit;
        facts.hex = hex;
        for (int position = 0; position <= 16; position++) begin
            facts.started_fresh[position] = |(fresh[position] & ~ows & ~cr);
            facts.started_zero[position] = |(zero[position] & ~ows & ~cr);
            facts.cl_other_fresh[position] = |(fresh[position] & other);
            facts.cl_other_zero[position] = |(zero[position] & other);
            facts.cl_ows_zero[position] = |(zero[position] & ows);
            facts.cl_digit_fresh[position] = |(fresh[position] & digit);
            facts.cl_digit_zero[position] = |(zero[position] & digit);
            facts.te_separator_zero[position] = |(zero[position] & separator);
            // chunk-size digits: the run of hex bytes from the line start
            facts.hex_run[position] = !(|(zero[position] & ~hex));
        end
        // A lane of the part before a position sees the facts of the same part before itself
        for (int position = 0; position <= 16; position++) begin
            logic [15:0] digit_before_fresh;
            logic [15:0] digit_before_zero;
            logic [15:0] ows_before_zero;
            for (int lane = 0; lane < 16; lane++) begin
                digit_before_fresh[lane] = facts.cl_digit_fresh[lane];
                digit_before_zero[lane] = facts.cl_digit_zero[lane];
                ows_before_zero[lane] = facts.cl_ows_zero[lane];
            end
            facts.cl_gap_fresh[position] = |(fresh[position] & ows & digit_before_fresh);
            facts.cl_gap_zero[position] = |(zero[position] & ows & digit_before_zero);
            facts.cl_ows_digit_zero[position] = |(zero[position] & digit & ows_before_zero);
        end
        for (int position = 0; position <= 16; position++) begin
            logic [15:0] gap_before_fresh;
            logic [15:0] gap_before_zero;
            for (int lane = 0; lane < 16; lane++) begin
                gap_before_fresh[lane] = facts.cl_gap_fresh[lane];
                gap_before_zero[lane] = facts.cl_gap_zero[lane];
            end
            facts.cl_split_fresh[position] = |(fresh[position] & digit & gap_before_fresh);
            facts.cl_split_zero[position] = |(zero[position] & digit & gap_before_zero);
        end

        // last token byte before each position, with its token length and match
        for (int position = 0; position <= 16; position++) begin
            logic [15:0] separator_after;
            for (int lane = 0; lane < 16; lane++) begin
                separator_after[lane] = 1'b0;
                for (int other_lane = 0; other_lane < 16; other_lane++) begin
                    if (other_lane > lane && other_lane < position && separator[other_lane]) separator_after[lane] = 1'b1;
                end
            end
            facts.te_any_zero[position] = |(zero[position] & token);
            facts.te_open_fresh[position] = |(last_fresh[position] & ~separator_after);
            facts.te_open_zero[position] = |(last_zero[position] & ~separator_after);
            for (int lane = 0; lane < 16; lane++) begin
                if (last_fresh[position][lane]) begin
                    facts.te_chunked_fresh[position] = tokens_in.chunked_fresh[lane];
                    facts.te_length_fresh[position] = tokens_in.length_fresh[lane];
                end
                if (last_zero[position][lane]) begin
                    facts.te_first_zero[position] = tokens_in.opening[lane];
                    facts.te_length_zero[position] = tokens_in.length_zero[lane];
                    facts.te_match_zero[position] = tokens_in.match_zero[lane];
                    facts.te_carried_zero[position] = tokens_in.carried_zero[lane];
                end
            end
        end

        // field of the first colon of the line, the line taken to start at lane 0 when no LF comes before
        for (int position = 0; position <= 16; position++) begin
            facts.line_field[position] = FIELD_OTHER;
            if (|(in_line[position] & scan.match_cl)) facts.line_field[position] = FIELD_CL;
            if (|(in_line[position] & scan.match_host)) facts.line_field[position] = FIELD_HOST;
        end
    end

endmodule
