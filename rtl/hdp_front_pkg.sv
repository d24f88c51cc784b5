// Types and constants of the front-end units.
package hdp_front_pkg;

    // PHASES
    localparam logic [2:0] PH_START   = 3'd0;
    localparam logic [2:0] PH_HEADER  = 3'd1;
    localparam logic [2:0] PH_BODY    = 3'd2;
    localparam logic [2:0] PH_CSIZE   = 3'd3;
    localparam logic [2:0] PH_CDATA   = 3'd4;
    localparam logic [2:0] PH_CEND    = 3'd5;
    localparam logic [2:0] PH_TRAILER = 3'd6;
    localparam logic [2:0] PH_OPAQUE  = 3'd7;

    // HEADER LINE POSITION
    localparam logic [1:0] LINE_START = 2'd0;
    localparam logic [1:0] LINE_NAME  = 2'd1;
    localparam logic [1:0] LINE_VALUE = 2'd2;

    // START LINE PREFIX
    localparam logic [1:0] START_NONE     = 2'd0;
    localparam logic [1:0] START_H        = 2'd1;
    localparam logic [1:0] START_REQUEST  = 2'd2;
    localparam logic [1:0] START_RESPONSE = 2'd3;

    // FIELDS
    localparam logic [1:0] FIELD_OTHER = 2'd0;
    localparam logic [1:0] FIELD_CL    = 2'd1;
    localparam logic [1:0] FIELD_TE    = 2'd2;
    localparam logic [1:0] FIELD_HOST  = 2'd3;

    // CONTENT-LENGTH VALUE
    localparam logic [1:0] CL_NONE   = 2'd0;
    localparam logic [1:0] CL_DIGITS = 2'd1;
    localparam logic [1:0] CL_TRAIL  = 2'd2;
    localparam logic [1:0] CL_BAD    = 2'd3;

    // LINE STATES OF THE S1 PARSE
    localparam logic [2:0] LS_REQUEST  = 3'd0;
    localparam logic [2:0] LS_RESPONSE = 3'd1;
    localparam logic [2:0] LS_HEADER   = 3'd2;
    localparam logic [2:0] LS_FRAMED   = 3'd3;   // header line of a block whose end is a framing point
    localparam logic [2:0] LS_TRAILER  = 3'd4;
    localparam logic [2:0] LS_CEND     = 3'd5;
    localparam logic [2:0] LS_CSIZE    = 3'd6;
    localparam logic [2:0] LS_CUT      = 3'd7;

    // ITEM KINDS
    localparam logic [1:0] ITEM_HOST = 2'd0;
    localparam logic [1:0] ITEM_CL   = 2'd1;
    localparam logic [1:0] ITEM_TE   = 2'd2;

    localparam int STATE_BITS = 122;

    // Per-lane results of the P2 lane parse
    typedef struct packed {
        logic       name;         // kept name byte
        logic [1:0] span;         // name span or name end index
        logic [5:0] position;     // name length at a colon
        logic       colon;        // name end
        logic [1:0] name_field;
        logic       crossed;
        logic [6:0] line;
        logic       host_byte;
        logic       value_end;
        logic [1:0] value_field;
        logic [1:0] value_span;
        logic       digit_reset;
        logic       digit;
        logic [3:0] nibble;
        logic       te_chunked;
        logic       cl_invalid;
        logic       cl_duplicate;
        logic       cl_overflow;
    } lane_t;

    // Facts of a beat for the S1 scan
    typedef struct packed {
        logic [4:0]       count;
        logic [15:0]      valid;        // lanes below the first 0 bit of tkeep
        logic [15:0]      last;         // last valid lane, one-hot
        logic [15:0]      lf;
        logic [15:0]      cr;
        logic [15:0]      colon;
        logic [15:0]      blank;        // every byte from the line start to the lane is CR
        logic [15:0]      colon_before; // a colon from the line start to the lane
        logic [15:0]      match_cl;
        logic [15:0]      match_host;
        logic [15:0]      line_cl;      // LF of a line named content-length
        logic [15:0]      h;
        logic [15:0]      ht;
        logic             t_first;
        logic [14:0]      suffix_cl;
        logic [15:0]      suffix_te;
        logic [4:0]       suffix_host;
        logic [14:0]      middle_cl;
        logic [17:0]      middle_te;
        logic [4:0]       middle_host;
        logic [4:0]       tail_start;
        logic [4:0]       tail_length;
        logic             tail_cr;
        logic             tail_colon;
        logic [2:0]       prefix_tail;  // host, transfer-encoding, content-length
        logic [1:0]       tail_field;   // field of the first colon of the last line
    } line_scan_t;

    // Transfer-Encoding tokens ending at each lane, found in S0 for the value facts of S1
    typedef struct packed {
        logic [15:0]      chunked_fresh;  // the token is "chunked", in a line that starts in the beat
        logic [15:0][3:0] length_fresh;   // its length when it matches "chunked" so far, else 8
        logic [15:0]      opening;        // no token boundary before the lane
        logic [15:0][3:0] length_zero;
        logic [15:0]      match_zero;
        logic [15:0][7:1] carried_zero;   // the token completes "chunked" after that many carried bytes
    } token_scan_t;

    // Facts of a beat for the value fields, each before positions 0 to 16
    typedef struct packed {
        logic [15:0][3:0] offset;       // lane minus its line start
        logic [15:0]      kill;         // the line ends in this beat with no colon from the lane on
        logic [15:0]      digit;
        logic [15:0]      hex;
        logic [16:0]      started_fresh;
        logic [16:0]      started_zero;
        logic [16:0]      cl_other_fresh;
        logic [16:0]      cl_other_zero;
        logic [16:0]      cl_ows_zero;
        logic [16:0]      cl_digit_fresh;
        logic [16:0]      cl_digit_zero;
        logic [16:0]      cl_gap_fresh;
        logic [16:0]      cl_gap_zero;
        logic [16:0]      cl_split_fresh;
        logic [16:0]      cl_split_zero;
        logic [16:0]      cl_ows_digit_zero;
        logic [16:0]      hex_run;
        logic [16:0]      te_chunked_fresh;
        logic [16:0]      te_open_fresh;
        logic [16:0][3:0] te_length_fresh;
        logic [16:0]      te_any_zero;
        logic [16:0]      te_separator_zero;
        logic [16:0]      te_open_zero;
        logic [16:0]      te_first_zero;
        logic [16:0][3:0] te_length_zero;
        logic [16:0]      te_match_zero;
        logic [16:0][7:1] te_carried_zero;
        logic [16:0][1:0] line_field;   // field of the first colon of the line before the position
    } value_scan_t;

    // Line-level state at the start of a pass
    typedef struct packed {
        logic        pending;      // phase and count come from the framing decision
        logic [2:0]  tag;          // framing pass that decides them
        logic [2:0]  phase;
        logic [1:0]  sub;          // START prefix, HEADER line position, TRAILER bit 0 line not empty
        logic        framed;       // response, or a Content-Length or Transfer-Encoding line seen
        logic        all_cr;
        logic [2:0]  alive;        // host, transfer-encoding, content-length still match the name
        logic [5:0]  name_length;
        logic        crossed;
        logic [47:0] count;
    } start_t;

    // Value-level state carried from pass to pass in P2
    typedef struct packed {
        logic [6:0] line;
        logic [1:0] field;
        logic       started;
        logic [1:0] cl_state;
        logic [4:0] cl_digits;
        logic       cl_duplicate;
        logic [3:0] te_position;   // 0 between tokens, 1 to 7 matched, 8 other token
        logic       te_last;
        logic [3:0] chunk_digits;
        logic       chunk_in_digits;
        logic       cl_seen;
        logic       cl_bad;        // invalid, duplicated or more than 15 digits
        logic       cl_fifteen;    // a value of exactly 15 digits, compared with 2^48 later
        logic       te_seen;
        logic       te_chunked;
        logic       bodiless;          // the block's status line is 1xx but 101, 204 or 304
        logic       switching;         // the block's status line is 101
        logic [3:0] status_length;     // bytes of the open start line, up to 13
        logic       status_match;      // and they fit a status line
        logic [2:0][3:0] status_code;  // its code digits, index 0 the hundreds
    } detail_t;

    function automatic logic [7:0] lowercase(input logic [7:0] value);
        return (value >= 8'h41 && value <= 8'h5A) ? value + 8'h20 : value;
    endfunction

    // SAVED STATE
    // Bits 16:0 phase, sub, line and block flags, 38:17 by phase and line position, 58:27 name hash,
    // 118:59 digits of the open or last Content-Length value, chunk-size digits or the count, 119 fifteen digits,
    // 121:120 status of the block.
    localparam int HASH_LOW = 27;
    localparam int DIGITS_LOW = 59;

    /* verilator lint_off UNUSEDSIGNAL */

    function automatic logic [STATE_BITS-1:0] pack_state(input start_t line_state, input detail_t detail,
                                                         input logic [59:0] digits);
        logic [STATE_BITS-1:0] saved;
        saved = '0;
        saved[2:0] = line_state.phase;
        saved[4:3] = line_state.sub;
        saved[11:5] = detail.line;
        saved[12] = detail.cl_seen;
        saved[13] = detail.cl_bad;
        saved[14] = detail.te_seen;
        saved[15] = detail.te_chunked;
        saved[16] = line_state.framed;
        saved[119] = detail.cl_fifteen;
        saved[120] = detail.bodiless;
        saved[121] = detail.switching;
        if (line_state.phase == PH_START) begin
            saved[38:22] = {detail.status_code, detail.status_match, detail.status_length};
        end
        if (line_state.phase == PH_HEADER && line_state.sub == LINE_NAME) begin
            saved[26:17] = {line_state.all_cr, line_state.alive, line_state.name_length};
        end else if (line_state.phase == PH_HEADER && line_state.sub == LINE_VALUE) begin
            saved[32:17] = {detail.te_last, detail.te_position, detail.cl_duplicate, detail.cl_digits,
                            detail.cl_state, detail.started, detail.field};
        end else if (line_state.phase == PH_CSIZE) begin
            saved[21:17] = {detail.chunk_in_digits, detail.chunk_digits};
        end
        if (line_state.phase == PH_BODY || line_state.phase == PH_CDATA) begin
            saved[DIGITS_LOW +: 48] = line_state.count;
        end else if (line_state.phase == PH_HEADER || line_state.phase == PH_CSIZE) begin
            saved[DIGITS_LOW +: 60] = digits;
        end
        return saved;
    endfunction

    function automatic start_t saved_start(input logic [STATE_BITS-1:0] saved);
        start_t state;
        state = '0;
        state.phase = saved[2:0];
        state.sub = saved[4:3];
        state.framed = saved[16];
        if (state.phase == PH_HEADER && state.sub == LINE_NAME) begin
            {state.all_cr, state.alive, state.name_length} = saved[26:17];
            state.crossed = 1'b1;
        end
        if (state.phase == PH_BODY || state.phase == PH_CDATA) state.count = saved[DIGITS_LOW +: 48];
        return state;
    endfunction

    function automatic detail_t saved_detail(input logic [STATE_BITS-1:0] saved);
        detail_t detail;
        detail = '0;
        detail.line = saved[11:5];
        detail.cl_seen = saved[12];
        detail.cl_bad = saved[13];
        detail.te_seen = saved[14];
        detail.te_chunked = saved[15];
        detail.cl_fifteen = saved[119];
        detail.bodiless = saved[120];
        detail.switching = saved[121];
        detail.chunk_in_digits = 1'b1;
        if (saved[2:0] == PH_START) begin
            {detail.status_code, detail.status_match, detail.status_length} = saved[38:22];
        end
        if (saved[2:0] == PH_HEADER && saved[4:3] == LINE_VALUE) begin
            {detail.te_last, detail.te_position, detail.cl_duplicate, detail.cl_digits,
             detail.cl_state, detail.started, detail.field} = saved[32:17];
        end else if (saved[2:0] == PH_CSIZE) begin
            {detail.chunk_in_digits, detail.chunk_digits} = saved[21:17];
        end
        return detail;
    endfunction

    /* verilator lint_on UNUSEDSIGNAL */

endpackage
