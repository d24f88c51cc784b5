// Framing decision of a framing pass, four cycles after S1 emitted it, and its table for the saved state.
module hdp_framing
    import hdp_front_pkg::*;
(
    input  logic         clk,
    input  logic         rst,

    // SAMPLE AT P2
    input  logic         sample_valid,
    input  logic [2:0]   sample_tag,
    input  logic         sample_chunk,        // chunk-size line, else header end
    input  logic         sample_te_seen,
    input  logic         sample_te_chunked,
    input  logic         sample_cl_seen,
    input  logic         sample_cl_bad,
    input  logic         sample_cl_fifteen,   // the value has 15 digits, so it is compared with 2^48
    input  logic         sample_bodiless,     // 1xx but 101, 204 or 304 status
    input  logic         sample_switching,    // 101 status
    input  logic [3:0]   sample_chunk_digits,
    input  logic [59:0]  sample_digits,       // decimal Content-Length or hex chunk size

    // DECISION
    output logic         decision_valid,
    output logic [2:0]   decision_tag,
    output logic [2:0]   decision_phase,
    output logic [47:0]  decision_count,
    output logic [4:0]   decision_small,      // count up to 16, saturated
    output logic         opaque_event,

    // TABLE READ AT P5
    input  logic [2:0]   read_tag,
    output logic [2:0]   read_phase,
    output logic [47:0]  read_count,

    // TABLE READ FOR A SEGMENT END IN FLIGHT
    input  logic         issue_valid,         // a framing pass leaves S1 with this tag
    input  logic [2:0]   issue_tag,
    input  logic [2:0]   early_tag,
    output logic         early_done,          // the decision of early_tag is in the table
    output logic [2:0]   early_phase,
    output logic [47:0]  early_count
);

    // These registers run through conflict stalls, so that the decision is ready four cycles after the pass left S1.

    // FIRST STAGE
    logic        first_valid;
    logic [2:0]  first_tag;
    logic        first_chunk;
    logic        first_te_seen;
    logic        first_te_chunked;
    logic        first_cl_seen;
    logic        first_cl_bad;
    logic        first_cl_fifteen;
    logic        first_bodiless;
    logic [3:0]  first_chunk_digits;
    logic [59:0] first_digits;

    always_ff @(posedge clk) begin
        if (rst) begin
            first_valid <= 1'b0;
        end else begin
            first_valid <= sample_valid;
        end
    end

    // The fields of a 1xx, 204 or 304 response are masked here rather than in the phase logic, because B1's metal
    // patch reads first_te_seen and first_cl_seen and must find them 0 for such a header end.
    logic fields_off;

    assign fields_off = sample_bodiless || sample_switching;

    always_ff @(posedge clk) begin
        if (sample_valid) begin
            first_tag <= sample_tag;
            first_chunk <= sample_chunk;
            first_te_seen <= sample_te_seen && !fields_off;
            first_te_chunked <= sample_te_chunked;
            first_cl_seen <= sample_cl_seen && !fields_off;
            first_cl_bad <= sample_cl_bad;
            first_cl_fifteen <= sample_cl_fifteen;
            first_bodiless <= sample_bodiless;
            first_chunk_digits <= sample_chunk_digits;
            first_digits <= sample_digits;
        end
    end

    localparam logic [59:0] LIMIT_DIGITS = 60'h281474976710656;

    logic [2:0]       phase;
    logic [3:0][13:0] group;
    logic [4:0]       first_small;

    always_comb begin
        if (first_chunk) begin
            first_small = (|first_digits[47:4]) ? 5'd16 : 5'(first_digits[3:0]);
        end else begin
            first_small = (|first_digits[59:8] || 7'(first_digits[7:4]) * 7'd10 + 7'(first_digits[3:0]) > 7'd16) ? 5'd16
                  : 5'(7'(first_digits[7:4]) * 7'd10 + 7'(first_digits[3:0]));
        end
        if (first_chunk) begin
            if (first_chunk_digits == '0 || first_chunk_digits > 4'd12) phase = PH_OPAQUE;
            else if (first_digits[47:0] == '0) phase = PH_TRAILER;
            else phase = PH_CDATA;
        end else if (first_te_seen) begin
            phase = first_te_chunked ? PH_CSIZE : PH_OPAQUE;
        end else if (first_cl_seen) begin
            if (first_cl_bad || (first_cl_fifteen && first_digits >= LIMIT_DIGITS)) phase = PH_OPAQUE;
            else if (first_digits == '0) phase = PH_START;
            else phase = PH_BODY;
        end else begin
            phase = first_bodiless ? PH_START : PH_OPAQUE;
        end
        for (int index = 0; index < 3; index++) begin
            group[index] = 14'(first_digits[16*index + 12 +: 4]) * 14'd1000
                         + 14'(first_digits[16*index + 8 +: 4]) * 14'd100
                         + 14'(first_digits[16*index + 4 +: 4]) * 14'd10
                         + 14'(first_digits[16*index +: 4]);
        end
        group[3] = 14'(first_digits[56 +: 4]) * 14'd100 + 14'(first_digits[52 +: 4]) * 14'd10
                 + 14'(first_digits[48 +: 4]);
    end

    // SECOND STAGE
    logic             second_valid;
    logic [2:0]       second_tag;
    logic [2:0]       second_phase;
    logic             second_hex;
    logic [47:0]      second_hex_value;
    logic [3:0][13:0] second_group;
    logic [4:0]       second_small;

    always_ff @(posedge clk) begin
        if (rst) begin
            second_valid <= 1'b0;
        end else begin
            second_valid <= first_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (first_valid) begin
            second_tag <= first_tag;
            second_phase <= phase;
            second_hex <= first_chunk;
            second_hex_value <= first_digits[47:0];
            second_group <= group;
            second_small <= first_small;
        end
    end

    // THIRD STAGE
    localparam logic [47:0] SCALE_4 = 48'd10000;
    localparam logic [47:0] SCALE_8 = 48'd100000000;
    localparam logic [47:0] SCALE_12 = 48'd1000000000000;

    always_comb begin
        decision_valid = second_valid;
        decision_tag = second_tag;
        decision_phase = second_phase;
        decision_small = second_small;
        if (second_hex) begin
            decision_count = second_hex_value;
        end else begin
            decision_count = 48'(second_group[3]) * SCALE_12 + 48'(second_group[2]) * SCALE_8
                           + 48'(second_group[1]) * SCALE_4 + 48'(second_group[0]);
        end
        opaque_event = second_valid && second_phase == PH_OPAQUE;
    end

    // TABLE
    logic [7:0][2:0]  table_phase;
    logic [7:0][47:0] table_count;

    always_ff @(posedge clk) begin
        if (decision_valid) begin
            table_phase[decision_tag] <= decision_phase;
            table_count[decision_tag] <= decision_count;
        end
    end

    assign read_phase = table_phase[read_tag];
    assign read_count = table_count[read_tag];

    // DECIDED TAGS
    // A tag is cleared as its pass leaves S1, not at the P2 sample, because S0 can take that pass's end state
    // while it is in P2.
    logic [7:0] decided;

    always_ff @(posedge clk) begin
        if (rst) begin
            decided <= '0;
        end else begin
            if (issue_valid) decided[issue_tag] <= 1'b0;
            if (decision_valid) decided[decision_tag] <= 1'b1;
        end
    end

    assign early_done = decided[early_tag];
    assign early_phase = table_phase[early_tag];
    assign early_count = table_count[early_tag];

endmodule
