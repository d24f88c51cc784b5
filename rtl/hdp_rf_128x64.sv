// Wrapper of the 128x64 two-port register file macro, its write clock behind a clock gate.
module hdp_rf_128x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_clock_enable,    // superset of write_enable, from flip-flops
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask
);

    logic write_clk;

    // WRITE CLOCK
    // The read clock stays free, since a row is read in nearly every cycle
    hdp_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

endmodule
