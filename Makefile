TOP := gallery_hdp
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW := build/flow
SIGNOFF_CONFIG := signoff/$(TOP).toml

include tools/tools.mk
include tools/netlist_sim.mk

# A stage reruns when the content of a source changes, not its date: each source has a stamp under
# build/content that is rewritten only when its hash differs.
CONTENT := build/content
content = $(addprefix $(CONTENT)/,$(addsuffix .sha,$(1)))

$(CONTENT)/%.sha: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

FORCE:

export PLATFORM_DIR
export FLOW_OUT := $(FLOW)
export SDC_FUNC := constraints/func.sdc
export NETLIST := $(FLOW)/1_synth.v

FLOW_SCRIPTS := flow/common.tcl flow/config.tcl tools/layout_hooks.tcl

.PHONY: register-bridge power-groups power-groups-fails b1-layout b1-wires-fails b0 b0-equivalence b0-equivalence-fails netlist-equivalence b0-transition b0-transition-fails handoff handoff-a0 handoff-b0 handoff-b1 handoff-fails all synth floorplan place cts route final gds flow power-sources clock-tree-check clock-tree-check-fails layout-figures layout-figures-fails scan-shift scan-shift-fails reset-x reset-x-fails b0-sizing b0-sizing-fails signoff picture early equivalence check-floorplan check-floorplan-fails flow-checks ci-flow test cases check-cases check-model gate-enables gate-enables-fails flow-clear flow-clear-fails signoff-function clean-flow FORCE b1 b1-model b1-bench b1-coverage b1-records b1-records-fails b1-bench-fails a0-bench-on-b1-fails mutant23-proof mutant23-proof-fails record-latency record-latency-fails

all: flow

# SYNTHESIS
synth: $(FLOW)/1_synth.v

$(FLOW)/1_synth.v: $(call content,$(RTL_FILES) tools/synth.tcl constraints/func.sdc)
	@test -n "$(RTL_FILES)" || { echo "no RTL files in design.json"; exit 1; }
	$(call run_synthesis,$(FLOW)/synth,constraints/func.sdc,$(RTL_FILES))
	cp $(FLOW)/synth/synth.v $@

# LAYOUT STAGES
$(FLOW)/1_setup.odb: $(FLOW)/1_synth.v $(call content,flow/setup.tcl $(FLOW_SCRIPTS) constraints/func.sdc)
	$(call run_layout,flow/setup.tcl,$(FLOW)/logs/1_setup.log)

$(FLOW)/2_1_floorplan.odb: $(FLOW)/1_setup.odb $(call content,flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/power.tcl $(FLOW_SCRIPTS))
	$(call run_layout,flow/floorplan.tcl,$(FLOW)/logs/2_1_floorplan.log)
	@grep -E '^(cell area|macro |soft blockage)' $(FLOW)/logs/2_1_floorplan.log

$(FLOW)/2_2_scan.odb: $(FLOW)/2_1_floorplan.odb $(call content,flow/scan_swap.tcl $(FLOW_SCRIPTS))
	$(call run_layout,flow/scan_swap.tcl,$(FLOW)/logs/2_2_scan.log)

$(FLOW)/3_1_global.odb: $(FLOW)/2_2_scan.odb $(call content,flow/global_place.tcl $(FLOW_SCRIPTS))
	$(call run_layout,flow/global_place.tcl,$(FLOW)/logs/3_1_global.log)

$(FLOW)/3_1_spares.odb: $(FLOW)/3_1_global.odb $(call content,flow/spares.tcl $(FLOW_SCRIPTS))
	$(call run_layout,flow/spares.tcl,$(FLOW)/logs/3_1_spares.log)
	@grep -E '^(spare|revision)' $(FLOW)/logs/3_1_spares.log

$(FLOW)/3_2_stitch.odb: $(FLOW)/3_1_spares.odb $(call content,flow/scan_stitch.tcl $(FLOW_SCRIPTS))
	$(call run_layout,flow/scan_stitch.tcl,$(FLOW)/logs/3_2_stitch.log)

$(FLOW)/3_3_repair.odb: $(FLOW)/3_2_stitch.odb $(call content,flow/repair.tcl $(FLOW_SCRIPTS))
	$(call run_layout,flow/repair.tcl,$(FLOW)/logs/3_3_repair.log)

$(FLOW)/3_place.odb: $(FLOW)/3_3_repair.odb $(call content,flow/detail_place.tcl $(FLOW_SCRIPTS))
	$(call run_layout,flow/detail_place.tcl,$(FLOW)/logs/3_place.log)
	@grep -E 'setup wns' $(FLOW)/logs/3_place.log

$(FLOW)/3_2_stitch.v: export NETLIST_STAGE := 3_2_stitch
$(FLOW)/3_2_stitch.v: $(FLOW)/3_2_stitch.odb $(call content,flow/netlist.tcl)
	$(call run_layout,flow/netlist.tcl,$(FLOW)/logs/3_2_stitch_netlist.log)

$(FLOW)/3_place.v: export NETLIST_STAGE := 3_place
$(FLOW)/3_place.v: $(FLOW)/3_place.odb $(call content,flow/netlist.tcl)
	$(call run_layout,flow/netlist.tcl,$(FLOW)/logs/3_place_netlist.log)

$(FLOW)/4_cts.odb: $(FLOW)/3_place.odb $(call content,flow/cts.tcl $(FLOW_SCRIPTS))
	$(call run_layout,flow/cts.tcl,$(FLOW)/logs/4_cts.log)
	@grep -E 'setup wns' $(FLOW)/logs/4_cts.log

$(FLOW)/5_1_global_route.odb: $(FLOW)/4_cts.odb $(call content,flow/global_route.tcl $(FLOW_SCRIPTS))
	$(call run_layout,flow/global_route.tcl,$(FLOW)/logs/5_1_global_route.log)
	@grep -E 'setup wns' $(FLOW)/logs/5_1_global_route.log

$(FLOW)/5_2_route.odb: $(FLOW)/5_1_global_route.odb $(call content,flow/detail_route.tcl $(FLOW_SCRIPTS))
	$(call run_layout,flow/detail_route.tcl,$(FLOW)/logs/5_2_route.log)

$(FLOW)/5_3_vt_swaps.txt: $(FLOW)/5_2_route.odb $(call content,flow/vt_swap.tcl $(FLOW_SCRIPTS))
	$(call run_layout,flow/vt_swap.tcl,$(FLOW)/logs/5_3_vt_swap.log)
	@grep -E '^vt swap' $(FLOW)/logs/5_3_vt_swap.log

$(FLOW)/6_final.odb: $(FLOW)/5_3_vt_swaps.txt $(call content,flow/final.tcl $(FLOW_SCRIPTS))
	$(call run_layout,flow/final.tcl,$(FLOW)/logs/6_final.log)
	@grep -E 'setup wns' $(FLOW)/logs/6_final.log

$(FLOW)/6_final.v: export NETLIST_STAGE := 6_final
$(FLOW)/6_final.v: $(FLOW)/6_final.odb $(call content,flow/netlist.tcl)
	$(call run_layout,flow/netlist.tcl,$(FLOW)/logs/6_final_netlist.log)

# GDS
# The cells' layouts are merged into the routed DEF by the flow's KLayout script. The technology file is written
# for this build, since its LEF paths count from the DEF's folder. The SRAM abstracts have no layout.
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS := $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW)/klayout.lyt:
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $@ --lef-files $(KIT_LEFS) --reference-dir $(FLOW) > $(FLOW)/logs/klayout_tech.log 2>&1

$(FLOW)/6_final.gds: $(FLOW)/6_final.odb $(FLOW)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(FLOW)/6_final.def \
		-rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(FLOW)/logs/6_gds.log 2>&1 || { tail -20 $(FLOW)/logs/6_gds.log; exit 1; }
	@! grep -E 'ERROR|\[WARNING\].*(missing|not found)' $(FLOW)/logs/6_gds.log

# PARASITICS
$(FLOW)/6_final.spef: $(FLOW)/6_final.odb $(call content,flow/extract.tcl $(FLOW_SCRIPTS))
	EXTRACT_DEF=$(FLOW)/6_final.def EXTRACT_SPEF=$@ openroad -no_init -exit flow/extract.tcl > $(FLOW)/logs/6_extract.log 2>&1 \
		|| { tail -20 $(FLOW)/logs/6_extract.log; exit 1; }

# CLOCK TREES AND LAYOUT FIGURES
FINAL_DEF := $(FLOW)/6_final.def
FINAL_SPEF := $(FLOW)/6_final.spef

CLOCK_TREE_WORK ?= $(FLOW)/clock_tree

clock-tree-check: $(FINAL_SPEF)
	python3 scripts/clock_tree_check.py --def $(FINAL_DEF) --spef $(FINAL_SPEF) --work $(CLOCK_TREE_WORK) \
		--report $(CLOCK_TREE_WORK)/clock_tree.txt

# A missing SPEF must stop the check, and tightened limits must be refused with exit 1 and a line for each figure.
clock-tree-check-fails: $(FLOW)/6_final.spef
	@python3 scripts/clock_tree_check.py --def $(FINAL_DEF) --spef $(FLOW)/absent.spef --work $(FLOW)/clock_tree_bad \
		--report $(FLOW)/clock_tree_bad.txt > $(FLOW)/clock_tree_bad.log; status=$$?; cat $(FLOW)/clock_tree_bad.log; \
	if [ $$status -eq 1 ] && grep -q 'FAIL input missing: $(FLOW)/absent.spef' $(FLOW)/clock_tree_bad.log; then \
		echo "the clock tree check refused a missing SPEF"; \
	else echo "the clock tree check did not refuse a missing SPEF (exit $$status)"; exit 1; fi
	@python3 scripts/clock_tree_check.py --def $(FINAL_DEF) --spef $(FINAL_SPEF) --work $(FLOW)/clock_tree_bad \
		--report $(FLOW)/clock_tree_bad.txt --insertion-limit 10 --skew-limit 0 --slew-limit 5 \
		> $(FLOW)/clock_tree_bad.log; status=$$?; cat $(FLOW)/clock_tree_bad.log; \
	if [ $$status -eq 1 ] && grep -q 'MISS core_clk insertion delay at SS' $(FLOW)/clock_tree_bad.log \
		&& grep -q 'MISS core_clk skew at SS' $(FLOW)/clock_tree_bad.log \
		&& grep -q 'MISS clock slew at FF, shift' $(FLOW)/clock_tree_bad.log; then \
		echo "the clock tree check refused the tightened limits"; \
	else echo "the clock tree check did not refuse the tightened limits as expected (exit $$status)"; exit 1; fi

layout-figures: $(FLOW)/6_final.odb
	python3 scripts/layout_figures.py --def $(FINAL_DEF) --lef $(KIT_LEFS) \
		--report $(FLOW)/reports/layout_figures.txt

# Tightened limits must be refused on both figures, and so must a DEF whose component count is wrong.
layout-figures-fails: $(FLOW)/6_final.odb
	@python3 scripts/layout_figures.py --def $(FINAL_DEF) --lef $(KIT_LEFS) \
		--report $(FLOW)/layout_figures_bad.txt --slvt-limit 0 --hold-limit 0 > $(FLOW)/layout_figures_bad.log; \
	status=$$?; cat $(FLOW)/layout_figures_bad.log; \
	if [ $$status -eq 1 ] && grep -q 'MISS SLVT share' $(FLOW)/layout_figures_bad.log \
		&& grep -q 'MISS hold-buffer area' $(FLOW)/layout_figures_bad.log; then \
		echo "the layout figures refused the tightened limits"; \
	else echo "the layout figures did not refuse the tightened limits as expected (exit $$status)"; exit 1; fi
	@sed 's/^COMPONENTS [0-9]* ;/COMPONENTS 1 ;/' $(FINAL_DEF) > $(FLOW)/layout_figures_bad.def
	@python3 scripts/layout_figures.py --def $(FLOW)/layout_figures_bad.def --lef $(KIT_LEFS) \
		--report $(FLOW)/layout_figures_bad.txt > $(FLOW)/layout_figures_bad.log; status=$$?; \
	cat $(FLOW)/layout_figures_bad.log; rm -f $(FLOW)/layout_figures_bad.def; \
	if [ $$status -eq 1 ] && grep -q 'FAIL COMPONENTS announces 1 entries' $(FLOW)/layout_figures_bad.log; then \
		echo "the layout figures refused a DEF with a wrong component count"; \
	else echo "the layout figures did not refuse the wrong component count (exit $$status)"; exit 1; fi

