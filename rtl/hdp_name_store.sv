// Name store of four 256x128 macros and the exact byte compare of each lookup.
module hdp_name_store #(
    parameter int SLOTS = 1
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    scan_en,

    // ROUND
    input  logic [SLOTS-1:0]        lookup_grant,
    input  logic [SLOTS-1:0][31:0]  name_hash,
    input  logic [SLOTS-1:0][5:0]   name_length,
    input  logic [SLOTS-1:0][255:0] name_bytes,

    // READ, TWO CYCLES AFTER THE ROUND
    input  logic [SLOTS-1:0]        store_read,
    input  logic [SLOTS-1:0][7:0]   store_row,

    // LOADER WRITE, TWO CYCLES AFTER ITS ROUND
    input  logic                    loader_write,
    input  logic [3:0]              loader_macros,
    input  logic [1:0]              loader_base,
    input  logic [7:0]              loader_row,
    input  logic [255:0]            loader_bytes,

    // COMPARE, FOUR CYCLES AFTER THE ROUND
    output logic [SLOTS-1:0]        name_equal
);

    logic [3:0][127:0]      macro_rdata;
    logic [SLOTS-1:0][1:0]  macro_b;
    logic [SLOTS-1:0]       long_b;
    logic [SLOTS-1:0][3:0]  reserve_a;    // macros the lookup in P6 reserved in its round

    // SLOT PIPELINE
    // Registers load only for a served slot, as in the lookup pipeline
    for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
        logic         valid_a;
        logic         valid_b;
        logic         valid_c;
        logic         clk_a;
        logic         clk_b;
        logic         clk_c;
        logic         clk_d;
        logic [1:0]   macro_a;
        logic         long_a;
        logic [5:0]   length_a;
        logic [255:0] bytes_a;
        logic [1:0]   macro_slot_b;
        logic         long_slot_b;
        logic [5:0]   length_b;
        logic [255:0] bytes_b;
        logic [1:0]   macro_c;
        logic [5:0]   length_c;
        logic [255:0] bytes_c;
        logic [1:0]   macro_d;
        logic [5:0]   length_d;
        logic [255:0] bytes_d;
        logic [127:0] low_word;
        logic [127:0] high_word;
        logic [31:0]  byte_equal;

        always_ff @(posedge clk) begin
            if (rst) begin
                valid_a <= 1'b0;
                valid_b <= 1'b0;
                valid_c <= 1'b0;
            end else begin
                valid_a <= lookup_grant[slot];
                valid_b <= valid_a;
                valid_c <= valid_b;
            end
        end

        hdp_clock_gate u_gate_a (
            .clk         (clk),
            .enable      (lookup_grant[slot]),
            .test_enable (scan_en),
            .gated_clk   (clk_a)
        );

        always_ff @(posedge clk_a) begin
            macro_a  <= name_hash[slot][1:0];
            long_a   <= name_length[slot] > 6'd16;
            length_a <= name_length[slot];
            bytes_a  <= name_bytes[slot];
        end

        assign reserve_a[slot] = valid_a ? ((4'd1 << macro_a) | (long_a ? (4'd1 << (macro_a + 2'd1)) : 4'd0)) : 4'd0;

        hdp_clock_gate u_gate_b (
            .clk         (clk),
            .enable      (valid_a),
            .test_enable (scan_en),
            .gated_clk   (clk_b)
        );

        always_ff @(posedge clk_b) begin
            macro_slot_b <= macro_a;
            long_slot_b  <= long_a;
            length_b     <= length_a;
            bytes_b      <= bytes_a;
        end

        assign macro_b[slot] = macro_slot_b;
        assign long_b[slot]  = long_slot_b;

        hdp_clock_gate u_gate_c (
            .clk         (clk),
            .enable      (valid_b),
            .test_enable (scan_en),
            .gated_clk   (clk_c)
        );

        always_ff @(posedge clk_c) begin
            macro_c  <= macro_slot_b;
            length_c <= length_b;
            bytes_c  <= bytes_b;
        end

        hdp_clock_gate u_gate_d (
            .clk         (clk),
            .enable      (valid_c),
            .test_enable (scan_en),
            .gated_clk   (clk_d)
        );

        always_ff @(posedge clk_d) begin
            macro_d  <= macro_c;
            length_d <= length_c;
            bytes_d  <= bytes_c;
        end

        // BYTE COMPARE
        // Bytes 16 to 31 sit in the next macro, and bytes past the name's end are not compared
        assign low_word  = macro_rdata[macro_d];
        assign high_word = macro_rdata[macro_d + 2'd1];

        for (genvar index = 0; index < 32; index++) begin : gen_byte
            logic [7:0] stored;

            if (index < 16) begin : gen_low
                assign stored = low_word[8*index +: 8];
            end else begin : gen_high
                assign stored = high_word[8*(index-16) +: 8];
            end

            assign byte_equal[index] = (stored == bytes_d[8*index +: 8]) | (6'(index) >= length_d);
        end

        assign name_equal[slot] = &byte_equal;
    end

    // MACRO CLOCK ENABLES
    // The chip enable is the tag compare at P7, too late for a gate's enable, so each macro is clocked in the
    // read cycle of every lookup that reserved it, hit or not. Reset sets the reservation, to clock the macros
    // during and right after reset.
    logic [3:0] reserve_next;
    logic [3:0] reserved;

    always_comb begin
        reserve_next = 4'd0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            reserve_next = reserve_next | reserve_a[slot];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            reserved <= 4'hF;
        end else begin
            reserved <= reserve_next;
        end
    end

    // MACROS
    for (genvar macro = 0; macro < 4; macro++) begin : gen_macro
        logic         clock_enable;
        logic         ce;
        logic         we;
        logic [7:0]   addr;
        logic [127:0] wdata;

        always_comb begin
            ce   = loader_write & loader_macros[macro];
            addr = ce ? loader_row : 8'd0;
            for (int slot = 0; slot < SLOTS; slot++) begin
                if (store_read[slot] && ((macro_b[slot] == 2'(macro)) || (long_b[slot] && (macro_b[slot] + 2'd1 == 2'(macro))))) begin
                    ce   = 1'b1;
                    addr = addr | store_row[slot];
                end
            end
        end

        assign clock_enable = reserved[macro] | (loader_write & loader_macros[macro]);

        assign we    = loader_write & loader_macros[macro];
        assign wdata = (loader_base == 2'(macro)) ? loader_bytes[127:0] : loader_bytes[255:128];

        hdp_sram_256x128 u_store (
            .clk          (clk),
            .rst          (rst),
            .scan_en      (scan_en),
            .clock_enable (clock_enable),
            .ce           (ce),
            .we           (we),
            .addr         (addr),
            .wdata        (wdata),
            .rdata        (macro_rdata[macro])
        );
    end

    logic unused_hash;
    assign unused_hash = ^name_hash;

endmodule
