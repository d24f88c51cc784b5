// Reset synchronizer: asserts two edges after the pin falls, held off in scan mode.
module hdp_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst
);

    logic stage1;
    logic stage2;

    // No ASAP7 scan flop has an asynchronous reset, so the pin is sampled like data
    always_ff @(posedge clk) begin
        stage1 <= ~rst_n;
        stage2 <= stage1;
    end

    assign rst = stage2 & ~scan_mode;

endmodule
