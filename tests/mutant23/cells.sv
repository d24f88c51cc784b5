// Formal stand-ins of the kit's clock gate and the flow-state register file macro.
module ICGx1_ASAP7_75t_L (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic enable_latched;

    always_latch begin
        if (!CLK) enable_latched = ENA | SE;
    end

    assign GCLK = CLK & enable_latched;

endmodule

(* blackbox *)
module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);
endmodule