# NETLIST SIMULATION
# These targets take a netlist that the flow has already written, the routed one by default, and build no stage.
NETSIM := build/netsim
SIM_NETLIST ?= $(FLOW)/6_final.v
SIM_CHAINS ?= $(FLOW)/reports/scan_chains.txt
SIM_CELLS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
SIM_MACROS := $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,tb/macros/$(macro).v)
NETSIM_SCRIPT := python3 scripts/netlist_sim.py

scan-shift:
	$(NETSIM_SCRIPT) copy --netlist $(SIM_NETLIST) --out $(NETSIM)/scan/netlist.v
	$(NETSIM_SCRIPT) chains --netlist $(NETSIM)/scan/netlist.v --chains $(SIM_CHAINS) --models $(SIM_CELLS) $(SIM_MACROS) \
		--out $(NETSIM)/scan/chains.txt
	@$(call run_scan_shift,$(NETSIM)/scan/netlist.v,$(NETSIM)/scan/chains.txt,$(NETSIM)/scan/scan_shift.log)

# Chains 3 and 4 swapped at their inputs and chain 9 cut at its 1000th flip-flop: exactly these three must fail.
scan-shift-fails:
	$(NETSIM_SCRIPT) copy --netlist $(SIM_NETLIST) --out $(NETSIM)/scan_bad/netlist.v --models $(SIM_CELLS) $(SIM_MACROS) \
		--swap-scan-in 3 4 --tie-si 9 1000
	$(NETSIM_SCRIPT) chains --netlist $(NETSIM)/scan_bad/netlist.v --chains $(SIM_CHAINS) --models $(SIM_CELLS) $(SIM_MACROS) \
		--out $(NETSIM)/scan_bad/chains.txt
	@$(call run_scan_shift,$(NETSIM)/scan_bad/netlist.v,$(NETSIM)/scan_bad/chains.txt,$(NETSIM)/scan_bad/scan_shift.log); \
	status=$$?; log=$(NETSIM)/scan_bad/scan_shift.log; \
	if [ $$status -eq 1 ] && grep -q 'SCAN FAIL 3 of 16 chains' $$log && grep -q '^SCAN MISS chain 3:' $$log && \
		grep -q '^SCAN MISS chain 4:' $$log && grep -q '^SCAN MISS chain 9:' $$log; then \
		echo "the scan shift check refused the broken netlist"; \
	else echo "the scan shift check did not refuse the broken netlist as expected (exit $$status)"; exit 1; fi

reset-x:
	$(NETSIM_SCRIPT) copy --netlist $(SIM_NETLIST) --out $(NETSIM)/reset/netlist.v
	@echo "RTL"; $(call run_reset_x,$(RTL_FILES),$(NETSIM)/reset/rtl.log); rtl=$$?; \
	echo "netlist $(SIM_NETLIST)"; $(call run_reset_x,$(NETSIM)/reset/netlist.v,$(NETSIM)/reset/netlist.log); netlist=$$?; \
	[ $$rtl -eq 0 ] && [ $$netlist -eq 0 ]

# The RTL with the reset of m_rec_tvalid removed must fail on that output.
reset-x-fails:
	$(NETSIM_SCRIPT) unreset --source rtl/hdp_record.sv --register m_rec_tvalid --out $(NETSIM)/reset_bad/hdp_record.sv
	@$(call run_reset_x,$(patsubst rtl/hdp_record.sv,$(NETSIM)/reset_bad/hdp_record.sv,$(RTL_FILES)),$(NETSIM)/reset_bad/rtl.log); \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^RESET MISS m_rec_tvalid unknown' $(NETSIM)/reset_bad/rtl.log; then \
		echo "the reset check refused the RTL without the reset of m_rec_tvalid"; \
	else echo "the reset check did not refuse the RTL without the reset of m_rec_tvalid as expected (exit $$status)"; exit 1; fi

# B0 SIZING
# The B0 conditions timed on the routed A0 layout: how many instances they would touch, against the 4% budget.
b0-sizing: $(FLOW)/6_final.spef
	B0_DEF=$(FLOW)/6_final.def B0_SPEF=$(FLOW)/6_final.spef B0_RESULT=$(FLOW)/reports/b0_sizing.txt \
		openroad -no_init -threads 8 -exit scripts/b0_sizing.tcl > $(FLOW)/logs/b0_sizing.log 2>&1 || { tail -20 $(FLOW)/logs/b0_sizing.log; exit 1; }
	@cat $(FLOW)/reports/b0_sizing.txt

# A budget of 0.01% must be refused.
b0-sizing-fails: $(FLOW)/6_final.spef
	@B0_BUDGET_PCT=0.01 B0_DEF=$(FLOW)/6_final.def B0_SPEF=$(FLOW)/6_final.spef B0_RESULT=$(FLOW)/b0_sizing_bad.txt \
		openroad -no_init -threads 8 -exit scripts/b0_sizing.tcl > $(FLOW)/logs/b0_sizing_bad.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'MISS B0 touches' $(FLOW)/logs/b0_sizing_bad.log; then \
		echo "the B0 sizing refused a budget of 0.01%"; \
	else echo "the B0 sizing did not refuse a budget of 0.01% (exit $$status)"; exit 1; fi

# SUPPLY FEED POINTS
# Sign-off's feed points stand on the M9 straps of the routed layout, so they are written again from each new DEF.
power-sources: $(FLOW)/6_final.odb
	python3 scripts/power_sources.py --def $(FINAL_DEF) --update $(SIGNOFF_CONFIG)
	python3 scripts/power_sources.py --def $(FINAL_DEF) --update $(SIGNOFF_B0_CONFIG)
	python3 scripts/power_sources.py --def $(FINAL_DEF) --update $(B1_CONFIG)

# POWER BY GROUP
# Sign-off's power check of a run, split into the SRAM clock pins, the rest of the SRAMs, the fixed macro figures,
# registers, clock tree, clock gates and other logic, with each SRAM clock pin's enable duty from the activity.
# POWER_DIR=build/signoff/$(TOP)_b0/power reads B0.
POWER_DIR ?= build/signoff/$(TOP)/power
POWER_RUN = $(POWER_DIR)/..
POWER_GROUPS := python3 scripts/power_groups.py --limits signoff/$(TOP).limits.toml
POWER_BAD := build/power_groups_bad

power-groups:
	$(POWER_GROUPS) --power $(POWER_DIR)

# Three bad inputs made from the run's own, each to be refused with exit 1: instances.tsv ending inside a line, a
# report whose total is 1 mW higher, and a missing netlist.
power-groups-fails:
	@test -f $(POWER_DIR)/instances.tsv || { echo "FAIL input missing: $(POWER_DIR)/instances.tsv"; exit 1; }
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/power
	@for file in $(POWER_DIR)/mode.sdc $(POWER_DIR)/macro*.lib; do ln -s $$(realpath $$file) $(POWER_BAD)/power/; done
	@lines=$$(wc -l < $(POWER_DIR)/instances.tsv); cut=$$((lines / 2 + 1)); \
	head -n $$((cut - 1)) $(POWER_DIR)/instances.tsv > $(POWER_BAD)/power/instances.tsv; \
	sed -n "$${cut}p" $(POWER_DIR)/instances.tsv | cut -f1-3 >> $(POWER_BAD)/power/instances.tsv; \
	$(POWER_GROUPS) --power $(POWER_BAD)/power --netlist $(POWER_RUN)/layout/final.v \
		--activity $(POWER_RUN)/activity/activity.tcl --report $(POWER_RUN)/report.json > $(POWER_BAD)/cut.log; \
	status=$$?; cat $(POWER_BAD)/cut.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL instances.tsv line $$cut: unparsed" $(POWER_BAD)/cut.log; then \
		echo "the power groups refused instances.tsv cut at line $$cut"; \
	else echo "the power groups did not refuse the cut instances.tsv (exit $$status)"; exit 1; fi
	@ln -sf $$(realpath $(POWER_DIR)/instances.tsv) $(POWER_BAD)/power/instances.tsv
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] += 1; \
		json.dump(report, open(sys.argv[2], "w"))' $(POWER_RUN)/report.json $(POWER_BAD)/report.json
	@$(POWER_GROUPS) --power $(POWER_BAD)/power --netlist $(POWER_RUN)/layout/final.v \
		--activity $(POWER_RUN)/activity/activity.tcl --report $(POWER_BAD)/report.json > $(POWER_BAD)/total.log; \
	status=$$?; grep -E '^(FAIL|POWER)' $(POWER_BAD)/total.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL the groups add up to' $(POWER_BAD)/total.log; then \
		echo "the power groups refused a report total 1 mW off"; \
	else echo "the power groups did not refuse the report total 1 mW off (exit $$status)"; exit 1; fi
	@$(POWER_GROUPS) --power $(POWER_DIR) --netlist $(POWER_BAD)/absent.v > $(POWER_BAD)/missing.log; \
	status=$$?; cat $(POWER_BAD)/missing.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL input missing: $(POWER_BAD)/absent.v' $(POWER_BAD)/missing.log; then \
		echo "the power groups refused a missing netlist"; \
	else echo "the power groups did not refuse a missing netlist (exit $$status)"; exit 1; fi

# B0 ECO
# B0 is the routed A0 with hold and data transition repaired under B0's constraints, which are A0's with the patches
# in eco/. The ECO sizes and buffers only; the clock tree, macros and pins stay as A0 has them. It stops, and writes
# no B0, where setup at SS would end under B0_SETUP_MARGIN_PS.
B0 := build/b0
B1 := build/b1
B0_BUDGET_PCT ?= 4
B0_SETUP_MARGIN_PS ?= 0
B0_THREADS ?= 4
B0_SDC := $(B0)/func.sdc $(B0)/shift.sdc

$(B0_SDC): $(B0)/%.sdc: $(call content,constraints/%.sdc eco/%.sdc.patch)
	@mkdir -p $(B0)
	patch -s --no-backup-if-mismatch -r $@.rej -o - constraints/$*.sdc eco/$*.sdc.patch > $@.new && mv $@.new $@

$(B0)/6_final.odb: $(FLOW)/6_final.odb $(FLOW)/6_final.spef $(B0_SDC) $(call content,eco/b0_eco.tcl eco/eco_timing.tcl $(FLOW_SCRIPTS))
	mkdir -p $(B0)/logs $(B0)/reports
	cp $(FLOW)/6_final.odb $(B0)/a0_final.odb
	FLOW_OUT=$(B0) SDC_FUNC=$(B0)/func.sdc FLOW_THREADS=$(B0_THREADS) B0_START=$(B0)/a0_final.odb B0_SDC=$(B0)/func.sdc \
		B0_SPEF=$(FLOW)/6_final.spef B0_REPORT=$(B0)/reports/b0_eco.txt B0_BUDGET_PCT=$(B0_BUDGET_PCT) \
		B0_SETUP_MARGIN_PS=$(B0_SETUP_MARGIN_PS) \
		$(LAYOUT) eco/b0_eco.tcl > $(B0)/logs/b0_eco.log 2>&1 || { tail -40 $(B0)/logs/b0_eco.log; exit 1; }
	@grep -E '^(A0|B0): |^setup guard' $(B0)/logs/b0_eco.log

