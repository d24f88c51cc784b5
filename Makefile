TOP := gallery_hdp
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW := build/flow
SIGNOFF_CONFIG := signoff/$(TOP).toml

include tools/tools.mk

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

FLOW_SCRIPTS := flow/common.tcl flow/config.tcl

.PHONY: all synth floorplan place cts route final flow picture early equivalence check-floorplan check-floorplan-fails flow-checks ci-flow test cases check-cases check-model signoff-function clean-flow FORCE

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

$(FLOW)/3_2_stitch.odb: $(FLOW)/3_1_global.odb $(call content,flow/scan_stitch.tcl $(FLOW_SCRIPTS))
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

$(FLOW)/6_final.odb: $(FLOW)/5_2_route.odb $(call content,flow/final.tcl $(FLOW_SCRIPTS))
	$(call run_layout,flow/final.tcl,$(FLOW)/logs/6_final.log)
	@grep -E 'setup wns' $(FLOW)/logs/6_final.log

$(FLOW)/6_final.v: export NETLIST_STAGE := 6_final
$(FLOW)/6_final.v: $(FLOW)/6_final.odb $(call content,flow/netlist.tcl)
	$(call run_layout,flow/netlist.tcl,$(FLOW)/logs/6_final_netlist.log)

floorplan: $(FLOW)/2_1_floorplan.odb
place: $(FLOW)/3_place.odb $(FLOW)/3_place.v
cts: $(FLOW)/4_cts.odb
route: $(FLOW)/5_2_route.odb
final: $(FLOW)/6_final.odb $(FLOW)/6_final.v
flow: place

# PICTURE
picture: doc/images/placed.png

doc/images/placed.png: $(FLOW)/3_place.odb $(call content,flow/picture.tcl)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/3_place.def PICTURE_PNG=$@ \
		openroad -no_init -exit flow/picture.tcl > $(FLOW)/logs/picture.log 2>&1 || { tail -20 $(FLOW)/logs/picture.log; exit 1; }

# CHECKS
early: $(FLOW)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/3_place.def

# The netlist of the stitched global placement by default; EQUIVALENCE_STAGE=3_place proves the repaired one.
EQUIVALENCE_STAGE ?= 3_2_stitch
equivalence: $(FLOW)/$(EQUIVALENCE_STAGE).v
	$(call run_equivalence,$(realpath build)/flow/equivalence_$(EQUIVALENCE_STAGE),$(FLOW)/$(EQUIVALENCE_STAGE)_functional.v,$(FLOW)/synth/stages,$(RTL_FILES))

check-floorplan: $(FLOW)/3_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW)/3_place.def --settings flow/config.tcl \
		--chains $(FLOW)/reports/scan_chains.txt --floorplan-report $(FLOW)/reports/floorplan.txt

# The bad case must be refused with exit 1 and name the pin on the wrong edge.
check-floorplan-fails:
	@python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def --settings flow/config.tcl \
		--chains tests/cases/floorplan_bad/scan_chains.txt > $(FLOW)/check_floorplan_bad.log; status=$$?; \
	cat $(FLOW)/check_floorplan_bad.log; \
	if [ $$status -eq 1 ] && grep -q 'MISS pin s_axis_tvalid is on the north edge' $(FLOW)/check_floorplan_bad.log; then \
		echo "the floorplan check refused the bad case"; \
	else echo "the floorplan check did not refuse the bad case as expected (exit $$status)"; exit 1; fi

# Each stop of the flow must be seen to act on a bad input.
flow-checks:
	$(call run_layout,tests/flow_checks.tcl,$(FLOW)/logs/flow_checks.log)
	@grep -E '^(PASS|FAIL)|every flow check' $(FLOW)/logs/flow_checks.log

OWN := scripts/own_check.sh

ci-flow:
	$(OWN) flow_checks $(MAKE) flow-checks
	$(OWN) placement $(MAKE) place
	$(OWN) floorplan_targets $(MAKE) check-floorplan
	$(OWN) floorplan_check_refuses $(MAKE) check-floorplan-fails
	$(OWN) early $(MAKE) early
	$(OWN) equivalence $(MAKE) equivalence

# VERIFICATION
CASE_RUNS := workload conflicts framing splits slots loader backpressure registers malformed random after_reset

cases:
	python3 model/gen_cases.py --out tests/cases

# The committed cases must be what the model writes now.
check-cases:
	rm -rf build/cases && python3 model/gen_cases.py --out build/cases > build/cases.log
	@for run in $(CASE_RUNS); do diff -r build/cases/$$run tests/cases/$$run || { echo "tests/cases/$$run differs from the model"; exit 1; }; done
	@echo "the committed cases equal the model's"

check-model:
	python3 model/test_model.py

SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION) --out build/signoff/function -j 8

test:
	$(OWN) model $(MAKE) check-model
	$(OWN) cases $(MAKE) check-cases
	$(MAKE) signoff-function
	$(MAKE) ci-flow
	@echo "all landing checks ran"

clean-flow:
	rm -rf $(FLOW)
