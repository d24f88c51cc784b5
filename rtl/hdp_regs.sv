// Register port, clock-domain bridge, core registers, counters and the dictionary loader.
module hdp_regs #(
    parameter int SLOTS = 1
) (
    // REGISTER PORT
    input  logic              reg_clk,
    input  logic              reg_rst,
    input  logic              reg_req,
    input  logic              reg_we,
    input  logic [15:0]       reg_addr,
    input  logic [31:0]       reg_wdata,
    output logic              reg_ack,
    output logic              reg_err,
    output logic [31:0]       reg_rdata,

    // CORE DOMAIN
    input  logic              clk,
    input  logic              rst,
    input  logic              scan_en,
    input  logic              core_ready,       // flow states and dictionary initialized

    // FLOW CLEAR
    output logic              clear_valid,
    output logic [6:0]        clear_flow,

    // COUNTER EVENTS
    input  logic              count_beat,
    input  logic [1:0]        count_records,
    input  logic [1:0]        count_hits,
    input  logic [1:0]        count_misses,
    input  logic [1:0]        count_tag_hits,
    input  logic [1:0]        count_long,
    input  logic [3:0]        count_malformed,
    input  logic              count_conflict_stall,
    input  logic              count_pass_stall,
    input  logic              count_wait_stall,
    input  logic              count_output_stall,
    input  logic              count_protocol_error,
    input  logic [1:0]        count_opaque,

    // LOADER ACCESS
    output logic              loader_req,
    output logic              loader_bank_use,
    output logic [2:0]        loader_bank,
    output logic [7:0]        loader_row,
    output logic              loader_we,
    output logic [63:0]       loader_wdata,
    output logic [3:0]        loader_macros,
    input  logic              loader_grant,
    input  logic [7:0][63:0]  bank_rdata,

    // LOADER NAME-STORE WRITE
    output logic              store_write,
    output logic [3:0]        store_macros,
    output logic [1:0]        store_base,
    output logic [7:0]        store_row,
    output logic [255:0]      store_bytes
);

    localparam logic [31:0] ID_VALUE = 32'h4844_5001;

    // REGISTER DOMAIN

    typedef enum logic [1:0] {
        PORT_IDLE,
        PORT_BRIDGE,
        PORT_DONE
    } port_state_t;

    port_state_t port_state;
    logic        ready;              // core out of reset and initialized, registered for the crossing
    logic        bridge_req;         // request level into the core domain
    logic        bridge_we;
    logic [15:0] bridge_addr;
    logic [31:0] bridge_wdata;
    logic        bridge_ack;         // acknowledge level from the core domain
    logic [31:0] bridge_rdata;
    logic        bridge_err;
    logic        ack_synced;
    logic        ready_synced;
    logic        local_access;
    logic [31:0] local_rdata;
    logic        local_err;
    logic        bridge_start;

    // The handshake synchronizers have no reset, so each side sees the other's true level
    // as soon as its own reset ends
    hdp_sync u_ack_sync (
        .clk      (reg_clk),
        .rst      (1'b0),
        .data_in  (bridge_ack),
        .data_out (ack_synced)
    );

    hdp_sync u_ready_sync (
        .clk      (reg_clk),
        .rst      (reg_rst),
        .data_in  (ready),
        .data_out (ready_synced)
    );

    // REVISION FIELD
    logic [3:0] revision;

    hdp_revision #(
        .VALUE (4'd0)
    ) u_revision (
        .revision (revision)
    );

    assign local_access = reg_addr < 16'h0010;
    assign bridge_start = (port_state == PORT_IDLE) & reg_req & ~local_access & ~ack_synced;

    always_comb begin
        local_rdata = 32'd0;
        local_err   = 1'b0;
        case (reg_addr)
            16'h0000: local_rdata = ID_VALUE;
            16'h0004: local_rdata = {24'd0, revision, 2'd0, 2'(SLOTS)};
            16'h0008: local_rdata = {31'd0, ready_synced};
            default:  local_err   = 1'b1;
        endcase
    end

    always_ff @(posedge reg_clk) begin
        if (reg_rst) begin
            port_state <= PORT_IDLE;
            bridge_req <= 1'b0;
            reg_ack    <= 1'b0;
            reg_err    <= 1'b0;
            reg_rdata  <= 32'd0;
        end else begin
            case (port_state)
                PORT_IDLE: begin
                    if (reg_req && local_access) begin
                        reg_ack    <= 1'b1;
                        reg_err    <= local_err;
                        reg_rdata  <= reg_we ? 32'd0 : local_rdata;
                        port_state <= PORT_DONE;
                    end else if (bridge_start) begin
                        bridge_req <= 1'b1;
                        port_state <= PORT_BRIDGE;
                    end
                end
                PORT_BRIDGE: begin
                    if (ack_synced) begin
                        bridge_req <= 1'b0;
                        reg_ack    <= 1'b1;
                        reg_err    <= bridge_err;
                        reg_rdata  <= bridge_rdata;
                        port_state <= PORT_DONE;
                    end
                end
                default: begin
                    if (!reg_req) begin
                        reg_ack    <= 1'b0;
                        port_state <= PORT_IDLE;
                    end
                end
            endcase
        end
    end

    // The command is loaded as the request rises and has no reset. A register reset drops the request while the
    // core may still sample it for a few cycles, so the command stays as it was until the next request.
    always_ff @(posedge reg_clk) begin
        if (!reg_rst && bridge_start) begin
            bridge_we    <= reg_we;
            bridge_addr  <= reg_addr;
            bridge_wdata <= reg_wdata;
        end
    end

    // CORE DOMAIN

    typedef enum logic [2:0] {
        CORE_START,
        CORE_CAUGHT,
        CORE_IDLE,
        CORE_LOADER,
        CORE_DROPPED,
        CORE_ACK
    } core_state_t;

    core_state_t core_state;
    logic        req_synced;
    logic        access;
    logic        write_access;
    logic        loader_start;
    logic        loader_done;
    logic [31:0] read_value;
    logic        mapped;

    hdp_sync u_req_sync (
        .clk      (clk),
        .rst      (1'b0),
        .data_in  (bridge_req),
        .data_out (req_synced)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
        end else begin
            ready <= core_ready;
        end
    end

    assign access       = (core_state == CORE_IDLE) & req_synced & ready;
    assign write_access = access & bridge_we;

    // LOADER REGISTERS
    logic [7:0][31:0] name_word;
    logic [31:0]      load_hash;
    logic [22:0]      load_info;
    logic [1:0]       load_result;
    logic [2:0]       descriptor_enable;

    for (genvar word = 0; word < 8; word++) begin : gen_name
        logic        name_clk;
        logic        name_load;
        logic [31:0] value;

        assign name_load = rst | (write_access & (bridge_addr == 16'(16'h0010 + 4*word)));

        hdp_clock_gate u_gate (
            .clk         (clk),
            .enable      (name_load),
            .test_enable (scan_en),
            .gated_clk   (name_clk)
        );

        always_ff @(posedge name_clk) begin
            if (rst) begin
                value <= 32'd0;
            end else begin
                value <= bridge_wdata;
            end
        end

        assign name_word[word] = value;
    end

    logic command_clk;
    logic command_load;

    assign command_load = rst | (write_access & ((bridge_addr == 16'h0030) | (bridge_addr == 16'h0034)));

    hdp_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (command_load),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
        if (rst) begin
            load_hash <= 32'd0;
            load_info <= 23'd0;
        end else if (bridge_addr == 16'h0030) begin
            load_hash <= bridge_wdata;
        end else begin
            load_info <= bridge_wdata[22:0];
        end
    end

    // REGISTER MAP
    logic [13:0][31:0] counter;
    logic [31:0]       counter_value;

    always_comb begin
        counter_value = 32'd0;
        for (int index = 0; index < 14; index++) begin
            if (bridge_addr[5:2] == 4'(index)) begin
                counter_value = counter[index];
            end
        end
    end

    always_comb begin
        read_value = 32'd0;
        mapped     = 1'b1;
        case (bridge_addr)
            16'h0010, 16'h0014, 16'h0018, 16'h001C,
            16'h0020, 16'h0024, 16'h0028, 16'h002C: read_value = name_word[bridge_addr[4:2] ^ 3'd4];
            16'h0030: read_value = load_hash;
            16'h0034: read_value = {9'd0, load_info};
            16'h0038: read_value = 32'd0;
            16'h003C: read_value = {30'd0, load_result};
            16'h0040: read_value = {31'd0, descriptor_enable[0]};
            16'h0044: read_value = {31'd0, descriptor_enable[1]};
            16'h0048: read_value = {31'd0, descriptor_enable[2]};
            16'h0050: read_value = 32'd0;
            16'h0100, 16'h0104, 16'h0108, 16'h010C,
            16'h0110, 16'h0114, 16'h0118, 16'h011C,
            16'h0120, 16'h0124, 16'h0128, 16'h012C,
            16'h0130, 16'h0134: read_value = counter_value;
            default: mapped = 1'b0;
        endcase
    end

    // BRIDGE, CORE SIDE
    // A request already raised when the core leaves reset was caught by the reset:
    // it is never carried out and completes with an error once the core is initialized.
    // A request whose level falls before its answer was cut by a register reset and is never acknowledged.
    logic [31:0] response_data;
    logic        response_err;

    assign loader_start = access & bridge_we & ((bridge_addr == 16'h0038) | (bridge_addr == 16'h0040) | (bridge_addr == 16'h0044) | (bridge_addr == 16'h0048));

    always_ff @(posedge clk) begin
        if (rst) begin
            core_state <= CORE_START;
            bridge_ack <= 1'b0;
        end else begin
            case (core_state)
                CORE_START: begin
                    core_state <= req_synced ? CORE_CAUGHT : CORE_IDLE;
                end
                CORE_CAUGHT: begin
                    if (!req_synced) begin
                        core_state <= CORE_IDLE;
                    end else if (ready) begin
                        bridge_ack <= 1'b1;
                        core_state <= CORE_ACK;
                    end
                end
                CORE_IDLE: begin
                    if (access) begin
                        if (loader_start) begin
                            core_state <= CORE_LOADER;
                        end else begin
                            bridge_ack <= 1'b1;
                            core_state <= CORE_ACK;
                        end
                    end
                end
                CORE_LOADER: begin
                    if (loader_done && req_synced) begin
                        bridge_ack <= 1'b1;
                        core_state <= CORE_ACK;
                    end else if (loader_done) begin
                        core_state <= CORE_IDLE;
                    end else if (!req_synced) begin
                        core_state <= CORE_DROPPED;
                    end
                end
                CORE_DROPPED: begin
                    if (loader_done) begin
                        core_state <= CORE_IDLE;
                    end
                end
                default: begin
                    if (!req_synced) begin
                        bridge_ack <= 1'b0;
                        core_state <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    // The response has no reset: an acknowledge already in the register domain's synchronizer when a core reset
    // starts is still taken there, with the answer it was raised for.
    always_ff @(posedge clk) begin
        if ((core_state == CORE_CAUGHT) && req_synced && ready) begin
            response_data <= 32'd0;
            response_err  <= 1'b1;
        end else if (access) begin
            response_data <= bridge_we ? 32'd0 : read_value;
            response_err  <= ~mapped;
        end
    end

    assign bridge_rdata = response_data;
    assign bridge_err   = response_err;

    // FLOW CLEAR
    always_ff @(posedge clk) begin
        if (rst) begin
            clear_valid <= 1'b0;
            clear_flow  <= 7'd0;
        end else begin
            clear_valid <= write_access & (bridge_addr == 16'h0050);
            clear_flow  <= bridge_wdata[6:0];
        end
    end

    // LOADER

    typedef enum logic [2:0] {
        LOAD_IDLE,
        LOAD_READ,
        LOAD_WAIT,
        LOAD_CAPTURE,
        LOAD_DECIDE,
        LOAD_STORE,
        LOAD_WAY,
        LOAD_DONE
    } load_state_t;

    load_state_t load_state;
    logic        load_insert;
    logic [63:0] set_word;
    logic [63:0] new_set;
    logic [1:0]  base_macro;
    logic        long_name;
    logic [7:0]  tag;
    logic [4:0]  length_field;
    logic [2:0]  set_bank;
    logic [7:0]  set_row;
    logic        reserved;
    logic [31:0] new_way;
    logic [31:0] way0;
    logic [31:0] way1;
    logic        match0;
    logic        match1;
    logic        refusal;
    logic [2:0]  descriptor_index;
    logic        descriptor_value;
    logic        descriptor_write;
    logic [1:0]  store_delay;

    assign set_bank     = load_hash[2:0];
    assign set_row      = load_hash[10:3];
    assign tag          = load_hash[18:11];
    assign base_macro   = load_hash[1:0];
    assign length_field = load_info[4:0];
    assign long_name    = load_info[4];
    assign reserved     = (set_bank < 3'd3) & (set_row == 8'hFF);
    assign new_way      = {1'b1, tag, length_field, load_info[12:5], load_info[22:13]};

    assign way0   = set_word[31:0];
    assign way1   = set_word[63:32];
    assign match0 = way0[31] & (way0[30:23] == tag) & (way0[22:18] == length_field);
    assign match1 = way1[31] & (way1[30:23] == tag) & (way1[22:18] == length_field);

    assign loader_done = load_state == LOAD_DONE;

    always_ff @(posedge clk) begin
        if (rst) begin
            load_state        <= LOAD_IDLE;
            load_insert       <= 1'b0;
            load_result       <= 2'd0;
            descriptor_enable <= 3'b111;
            descriptor_write  <= 1'b0;
            descriptor_index  <= 3'd0;
            descriptor_value  <= 1'b0;
            refusal           <= 1'b0;
        end else begin
            refusal <= 1'b0;
            case (load_state)
                LOAD_IDLE: begin
                    if (loader_start) begin
                        descriptor_write <= bridge_addr != 16'h0038;
                        descriptor_index <= 3'(bridge_addr[3:2]);
                        descriptor_value <= bridge_wdata[0];
                        load_insert      <= bridge_wdata[1:0] == 2'd1;
                        if (bridge_addr != 16'h0038) begin
                            descriptor_enable[bridge_addr[3:2]] <= bridge_wdata[0];
                            load_state                          <= LOAD_WAY;
                        end else if ((bridge_wdata[1:0] == 2'd1) && reserved) begin
                            load_result <= 2'd3;
                            refusal     <= 1'b1;
                            load_state  <= LOAD_DONE;
                        end else if ((bridge_wdata[1:0] == 2'd2) && reserved) begin
                            load_result <= 2'd2;
                            refusal     <= 1'b1;
                            load_state  <= LOAD_DONE;
                        end else if ((bridge_wdata[1:0] == 2'd1) || (bridge_wdata[1:0] == 2'd2)) begin
                            load_state <= LOAD_READ;
                        end else begin
                            load_state <= LOAD_DONE;
                        end
                    end
                end
                LOAD_READ: begin
                    if (loader_grant) begin
                        load_state <= LOAD_WAIT;
                    end
                end
                LOAD_WAIT: begin
                    load_state <= LOAD_CAPTURE;
                end
                LOAD_CAPTURE: begin
                    load_state <= LOAD_DECIDE;
                end
                LOAD_DECIDE: begin
                    if (load_insert) begin
                        if (way0[31] && way1[31]) begin
                            load_result <= 2'd1;
                            refusal     <= 1'b1;
                            load_state  <= LOAD_DONE;
                        end else if (match0 || match1) begin
                            load_result <= 2'd2;
                            refusal     <= 1'b1;
                            load_state  <= LOAD_DONE;
                        end else begin
                            load_state <= LOAD_STORE;
                        end
                    end else if (match0 || match1) begin
                        load_state <= LOAD_WAY;
                    end else begin
                        load_result <= 2'd2;
                        refusal     <= 1'b1;
                        load_state  <= LOAD_DONE;
                    end
                end
                LOAD_STORE: begin
                    if (loader_grant) begin
                        load_state <= LOAD_WAY;
                    end
                end
                LOAD_WAY: begin
                    if (loader_grant) begin
                        if (!descriptor_write) begin
                            load_result <= 2'd0;
                        end
                        load_state <= LOAD_DONE;
                    end
                end
                default: begin
                    load_state <= LOAD_IDLE;
                end
            endcase
        end
    end

    // SET CAPTURE
    // The bank's read data is registered two cycles after the round that granted the read
    always_ff @(posedge clk) begin
        if (load_state == LOAD_CAPTURE) begin
            set_word <= bank_rdata[set_bank];
        end
    end

    always_comb begin
        if (load_insert) begin
            if (!way0[31]) begin
                new_set = {way1, new_way};
            end else begin
                new_set = {new_way, way0};
            end
        end else if (match0) begin
            new_set = {way1, 1'b0, way0[30:0]};
        end else begin
            new_set = {1'b0, way1[30:0], way0};
        end
    end

    // ACCESS REQUEST
    // The request leaves from registers, one cycle after the state that makes it.
    // It drops in the cycle after its grant, so a grant is never taken twice.
    logic        request;
    logic        request_bank_use;
    logic [2:0]  request_bank;
    logic [7:0]  request_row;
    logic        request_we;
    logic [63:0] request_wdata;
    logic [3:0]  request_macros;

    always_comb begin
        request          = 1'b0;
        request_bank_use = 1'b0;
        request_bank     = set_bank;
        request_row      = set_row;
        request_we       = 1'b0;
        request_wdata    = new_set;
        request_macros   = 4'd0;
        case (load_state)
            LOAD_READ: begin
                request          = 1'b1;
                request_bank_use = 1'b1;
            end
            LOAD_STORE: begin
                request        = 1'b1;
                request_macros = (4'd1 << base_macro) | (long_name ? (4'd1 << (base_macro + 2'd1)) : 4'd0);
            end
            LOAD_WAY: begin
                request          = 1'b1;
                request_bank_use = 1'b1;
                request_we       = 1'b1;
                if (descriptor_write) begin
                    request_bank  = descriptor_index;
                    request_row   = 8'hFF;
                    request_wdata = {63'd0, descriptor_value};
                end
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            loader_req      <= 1'b0;
            loader_bank_use <= 1'b0;
            loader_bank     <= 3'd0;
            loader_row      <= 8'd0;
            loader_we       <= 1'b0;
            loader_wdata    <= 64'd0;
            loader_macros   <= 4'd0;
        end else begin
            loader_req      <= request & ~(loader_req & loader_grant);
            loader_bank_use <= request_bank_use;
            loader_bank     <= request_bank;
            loader_row      <= request_row;
            loader_we       <= request_we;
            loader_wdata    <= request_wdata;
            loader_macros   <= request_macros;
        end
    end

    // NAME-STORE WRITE
    // The macros are written two cycles after their round, the slot at which lookups use them
    always_ff @(posedge clk) begin
        if (rst) begin
            store_delay <= 2'd0;
        end else begin
            store_delay <= {store_delay[0], (load_state == LOAD_STORE) & loader_grant};
        end
    end

    assign store_write  = store_delay[1];
    assign store_macros = (4'd1 << base_macro) | (long_name ? (4'd1 << (base_macro + 2'd1)) : 4'd0);
    assign store_base   = base_macro;
    assign store_row    = load_info[12:5];
    assign store_bytes  = name_word;

    // COUNTERS

    // Events are registered first, so each counter adds from flip-flops
    logic [13:0][3:0] increment;

    always_ff @(posedge clk) begin
        if (rst) begin
            increment <= '0;
        end else begin
            increment[0]  <= 4'(count_beat);
            increment[1]  <= 4'(count_records);
            increment[2]  <= 4'(count_hits);
            increment[3]  <= 4'(count_misses);
            increment[4]  <= 4'(count_tag_hits);
            increment[5]  <= 4'(count_long);
            increment[6]  <= count_malformed;
            increment[7]  <= 4'(count_conflict_stall);
            increment[8]  <= 4'(count_pass_stall);
            increment[9]  <= 4'(count_wait_stall);
            increment[10] <= 4'(count_output_stall);
            increment[11] <= 4'(count_protocol_error);
            increment[12] <= 4'(count_opaque);
            increment[13] <= 4'(refusal);
        end
    end

    // A counter is a 4-bit adder and two 14-bit incrementers, all formed from flip-flops in parallel,
    // so that no carry runs the whole 32 bits in one cycle
    for (genvar index = 0; index < 14; index++) begin : gen_counter
        logic [4:0]  low_sum;
        logic [13:0] middle;
        logic [13:0] top;
        logic [13:0] middle_next;
        logic [13:0] top_next;
        logic        middle_full;

        assign low_sum     = {1'b0, counter[index][3:0]} + {1'b0, increment[index]};
        assign middle      = counter[index][17:4];
        assign top         = counter[index][31:18];
        assign middle_next = middle + 14'd1;
        assign top_next    = top + 14'd1;
        assign middle_full = &middle;

        always_ff @(posedge clk) begin
            if (rst) begin
                counter[index] <= 32'd0;
            end else if (low_sum[4]) begin
                counter[index] <= {middle_full ? top_next : top, middle_next, low_sum[3:0]};
            end else begin
                counter[index][3:0] <= low_sum[3:0];
            end
        end
    end

    logic unused_bits;
    assign unused_bits = descriptor_index[2];

endmodule
