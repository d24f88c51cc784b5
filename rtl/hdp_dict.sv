// Dictionary of eight 256x64 banks with the clearing sequence after reset.
module hdp_dict (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic [7:0]       bank_request,    // superset of bank_ce, from registers
    input  logic [7:0]       bank_ce,
    input  logic [7:0]       bank_we,
    input  logic [7:0][7:0]  bank_addr,
    input  logic [63:0]      bank_wdata,
    output logic [7:0][63:0] bank_rdata,
    output logic             init_done
);

    // INIT
    logic [7:0] init_row;

    always_ff @(posedge clk) begin
        if (rst) begin
            init_row  <= 8'd0;
            init_done <= 1'b0;
        end else if (!init_done) begin
            init_row <= init_row + 8'd1;
            if (init_row == 8'd255) begin
                init_done <= 1'b1;
            end
        end
    end

    // BANKS
    for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
        logic        clock_enable;
        logic        ce;
        logic        we;
        logic [7:0]  addr;
        logic [63:0] wdata;
        logic        descriptor_row;
        logic        clearing;

        // Each bank keeps its own copy of the init flag to keep its fan-out local
        always_ff @(posedge clk) begin
            if (rst) begin
                clearing <= 1'b1;
            end else if (init_row == 8'd255) begin
                clearing <= 1'b0;
            end
        end

        // Row 255 of banks 0 to 2 holds a descriptor, enabled after reset
        assign descriptor_row = (bank < 3) && (init_row == 8'd255);

        assign clock_enable = clearing | bank_request[bank];

        assign ce    = clearing | bank_ce[bank];
        assign we    = clearing | bank_we[bank];
        assign addr  = clearing ? init_row : bank_addr[bank];
        assign wdata = clearing ? {63'd0, descriptor_row} : bank_wdata;

        hdp_sram_256x64 u_bank (
            .clk          (clk),
            .rst          (rst),
            .scan_en      (scan_en),
            .clock_enable (clock_enable),
            .ce           (ce),
            .we           (we),
            .addr         (addr),
            .wdata        (wdata),
            .rdata        (bank_rdata[bank])
        );
    end

endmodule
