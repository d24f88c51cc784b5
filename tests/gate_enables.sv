// The testbench with a monitor of the SRAM clock gate enables beside it.
module gate_enables_tb;

    gallery_hdp_tb bench ();

    localparam int GATES = 13;
    localparam int MISS_LINES = 20;

    logic             clk;
    logic             accepted;
    logic [GATES-1:0] enable;    // at the gate
    logic [GATES-1:0] access;    // chip enable at the macro, write enable for the register file

    assign clk = bench.core_clk;
    assign accepted = bench.s_axis_tvalid === 1'b1 && bench.s_axis_tready === 1'b1;

    // TAPS
    for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
        assign enable[bank] = bench.dut.u_dict.gen_bank[bank].u_bank.u_macro_gate.enable;
        assign access[bank] = bench.dut.u_dict.gen_bank[bank].u_bank.u_macro.ce_in;
    end

    for (genvar macro = 0; macro < 4; macro++) begin : gen_macro
        assign enable[8 + macro] = bench.dut.u_name_store.gen_macro[macro].u_store.u_macro_gate.enable;
        assign access[8 + macro] = bench.dut.u_name_store.gen_macro[macro].u_store.u_macro.ce_in;
    end

    assign enable[12] = bench.dut.u_front.u_state.u_rows.u_write_gate.enable;
    assign access[12] = bench.dut.u_front.u_state.u_rows.u_macro.wen_in;

    // READ DATA GATES
    // The read data register behind each bank and name-store macro takes a word only in the cycle after a real read.
    localparam int READERS = 12;

    logic [READERS-1:0] capture;     // read data gate enable
    logic [READERS-1:0] reading;     // chip enable without write enable at the macro
    logic [READERS-1:0] in_reset;

    for (genvar bank = 0; bank < 8; bank++) begin : gen_bank_read
        assign capture[bank] = bench.dut.u_dict.gen_bank[bank].u_bank.u_data_gate.enable;
        assign reading[bank] = bench.dut.u_dict.gen_bank[bank].u_bank.ce & ~bench.dut.u_dict.gen_bank[bank].u_bank.we;
        assign in_reset[bank] = bench.dut.u_dict.gen_bank[bank].u_bank.rst;
    end

    for (genvar macro = 0; macro < 4; macro++) begin : gen_macro_read
        assign capture[8 + macro] = bench.dut.u_name_store.gen_macro[macro].u_store.u_data_gate.enable;
        assign reading[8 + macro] = bench.dut.u_name_store.gen_macro[macro].u_store.ce
                                  & ~bench.dut.u_name_store.gen_macro[macro].u_store.we;
        assign in_reset[8 + macro] = bench.dut.u_name_store.gen_macro[macro].u_store.rst;
    end

    function automatic string gate_name(int gate);
        if (gate < 8) return $sformatf("bank %0d", gate);
        if (gate < 12) return $sformatf("name store %0d", gate - 8);
        return "flow-state write";
    endfunction

    // CHECK AND COUNTS
    // The window runs from the first accepted beat to the last, as the bench's throughput figure does.
    longint cycles;
    longint misses;
    longint capture_misses;
    logic [READERS-1:0] read_before;
    logic [READERS-1:0] reset_before;
    longint forwarded;
    longint first_accept;
    longint last_accept;
    longint enabled [GATES];
    longint accessed [GATES];
    longint enabled_first [GATES];
    longint enabled_last [GATES];

    initial begin
        cycles = 0;
        misses = 0;
        capture_misses = 0;
        read_before = '0;
        reset_before = '1;
        forwarded = 0;
        first_accept = -1;
        last_accept = -1;
        for (int gate = 0; gate < GATES; gate++) begin
            enabled[gate] = 0;
            accessed[gate] = 0;
        end
    end

    always @(posedge clk) begin
        for (int gate = 0; gate < GATES; gate++) begin
            if (access[gate] === 1'b1 && enable[gate] !== 1'b1) begin
                if (misses < MISS_LINES)
                    $display("GATES MISS %s accessed with its gate enable at %b, core edge %0d", gate_name(gate),
                             enable[gate], cycles);
                misses++;
            end
            enabled[gate] += longint'(enable[gate] === 1'b1);
            accessed[gate] += longint'(access[gate] === 1'b1);
        end

        for (int reader = 0; reader < READERS; reader++) begin
            if (reset_before[reader] !== 1'b1 && capture[reader] !== read_before[reader]) begin
                if (capture_misses < MISS_LINES)
                    $display("GATES MISS %s read data gate enable at %b after a cycle with read %b, core edge %0d",
                             gate_name(reader), capture[reader], read_before[reader], cycles);
                capture_misses++;
            end
        end
        read_before = reading;
        reset_before = in_reset;

        // A write at the edge that read the row for S0, taken from entry_data in place of the macro's read
        if (bench.dut.u_front.u_state.s0_first === 1'b1 && bench.dut.u_front.u_state.entry_written === 1'b1)
            forwarded++;

        if (accepted) begin
            if (first_accept < 0) begin
                first_accept = cycles;
                enabled_first = enabled;
            end
            last_accept = cycles;
            enabled_last = enabled;
        end
        cycles++;
    end

    // VERDICT
    final begin
        longint window;
        longint accesses;

        window = last_accept - first_accept;
        accesses = 0;
        foreach (accessed[gate]) accesses += accessed[gate];
        $display("GATES %0d core cycles, stream window %0d cycles", cycles, window);
        $display("GATES %10s %10s %8s %8s  %s", "enabled", "accessed", "run %", "stream %", "gate");
        for (int gate = 0; gate < GATES; gate++)
            $display("GATES %10d %10d %8.2f %8.2f  %s", enabled[gate], accessed[gate], 100.0 * enabled[gate] / cycles,
                     window > 0 ? 100.0 * (enabled_last[gate] - enabled_first[gate]) / window : 0.0,
                     gate_name(gate));
        $display("GATES same-edge row writes forwarded to S0: %0d", forwarded);
        if (accesses == 0) begin
            $display("GATES FAIL no macro access seen");
            $error("no macro access");
        end else if (misses == 0 && capture_misses == 0) begin
            $display("GATES PASS");
        end else begin
            $display("GATES FAIL %0d accesses without the gate enabled, %0d read data gate enables off their read",
                     misses, capture_misses);
            $error("gate enable missed");
        end
    end

endmodule
