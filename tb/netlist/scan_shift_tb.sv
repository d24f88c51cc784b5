// Shift testbench: flushes every scan chain of the layout netlist and compares what leaves it with what went in.
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam realtime PERIOD = 10.0;
    localparam int RUN = 64;          // run of ones, then of zeros
    localparam int TAIL = 200;        // bits shifted beyond the chain length
    localparam int SHOWN = 4;         // mismatches printed per chain

    // PORTS
    logic         core_clk = 1'b0;
    logic         reg_clk = 1'b0;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;
    logic         s_axis_tready;
    logic [63:0]  m_rec_tdata;
    logic [7:0]   m_rec_tkeep;
    logic         m_rec_tvalid;
    logic [127:0] m_val_tdata;
    logic [15:0]  m_val_tkeep;
    logic [6:0]   m_val_tid;
    logic [11:0]  m_val_tuser;
    logic         m_val_tlast;
    logic         m_val_tvalid;
    logic         reg_ack;
    logic         reg_err;
    logic [31:0]  reg_rdata;

    gallery_hdp dut (
        .core_clk      (core_clk),
        .core_rst_n    (1'b1),
        .reg_clk       (reg_clk),
        .reg_rst_n     (1'b1),
        .s_axis_tdata  (128'd0),
        .s_axis_tkeep  (16'd0),
        .s_axis_tid    (7'd0),
        .s_axis_tlast  (1'b0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .m_rec_tdata   (m_rec_tdata),
        .m_rec_tkeep   (m_rec_tkeep),
        .m_rec_tvalid  (m_rec_tvalid),
        .m_rec_tready  (1'b0),
        .m_val_tdata   (m_val_tdata),
        .m_val_tkeep   (m_val_tkeep),
        .m_val_tid     (m_val_tid),
        .m_val_tuser   (m_val_tuser),
        .m_val_tlast   (m_val_tlast),
        .m_val_tvalid  (m_val_tvalid),
        .m_val_tready  (1'b0),
        .reg_req       (1'b0),
        .reg_we        (1'b0),
        .reg_addr      (16'd0),
        .reg_wdata     (32'd0),
        .reg_ack       (reg_ack),
        .reg_err       (reg_err),
        .reg_rdata     (reg_rdata),
        .scan_en       (1'b1),
        .scan_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // CLOCKS
    // Both clocks shift at 10 ns. The register clock is offset, as the two are asynchronous.
    always #(PERIOD / 2) core_clk = ~core_clk;

    initial begin
        #3.7;
        forever #(PERIOD / 2) reg_clk = ~reg_clk;
    end

    // CHAINS
    bit on_reg_clk [CHAINS];
    int delay [CHAINS];
    bit invert [CHAINS];
    bit pattern [CHAINS][$];
    int checked [CHAINS];
    int wrong [CHAINS];

    task automatic read_chains(string path);
        int fd;
        int chain;
        int domain;
        int cycles;
        int polarity;
        bit seen [CHAINS];

        fd = $fopen(path, "r");
        if (fd == 0)
            $fatal(1, "SCAN FAIL cannot open the chain file %s", path);
        while ($fscanf(fd, "%d %d %d %d", chain, domain, cycles, polarity) == 4) begin
            if (chain < 0 || chain >= CHAINS || cycles < 1)
                $fatal(1, "SCAN FAIL bad line in %s: chain %0d, delay %0d", path, chain, cycles);
            on_reg_clk[chain] = domain != 0;
            delay[chain] = cycles;
            invert[chain] = polarity != 0;
            seen[chain] = 1'b1;
        end
        $fclose(fd);
        foreach (seen[chain])
            if (!seen[chain])
                $fatal(1, "SCAN FAIL chain %0d is missing from %s", chain, path);
    endtask

    // Runs of ones and zeros find stuck bits, the mixed word every transition, the chain number and a chain's own
    // pseudo-random fill find chains that are swapped or cut.
    task automatic make_pattern(int chain);
        logic [15:0] state;
        logic [7:0] mixed;
        int length;

        length = delay[chain] + TAIL;
        state = 16'hACE1 ^ 16'(chain * 16'h0101);
        mixed = 8'b0110_0101;
        pattern[chain] = {};
        for (int index = 0; index < length; index++) begin
            bit value;
            if (index < RUN)
                value = 1'b1;
            else if (index < 2 * RUN)
                value = 1'b0;
            else if (index < 2 * RUN + 16)
                value = mixed[7 - (index % 8)];
            else if (index < 2 * RUN + 24)
                value = chain[7 - (index % 8)];
            else begin
                value = state[0];
                state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
            end
            pattern[chain].push_back(value);
        end
    endtask

    // SHIFT
    // Bits go in a quarter period after the rising edge and are read a quarter period before the next one.
    task automatic shift(bit on_reg);
        int cycles;

        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++)
            if (on_reg_clk[chain] == on_reg && delay[chain] + pattern[chain].size() > cycles)
                cycles = delay[chain] + pattern[chain].size();

        drive(on_reg, 0);
        for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
            if (on_reg)
                @(posedge reg_clk);
            else
                @(posedge core_clk);
            #(PERIOD / 4);
            drive(on_reg, edge_count);
            #(PERIOD / 2);
            compare(on_reg, edge_count);
        end
    endtask

    function automatic void drive(bit on_reg, int index);
        for (int chain = 0; chain < CHAINS; chain++)
            if (on_reg_clk[chain] == on_reg)
                scan_in[chain] = index < pattern[chain].size() ? pattern[chain][index] : 1'b0;
    endfunction

    function automatic void compare(bit on_reg, int edge_count);
        for (int chain = 0; chain < CHAINS; chain++) begin
            int index;
            logic expected;
            if (on_reg_clk[chain] != on_reg)
                continue;
            index = edge_count - delay[chain];
            if (index < 0 || index >= pattern[chain].size())
                continue;
            expected = pattern[chain][index] ^ invert[chain];
            checked[chain]++;
            if (scan_out[chain] !== expected) begin
                if (wrong[chain] < SHOWN)
                    $display("chain %0d: bit %0d left as %b after %0d edges, expected %b",
                             chain, index, scan_out[chain], edge_count, expected);
                wrong[chain]++;
            end
        end
    endfunction

    // RUN
    initial begin
        string path;
        int failed;

        if (!$value$plusargs("chains=%s", path))
            $fatal(1, "SCAN FAIL no +chains=FILE");
        read_chains(path);
        for (int chain = 0; chain < CHAINS; chain++)
            make_pattern(chain);

        fork
            shift(1'b0);
            shift(1'b1);
        join

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (checked[chain] != pattern[chain].size() || wrong[chain] != 0) begin
                $display("SCAN MISS chain %0d: %0d of %0d bits wrong after a delay of %0d", chain, wrong[chain],
                         pattern[chain].size(), delay[chain]);
                failed++;
            end else begin
                $display("chain %0d: %0d bits passed after a delay of %0d%s", chain, checked[chain], delay[chain],
                         invert[chain] ? ", inverted" : "");
            end
        end
        if (failed == 0)
            $display("SCAN PASS %0d chains", CHAINS);
        else
            $error("SCAN FAIL %0d of %0d chains", failed, CHAINS);
        $finish;
    end

    initial begin
        #1ms;
        $fatal(1, "SCAN FAIL watchdog at 1 ms");
    end

endmodule
