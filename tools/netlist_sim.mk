SIM_THREADS ?= 8
SIM_OPTIONS := --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify
SIM_TIME_LIMIT := 900

# SIMULATION
# A run passes only on exit 0 with the bench's own PASS line. It prints the bench's verdict lines and ends with the
# simulator's exit status, so that a caller can test for exit 1.
# simulate TOP FILES PLUSARGS LOG WORD
define simulate
mkdir -p $(dir $(4)); \
timeout $(SIM_TIME_LIMIT) $(SIMULATOR) sim $(SIM_OPTIONS) --top $(1) $(2) $(3) > $(4) 2>&1; status=$$?; \
grep -E '^($(5) |chain [0-9]+:|ERROR|FATAL)' $(4); \
if [ $$status -eq 124 ]; then echo "$(1) stopped after $(SIM_TIME_LIMIT) s"; fi; \
if [ $$status -eq 0 ] && ! grep -q '^$(5) PASS' $(4); then echo "$(1) ended without $(5) PASS"; status=1; fi; \
(exit $$status)
endef

# SCAN SHIFT
# run_scan_shift NETLIST CHAINS LOG
run_scan_shift = $(call simulate,scan_shift_tb,tb/netlist/scan_shift_tb.sv $(1) $(SIM_CELLS) $(SIM_MACROS),\
	+chains=$(2),$(3),SCAN)

# RESET FROM UNKNOWN
# run_reset_x FILES LOG
run_reset_x = $(call simulate,reset_x_tb,\
	$(1) $(SIM_CELLS) $(SIM_MACROS) tb/macros/icg_lvt.v tb/macros/tie_lvt.v tb/netlist/reset_x_tb.sv,,$(2),RESET)

# GATE ENABLES
# The testbench of the block under tests/gate_enables.sv, which monitors the SRAM clock gates.
# run_gate_enables FILES PLUSARGS LOG
run_gate_enables = $(call simulate,gate_enables_tb,\
	$(1) $(SIM_MACROS) tb/macros/icg_lvt.v tb/macros/tie_lvt.v $(SIM_CELLS) tb/gallery_hdp_tb.sv tests/gate_enables.sv,$(2),$(3),GATES)

# BENCH
# The testbench on a file set of its own, in place of sign-off's build, for runs that are meant to fail.
# run_bench FILES PLUSARGS LOG
run_bench = $(call simulate,gallery_hdp_tb,\
	$(1) $(SIM_MACROS) tb/macros/icg_lvt.v tb/macros/tie_lvt.v $(SIM_CELLS) tb/gallery_hdp_tb.sv,$(2),$(3),BENCH)
