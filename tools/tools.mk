SYNTHESIS := gatesyn
LAYOUT := laypnr -exit
export LAYOUT_HOOKS := tools/layout_hooks.tcl
SIMULATOR := poppy
EQUIVALENCE := eqcheck

KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS := $(foreach vt,LVT SLVT,$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(foreach group,AO OA SIMPLE,$(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)
MACRO_LIBS := $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,$(KIT_LIB)/$(macro).lib)
empty :=
space := $(empty) $(empty)
comma := ,
QUOTED_LIBS := $(subst $(space),$(comma) ,$(strip $(patsubst %,'%',$(CELL_LIBS) $(MACRO_LIBS))))

# SYNTHESIS
# run_synthesis OUT SDC SOURCES; SYNTH_ENV holds settings of the script's environment, such as SYNTH_LIKE.
SYNTH_ENV ?=
define run_synthesis
mkdir -p $(1)
$(SYNTH_ENV) $(SYNTHESIS) tools/synth.tcl $(TOP) $(1) $(2) $(3) > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; exit 1; }
grep -E 'FLOW-040|^cells|^area|worst slack' $(1)/synth.log
endef

# LAYOUT
# run_layout SCRIPT LOG
define run_layout
mkdir -p $(dir $(2))
$(LAYOUT) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# EQUIVALENCE
# The checker refuses inputs behind a symbolic link and in its working folder, so the job runs in the real build
# folder with its inputs one folder below.
# run_equivalence FOLDER NETLIST STAGES SOURCES
define run_equivalence
rm -rf $(1) && mkdir -p $(1)/in
cp $(2) $(1)/in/netlist.v
cp -r $(3) $(1)/in/stages
$(SYNTHESIS) ref --top $(TOP) $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	--findings $(1)/in/findings.txt -o $(1)/in/ref.v $(4) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(QUOTED_LIBS)|" tools/equivalence.yaml > $(1)/job.yaml
cd $(1) && $(EQUIVALENCE) --config job.yaml > check.log 2>&1; status=$$?; tail -15 check.log; \
	if [ $$status -ne 0 ]; then echo "equivalence check failed with exit $$status"; exit 1; fi
endef

# Two netlists of the same design, register by register, with every port compared and no input held.
# run_netlist_equivalence FOLDER GOLDEN CANDIDATE
define run_netlist_equivalence
rm -rf $(1) && mkdir -p $(1)/in
cp $(2) $(1)/in/golden.v
cp $(3) $(1)/in/candidate.v
sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(QUOTED_LIBS)|" tools/netlist_equivalence.yaml > $(1)/job.yaml
cd $(1) && $(EQUIVALENCE) --config job.yaml > check.log 2>&1; status=$$?; tail -15 check.log; \
	if [ $$status -ne 0 ]; then echo "equivalence check failed with exit $$status"; exit 1; fi
endef