# A margin of 50 ps, which A0 itself misses, must stop the ECO with a setup MISS before B0 is written.
.PHONY: b0-setup-guard-fails
B0_BAD := build/b0_setup_bad
b0-setup-guard-fails: $(FLOW)/6_final.odb $(FLOW)/6_final.spef $(B0)/func.sdc
	rm -rf $(B0_BAD) && mkdir -p $(B0_BAD)/logs $(B0_BAD)/reports
	@FLOW_OUT=$(B0_BAD) SDC_FUNC=$(B0)/func.sdc FLOW_THREADS=$(B0_THREADS) B0_START=$(FLOW)/6_final.odb \
		B0_SDC=$(B0)/func.sdc B0_SPEF=$(FLOW)/6_final.spef B0_REPORT=$(B0_BAD)/reports/b0_eco.txt \
		B0_BUDGET_PCT=$(B0_BUDGET_PCT) B0_SETUP_MARGIN_PS=50 \
		$(LAYOUT) eco/b0_eco.tcl > $(B0_BAD)/logs/b0_eco.log 2>&1; status=$$?; \
	grep -E '^A0: |MISS' $(B0_BAD)/logs/b0_eco.log; \
	if [ $$status -ne 0 ] && grep -q 'MISS B0 setup: A0 reads .* under the 50.00 ps' $(B0_BAD)/logs/b0_eco.log \
		&& [ ! -e $(B0_BAD)/6_final.odb ] && [ ! -e $(B0_BAD)/reports/b0_eco.txt ]; then \
		echo "the B0 ECO refused a setup margin of 50 ps and wrote no B0"; \
	else echo "the B0 ECO did not refuse a setup margin of 50 ps (exit $$status)"; exit 1; fi

# Netlist, GDS and parasitics of an ECO's routed layout, for B0 and B1
ECO_LAYOUTS := $(B0) $(B1)

$(addsuffix /6_final.v,$(ECO_LAYOUTS)): %/6_final.v: %/6_final.odb $(call content,flow/netlist.tcl)
	FLOW_OUT=$* NETLIST_STAGE=6_final $(LAYOUT) flow/netlist.tcl > $*/logs/6_final_netlist.log 2>&1 \
		|| { tail -20 $*/logs/6_final_netlist.log; exit 1; }

$(addsuffix /klayout.lyt,$(ECO_LAYOUTS)): %/klayout.lyt:
	mkdir -p $*/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $@ --lef-files $(KIT_LEFS) --reference-dir $* > $*/logs/klayout_tech.log 2>&1

$(addsuffix /6_final.gds,$(ECO_LAYOUTS)): %/6_final.gds: %/6_final.odb %/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$*/6_final.def \
		-rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$*/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $*/logs/6_gds.log 2>&1 || { tail -20 $*/logs/6_gds.log; exit 1; }
	@! grep -E 'ERROR|\[WARNING\].*(missing|not found)' $*/logs/6_gds.log

$(addsuffix /6_final.spef,$(ECO_LAYOUTS)): %/6_final.spef: %/6_final.odb $(call content,flow/extract.tcl)
	EXTRACT_DEF=$*/6_final.def EXTRACT_SPEF=$@ openroad -no_init -exit flow/extract.tcl > $*/logs/6_extract.log 2>&1 \
		|| { tail -20 $*/logs/6_extract.log; exit 1; }

b0: $(B0)/6_final.odb $(B0)/6_final.v $(B0)/6_final.gds $(B0)/6_final.spef
	@cat $(B0)/reports/b0_eco.txt

# Netlists of a routed layout with every cell, and without taps, fillers and decaps
$(FLOW)/6_final_logic.v $(B0)/6_final_logic.v $(B1)/6_final_logic.v: %/6_final_logic.v: %/6_final.odb $(call content,flow/netlists.tcl)
	FLOW_OUT=$* $(LAYOUT) flow/netlists.tcl > $*/logs/6_final_netlists.log 2>&1 || { tail -20 $*/logs/6_final_netlists.log; exit 1; }

# The B0 netlist against A0's, register by register, with no input held.
b0-equivalence: $(FLOW)/6_final_logic.v $(B0)/6_final_logic.v
	$(call run_netlist_equivalence,$(realpath build)/b0/equivalence,$(FLOW)/6_final_logic.v,$(B0)/6_final_logic.v)

netlist-equivalence:
	$(call run_netlist_equivalence,$(EQUIVALENCE_FOLDER),$(EQUIVALENCE_GOLDEN),$(EQUIVALENCE_CANDIDATE))

# The first AND gate of the B0 netlist made an OR gate must be refused.
b0-equivalence-fails: $(FLOW)/6_final_logic.v $(B0)/6_final_logic.v
	sed '0,/^ AND2x2_ASAP7_75t_L /s// OR2x2_ASAP7_75t_L /' $(B0)/6_final_logic.v > $(B0)/equivalence_bad.v
	@! cmp -s $(B0)/6_final_logic.v $(B0)/equivalence_bad.v
	@$(MAKE) --no-print-directory netlist-equivalence EQUIVALENCE_FOLDER=$(realpath build)/b0/equivalence_bad \
		EQUIVALENCE_GOLDEN=$(FLOW)/6_final_logic.v EQUIVALENCE_CANDIDATE=$(B0)/equivalence_bad.v \
		> $(B0)/equivalence_bad.log 2>&1; status=$$?; tail -5 $(B0)/equivalence_bad.log; \
	if [ $$status -ne 0 ] && grep -q 'equivalence check failed with exit 1' $(B0)/equivalence_bad.log; then \
		echo "the equivalence check refused the B0 netlist with one gate changed"; \
	else echo "the equivalence check did not refuse the changed netlist (exit $$status)"; exit 1; fi

# B0 TRANSITION
# Data pins against 90 ps at each corner in each mode, as a figure for the run records: TRANSITION_OF=build/flow
# reads A0's layout under B0's limit. Sign-off itself holds B0 to 90 ps, since its electrical check takes the limit
# of B0's constraints (run 012).
TRANSITION_OF ?= $(B0)
TRANSITION_LIMIT_PS ?= 90

b0-transition: $(B0_SDC) $(TRANSITION_OF)/6_final.spef
	scripts/transition_check.sh $(TRANSITION_OF)/6_final.def $(TRANSITION_OF)/6_final.spef $(B0) $(TRANSITION_LIMIT_PS) \
		$(TRANSITION_OF)/transition

# A missing SPEF must stop the check, and a limit of 20 ps must be refused in both modes.
b0-transition-fails: $(B0_SDC) $(B0)/6_final.spef
	@scripts/transition_check.sh $(B0)/6_final.def $(B0)/absent.spef $(B0) 90 $(B0)/transition_bad > $(B0)/transition_bad.log; \
	status=$$?; cat $(B0)/transition_bad.log; \
	if [ $$status -eq 1 ] && grep -q 'input missing: $(B0)/absent.spef' $(B0)/transition_bad/func.log; then \
		echo "the transition check refused a missing SPEF"; \
	else echo "the transition check did not refuse a missing SPEF (exit $$status)"; exit 1; fi
	@scripts/transition_check.sh $(B0)/6_final.def $(B0)/6_final.spef $(B0) 20 $(B0)/transition_bad > $(B0)/transition_bad.log; \
	status=$$?; grep -v '^MISS' $(B0)/transition_bad.log; \
	if [ $$status -eq 1 ] && grep -q '^TRANSITION FAIL func' $(B0)/transition_bad.log \
		&& grep -q '^TRANSITION FAIL shift' $(B0)/transition_bad.log; then \
		echo "the transition check refused a limit of 20 ps"; \
	else echo "the transition check did not refuse a limit of 20 ps (exit $$status)"; exit 1; fi

# B1 ECO
# B1 is B0's routed layout with the both-fields framing rule and revision 1, made in metal alone: the patched logic
# goes onto one cluster of spare gates, revision bit 0's reader moves to its tie-high cell, and only the changed
# nets are routed again. It stops, and writes no B1, where setup at SS would end under B1_SETUP_MARGIN_PS, hold or
# transition would miss under B0's constraints, or any cell or other net would differ from B0.
B1_SETUP_MARGIN_PS ?= 0
B1_THREADS ?= 4

$(B1)/6_final.odb: $(B0)/6_final.odb $(B0)/6_final.spef $(B0)/func.sdc \
		$(call content,eco/b1_eco.tcl eco/eco_timing.tcl scripts/eco_wires.py $(FLOW_SCRIPTS))
	mkdir -p $(B1)/logs $(B1)/reports
	cp $(B0)/6_final.odb $(B1)/b0_final.odb
	FLOW_OUT=$(B1) SDC_FUNC=$(B0)/func.sdc FLOW_THREADS=$(B1_THREADS) B1_START=$(B1)/b0_final.odb \
		B1_START_DEF=$(B0)/6_final.def B1_SDC=$(B0)/func.sdc B1_SPEF=$(B0)/6_final.spef \
		B1_REPORT=$(B1)/reports/b1_eco.txt B1_SETUP_MARGIN_PS=$(B1_SETUP_MARGIN_PS) \
		$(LAYOUT) eco/b1_eco.tcl > $(B1)/logs/b1_eco.log 2>&1 || { tail -40 $(B1)/logs/b1_eco.log; exit 1; }
	@grep -E '^(B0|B1): |^patch|^metal-only|^worst slew' $(B1)/logs/b1_eco.log

b1-layout: $(B1)/6_final.odb $(B1)/6_final.v $(B1)/6_final.gds $(B1)/6_final.spef
	@cat $(B1)/reports/b1_eco.txt

# A B1 layout in which one net outside the patch has a wire moved by one track must be refused.
B1_WIRES_BAD := build/b1_wires_bad
b1-wires-fails: $(B1)/6_final.odb
	rm -rf $(B1_WIRES_BAD) && mkdir -p $(B1_WIRES_BAD)
	awk '/^NETS / { nets = 1 } nets && !done && /^ *\+ ROUTED M2 / { $$5 += 36; done = 1 } { print }' $(B1)/6_final.def \
		> $(B1_WIRES_BAD)/moved.def
	@! cmp -s $(B1)/6_final.def $(B1_WIRES_BAD)/moved.def
	@python3 scripts/eco_wires.py --before $(B0)/6_final.def --after $(B1_WIRES_BAD)/moved.def \
		--changed $(B1)/reports/b1_changed_nets.txt --report $(B1_WIRES_BAD)/wires.txt > $(B1_WIRES_BAD)/wires.log; \
	status=$$?; cat $(B1_WIRES_BAD)/wires.log; \
	if [ $$status -eq 1 ] && grep -q '^MISS net .* differs outside the patch' $(B1_WIRES_BAD)/wires.log; then \
		echo "the wire comparison refused a B1 with a wire moved outside the patch"; \
	else echo "the wire comparison did not refuse the moved wire (exit $$status)"; exit 1; fi

# HAND-OFF VIEWS
# For A0 and for B0: the routed layout, GDS, LEF abstract, a Liberty model of each mode at SS and at FF, the netlist
# with and without taps and fillers, SPEF at each corner (the kit has one set of extraction rules, so the three are one
# extraction) and the constraints of each mode. Every view is read back by OpenROAD or KLayout before the target
# passes.
HANDOFF := build/handoff
HANDOFF_THREADS ?= 4
# The abstract's outline and pins are compared with the committed die, core and pin places, and its supply straps
# with those that the grid settings give on the kit's rows.
ABSTRACT_REFERENCE := --places flow/pin_places.tcl --settings flow/config.tcl --power flow/power.tcl \
	--site-lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# SHIFT-MODE KIT
