// Record build, record FIFO and the record stream master.
module hdp_record #(
    parameter int SLOTS = 1
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    // PASS LEAVING P5
    input  logic                  advance,
    input  logic [6:0]            pass_flow,
    input  logic [SLOTS-1:0]      name_valid,
    input  logic [SLOTS-1:0][5:0] name_length,
    input  logic [SLOTS-1:0][6:0] name_line,

    // LOOKUP RESULTS AT P10
    input  logic [SLOTS-1:0][1:0] result_status,
    input  logic [SLOTS-1:0][9:0] result_handler,

    // RECORD STREAM
    output logic [63:0]           m_rec_tdata,
    output logic [7:0]            m_rec_tkeep,
    output logic                  m_rec_tvalid,
    input  logic                  m_rec_tready,
    output logic [6:0]            record_room,

    // COUNTER EVENTS
    output logic [1:0]            count_records,
    output logic [1:0]            count_hits,
    output logic [1:0]            count_misses,
    output logic [1:0]            count_tag_hits,
    output logic [1:0]            count_long
);

    localparam int TRANSFERS = (SLOTS + 1) / 2;   // record transfers of one pass
    localparam int BANKS     = TRANSFERS;
    localparam int DEPTH     = 32 / BANKS;
    localparam int ROW_BITS  = $clog2(DEPTH);
    localparam int BANK_BITS = (BANKS > 1) ? $clog2(BANKS) : 1;

    localparam logic [2:0] STATUS_TAG_HIT = 3'd2;
    localparam logic [2:0] STATUS_LONG    = 3'd3;
    localparam logic [2:0] STATUS_EMPTY   = 3'd4;

    // PASS PIPELINE P6 TO P10
    localparam int STAGES = 5;

    typedef struct packed {
        logic [6:0]            flow;
        logic [SLOTS-1:0]      names;
        logic [SLOTS-1:0][5:0] length;
        logic [SLOTS-1:0][6:0] line;
    } pass_t;

    logic [STAGES-1:0]        stage_valid;
    pass_t [STAGES-1:0]       stage_pass;
    pass_t                    pass_in;
    logic                     p11_valid;

    assign pass_in = '{flow: pass_flow, names: name_valid, length: name_length, line: name_line};

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= '0;
            p11_valid   <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[STAGES-2:0], advance};
            p11_valid   <= stage_valid[STAGES-1];
        end
    end

    for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
        logic  stage_clk;
        logic  load;
        pass_t source;
        pass_t word;

        if (stage == 0) begin : gen_first
            assign load   = advance;
            assign source = pass_in;
        end else begin : gen_next
            assign load   = stage_valid[stage-1];
            assign source = stage_pass[stage-1];
        end

        hdp_clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            word <= source;
        end

        assign stage_pass[stage] = word;
    end

    // RECORD BUILD AT P10
    logic [SLOTS-1:0][31:0] record;
    logic [SLOTS-1:0][2:0]  status;
    logic                   build_valid;
    logic [6:0]             build_flow;

    assign build_valid = stage_valid[STAGES-1];
    assign build_flow  = stage_pass[STAGES-1].flow;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_build
        logic [5:0] length;
        logic [9:0] handler;
        logic [4:0] length_field;

        assign length = stage_pass[STAGES-1].length[slot];

        always_comb begin
            if (length == 6'd0) begin
                status[slot] = STATUS_EMPTY;
            end else if (length > 6'd32) begin
                status[slot] = STATUS_LONG;
            end else begin
                status[slot] = {1'b0, result_status[slot]};
            end
        end

        assign handler      = ((status[slot] == 3'd0) || (status[slot] == STATUS_TAG_HIT)) ? result_handler[slot] : 10'd0;
        assign length_field = (length == 6'd0) ? 5'd0 : ((length > 6'd32) ? 5'd31 : 5'(length - 6'd1));
        assign record[slot] = {build_flow, stage_pass[STAGES-1].line[slot], status[slot], handler, length_field};
    end

    // COUNTER EVENTS
    always_comb begin
        count_records  = 2'd0;
        count_hits     = 2'd0;
        count_misses   = 2'd0;
        count_tag_hits = 2'd0;
        count_long     = 2'd0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (build_valid && stage_pass[STAGES-1].names[slot]) begin
                count_records  = count_records + 2'd1;
                count_hits     = count_hits + 2'(status[slot] == 3'd0);
                count_misses   = count_misses + 2'(status[slot] == 3'd1);
                count_tag_hits = count_tag_hits + 2'(status[slot] == STATUS_TAG_HIT);
                count_long     = count_long + 2'(status[slot] == STATUS_LONG);
            end
        end
    end

    // TRANSFERS
    // Names are packed from slot 0, so transfer k holds records 2k and 2k+1
    logic [TRANSFERS-1:0]       transfer_valid;
    logic [TRANSFERS-1:0][64:0] transfer_word;   // bit 64 set when both halves hold a record
    logic [1:0]                 write_count;

    for (genvar transfer = 0; transfer < TRANSFERS; transfer++) begin : gen_transfer
        logic        second;
        logic [31:0] high;

        if (2*transfer + 1 < SLOTS) begin : gen_pair
            assign second = stage_pass[STAGES-1].names[2*transfer+1];
            assign high   = record[2*transfer+1];
        end else begin : gen_single
            assign second = 1'b0;
            assign high   = 32'd0;
        end

        assign transfer_valid[transfer] = build_valid & stage_pass[STAGES-1].names[2*transfer];
        assign transfer_word[transfer]  = {second, (second ? high : 32'd0), record[2*transfer]};
    end

    always_comb begin
        write_count = 2'd0;
        for (int transfer = 0; transfer < TRANSFERS; transfer++) begin
            write_count = write_count + 2'(transfer_valid[transfer]);
        end
    end

    // FIFO STORAGE
    // Entries are written at the end of P10 and may enter the output register at the end of P11, or already at the
    // end of P10 where a pass can make two transfers (OUTPUT LOAD below).
    // They count as held from the end of P11, the point at which the room check stops counting their pass.
    logic [BANK_BITS-1:0] write_bank;
    logic [ROW_BITS-1:0]  write_row;
    logic [BANK_BITS-1:0] read_bank;
    logic [ROW_BITS-1:0]  read_row;
    logic [BANKS-1:0][DEPTH-1:0][64:0] storage;
    logic [5:0]           available;
    logic [5:0]           held;
    logic [1:0]           written;
    logic                 load;
    logic                 pop;

    for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
        logic [2:0]           distance;
        logic [BANK_BITS-1:0] offset;
        logic                 wraps;
        logic [64:0]          bank_word;
        logic                 bank_write;
        logic [ROW_BITS-1:0]  target_row;

        // Transfer k goes to bank (write_bank + k) mod BANKS, on the next row past the last bank
        assign distance = 3'(bank + BANKS) - 3'(write_bank);
        assign offset   = (distance >= 3'(BANKS)) ? BANK_BITS'(distance - 3'(BANKS)) : BANK_BITS'(distance);
        assign wraps    = 3'(write_bank) + 3'(offset) >= 3'(BANKS);

        always_comb begin
            bank_word  = transfer_word[0];
            bank_write = 1'b0;
            for (int transfer = 0; transfer < TRANSFERS; transfer++) begin
                if (offset == BANK_BITS'(transfer)) begin
                    bank_word  = transfer_word[transfer];
                    bank_write = transfer_valid[transfer];
                end
            end
        end

        assign target_row = wraps ? write_row + 1'b1 : write_row;

        for (genvar row = 0; row < DEPTH; row++) begin : gen_row
            logic        row_clk;
            logic        row_write;
            logic [64:0] entry;

            assign row_write = bank_write & (target_row == ROW_BITS'(row));

            hdp_clock_gate u_gate (
                .clk         (clk),
                .enable      (row_write),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            always_ff @(posedge row_clk) begin
                entry <= bank_word;
            end

            assign storage[bank][row] = entry;
        end
    end

    // POINTERS AND COUNTS
    logic [2:0] write_next;
    logic [5:0] available_more;
    logic [5:0] held_more;

    // The sums are formed ahead of the late ready input, which then only selects
    assign write_next     = 3'(write_bank) + 3'(write_count);
    assign available_more = available + 6'(write_count);
    assign held_more      = held + 6'(written);
    assign pop        = m_rec_tvalid & m_rec_tready;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_bank   <= '0;
            write_row    <= '0;
            read_bank    <= '0;
            read_row     <= '0;
            available    <= 6'd0;
            held         <= 6'd0;
            written      <= 2'd0;
            m_rec_tvalid <= 1'b0;
        end else begin
            if (write_next >= 3'(BANKS)) begin
                write_bank <= BANK_BITS'(write_next - 3'(BANKS));
                write_row  <= write_row + 1'b1;
            end else begin
                write_bank <= BANK_BITS'(write_next);
            end
            if (load) begin
                if (read_bank == BANK_BITS'(BANKS - 1)) begin
                    read_bank <= '0;
                    read_row  <= read_row + 1'b1;
                end else begin
                    read_bank <= read_bank + 1'b1;
                end
            end
            available <= load ? available_more - 6'd1 : available_more;
            written   <= write_count;
            held      <= pop ? held_more - 6'd1 : held_more;
            if (load) begin
                m_rec_tvalid <= 1'b1;
            end else if (pop) begin
                m_rec_tvalid <= 1'b0;
            end
        end
    end

    // OUTPUT REGISTER
    logic        out_clk;
    logic [64:0] head;

    always_comb begin
        head = storage[0][read_row];
        for (int bank = 1; bank < BANKS; bank++) begin
            if (read_bank == BANK_BITS'(bank)) begin
                head = storage[bank][read_row];
            end
        end
    end

    // OUTPUT LOAD
    logic [64:0] out_word;

    if (TRANSFERS > 1) begin : gen_bypass
        // A pass's first transfer goes straight into the output register when no entry waits ahead of it, so that
        // its second is valid by cycle 12. Its FIFO row is written all the same and skipped on read.
        assign load     = ((available != 6'd0) | transfer_valid[0]) & (~m_rec_tvalid | m_rec_tready);
        assign out_word = (available != 6'd0) ? head : transfer_word[0];
    end else begin : gen_queued
        assign load     = (available != 6'd0) & (~m_rec_tvalid | m_rec_tready);
        assign out_word = head;
    end

    hdp_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
        m_rec_tdata <= out_word[63:0];
        m_rec_tkeep <= out_word[64] ? 8'hFF : 8'h0F;
    end

    // ROOM
    // Free transfers less the worst case of every pass in P6 to P11, floored at zero
    localparam int CAPACITY = BANKS * DEPTH;

    logic [2:0] in_flight;
    logic [6:0] used;

    always_comb begin
        in_flight = 3'(p11_valid);
        for (int stage = 0; stage < STAGES; stage++) begin
            in_flight = in_flight + 3'(stage_valid[stage]);
        end
    end

    assign used = 7'(held) + 7'(in_flight) * 7'(TRANSFERS);
    assign record_room = (used >= 7'(CAPACITY)) ? 7'd0 : 7'(CAPACITY) - used;

endmodule
