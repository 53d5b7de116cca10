# Tools of the flow, synthesis and the equivalence check; included by the Makefile at the repository root

# Keep the including Makefile's first target as the default goal
tools_goal := $(.DEFAULT_GOAL)

# Tools
SYNTH_TOOL ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQ ?= eqcheck
STA ?= sta

# Slow-corner views
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIB := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIBS := $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# RTL: the files that design.json names, else rtl/*.v
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error design.json names no RTL files)
endif
else
RTL_FILES := $(sort $(wildcard rtl/*.v))
endif

# Grade of synthesis and of its timing report: 160 (clk_core at 6.25 ns, flow/<mode>_160.sdc, results
# in build/synth), the grade that the layout closes and the netlist that it is built from; or 142.9
# (clk_core at 6.998 ns, flow/<mode>.sdc, results in build/synth_142.9), for comparison.
# SYNTH_SDC, the constraints that synthesis reads, is the grade's func file.
SYNTH_GRADE ?= 160
ifeq ($(SYNTH_GRADE),160)
SYNTH_GRADE_SUFFIX := _160
SYNTH_DIR := build/synth
else ifeq ($(SYNTH_GRADE),142.9)
SYNTH_GRADE_SUFFIX :=
SYNTH_DIR := build/synth_142.9
else
$(error SYNTH_GRADE is 160 or 142.9, not '$(SYNTH_GRADE)')
endif
SYNTH_SDC := flow/func$(SYNTH_GRADE_SUFFIX).sdc

SYNTH_NETLIST := $(SYNTH_DIR)/sundog_ebc.v
# A grade's mode file sources flow/func.sdc, so both are inputs
SYNTH_INPUTS := $(RTL_FILES) $(wildcard design.json) tools/synth.tcl $(sort flow/func.sdc $(SYNTH_SDC)) \
    $(sort $(wildcard flow/sdc/*.tcl))

.PHONY: synth synth-timing equiv tools-always

synth: $(SYNTH_NETLIST)

# The stamp holds the tool's version and the SHA-256 of every input, and is rewritten only when
# that text changes, so synthesis reruns on a change of content, not of dates.
$(SYNTH_DIR)/inputs.sha256: tools-always
	@mkdir -p $(SYNTH_DIR)
	@{ $(SYNTH_TOOL) --version; sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis inputs changed"; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) $(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E '^Note: \[FLOW-04[0-6]\]' $(SYNTH_DIR)/synth.log || true

# Base netlist of the layout. Release 1.3 is a metal-only revision of release 1.2: its layout stages
# are release 1.2's, built from release 1.2's RTL, whose files that the revision changed lie in
# BASE_RTL_DIR (byte for byte those of release 1.2). The revision stage then makes the change from
# spare cells; the RTL of rtl/ is synthesized for the equivalence proofs and sign-off.
BASE_RTL_DIR := rtl/release_1.2
BASE_SYNTH_DIR := build/synth_base
BASE_NETLIST := $(BASE_SYNTH_DIR)/sundog_ebc.v
BASE_RTL_FILES := $(foreach file,$(RTL_FILES),$(if $(wildcard $(BASE_RTL_DIR)/$(notdir $(file))),$(BASE_RTL_DIR)/$(notdir $(file)),$(file)))
BASE_SYNTH_INPUTS := $(BASE_RTL_FILES) $(wildcard design.json) tools/synth.tcl flow/func.sdc $(sort $(wildcard flow/sdc/*.tcl))

.PHONY: synth-base

synth-base: $(BASE_NETLIST)

$(BASE_SYNTH_DIR)/inputs.sha256: tools-always
	@mkdir -p $(BASE_SYNTH_DIR)
	@{ $(SYNTH_TOOL) --version; sha256sum $(BASE_SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "base synthesis inputs changed"; fi

$(BASE_NETLIST): $(BASE_SYNTH_DIR)/inputs.sha256
	SYNTH_OUT=$(BASE_SYNTH_DIR) SYNTH_BASE_DIR=$(BASE_RTL_DIR) SYNTH_SDC=flow/func.sdc $(SYNTH_TOOL) tools/synth.tcl > $(BASE_SYNTH_DIR)/synth.log 2>&1 \
	    || (tail -20 $(BASE_SYNTH_DIR)/synth.log; exit 1)
	@grep -E '^Note: \[FLOW-04[0-6]\]' $(BASE_SYNTH_DIR)/synth.log || true

# OpenSTA on the synthesized netlist, every mode, with the constraints of SYNTH_GRADE
synth-timing: $(SYNTH_NETLIST)
	for mode in func shift capture; do \
	    MODE=$$mode SYNTH_OUT=$(SYNTH_DIR) SYNTH_GRADE=$(SYNTH_GRADE) $(STA) -no_splash -exit tools/synth_timing.tcl \
	        > $(SYNTH_DIR)/sta_$$mode.log 2>&1 || exit 1; \
	done
	@grep -H . $(SYNTH_DIR)/timing_*/wns.txt

# Equivalence of the synthesized netlist with the RTL. eqcheck refuses paths through the build link
# and inputs in its working folder, so it runs in the real folder with its inputs one folder below.
# Only exit 0 passes.
EQ_DIR = $(realpath $(SYNTH_DIR))/equiv

equiv: $(SYNTH_NETLIST) tools/equiv.yaml.in
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH_TOOL) ref --top sundog_ebc $(addprefix --lib ,$(SLOW_LIB) $(SRAM_SLOW_LIBS)) \
	    -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.found $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	    || (tail -20 $(EQ_DIR)/ref.log; exit 1)
	cp $(SYNTH_NETLIST) $(EQ_DIR)/in/sundog_ebc.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e 's|@KIT_LIBS@|$(realpath $(KIT_LIBS))|g' tools/equiv.yaml.in > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQ) --config job.yaml > run.log 2>&1; status=$$?; grep -E 'Verdict' $(EQ_DIR)/run.log; exit $$status

tools-always:

.DEFAULT_GOAL := $(tools_goal)