# In the kit's clock gate views the clock arcs under a "when" condition carry only the falling edge. OpenROAD's
# timer drops a gate's unconditional clock arc once case analysis makes one of those conditions true, as
# scan_mode does in shift, so no rising edge passes a gate and the registers behind it go untimed. Shift mode is
# timed against a copy of the kit whose sequential views have the conditional clock arcs removed. Every other
# file is a link to the kit's own.
SHIFT_KIT := $(HANDOFF)/shift_kit
SHIFT_SEQ_LIBS := $(foreach vt,LVT SLVT,$(foreach corner,SS TT FF,$(SHIFT_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(SHIFT_KIT)/links:
	rm -rf $(SHIFT_KIT) && mkdir -p $(SHIFT_KIT)/lib/NLDM
	for entry in $(abspath $(PLATFORM_DIR))/*; do [ "$$(basename $$entry)" = lib ] || ln -s $$entry $(SHIFT_KIT)/; done
	for file in $(abspath $(PLATFORM_DIR))/lib/NLDM/*; do ln -s $$file $(SHIFT_KIT)/lib/NLDM/; done
	touch $@

$(SHIFT_SEQ_LIBS): $(SHIFT_KIT)/lib/NLDM/%: $(SHIFT_KIT)/links $(call content,scripts/icg_liberty.py)
	rm -f $@
	python3 scripts/icg_liberty.py --lib $(PLATFORM_DIR)/lib/NLDM/$* --out $@

# The constraints are plain SDC, written from the source constraints and the layout's clock arrivals, and the
# timing models of each mode are written under them. The abstract must keep the committed outline and pins, and
# the functional slack under the hand-off constraints must be that under the source ones.
# handoff_views STEPPING LAYOUT SDC_FOLDER ORIGIN
define handoff_views
rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)/logs
cp $(2)/6_final.odb $(HANDOFF)/$(1)/$(TOP).odb
cp $(2)/6_final.def $(HANDOFF)/$(1)/$(TOP).def
cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(TOP).gds
cp $(2)/6_final_logic.v $(HANDOFF)/$(1)/$(TOP).v
cp $(2)/6_final_physical.v $(HANDOFF)/$(1)/$(TOP)_physical.v
for corner in SS TT FF; do cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(TOP)_$$corner.spef; done
scripts/handoff_sdc.sh $(2)/6_final_logic.v $(2)/6_final.spef $(3) "$(4)" $(HANDOFF)/$(1) $(TOP) $(HANDOFF_THREADS)
for mode in func shift; do \
	sed '/^set_driving_cell/d' $(HANDOFF)/$(1)/$(TOP)_$$mode.sdc > $(HANDOFF)/$(1)/logs/model_$$mode.sdc; \
	! grep -q set_driving_cell $(HANDOFF)/$(1)/logs/model_$$mode.sdc || exit 1; done
pids=""; for mode in func shift; do for corner in SS FF; do \
	kit=$(PLATFORM_DIR); [ $$mode = func ] || kit=$(SHIFT_KIT); \
	PLATFORM_DIR=$$kit FLOW_OUT=$(HANDOFF)/$(1) FLOW_THREADS=2 HANDOFF_VIEWS=$(HANDOFF)/$(1) HANDOFF_MODE=$$mode \
		HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF)/$(1)/logs/model_$$mode.sdc \
		$(LAYOUT) flow/handoff.tcl > $(HANDOFF)/$(1)/logs/views_$${mode}_$$corner.log 2>&1 & \
	pids="$$pids $$!"; done; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -n 20 $(HANDOFF)/$(1)/logs/views_*.log; exit 1; fi
grep -h '^shift mode' $(HANDOFF)/$(1)/logs/views_shift_*.log
python3 scripts/check_abstract.py --lef $(HANDOFF)/$(1)/$(TOP).lef --macro $(TOP) $(ABSTRACT_REFERENCE)
$(call handoff_readback,$(HANDOFF)/$(1))
python3 scripts/compare_slack.py --source $(HANDOFF)/$(1)/logs/source_slack_func.txt \
	--plain $(HANDOFF)/$(1)/logs/slack_func.txt --label "$(1) func"
for corner in SS FF; do python3 scripts/check_shift_model.py --lib $(HANDOFF)/$(1)/$(TOP)_shift_$$corner.lib \
	--netlist $(HANDOFF)/$(1)/$(TOP).v || exit 1; done
endef

# Shift mode is timed twice on the physical netlist: against the corrected clock gate views, where every register
# must be timed, and against the kit's own, for the figure that the correction gains.
# handoff_readback FOLDER
define handoff_readback
pids=""; for part in abstract logic physical physical_kit layout; do \
	kit=$(PLATFORM_DIR); [ $$part = physical ] && kit=$(SHIFT_KIT); \
	PLATFORM_DIR=$$kit READBACK_VIEWS=$(1) READBACK_PART=$$part openroad -no_init -threads 1 -exit \
		scripts/handoff_readback.tcl > $(1)/logs/readback_$$part.log 2>&1 & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for part in abstract logic physical physical_kit layout; do \
		grep -q "^READBACK PASS $$part" $(1)/logs/readback_$$part.log || { echo "FAIL $(1): $$part view"; \
			grep -E 'Error|error' $(1)/logs/readback_$$part.log | head -5; status=1; }; done; \
	for part in physical_kit physical; do grep -h '^shift mode' $(1)/logs/readback_$$part.log || status=1; done; \
	$(PYTHON_EXE) scripts/gds_readback.py --gds $(1)/$(TOP).gds --def $(1)/$(TOP).def --top $(TOP) || status=1; \
	exit $$status
endef

handoff: handoff-a0 handoff-b0 handoff-b1

handoff-a0: $(FLOW)/6_final.gds $(FLOW)/6_final_logic.v $(FLOW)/6_final.spef $(SHIFT_SEQ_LIBS)
	$(call handoff_views,a0,$(FLOW),constraints,constraints/MODE.sdc and the clock arrivals of the routed A0)
	@echo "hand-off views of A0 in $(HANDOFF)/a0"

handoff-b0: $(B0)/6_final.gds $(B0)/6_final_logic.v $(B0)/6_final.spef $(B0_SDC) $(SHIFT_SEQ_LIBS)
	$(call handoff_views,b0,$(B0),$(B0),constraints/MODE.sdc with eco/MODE.sdc.patch and the clock arrivals of the routed B0)
	cp eco/b0_eco.tcl eco/func.sdc.patch eco/shift.sdc.patch $(B0)/reports/b0_eco.txt $(HANDOFF)/b0/
	@echo "hand-off views of B0 in $(HANDOFF)/b0"

handoff-b1: $(B1)/6_final.gds $(B1)/6_final_logic.v $(B1)/6_final.spef $(B0_SDC) $(SHIFT_SEQ_LIBS)
	$(call handoff_views,b1,$(B1),$(B0),constraints/MODE.sdc with eco/MODE.sdc.patch and the clock arrivals of the routed B1)
	cp eco/b1_eco.tcl eco/eco_timing.tcl eco/b1_rtl.patch eco/func.sdc.patch eco/shift.sdc.patch $(B1)/reports/b1_eco.txt \
		$(B1)/reports/b1_wires.txt $(HANDOFF)/b1/
	@echo "hand-off views of B1 in $(HANDOFF)/b1"

# A Liberty model cut in half must fail the read-back, and so must parasitics without one net that has a load.
handoff-fails:
	@test -f $(HANDOFF)/a0/$(TOP)_SS.lib || { echo "run make handoff-a0 first"; exit 1; }
	rm -rf $(HANDOFF)/broken && mkdir -p $(HANDOFF)/broken/logs
	for file in $(HANDOFF)/a0/$(TOP)*; do ln -f $$file $(HANDOFF)/broken/; done
	rm $(HANDOFF)/broken/$(TOP)_SS.lib
	head -c $$(( $$(stat -c %s $(HANDOFF)/a0/$(TOP)_SS.lib) / 2 )) $(HANDOFF)/a0/$(TOP)_SS.lib > $(HANDOFF)/broken/$(TOP)_SS.lib
	@( $(call handoff_readback,$(HANDOFF)/broken) ) > $(HANDOFF)/broken.log 2>&1; status=$$?; cat $(HANDOFF)/broken.log; \
	if [ $$status -ne 0 ] && grep -q 'FAIL $(HANDOFF)/broken: abstract view' $(HANDOFF)/broken.log; then \
		echo "the read-back refused a Liberty model cut in half"; \
	else echo "the read-back did not refuse the cut Liberty model (exit $$status)"; exit 1; fi
	rm -rf $(HANDOFF)/unannotated && mkdir -p $(HANDOFF)/unannotated/logs
	for file in $(HANDOFF)/a0/$(TOP)*; do ln -f $$file $(HANDOFF)/unannotated/; done
	for corner in SS TT FF; do rm $(HANDOFF)/unannotated/$(TOP)_$$corner.spef; \
		awk '/^\*D_NET/ { block = $$0 "\n"; inside = 1; next } \
			inside { block = block $$0 "\n"; if (/^\*I .* I( |$$)/) load = 1; if (/^\*I .* O( |$$)/) driver = 1; \
				if (/^\*END/) { inside = 0; if (!done && load && driver) done = 1; else printf "%s", block; load = driver = 0 } next } \
			{ print }' $(HANDOFF)/a0/$(TOP)_$$corner.spef > $(HANDOFF)/unannotated/$(TOP)_$$corner.spef; done
	@! cmp -s $(HANDOFF)/a0/$(TOP)_SS.spef $(HANDOFF)/unannotated/$(TOP)_SS.spef
	@READBACK_VIEWS=$(HANDOFF)/unannotated READBACK_PART=logic openroad -no_init -threads 1 -exit scripts/handoff_readback.tcl \
		> $(HANDOFF)/unannotated/logs/readback_logic.log 2>&1; status=$$?; tail -2 $(HANDOFF)/unannotated/logs/readback_logic.log; \
	if [ $$status -ne 0 ] && grep -q '1 drivers with loads have no parasitics' $(HANDOFF)/unannotated/logs/readback_logic.log; then \
		echo "the read-back refused parasitics without one loaded net"; \
	else echo "the read-back did not refuse the parasitics without one loaded net (exit $$status)"; exit 1; fi

# Sequential views without conditional clock arcs, a shift model cut in half, a shift model whose scan_out[3] has
# lost its clock-to-output arcs, and shift mode timed against the kit's own clock gate views must each be refused.
handoff-shift-fails: $(SHIFT_SEQ_LIBS)
	@test -f $(HANDOFF)/a0/$(TOP)_shift_SS.lib || { echo "run make handoff-a0 first"; exit 1; }
	rm -rf $(HANDOFF)/shift_bad && mkdir -p $(HANDOFF)/shift_bad/logs
	@python3 scripts/icg_liberty.py --lib $(SHIFT_KIT)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
		--out $(HANDOFF)/shift_bad/seq.lib > $(HANDOFF)/shift_bad/seq.log; status=$$?; cat $(HANDOFF)/shift_bad/seq.log; \
	if [ $$status -eq 1 ] && [ ! -e $(HANDOFF)/shift_bad/seq.lib ] \
		&& grep -q 'ICGx1_ASAP7_75t_L: 1 unconditional and 0 conditional clock arcs' $(HANDOFF)/shift_bad/seq.log; then \
		echo "the clock gate correction refused views that it had already corrected"; \
	else echo "the clock gate correction did not refuse the corrected views (exit $$status)"; exit 1; fi
	for file in $(HANDOFF)/a0/$(TOP)*; do ln -f $$file $(HANDOFF)/shift_bad/; done
	rm $(HANDOFF)/shift_bad/$(TOP)_shift_SS.lib
	head -c $$(( $$(stat -c %s $(HANDOFF)/a0/$(TOP)_shift_SS.lib) / 2 )) $(HANDOFF)/a0/$(TOP)_shift_SS.lib \
		> $(HANDOFF)/shift_bad/$(TOP)_shift_SS.lib
	@READBACK_VIEWS=$(HANDOFF)/shift_bad READBACK_PART=abstract openroad -no_init -threads 1 -exit scripts/handoff_readback.tcl \
		> $(HANDOFF)/shift_bad/logs/readback_abstract.log 2>&1; status=$$?; tail -n 1 $(HANDOFF)/shift_bad/logs/readback_abstract.log; \
	if [ $$status -ne 0 ] && ! grep -q '^READBACK PASS' $(HANDOFF)/shift_bad/logs/readback_abstract.log \
		&& grep -q '_shift_SS.lib' $(HANDOFF)/shift_bad/logs/readback_abstract.log; then \
		echo "the read-back refused a shift model cut in half"; \
	else echo "the read-back did not refuse the cut shift model (exit $$status)"; exit 1; fi
	rm $(HANDOFF)/shift_bad/$(TOP)_shift_FF.lib
	awk '/^ *pin\("scan_out\[3\]"\)/ { pin = 1 } pin && /^    \}/ { pin = 0 } pin { sub(/rising_edge/, "combinational") } { print }' \
		$(HANDOFF)/a0/$(TOP)_shift_FF.lib > $(HANDOFF)/shift_bad/$(TOP)_shift_FF.lib
	@python3 scripts/check_shift_model.py --lib $(HANDOFF)/shift_bad/$(TOP)_shift_FF.lib --netlist $(HANDOFF)/a0/$(TOP).v \
		> $(HANDOFF)/shift_bad/model.log; status=$$?; cat $(HANDOFF)/shift_bad/model.log; \
	if [ $$status -eq 1 ] && grep -q '^MISS scan_out\[3\] ' $(HANDOFF)/shift_bad/model.log \
		&& [ "$$(grep -c '^MISS' $(HANDOFF)/shift_bad/model.log)" -eq 1 ]; then \
		echo "the shift model check refused a model without clock-to-output arcs on scan_out[3]"; \
	else echo "the shift model check did not refuse the model as expected (exit $$status)"; exit 1; fi
	@PLATFORM_DIR=$(PLATFORM_DIR) READBACK_VIEWS=$(HANDOFF)/shift_bad READBACK_PART=physical openroad -no_init -threads 1 \
		-exit scripts/handoff_readback.tcl > $(HANDOFF)/shift_bad/logs/readback_physical.log 2>&1; status=$$?; \
	grep -E '^shift mode|registers have no timed check' $(HANDOFF)/shift_bad/logs/readback_physical.log; \
	if [ $$status -ne 0 ] && grep -q 'registers have no timed check in shift mode' $(HANDOFF)/shift_bad/logs/readback_physical.log; then \
		echo "the read-back refused shift mode timed against the kit's own clock gate views"; \
	else echo "the read-back did not refuse the untimed registers (exit $$status)"; exit 1; fi

.PHONY: handoff-shift-fails handoff-sdc-fails handoff-abstract-fails

# A hand-off SDC that sources a file, and one that holds a command outside SDC, must both be refused, and the
# read-back must stop at the first.
handoff-sdc-fails:
	@test -f $(HANDOFF)/a0/$(TOP)_func.sdc || { echo "run make handoff-a0 first"; exit 1; }
	rm -rf $(HANDOFF)/sdc_bad && mkdir -p $(HANDOFF)/sdc_bad/logs
	{ cat $(HANDOFF)/a0/$(TOP)_func.sdc; echo "source /opt/signoff/sdc.tcl"; } > $(HANDOFF)/sdc_bad/sources.sdc
	sed '/^set_load /a puts "loads set"' $(HANDOFF)/a0/$(TOP)_func.sdc > $(HANDOFF)/sdc_bad/command.sdc
	@python3 scripts/check_plain_sdc.py $(HANDOFF)/sdc_bad/sources.sdc $(HANDOFF)/sdc_bad/command.sdc \
		> $(HANDOFF)/sdc_bad.log; status=$$?; cat $(HANDOFF)/sdc_bad.log; \
	if [ $$status -eq 1 ] && grep -q 'sources.sdc:[0-9]*: source is no SDC command' $(HANDOFF)/sdc_bad.log \
		&& grep -q 'command.sdc:[0-9]*: puts is no SDC command' $(HANDOFF)/sdc_bad.log; then \
		echo "the hand-off SDC check refused a sourced file and a command outside SDC"; \
	else echo "the hand-off SDC check did not refuse the bad constraints as expected (exit $$status)"; exit 1; fi
	ln -f $(HANDOFF)/a0/$(TOP).v $(HANDOFF)/sdc_bad/
	cp $(HANDOFF)/sdc_bad/sources.sdc $(HANDOFF)/sdc_bad/$(TOP)_func.sdc
	@READBACK_VIEWS=$(HANDOFF)/sdc_bad READBACK_PART=logic openroad -no_init -threads 1 -exit scripts/handoff_readback.tcl \
		> $(HANDOFF)/sdc_bad/logs/readback_logic.log 2>&1; status=$$?; tail -1 $(HANDOFF)/sdc_bad/logs/readback_logic.log; \
	if [ $$status -ne 0 ] && grep -q 'the constraints source /opt/signoff/sdc.tcl' $(HANDOFF)/sdc_bad/logs/readback_logic.log; then \
		echo "the read-back refused constraints that source a file"; \
	else echo "the read-back did not refuse the constraints that source a file (exit $$status)"; exit 1; fi

# An abstract with one pin a track higher than committed must be refused, naming that pin, and so must one that
# lacks the west VDD strap and has a VSS strap moved east by 0.2 um.
handoff-abstract-fails:
	@test -f $(HANDOFF)/a0/$(TOP).lef || { echo "run make handoff-a0 first"; exit 1; }
	rm -rf $(HANDOFF)/abstract_bad && mkdir -p $(HANDOFF)/abstract_bad
	awk '/^  PIN core_rst_n$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 0.048; $$5 += 0.048; pin = 0 } { print }' \
		$(HANDOFF)/a0/$(TOP).lef > $(HANDOFF)/abstract_bad/$(TOP).lef
	@python3 scripts/check_abstract.py --lef $(HANDOFF)/abstract_bad/$(TOP).lef --macro $(TOP) $(ABSTRACT_REFERENCE) \
		> $(HANDOFF)/abstract_bad.log; status=$$?; cat $(HANDOFF)/abstract_bad.log; \
	if [ $$status -eq 1 ] && grep -q '^MISS pin core_rst_n is M4' $(HANDOFF)/abstract_bad.log \
		&& [ "$$(grep -c '^MISS' $(HANDOFF)/abstract_bad.log)" -eq 1 ]; then \
		echo "the abstract check refused a LEF with core_rst_n moved by one track"; \
	else echo "the abstract check did not refuse the moved pin as expected (exit $$status)"; exit 1; fi
	awk '/^  PIN (VDD|VSS)$$/ { net = $$2 } /^  END (VDD|VSS)$$/ { net = "" } \
		net == "VDD" && $$1 == "RECT" && $$2 == 2.36 { next } \
		net == "VSS" && $$1 == "RECT" && $$2 == 134.66 { $$2 += 0.2; $$4 += 0.2 } { print }' \
		$(HANDOFF)/a0/$(TOP).lef > $(HANDOFF)/abstract_bad/supply.lef
	@python3 scripts/check_abstract.py --lef $(HANDOFF)/abstract_bad/supply.lef --macro $(TOP) $(ABSTRACT_REFERENCE) \
		> $(HANDOFF)/abstract_bad_supply.log; status=$$?; cat $(HANDOFF)/abstract_bad_supply.log; \
	if [ $$status -eq 1 ] && grep -q '^MISS supply pin VDD has no M9 strap at x = 3.160 um' $(HANDOFF)/abstract_bad_supply.log \
		&& grep -q '^MISS supply pin VSS has no M9 strap at x = 135.460 um' $(HANDOFF)/abstract_bad_supply.log \
		&& grep -q '^MISS supply pin VSS has M9 134.86 ' $(HANDOFF)/abstract_bad_supply.log \
		&& [ "$$(grep -c '^MISS' $(HANDOFF)/abstract_bad_supply.log)" -eq 3 ]; then \
		echo "the abstract check refused a LEF with a VDD strap missing and a VSS strap moved"; \
	else echo "the abstract check did not refuse the missing and moved straps as expected (exit $$status)"; exit 1; fi

# WHOLE SIGN-OFF
# Every stage from a clean checkout to GDS for A0, the B0 ECO on it and the B1 ECO on B0, the sign-off command on
# the three over both modes and all corners, one after the other, and the project's own checks beside them. Two
# sign-off runs side by side ran out of memory in 48 GB (run 030). Each own check runs under scripts/own_check.sh,
# which honours the pending list.
SIGNOFF_JOBS ?= 2
# SIGNOFF_RECORD=--record writes the runs' main figures into runs/signoff.csv, and SIGNOFF_RELEASE=--release applies
# the release bars, under which an open item fails. A release run takes both.
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=
SIGNOFF_B0_CONFIG := signoff/$(TOP)_b0.toml
signoff:
	$(MAKE) final gds $(FLOW)/6_final.spef power-sources
	$(MAKE) b0
	$(MAKE) b1 $(B1)/1_synth.v b1-layout
	mkdir -p build/signoff
	( status=0; \
		$(OWN) scan_shift $(MAKE) scan-shift || status=1; \
		$(OWN) scan_shift_refuses $(MAKE) scan-shift-fails || status=1; \
		$(OWN) reset_unknown $(MAKE) reset-x || status=1; \
		$(OWN) reset_unknown_refuses $(MAKE) reset-x-fails || status=1; \
		$(OWN) clock_tree_targets $(MAKE) clock-tree-check || status=1; \
		$(OWN) clock_tree_refuses $(MAKE) clock-tree-check-fails || status=1; \
		$(OWN) layout_figures $(MAKE) layout-figures || status=1; \
		$(OWN) layout_figures_refuse $(MAKE) layout-figures-fails || status=1; \
		$(OWN) b0_sizing $(MAKE) b0-sizing || status=1; \
		$(OWN) b0_sizing_refuses $(MAKE) b0-sizing-fails || status=1; \
		$(OWN) b0_equivalence $(MAKE) b0-equivalence || status=1; \
		$(OWN) b0_equivalence_refuses $(MAKE) b0-equivalence-fails || status=1; \
		$(OWN) b0_setup_guard_refuses $(MAKE) b0-setup-guard-fails || status=1; \
		$(OWN) b1_scan_shift $(MAKE) scan-shift SIM_NETLIST=$(B1)/6_final.v || status=1; \
		$(OWN) b1_reset_unknown $(MAKE) reset-x SIM_NETLIST=$(B1)/6_final.v RTL_FILES="$(B1_RTL)" || status=1; \
		$(OWN) b1_clock_tree_targets $(MAKE) clock-tree-check FINAL_DEF=$(B1)/6_final.def FINAL_SPEF=$(B1)/6_final.spef \
			CLOCK_TREE_WORK=$(B1)/clock_tree || status=1; \
		$(OWN) b1_transition $(MAKE) b0-transition TRANSITION_OF=$(B1) || status=1; \
		$(OWN) b1_wires_refuse $(MAKE) b1-wires-fails || status=1; \
		exit $$status ) > build/signoff/own_checks.log 2>&1 & own=$$!; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/$(TOP) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE); status=$$?; \
	signoff run $(SIGNOFF_B0_CONFIG) --out build/signoff/$(TOP)_b0 -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) || status=1; \
	signoff run $(B1_CONFIG) --out build/signoff/$(TOP)_b1 -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) || status=1; \
	wait $$own || status=1; cat build/signoff/own_checks.log; \
	exit $$status

floorplan: $(FLOW)/2_1_floorplan.odb
place: $(FLOW)/3_place.odb $(FLOW)/3_place.v
cts: $(FLOW)/4_cts.odb
route: $(FLOW)/5_2_route.odb
final: $(FLOW)/6_final.odb $(FLOW)/6_final.v
gds: $(FLOW)/6_final.gds
flow: place

# PICTURE
picture: doc/images/layout.png

doc/images/layout.png: $(FLOW)/6_final.odb $(call content,flow/picture.tcl)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/6_final.def PICTURE_PNG=$(FLOW)/layout_full.png \
		openroad -no_init -exit flow/picture.tcl > $(FLOW)/logs/picture.log 2>&1 || { tail -20 $(FLOW)/logs/picture.log; exit 1; }
	convert $(FLOW)/layout_full.png -resize 900x -colors 128 $@

# CHECKS
EARLY_JOBS ?= 4
early: $(FLOW)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/3_place.def -j $(EARLY_JOBS)

# The netlist of the stitched global placement by default; EQUIVALENCE_STAGE=3_place proves the repaired one.
EQUIVALENCE_STAGE ?= 3_2_stitch
equivalence: $(FLOW)/$(EQUIVALENCE_STAGE).v
	$(call run_equivalence,$(realpath build)/flow/equivalence_$(EQUIVALENCE_STAGE),$(FLOW)/$(EQUIVALENCE_STAGE)_functional.v,$(FLOW)/synth/stages,$(RTL_FILES))

check-floorplan: $(FLOW)/3_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW)/3_place.def --settings flow/config.tcl \
		--chains $(FLOW)/reports/scan_chains.txt --floorplan-report $(FLOW)/reports/floorplan.txt \
		--spares-report $(FLOW)/reports/spares.txt

# The bad case must be refused with exit 1, naming the pin on the wrong edge, the die that is not the fixed one, a
# spare cluster without its XOR2 and one far from its grid point.
check-floorplan-fails:
	@mkdir -p $(FLOW)
	@python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def --settings flow/config.tcl \
		--chains tests/cases/floorplan_bad/scan_chains.txt > $(FLOW)/check_floorplan_bad.log; status=$$?; \
	cat $(FLOW)/check_floorplan_bad.log; \
	if [ $$status -eq 1 ] && grep -q 'MISS pin s_axis_tvalid is on the north edge' $(FLOW)/check_floorplan_bad.log \
		&& grep -q 'MISS die .* is not the fixed outline' $(FLOW)/check_floorplan_bad.log \
		&& grep -q 'MISS spare cluster c00_r00 holds 0 XOR2x1_ASAP7_75t_L, the mix has 1' $(FLOW)/check_floorplan_bad.log \
		&& grep -q 'MISS spare cluster c01_r00 stands .* from its grid point' $(FLOW)/check_floorplan_bad.log; then \
		echo "the floorplan check refused the bad case"; \
	else echo "the floorplan check did not refuse the bad case as expected (exit $$status)"; exit 1; fi

# Each stop of the flow must be seen to act on a bad input.
flow-checks:
	$(call run_layout,tests/flow_checks.tcl,$(FLOW)/logs/flow_checks.log)
	@grep -E '^(PASS|FAIL)|every flow check' $(FLOW)/logs/flow_checks.log

OWN := scripts/own_check.sh

# LANDING CHECKS
# Each landing check is a step of its own. make test starts every step as soon as the steps it needs have passed,
# lets the others finish when one fails, and prints each step's start, end and seconds from build/ci/steps.txt.
CI := build/ci
CI_FLOW_STEPS := flow_checks floorplan_check_refuses synthesis placement floorplan_targets early equivalence
CI_STEPS := model cases record_latency record_latency_refuses register_bridge flow_clear flow_clear_refuses \
	gate_enables gate_enables_refuse mutant23_proof mutant23_proof_refuses function coverage b1_records b1_bench $(CI_FLOW_STEPS)

# Coverage has a sign-off run of its own, so that its simulator builds never wait for a core behind the mutants.
# It is the longest step: the simulator takes about 10 and 14 minutes on one core for its two builds with line
# coverage, one after the other.
CI_FUNCTION_JOBS ?= 4
CI_COVERAGE_JOBS ?= 4
CI_B1_JOBS ?= 4

# The checks of the placed layout take it as the placement step left it (make -o), so that their makes, which run
# side by side, don't rewrite the same source stamps at once.
ci_model = $(OWN) model $(MAKE) check-model
ci_cases = $(OWN) cases $(MAKE) check-cases
ci_record_latency = $(OWN) record_latency $(MAKE) record-latency
ci_record_latency_refuses = $(OWN) record_latency_refuses $(MAKE) record-latency-fails
ci_register_bridge = $(OWN) register_bridge $(MAKE) register-bridge
ci_gate_enables = $(OWN) gate_enables $(MAKE) gate-enables GATE_RUNS=all SIM_THREADS=2
ci_gate_enables_refuse = $(OWN) gate_enables_refuse $(MAKE) gate-enables-fails SIM_THREADS=2
ci_mutant23_proof = $(OWN) mutant23_proof $(MAKE) mutant23-proof
ci_mutant23_proof_refuses = $(OWN) mutant23_proof_refuses $(MAKE) mutant23-proof-fails
ci_flow_clear = $(OWN) flow_clear $(MAKE) flow-clear
ci_flow_clear_refuses = $(OWN) flow_clear_refuses $(MAKE) flow-clear-fails
ci_function = $(MAKE) signoff-function SIGNOFF_FUNCTION=lock,design,bench,mutants SIGNOFF_FUNCTION_JOBS=$(CI_FUNCTION_JOBS)
ci_coverage = $(MAKE) signoff-function SIGNOFF_FUNCTION=coverage SIGNOFF_FUNCTION_OUT=build/signoff/coverage \
	SIGNOFF_FUNCTION_JOBS=$(CI_COVERAGE_JOBS)
# B1's two steps make the same copies in build/b1, so the bench waits for the records step, which takes seconds.
ci_b1_records = $(OWN) b1_records $(MAKE) b1-records b1-records-fails
ci_b1_bench = $(OWN) b1_bench $(MAKE) b1-bench B1_JOBS=$(CI_B1_JOBS)
ci_flow_checks = $(OWN) flow_checks $(MAKE) flow-checks
ci_floorplan_check_refuses = $(OWN) floorplan_check_refuses $(MAKE) check-floorplan-fails
ci_synthesis = $(OWN) synthesis $(MAKE) synth
ci_placement = $(OWN) placement $(MAKE) place
ci_floorplan_targets = $(OWN) floorplan_targets $(MAKE) check-floorplan -o $(FLOW)/3_place.odb
ci_early = $(OWN) early $(MAKE) early -o $(FLOW)/3_place.odb
ci_equivalence = $(OWN) equivalence $(MAKE) equivalence -o $(FLOW)/3_2_stitch.odb

.PHONY: $(addprefix ci-step-,$(CI_STEPS))

ci-step-placement: ci-step-synthesis
ci-step-b1_bench: ci-step-b1_records
ci-step-gate_enables_refuse: ci-step-gate_enables
ci-step-record_latency_refuses: ci-step-record_latency
ci-step-flow_clear_refuses: ci-step-flow_clear
ci-step-mutant23_proof_refuses: ci-step-mutant23_proof
ci-step-floorplan_targets ci-step-early ci-step-equivalence: ci-step-placement

$(addprefix ci-step-,$(CI_STEPS)): ci-step-%:
	@start=$$(date +%s); $(ci_$*) > $(CI)/$*.log 2>&1; status=$$?; end=$$(date +%s); cat $(CI)/$*.log; \
	begin=$$(cat $(CI)/start); echo "$* $$((start - begin)) $$((end - begin)) $$status" >> $(CI)/steps.txt; \
	echo "STEP $* exit $$status after $$((end - start)) s"; exit $$status

# ci_run STEPS
define ci_run
@rm -rf $(CI) && mkdir -p $(CI) $(FLOW) && date +%s > $(CI)/start
@$(MAKE) --no-print-directory -k -j $(words $(1)) -O $(addprefix ci-step-,$(1)); status=$$?; \
	printf '\n%-24s %7s %7s %7s  %s\n' step start end seconds result; \
	for step in $(1); do \
		line=$$(grep "^$$step " $(CI)/steps.txt); \
		if [ -z "$$line" ]; then printf '%-24s %7s %7s %7s  %s\n' $$step - - - "not run"; continue; fi; \
		set -- $$line; result=passed; grep -q "^CHECK .* OPEN" $(CI)/$$step.log && result=open; \
		[ $$4 -eq 0 ] || result="failed (exit $$4)"; \
		printf '%-24s %7d %7d %7d  %s\n' $$step $$2 $$3 $$(($$3 - $$2)) "$$result"; \
	done; \
	echo "wall $$(( $$(date +%s) - $$(cat $(CI)/start) )) s"; \
	exit $$status
endef

ci-flow:
	$(call ci_run,$(CI_FLOW_STEPS))

# VERIFICATION
CASE_RUNS := workload conflicts framing splits slots loader backpressure registers malformed random review after_reset interleave

cases:
	python3 model/gen_cases.py --out tests/cases

# The committed cases must be what the model writes now.
check-cases:
	rm -rf build/cases && python3 model/gen_cases.py --out build/cases > build/cases.log
	@for run in $(CASE_RUNS); do diff -r build/cases/$$run tests/cases/$$run || { echo "tests/cases/$$run differs from the model"; exit 1; }; done
	@echo "the committed cases equal the model's"

check-model:
	python3 model/test_model.py

# RECORD LATENCY
# A directed bench at SLOTS = 3, built in Verilator like the locked bench: passes of two record transfers after
# idle, back to back and after back-pressure, each record valid by cycle 12 of its beat.
RECORD_LATENCY := build/record_latency
RECORD_LATENCY_SIM := $(SIM_MACROS) tb/macros/icg_lvt.v tb/macros/tie_lvt.v \
	$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/record_latency_tb.sv

# The C++ model is compiled without optimization, because the run takes a few thousand cycles and the build is
# most of the time.
# run_record_latency FILES FOLDER
define run_record_latency
rm -rf $(2) && mkdir -p $(2); \
verilator --binary --timing -Wno-fatal -j 3 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module record_latency_tb -Mdir $(2)/obj $(1) $(RECORD_LATENCY_SIM) \
	> $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }; \
timeout 300 $(2)/obj/Vrecord_latency_tb > $(2)/run.log 2>&1; status=$$?; \
grep -E '^(beat|back-pressure|MISS|timed|LATENCY|%Error)' $(2)/run.log; \
if [ $$status -eq 0 ] && ! grep -q '^LATENCY PASS' $(2)/run.log; then echo "no LATENCY PASS"; status=1; fi; \
(exit $$status)
endef

record-latency:
	@$(call run_record_latency,$(RTL_FILES),$(RECORD_LATENCY)/rtl)

# The record output without its SLOTS = 3 load path, which takes every transfer from the FIFO a cycle after its
# write, must be refused on the third record of the first timed beat.
record-latency-fails:
	@mkdir -p $(RECORD_LATENCY)/queued
	sed 's/^\(    if (TRANSFERS\) > 1) begin : gen_bypass$$/\1 > 2) begin : gen_bypass/' rtl/hdp_record.sv \
		> $(RECORD_LATENCY)/queued/hdp_record.sv
	@! cmp -s rtl/hdp_record.sv $(RECORD_LATENCY)/queued/hdp_record.sv
	@$(call run_record_latency,$(patsubst rtl/hdp_record.sv,$(RECORD_LATENCY)/queued/hdp_record.sv,$(RTL_FILES)),\
		$(RECORD_LATENCY)/queued/run); status=$$?; log=$(RECORD_LATENCY)/queued/run/run.log; \
	if [ $$status -ne 0 ] && grep -q '^MISS beat 6 (idle FIFO: three names after idle): record valid in cycle 13' $$log \
		&& grep -q '^LATENCY FAIL' $$log; then \
		echo "the record latency check refused the record output without its SLOTS = 3 load path"; \
	else echo "the record latency check did not refuse the record output without its load path (exit $$status)"; exit 1; fi

# GATE ENABLES
# The bench runs with a monitor beside it, which fails any core cycle in which a macro's chip enable (the flow-state
# register file's write enable) is high while its clock gate is disabled, and prints each gate's duty. The bench's
# workload by default, GATE_RUNS=all for each run of design.json.
GATES := build/gate_enables
GATE_RUNS ?= workload

gate-enables:
	@mkdir -p $(GATES)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(GATES)/runs.txt
	@for run in $(filter-out all,$(GATE_RUNS)); do \
		grep -qE "^\+test=$$run( |$$)" $(GATES)/runs.txt || { echo "no bench run $$run"; exit 1; }; done
	@verdict=0; while read -r args; do \
		run=$${args#+test=}; run=$${run%% *}; \
		case " $(GATE_RUNS) " in *" all "*|*" $$run "*) ;; *) continue ;; esac; \
		echo "run $$args"; \
		$(call run_gate_enables,$(RTL_FILES),$$args,$(GATES)/$$run.log) || verdict=1; \
		grep -E '^BENCH (PASS|FAIL)' $(GATES)/$$run.log; \
		grep -q '^BENCH PASS' $(GATES)/$$run.log || { echo "$$run: no BENCH PASS"; verdict=1; }; \
	done < $(GATES)/runs.txt; exit $$verdict

# The RTL without the loader's term in the name-store gate enables must be refused on a name-store macro, and the
# RTL whose bank read data registers capture in every cycle (sign-off's mutant 20, which the bench can't see) on
# a bank.
gate-enables-fails:
	@mkdir -p $(GATES)/bad
	sed 's/^\( *assign clock_enable = reserved\[macro\]\) | (loader_write & loader_macros\[macro\]);/\1;/' \
		rtl/hdp_name_store.sv > $(GATES)/bad/hdp_name_store.sv
	@! cmp -s rtl/hdp_name_store.sv $(GATES)/bad/hdp_name_store.sv
	@$(call run_gate_enables,$(patsubst rtl/hdp_name_store.sv,$(GATES)/bad/hdp_name_store.sv,$(RTL_FILES)),\
		+test=workload,$(GATES)/bad/workload.log); status=$$?; log=$(GATES)/bad/workload.log; \
	if [ $$status -eq 1 ] && grep -q '^GATES MISS name store' $$log && grep -q '^GATES FAIL' $$log; then \
		echo "the gate-enable check refused the RTL without the loader's term"; \
	else echo "the gate-enable check did not refuse the RTL without the loader's term (exit $$status)"; exit 1; fi
	sed 's/^\( *read_pending <= \)ce & ~we;/\11'"'"'b1;/' rtl/hdp_sram_256x64.sv > $(GATES)/bad/hdp_sram_256x64.sv
	@! cmp -s rtl/hdp_sram_256x64.sv $(GATES)/bad/hdp_sram_256x64.sv
	@$(call run_gate_enables,$(patsubst rtl/hdp_sram_256x64.sv,$(GATES)/bad/hdp_sram_256x64.sv,$(RTL_FILES)),\
		+test=workload,$(GATES)/bad/read_data.log); status=$$?; log=$(GATES)/bad/read_data.log; \
	if [ $$status -eq 1 ] && grep -q '^GATES MISS bank [0-7] read data gate enable at 1 after a cycle with read 0' $$log \
		&& grep -q '^BENCH PASS' $$log; then \
		echo "the gate-enable check refused the RTL whose bank read data registers capture every cycle"; \
	else echo "the gate-enable check did not refuse the bank read data registers that capture every cycle (exit $$status)"; exit 1; fi

# FLOW CLEAR
# A directed testbench of FLOW_CLEAR against segments held in S0 and the skid buffer by the record output and by
# extra passes, built for each SLOTS value in the simulator that sign-off uses. FLOW_CLEAR_RTL runs it on other
# sources.
FLOW_CLEAR := build/flow_clear
FLOW_CLEAR_SLOTS ?= 1 3
FLOW_CLEAR_RTL ?= $(RTL_FILES)
FLOW_CLEAR_MODELS := $(SIM_MACROS) tb/macros/icg_lvt.v tb/macros/tie_lvt.v \
	$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

flow-clear:
	@verdict=0; for slots in $(FLOW_CLEAR_SLOTS); do \
		out=$(FLOW_CLEAR)/slots$$slots; rm -rf $$out; mkdir -p $$out; \
		verilator --binary --timing -Wno-fatal -j 3 --top-module flow_clear_tb -GSLOTS=$$slots -Mdir $$out/obj \
			$(FLOW_CLEAR_RTL) $(FLOW_CLEAR_MODELS) tb/flow_clear_tb.sv > $$out/build.log 2>&1 \
			|| { tail -20 $$out/build.log; echo "SLOTS=$$slots: the testbench did not build"; verdict=1; continue; }; \
		timeout 600 $$out/obj/Vflow_clear_tb > $$out/run.log 2>&1; status=$$?; \
		grep -E '^(MISS|SLOTS|FLOW CLEAR|%)' $$out/run.log; \
		if [ $$status -ne 0 ] || ! grep -q '^FLOW CLEAR PASS' $$out/run.log; then \
			echo "SLOTS=$$slots: no FLOW CLEAR PASS (exit $$status)"; verdict=1; fi; \
	done; exit $$verdict

# The refusals run the bench at SLOTS = 1 on a mutated copy of one source file, each in its own folder, and must
# see it fail on the trial that the mutation breaks. A front end whose input_started is held at 1 (sign-off's
# mutant 90) judges the first segment after a core reset by the flow and tlast of the last beat before it. Flow
# state whose restored mark bypasses to every flow but its own (mutant 91) resets another flow that starts in the
# cycle after a cut. Flow state that restores a mark without a segment start (mutant 94) takes s_axis_tid of an
# idle input for a cutting beat.
flow_clear_on = $(MAKE) --no-print-directory flow-clear FLOW_CLEAR_SLOTS=1 FLOW_CLEAR=$(1) \
	FLOW_CLEAR_RTL="$(patsubst $(2),$(1)/$(notdir $(2)),$(RTL_FILES))"

flow-clear-fails:
	@mkdir -p $(FLOW_CLEAR)/started $(FLOW_CLEAR)/bypass $(FLOW_CLEAR)/restore
	sed 's/^\( *input_started <= \)1'"'"'b0;/\11'"'"'b1;/' rtl/hdp_front_end.sv > $(FLOW_CLEAR)/started/hdp_front_end.sv
	@! cmp -s rtl/hdp_front_end.sv $(FLOW_CLEAR)/started/hdp_front_end.sv
	sed 's/(restore && restore_flow == accept_flow)/(restore \&\& restore_flow != accept_flow)/' rtl/hdp_flow_state.sv \
		> $(FLOW_CLEAR)/bypass/hdp_flow_state.sv
	@! cmp -s rtl/hdp_flow_state.sv $(FLOW_CLEAR)/bypass/hdp_flow_state.sv
	sed 's/^\( *assign restore = \)started && started_cut/\11'"'"'b1 \&\& started_cut/' rtl/hdp_flow_state.sv \
		> $(FLOW_CLEAR)/restore/hdp_flow_state.sv
	@! cmp -s rtl/hdp_flow_state.sv $(FLOW_CLEAR)/restore/hdp_flow_state.sv
	@$(call flow_clear_on,$(FLOW_CLEAR)/started,rtl/hdp_front_end.sv); \
	status=$$?; log=$(FLOW_CLEAR)/started/slots1/run.log; \
	if [ $$status -ne 0 ] && grep -q '^MISS SLOTS=1 cut by core reset: flow [0-9]* gave records' $$log \
		&& grep -q '^FLOW CLEAR FAIL' $$log; then \
		echo "the flow-clear check refused the front end whose input_started is held at 1"; \
	else echo "the flow-clear check did not refuse the front end whose input_started is held at 1 (exit $$status)"; exit 1; fi
	@$(call flow_clear_on,$(FLOW_CLEAR)/bypass,rtl/hdp_flow_state.sv); \
	status=$$?; log=$(FLOW_CLEAR)/bypass/slots1/run.log; \
	if [ $$status -ne 0 ] && grep -q '^MISS SLOTS=1 other flow after a cut: flow [0-9]* gave records' $$log \
		&& grep -q '^FLOW CLEAR FAIL' $$log; then \
		echo "the flow-clear check refused the flow state whose restored mark bypasses to the other flows"; \
	else echo "the flow-clear check did not refuse the flow state whose restored mark bypasses to the other flows" \
		"(exit $$status)"; exit 1; fi
	@$(call flow_clear_on,$(FLOW_CLEAR)/restore,rtl/hdp_flow_state.sv); \
	status=$$?; log=$(FLOW_CLEAR)/restore/slots1/run.log; \
	if [ $$status -ne 0 ] && grep -q '^MISS SLOTS=1 idle on another flow: flow [0-9]* gave records' $$log \
		&& grep -q '^FLOW CLEAR FAIL' $$log; then \
		echo "the flow-clear check refused the flow state that restores a mark without a segment start"; \
	else echo "the flow-clear check did not refuse the flow state that restores a mark without a segment start" \
		"(exit $$status)"; exit 1; fi

# MUTANT 23
# Mutant 23 of sign-off's mutation check holds carried_csize at 1 in the lane parse's chunk-size digit accept and
# survives the bench. Its accept differs from the design's only where the pass's base chunk_in_digits is 0, and
# the proof shows by k-induction on the front end that it is never 0 there. The refusal runs the invariant alone
# from reset on a copy of the lane parse in which every pass, not only a final one in CHUNK_SIZE, sets
# chunk_in_digits, and must see it fail there.
MUTANT23 := build/mutant23
MUTANT23_SBY := tests/mutant23/proof.sby
MUTANT23_LINE = $(shell grep -n 'assert (accept_design == accept_mutant)' tests/mutant23/props.sv | cut -d: -f1)

mutant23-proof:
	@mkdir -p $(MUTANT23)
	@timeout 1200 sby -f -d $(MUTANT23)/proof $(MUTANT23_SBY) proof > $(MUTANT23)/proof.log 2>&1; status=$$?; \
	grep -E 'summary: (engine|successful|Elapsed clock)|DONE' $(MUTANT23)/proof.log; \
	if [ $$status -eq 0 ] && grep -q 'summary: successful proof by k-induction' $(MUTANT23)/proof.log \
		&& grep -q 'DONE (PASS, rc=0)' $(MUTANT23)/proof.log; then \
		echo "mutant 23: proved that its digit accept equals the design's in every reachable P2 pass"; \
	else echo "mutant 23: no proof (exit $$status)"; exit 1; fi

mutant23-proof-fails:
	@mkdir -p $(MUTANT23)
	sed "s/^\(        detail_end.chunk_in_digits = \)1'b1;/\1p2_facts.hex_run[16];/" rtl/hdp_lane_parse.sv \
		> $(MUTANT23)/hdp_lane_parse_broken.sv
	@! cmp -s rtl/hdp_lane_parse.sv $(MUTANT23)/hdp_lane_parse_broken.sv
	@test -n "$(MUTANT23_LINE)" || { echo "no invariant assertion in tests/mutant23/props.sv"; exit 1; }
	@timeout 1800 sby -f -d $(MUTANT23)/broken $(MUTANT23_SBY) broken > $(MUTANT23)/broken.log 2>&1; status=$$?; \
	grep -E 'summary: (engine|counterexample|  failed|Elapsed clock)|DONE' $(MUTANT23)/broken.log; \
	if [ $$status -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' $(MUTANT23)/broken.log \
		&& grep -qE 'summary:   failed assertion .* at props.sv:$(MUTANT23_LINE)\.' $(MUTANT23)/broken.log; then \
		echo "the mutant 23 check refused the lane parse whose non-final passes set chunk_in_digits"; \
	else echo "the mutant 23 check did not refuse the broken lane parse as expected (exit $$status)"; exit 1; fi

# REGISTER BRIDGE
# The bridge's own testbench, with both resets cut into requests in flight, runs in Verilator on the RTL of
# design.json (BRIDGE_RTL for another copy) and passes only on its PASS line.
BRIDGE := build/register_bridge
BRIDGE_RTL ?= $(RTL_FILES)
BRIDGE_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

register-bridge:
	@rm -rf $(BRIDGE)/obj && mkdir -p $(BRIDGE)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
		--top-module register_bridge_tb --Mdir $(BRIDGE)/obj -o bridge --build-jobs 3 $(BRIDGE_RTL) $(SIM_MACROS) \
		tb/macros/icg_lvt.v tb/macros/tie_lvt.v $(BRIDGE_CELLS) tb/register_bridge_tb.sv > $(BRIDGE)/build.log 2>&1 \
		|| { tail -30 $(BRIDGE)/build.log; exit 1; }
	@timeout 600 $(BRIDGE)/obj/bridge > $(BRIDGE)/run.log 2>&1; status=$$?; \
	grep -E '^BRIDGE ' $(BRIDGE)/run.log; \
	if [ $$status -eq 0 ] && grep -q '^BRIDGE PASS' $(BRIDGE)/run.log; then echo "the register bridge passed"; \
	else echo "the register bridge failed (simulation exit $$status)"; exit 1; fi

SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
SIGNOFF_FUNCTION_OUT ?= build/signoff/function
SIGNOFF_FUNCTION_JOBS ?= 8
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION) --out $(SIGNOFF_FUNCTION_OUT) -j $(SIGNOFF_FUNCTION_JOBS)

# B1
# B1 is a metal-only ECO on B0 that changes one framing rule: a message with both Content-Length and
# Transfer-Encoding makes its flow OPAQUE. The RTL, the model and the generator stay as A0 has them, and B1's
# copies in build/b1 are made from them by the patches in eco/. B1's generator writes B1's cases there, and
# build/b1/design.json is design.json on B1's RTL and cases, with the b1_framing case after the random run.
B1_RTL := $(addprefix $(B1)/,$(RTL_FILES))
B1_MODEL := model/hdp_model.py model/gen_cases.py model/test_model.py
B1_CONFIG := signoff/$(TOP)_b1.toml
B1_JOBS ?= 4
B1_SIM_THREADS ?= 4
PATCH := patch -s -p1 --fuzz=0 --no-backup-if-mismatch

# B1 keeps stamps of its own, so that its landing steps never rewrite a stamp that synthesis reads at the same time.
B1_CONTENT := $(B1)/content
b1_content = $(addprefix $(B1_CONTENT)/,$(addsuffix .sha,$(1)))

$(B1_CONTENT)/%.sha: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

$(B1)/rtl/.patched: $(call b1_content,$(RTL_FILES) eco/b1_rtl.patch)
	rm -rf $(B1)/rtl && mkdir -p $(B1)/rtl
	cp $(RTL_FILES) $(B1)/rtl/
	$(PATCH) -d $(B1) -r $(B1)/rtl.rej < eco/b1_rtl.patch
	touch $@

$(B1_RTL): $(B1)/rtl/.patched ;

$(B1)/model/.patched: $(call b1_content,$(B1_MODEL) eco/b1_model.patch eco/b1_cases.patch)
	rm -rf $(B1)/model && mkdir -p $(B1)/model
	cp $(B1_MODEL) $(B1)/model/
	$(PATCH) -d $(B1) -r $(B1)/model.rej < eco/b1_model.patch
	$(PATCH) -d $(B1) -r $(B1)/cases.rej < eco/b1_cases.patch
	touch $@

$(B1)/cases/.written: $(B1)/model/.patched
	rm -rf $(B1)/cases
	python3 $(B1)/model/gen_cases.py --out $(B1)/cases > $(B1)/cases.log || { cat $(B1)/cases.log; exit 1; }
	touch $@

$(B1)/design.json: $(B1)/rtl/.patched $(B1)/cases/.written $(call b1_content,design.json scripts/b1_design.py)
	python3 scripts/b1_design.py --design design.json --folder $(B1) --then random b1_framing --out $@

b1: $(B1)/design.json

# B1's RTL synthesized as A0's is, for sign-off's equivalence of the B1 layout. It follows A0's synthesis choices,
# so that the two netlists differ only where the RTL does: built apart, ten registers of the value path came out
# in another form, and their next states stayed undecided (run 029).
$(B1)/1_synth.v: private SYNTH_ENV = SYNTH_LIKE=$(B1)/a0_choices.txt
$(B1)/1_synth.v: $(B1)/rtl/.patched $(FLOW)/1_synth.v $(call b1_content,tools/synth.tcl constraints/func.sdc)
	cp $(FLOW)/synth/choices.txt $(B1)/a0_choices.txt
	$(call run_synthesis,$(B1)/synth,constraints/func.sdc,$(B1_RTL))
	cp $(B1)/synth/synth.v $@

# The patched model against its own tests, B1's among them
b1-model: $(B1)/model/.patched
	python3 $(B1)/model/test_model.py

b1-bench: $(B1)/design.json
	signoff run $(B1_CONFIG) --only design,bench --out build/signoff/b1_bench -j $(B1_JOBS)

b1-coverage: $(B1)/design.json
	signoff run $(B1_CONFIG) --only coverage --out build/signoff/b1_coverage -j $(B1_JOBS)

# Records and value items of the release 1.1 cases that B1's cases lack, run by run. Only those behind a header
# end with both framing fields on their flow may be lacking.
B1_RECORDS := python3 scripts/compare_b1_records.py --model model --before tests/cases --runs $(CASE_RUNS)

b1-records: $(B1)/cases/.written
	$(B1_RECORDS) --after $(B1)/cases

# Three bad copies of B1's cases must be refused with exit 1: one with the first record of the workload removed,
# which no both-fields message precedes, one without the framing run's values.txt, and one with an unparsed line
# at the end of the splits run's records.txt.
B1_RECORDS_BAD := $(B1)/records_bad

b1-records-fails: $(B1)/cases/.written
	@rm -rf $(B1_RECORDS_BAD) && mkdir -p $(B1_RECORDS_BAD)
	@cp -r $(B1)/cases $(B1_RECORDS_BAD)/removed && sed -i '2d' $(B1_RECORDS_BAD)/removed/workload/records.txt
	@record=$$(sed -n 2p $(B1)/cases/workload/records.txt); \
	$(B1_RECORDS) --after $(B1_RECORDS_BAD)/removed > $(B1_RECORDS_BAD)/removed.log; status=$$?; \
	grep -E '^(MISS|RECORDS)' $(B1_RECORDS_BAD)/removed.log; \
	if [ $$status -eq 1 ] && grep -q "^MISS workload record $$record " $(B1_RECORDS_BAD)/removed.log \
		&& [ "$$(grep -c '^MISS' $(B1_RECORDS_BAD)/removed.log)" -eq 1 ]; then \
		echo "the comparison refused B1's cases without record $$record of the workload"; \
	else echo "the comparison did not refuse the removed record (exit $$status)"; exit 1; fi
	@cp -r $(B1)/cases $(B1_RECORDS_BAD)/missing && rm $(B1_RECORDS_BAD)/missing/framing/values.txt
	@$(B1_RECORDS) --after $(B1_RECORDS_BAD)/missing > $(B1_RECORDS_BAD)/missing.log; status=$$?; \
	grep -E '^(FAIL|RECORDS)' $(B1_RECORDS_BAD)/missing.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL input missing: $(B1_RECORDS_BAD)/missing/framing/values.txt' \
		$(B1_RECORDS_BAD)/missing.log; then \
		echo "the comparison refused B1's cases without the framing run's values"; \
	else echo "the comparison did not refuse the missing file (exit $$status)"; exit 1; fi
	@cp -r $(B1)/cases $(B1_RECORDS_BAD)/unparsed && echo '0000zz00' >> $(B1_RECORDS_BAD)/unparsed/splits/records.txt
	@lines=$$(wc -l < $(B1_RECORDS_BAD)/unparsed/splits/records.txt); \
	$(B1_RECORDS) --after $(B1_RECORDS_BAD)/unparsed > $(B1_RECORDS_BAD)/unparsed.log; status=$$?; \
	grep -E '^(FAIL|RECORDS)' $(B1_RECORDS_BAD)/unparsed.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL $(B1_RECORDS_BAD)/unparsed/splits/records.txt line $$lines: unparsed" \
		$(B1_RECORDS_BAD)/unparsed.log; then \
		echo "the comparison refused an unparsed line in the splits run's records"; \
	else echo "the comparison did not refuse the unparsed line (exit $$status)"; exit 1; fi

# CROSS-RULE RUNS
# Each rule's cases must fail on the other rule's RTL. Every case reads CONFIG first, so each target runs the
# cases as they are and then a copy whose CONFIG reads expect the RTL's own revision, which reaches the framing
# rule in every run.
B1_CROSS := $(B1)/cross

# cross_bench FILES DESIGN CASES FOLDER
# Each bench run of DESIGN's plusargs on FILES and the case folder CASES, with its log in FOLDER and its first
# verdict line in FOLDER/verdicts.txt.
define cross_bench
rm -rf $(4) && mkdir -p $(4)
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(2) \
	| sed 's/ +cases=[^ ]*//' > $(4)/runs.txt
while read -r args; do \
	run=$${args#+test=}; run=$${run%% *}; \
	{ $(call run_bench,$(1),$$args +cases=$(3),$(4)/$$run.log); } > /dev/null; \
	echo "$$run $$(grep -m1 -E '^BENCH (PASS|FAIL)' $(4)/$$run.log || echo BENCH none)" >> $(4)/verdicts.txt; \
done < $(4)/runs.txt
cat $(4)/verdicts.txt
endef

# cases_reading CASES CONFIG OUT
define cases_reading
rm -rf $(3) && cp -r $(1) $(3)
sed -i 's/^R 0004 [0-9a-f]\{8\} 0$$/R 0004 $(2) 0/' $(3)/*/setup.txt
! grep -L '^R 0004 $(2) 0$$' $(3)/*/setup.txt | grep .
endef

# The locked bench and the release 1.1 cases on B1's RTL: every run fails at its CONFIG read, and the framing
# run also on the request after its Content-Length: 3 and chunked message (flow 41). With CONFIG expected at
# 0x11, exactly framing, splits, conflicts and registers fail: framing on that request's Host record, splits on
# the Content-Length record that follows the first flow's chunked message, and conflicts and registers on
# OPAQUE_EVENTS.
b1-bench-fails: $(B1)/rtl/.patched
	@$(MAKE) --no-print-directory SIM_THREADS=$(B1_SIM_THREADS) b1-cross-locked b1-cross-revision

.PHONY: b1-cross-locked b1-cross-revision a0-cross-locked a0-cross-revision
b1-cross-locked:
	$(call cross_bench,$(B1_RTL),design.json,tests/cases,$(B1_CROSS)/b1_locked)
	@folder=$(B1_CROSS)/b1_locked; runs=$$(wc -l < $$folder/runs.txt); \
	if [ "$$(grep -c ' BENCH FAIL .*read 0004 gave 00000011, expected 00000001' $$folder/verdicts.txt)" -eq $$runs ] \
		&& grep -q 'record 69 is 54002110, expected 52002003' $$folder/framing.log; then \
		echo "the locked bench failed on B1's RTL in all $$runs runs, framing also on flow 41's request"; \
	else echo "the locked bench did not fail on B1's RTL as expected"; exit 1; fi

b1-cross-revision:
	$(call cases_reading,tests/cases,00000011,$(B1_CROSS)/a0_cases)
	$(call cross_bench,$(B1_RTL),design.json,$(B1_CROSS)/a0_cases,$(B1_CROSS)/b1_revision)
	@verdicts=$(B1_CROSS)/b1_revision/verdicts.txt; \
	if [ "$$(grep -c ' BENCH FAIL' $$verdicts)" -eq 4 ] \
		&& grep -q '^framing BENCH FAIL record transfer .* expected 0f 0000000052002003$$' $$verdicts \
		&& grep -q '^splits BENCH FAIL record transfer .* expected 0f 00000000000020cd$$' $$verdicts \
		&& grep -q '^conflicts BENCH FAIL conflicts: counters .*0130 is 00000002 (reg_err 0), expected 00000001;' $$verdicts \
		&& grep -q '^registers BENCH FAIL registers: counters .*0130 is 00000004 (reg_err 0), expected 00000003;' $$verdicts; then \
		echo "the release 1.1 cases failed on B1's RTL in framing, splits, conflicts and registers alone"; \
	else echo "the release 1.1 cases did not fail on B1's RTL as expected"; exit 1; fi

# B1's bench on A0's RTL: every run fails at its CONFIG read. With CONFIG expected at 0x01, exactly conflicts,
# framing, splits and registers fail on OPAQUE_EVENTS, and the random run's b1_framing case on the request
# behind the first message with both fields (flow 22).
a0-bench-on-b1-fails: $(B1)/design.json
	@$(MAKE) --no-print-directory SIM_THREADS=$(B1_SIM_THREADS) a0-cross-locked a0-cross-revision

a0-cross-locked:
	$(call cross_bench,$(RTL_FILES),$(B1)/design.json,$(B1)/cases,$(B1_CROSS)/a0_locked)
	@folder=$(B1_CROSS)/a0_locked; runs=$$(wc -l < $$folder/runs.txt); \
	if [ "$$(grep -c ' BENCH FAIL .*read 0004 gave 00000001, expected 00000011' $$folder/verdicts.txt)" -eq $$runs ]; then \
		echo "B1's bench failed on A0's RTL in all $$runs runs"; \
	else echo "B1's bench did not fail on A0's RTL as expected"; exit 1; fi

a0-cross-revision:
	$(call cases_reading,$(B1)/cases,00000001,$(B1_CROSS)/b1_cases)
	$(call cross_bench,$(RTL_FILES),$(B1)/design.json,$(B1_CROSS)/b1_cases,$(B1_CROSS)/a0_revision)
	@verdicts=$(B1_CROSS)/a0_revision/verdicts.txt; counted=0; \
	for run in conflicts framing splits registers; do \
		grep -q "^$$run BENCH FAIL $$run: counters .*0130 is" $$verdicts && counted=$$((counted + 1)); done; \
	if [ "$$(grep -c ' BENCH FAIL' $$verdicts)" -eq 5 ] && [ $$counted -eq 4 ] \
		&& grep -q '^random BENCH FAIL record transfer .* is 0f 000000002c002003, expected' $$verdicts; then \
		echo "B1's cases failed on A0's RTL in conflicts, framing, splits, registers and b1_framing alone"; \
	else echo "B1's cases did not fail on A0's RTL as expected"; exit 1; fi

test:
	$(call ci_run,$(CI_STEPS))
	@echo "every landing check passed"

clean-flow:
	rm -rf $(FLOW)
