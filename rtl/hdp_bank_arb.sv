// Round arbitration of descriptor fetches, lookups and the loader for the pass in P5.
module hdp_bank_arb #(
    parameter int SLOTS = 1
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   enable,           // dictionary initialized

    // PASS AT P5
    input  logic                   pass_valid,
    input  logic [SLOTS-1:0]       name_valid,
    input  logic [SLOTS-1:0][31:0] name_hash,
    input  logic [SLOTS-1:0][5:0]  name_length,
    input  logic [SLOTS-1:0][1:0]  name_field,

    // LOADER ACCESS
    input  logic                   loader_req,
    input  logic                   loader_bank_use,
    input  logic [2:0]             loader_bank,
    input  logic [7:0]             loader_row,
    input  logic                   loader_we,
    input  logic [63:0]            loader_wdata,
    input  logic [3:0]             loader_macros,

    // GRANTS
    output logic                   hold,
    output logic [SLOTS-1:0]       fetch_grant,
    output logic [SLOTS-1:0]       lookup_grant,
    output logic                   loader_grant,

    // BANK PINS
    output logic [7:0]             bank_request,     // asked for in this round, served or not
    output logic [7:0]             bank_ce,
    output logic [7:0]             bank_we,
    output logic [7:0][7:0]        bank_addr,
    output logic [63:0]            bank_wdata
);

    localparam int STARVE_ROUNDS = 32;

    // REQUESTS
    logic [SLOTS-1:0]      fetch_need;
    logic [SLOTS-1:0]      lookup_need;
    logic [SLOTS-1:0]      fetch_done;
    logic [SLOTS-1:0]      lookup_done;
    logic [SLOTS-1:0]      fetch_wait;
    logic [SLOTS-1:0]      lookup_wait;
    logic [SLOTS-1:0][7:0] fetch_bank;
    logic [SLOTS-1:0][7:0] lookup_bank;
    logic [SLOTS-1:0][3:0] lookup_macros;
    logic [7:0]            loader_bank_mask;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_request
        logic [1:0] macro;
        logic [1:0] next_macro;

        assign macro      = name_hash[slot][1:0];
        assign next_macro = macro + 2'd1;

        assign fetch_need[slot]  = pass_valid & name_valid[slot] & (name_field[slot] != 2'd0);
        assign lookup_need[slot] = pass_valid & name_valid[slot] & (name_length[slot] != 6'd0) & (name_length[slot] <= 6'd32);

        assign fetch_bank[slot]    = 8'd1 << (name_field[slot] - 2'd1);
        assign lookup_bank[slot]   = 8'd1 << name_hash[slot][2:0];
        assign lookup_macros[slot] = (4'd1 << macro) | ((name_length[slot] > 6'd16) ? (4'd1 << next_macro) : 4'd0);
    end

    assign fetch_wait       = fetch_need & ~fetch_done;
    assign lookup_wait      = lookup_need & ~lookup_done;
    assign loader_bank_mask = loader_bank_use ? (8'd1 << loader_bank) : 8'd0;

    // STARVATION
    logic [5:0] starve_count;
    logic       loader_first;

    assign loader_first = loader_req & (starve_count >= 6'(STARVE_ROUNDS));

    // ROUND
    // Requests are taken in order on the banks and macros still free in this round
    logic [7:0] needed_banks;
    logic [3:0] needed_macros;
    logic [7:0] used_banks;
    logic [3:0] used_macros;
    logic       fetch_taken;

    always_comb begin
        needed_banks  = 8'd0;
        needed_macros = 4'd0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (fetch_wait[slot]) begin
                needed_banks = needed_banks | fetch_bank[slot];
            end
            if (lookup_wait[slot]) begin
                needed_banks  = needed_banks | lookup_bank[slot];
                needed_macros = needed_macros | lookup_macros[slot];
            end
        end

        used_banks   = 8'd0;
        used_macros  = 4'd0;
        fetch_taken  = 1'b0;
        fetch_grant  = '0;
        lookup_grant = '0;
        loader_grant = 1'b0;

        if (loader_first) begin
            loader_grant = 1'b1;
            used_banks   = loader_bank_mask;
            used_macros  = loader_macros;
        end

        for (int slot = 0; slot < SLOTS; slot++) begin
            if (fetch_wait[slot] && !fetch_taken && ((fetch_bank[slot] & used_banks) == 8'd0)) begin
                fetch_grant[slot] = 1'b1;
                fetch_taken       = 1'b1;
                used_banks        = used_banks | fetch_bank[slot];
            end
        end

        for (int slot = 0; slot < SLOTS; slot++) begin
            if (lookup_wait[slot] && ((lookup_bank[slot] & used_banks) == 8'd0) && ((lookup_macros[slot] & used_macros) == 4'd0)) begin
                lookup_grant[slot] = 1'b1;
                used_banks         = used_banks | lookup_bank[slot];
                used_macros        = used_macros | lookup_macros[slot];
            end
        end

        // The loader never takes what a waiting request of the pass needs
        if (loader_req && !loader_first && ((loader_bank_mask & needed_banks) == 8'd0) && ((loader_macros & needed_macros) == 4'd0)) begin
            loader_grant = 1'b1;
        end

        if (!enable) begin
            fetch_grant  = '0;
            lookup_grant = '0;
            loader_grant = 1'b0;
        end
    end

    assign hold = |((fetch_wait & ~fetch_grant) | (lookup_wait & ~lookup_grant));

    // ROUND STATE
    always_ff @(posedge clk) begin
        if (rst) begin
            fetch_done   <= '0;
            lookup_done  <= '0;
            starve_count <= 6'd0;
        end else begin
            if (hold) begin
                fetch_done  <= fetch_done | fetch_grant;
                lookup_done <= lookup_done | lookup_grant;
            end else begin
                fetch_done  <= '0;
                lookup_done <= '0;
            end
            if (!loader_req || loader_grant) begin
                starve_count <= 6'd0;
            end else if (starve_count < 6'(STARVE_ROUNDS)) begin
                starve_count <= starve_count + 6'd1;
            end
        end
    end

    // BANK CLOCK ENABLES
    // The bank clock gates take every bank that a request of the pass or the loader asks for, from registers
    // alone, because the round's grants reach the bank pins too late for a gate's enable.
    always_comb begin
        bank_request = loader_req ? loader_bank_mask : 8'd0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (fetch_need[slot]) begin
                bank_request = bank_request | fetch_bank[slot];
            end
            if (lookup_need[slot]) begin
                bank_request = bank_request | lookup_bank[slot];
            end
        end
    end

    // BANK PINS
    always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
            bank_ce[bank]   = loader_grant & loader_bank_mask[bank];
            bank_we[bank]   = loader_grant & loader_bank_mask[bank] & loader_we;
            bank_addr[bank] = (loader_grant & loader_bank_mask[bank]) ? loader_row : 8'd0;
            for (int slot = 0; slot < SLOTS; slot++) begin
                if (fetch_grant[slot] && fetch_bank[slot][bank]) begin
                    bank_ce[bank]   = 1'b1;
                    bank_addr[bank] = bank_addr[bank] | 8'hFF;
                end
                if (lookup_grant[slot] && lookup_bank[slot][bank]) begin
                    bank_ce[bank]   = 1'b1;
                    bank_addr[bank] = bank_addr[bank] | name_hash[slot][10:3];
                end
            end
        end
    end

    assign bank_wdata = loader_wdata;

    logic unused_hash;
    assign unused_hash = ^name_hash;

endmodule
