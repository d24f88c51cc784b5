// Dictionary bank macro behind its own clock gate, with its read data registered at the macro pins.
module hdp_sram_256x64 (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        clock_enable,    // superset of ce, from flip-flops
    input  logic        ce,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    logic [63:0] macro_data;
    logic        read_pending;
    logic        data_clk;
    logic        macro_clk;

    // MACRO CLOCK
    hdp_clock_gate u_macro_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    fakeram_256x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (macro_data)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= ce & ~we;
        end
    end

    // READ DATA REGISTER
    // The macro drives X after a cycle without a read, so only a real read is captured
    hdp_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        rdata <= macro_data;
    end

endmodule
