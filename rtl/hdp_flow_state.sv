// Saved parse state of 128 flows: register file rows, flip-flop extension, clear marks and init.
module hdp_flow_state
    import hdp_front_pkg::*;
(
    input  logic                        clk,
    input  logic                        rst,
    input  logic                        scan_en,

    // READ FOR THE BEAT IN S0
    input  logic [6:0]                  read_flow_next,    // flow of the beat that would enter S0 at this edge
    input  logic                        s0_enter,          // a beat enters S0 at this edge
    input  logic                        s0_valid,
    input  logic [6:0]                  s0_flow,
    input  logic                        s0_reads,          // S0 beat reads the saved state
    input  logic                        consume,           // S0 beat starts its segment in S1 at this edge
    output logic [STATE_BITS-1:0]       saved_state,
    output logic                        clear_mark,

    // WRITE AT P5
    input  logic                        write_enable,
    input  logic [6:0]                  write_flow,
    input  logic [STATE_BITS-1:0]       write_state,

    // FLOW CLEAR
    input  logic                        clear_valid,
    input  logic [6:0]                  clear_flow,

    // PASSES OF SEGMENT-ENDING BEATS IN S1 TO P6
    input  logic [5:0]                  holder_valid,
    input  logic [5:0][6:0]             holder_flow,
    output logic                        state_wait,

    output logic                        flow_init_done
);

    localparam int EXTENSION_BITS = STATE_BITS - 64;

    logic [63:0] row_data_in;
    logic [63:0] row_data_out;

    assign row_data_in = write_state[63:0];

    // INIT
    logic       init_busy;
    logic [6:0] init_row;

    always_ff @(posedge clk) begin
        if (rst) begin
            init_busy <= 1'b1;
            init_row <= '0;
        end else if (init_busy) begin
            init_row <= init_row + 7'd1;
            if (init_row == 7'd127) init_busy <= 1'b0;
        end
    end

    assign flow_init_done = !init_busy;

    // REGISTER FILE
    logic       row_write;
    logic [6:0] row_address;

    assign row_write = init_busy || write_enable;
    assign row_address = init_busy ? init_row : write_flow;

    hdp_rf_128x64 u_rows (
        .clk           (clk),
        .read_enable   (!init_busy),
        .read_address  (read_flow_next),
        .read_data     (row_data_out),
        .write_enable  (row_write),
        .write_address (row_address),
        .write_data    (init_busy ? 64'b0 : row_data_in),
        .write_mask    ({64{1'b1}})
    );

    // EXTENSION
    // The flip-flop rows are written one cycle after the register file, from registers, so that the row select
    // and the init state do not reach 128 clock gates in the same cycle. A reading beat waits while the writing
    // pass is in P6, so it never sees the old row.
    logic [127:0][EXTENSION_BITS-1:0] extension;
    logic [EXTENSION_BITS-1:0]        extension_data;
    logic [127:0]                     extension_write;

    always_ff @(posedge clk) begin
        if (rst) begin
            extension_write <= '0;
        end else begin
            for (int row = 0; row < 128; row++) extension_write[row] <= row_write && row_address == 7'(row);
        end
    end

    always_ff @(posedge clk) begin
        if (row_write) extension_data <= init_busy ? '0 : write_state[STATE_BITS-1:64];
    end

    for (genvar row = 0; row < 128; row++) begin : g_row
        logic                      row_clk;
        logic [EXTENSION_BITS-1:0] row_data;
        hdp_clock_gate u_gate (
            .clk         (clk),
            .enable      (extension_write[row]),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );
        always_ff @(posedge row_clk) begin
            row_data <= extension_data;
        end
        assign extension[row] = row_data;
    end

    // S0 ROW COPY
    // The row is read for the beat that may enter S0, and kept for it from then on, with every later write of
    // its flow forwarded, because the read port has moved on to the next beat.
    logic        s0_first;
    logic        entry_written;
    logic [63:0] entry_data;
    logic [63:0] s0_row;
    logic [63:0] s0_kept;

    always_ff @(posedge clk) begin
        if (rst) begin
            s0_first <= 1'b0;
        end else begin
            s0_first <= s0_enter;
        end
    end

    always_ff @(posedge clk) begin
        entry_written <= row_write && row_address == read_flow_next;
        entry_data <= init_busy ? 64'b0 : row_data_in;
    end

    assign s0_row = !s0_first ? s0_kept : entry_written ? entry_data : row_data_out;

    always_ff @(posedge clk) begin
        if (s0_valid) s0_kept <= (row_write && row_address == s0_flow) ? row_data_in : s0_row;
    end

    assign saved_state[STATE_BITS-1:64] = extension[s0_flow];
    assign saved_state[63:0] = s0_row;

    // CLEAR MARKS
    logic [127:0] marks;

    // A mark is removed one cycle after its segment started; until then it reads as removed. A clear of the same
    // flow in between stays.
    logic       consumed;
    logic [6:0] consumed_flow;

    always_ff @(posedge clk) begin
        if (rst) begin
            consumed <= 1'b0;
            consumed_flow <= '0;
        end else begin
            consumed <= consume && !(clear_valid && clear_flow == s0_flow);
            consumed_flow <= s0_flow;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            marks <= '0;
        end else begin
            if (consumed) marks[consumed_flow] <= 1'b0;
            if (clear_valid) marks[clear_flow] <= 1'b1;
        end
    end

    assign clear_mark = marks[s0_flow] && !(consumed && consumed_flow == s0_flow);

    // FLOW-STATE WAIT
    always_comb begin
        state_wait = 1'b0;
        for (int stage = 0; stage < 6; stage++) begin
            if (holder_valid[stage] && holder_flow[stage] == s0_flow) state_wait = s0_reads;
        end
    end

endmodule
