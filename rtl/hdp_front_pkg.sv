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

    // COMPARE WITH 2^48
    localparam logic [1:0] CMP_EQUAL = 2'd0;
    localparam logic [1:0] CMP_LESS  = 2'd1;
    localparam logic [1:0] CMP_MORE  = 2'd2;

    // ITEM KINDS
    localparam logic [1:0] ITEM_HOST = 2'd0;
    localparam logic [1:0] ITEM_CL   = 2'd1;
    localparam logic [1:0] ITEM_TE   = 2'd2;

    // Small counts saturate here; a larger count is taken from the conversion at P5
    localparam logic [6:0] SMALL_MAX = 7'd127;

    localparam int STATE_BITS = 112;

    // Parse state at a lane boundary
    typedef struct packed {
        logic [2:0] phase;
        logic [1:0] sub;          // START prefix, HEADER line position, TRAILER bit 0 line not empty
        logic       response;
        logic [6:0] line;
        logic       cl_seen;
        logic       cl_bad;       // invalid, overflowing or duplicated
        logic       te_seen;
        logic       te_chunked;
        logic [6:0] cl_small;     // last Content-Length, saturated
        logic [5:0] name_length;
        logic [2:0] candidates;   // content-length, transfer-encoding, host
        logic       all_cr;       // every name byte so far is CR
        logic       crossed;
        logic [1:0] field;
        logic       value_started;
        logic [1:0] cl_state;
        logic [4:0] cl_digits;
        logic [1:0] cl_compare;
        logic       cl_duplicate;
        logic [3:0] te_position;  // 0 between tokens, 1 to 7 matched, 8 other token
        logic       te_last;
        logic [3:0] chunk_digits;
        logic       chunk_in_digits;
        logic       chunk_nonzero;
        logic [6:0] digits_small; // value of the digit line so far, saturated
        logic [4:0] body_left;    // 31 when the body outlasts the beat
    } sweep_t;

    // Per-lane results of the S1 parse
    typedef struct packed {
        logic       name;         // kept name byte
        logic [1:0] span;         // name span or name end index
        logic [5:0] position;     // byte position in its name, or the name length at a colon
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
        logic       body;
        logic       give;         // LF of a line that gives a count
    } lane_t;

    function automatic logic [7:0] lowercase(input logic [7:0] value);
        return (value >= 8'h41 && value <= 8'h5A) ? value + 8'h20 : value;
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */

    // Whether the state holds a digit buffer in place of the hash and count
    function automatic logic in_digits(input sweep_t state);
        return (state.phase == PH_CSIZE)
            || (state.phase == PH_HEADER && state.sub == LINE_VALUE && state.field == FIELD_CL);
    endfunction

    // SAVED STATE
    // Bits 29:0 control, 61:30 hash or digits, 111:64 count or digits

    function automatic logic [29:0] pack_control(input sweep_t state);
        logic [12:0] union_bits;
        union_bits = '0;
        if (state.phase == PH_HEADER && state.sub == LINE_NAME) begin
            union_bits = {state.name_length, state.candidates, state.all_cr, 3'b0};
        end else if (state.phase == PH_HEADER && state.sub == LINE_VALUE) begin
            if (state.field == FIELD_CL) begin
                union_bits = {state.field, state.value_started, state.cl_state, state.cl_digits,
                              state.cl_compare, state.cl_duplicate};
            end else if (state.field == FIELD_TE) begin
                union_bits = {state.field, state.value_started, state.te_position, state.te_last, 5'b0};
            end else begin
                union_bits = {state.field, state.value_started, 10'b0};
            end
        end else if (state.phase == PH_CSIZE) begin
            union_bits = {state.chunk_digits, state.chunk_in_digits, 8'b0};
        end
        return {union_bits, state.te_chunked, state.te_seen, state.cl_bad, state.cl_seen,
                state.line, state.response, state.sub, state.phase};
    endfunction

    function automatic sweep_t unpack_state(input logic [STATE_BITS-1:0] saved);
        sweep_t      state;
        logic [12:0] union_bits;
        logic [79:0] digits;
        logic [47:0] count;
        logic [9:0]  low_value;
        state = '0;
        union_bits = saved[29:17];
        count = saved[111:64];
        digits = {saved[111:64], saved[61:30]};
        state.phase = saved[2:0];
        state.sub = saved[4:3];
        state.response = saved[5];
        state.line = saved[12:6];
        state.cl_seen = saved[13];
        state.cl_bad = saved[14];
        state.te_seen = saved[15];
        state.te_chunked = saved[16];
        state.cl_small = (count > 48'd126) ? SMALL_MAX : count[6:0];
        state.body_left = 5'd31;
        if (state.phase == PH_HEADER && state.sub == LINE_NAME) begin
            state.name_length = union_bits[12:7];
            state.candidates = union_bits[6:4];
            state.all_cr = union_bits[3];
            state.crossed = 1'b1;
        end else if (state.phase == PH_HEADER && state.sub == LINE_VALUE) begin
            state.field = union_bits[12:11];
            state.value_started = union_bits[10];
            if (state.field == FIELD_CL) begin
                state.cl_state = union_bits[9:8];
                state.cl_digits = union_bits[7:3];
                state.cl_compare = union_bits[2:1];
                state.cl_duplicate = union_bits[0];
                low_value = 10'(digits[11:8]) * 10'd100 + 10'(digits[7:4]) * 10'd10 + 10'(digits[3:0]);
                state.digits_small = (|digits[79:12] || low_value > 10'd126) ? SMALL_MAX : low_value[6:0];
            end else if (state.field == FIELD_TE) begin
                state.te_position = union_bits[9:6];
                state.te_last = union_bits[5];
            end
        end else if (state.phase == PH_CSIZE) begin
            state.chunk_digits = union_bits[12:9];
            state.chunk_in_digits = union_bits[8];
            state.chunk_nonzero = |digits[47:0];
            state.digits_small = (|digits[47:7]) ? SMALL_MAX : digits[6:0];
        end
        return state;
    endfunction

    /* verilator lint_on UNUSEDSIGNAL */

endpackage
