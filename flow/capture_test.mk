# Capture test of the routed netlist, described in the notes "Capture test of the routed netlist";
# included by the Makefile at the repository root. Each target fails on a mismatch and on a missing
# input, tool or figure.
#   make capture-test           zero-delay run, and timed runs at the corners of CAPTURE_CORNERS on the
#                               SDF of 'make sdf' (build/pnr/final_CORNER.sdf)
#   make capture-test-swapped   the test on a chain description with two flops swapped: passes only
#                               when the test fails there with mismatches

CAPTURE_DIR := build/capture_test
CAPTURE_NETLIST ?= $(PNR_DIR)/final.v
CAPTURE_CHAINS ?= $(PNR_DIR)/scan_chains.txt
# The capture constraints of the flow grade at the slow corner; the masks read its exceptions and case
# analysis, which are the same in the files of every corner
CAPTURE_SDC ?= $(PNR_DIR)/final_capture$(FLOW_GRADE_SUFFIX)_slow.sdc
CAPTURE_PATTERNS ?= 16
CAPTURE_SEED ?= 1
CAPTURE_CORNERS ?= slow fast
# clk_core period of the capture runs: the 160 MHz grade's 6.25 ns, the faster of the two grades
CAPTURE_CORE_PERIOD ?= 6.25

# SDF field of each corner: the late delays at the slow corner, the early ones at the fast
CAPTURE_FIELD_slow := max
CAPTURE_FIELD_fast := min

# Masks: where the crossing-endpoint list of scripts/report_exceptions.tcl exists, that list with the
# synchronizer first stages and SRAM output capture registers; else the pattern rule of
# tests/capture/make_masks.tcl alone
CAPTURE_CROSSINGS ?= $(PNR_DIR)/reports/capture_crossing_endpoints.txt
CAPTURE_RULE_MASKS := $(CAPTURE_DIR)/masks.txt
CAPTURE_LOCAL_MASKS := $(CAPTURE_DIR)/masks_local.txt
# The scan flops that a used spare flop on no chain reaches (flow/revision/spare_flop_masks.txt, held
# complete by the scan check) are masked too: the patterns give such a spare flop no state
CAPTURE_SPARE_FLOP_MASKS ?= flow/revision/spare_flop_masks.txt
CAPTURE_SPARE_MASKS := $(CAPTURE_DIR)/masks_spares.txt
# Release 2.0 uses no spare flop and has no such list: the spare masks then stay out, as the test
# refuses a mask file without entries.
CAPTURE_MASKS ?= $(if $(wildcard $(CAPTURE_CROSSINGS)),$(CAPTURE_CROSSINGS) $(CAPTURE_LOCAL_MASKS),$(CAPTURE_RULE_MASKS)) \
    $(if $(wildcard $(CAPTURE_SPARE_FLOP_MASKS)),$(CAPTURE_SPARE_MASKS))

# Bad input: chain 4, positions 300 and 500 (two clk_core flops of the divider, not masked)
CAPTURE_SWAP ?= 4 300 500

# The layout's files and the SDF of 'make sdf' are inputs, not targets: the test never starts the
# layout flow. The masks are written anew at each run (seconds against the minutes of the test).
capture_sdf = $(PNR_DIR)/final_$(1).sdf
capture_inputs = $(CAPTURE_NETLIST) $(CAPTURE_CHAINS) $(CAPTURE_SDC) $(foreach corner,$(CAPTURE_CORNERS),$(call capture_sdf,$(corner)))

.PHONY: capture-test capture-test-swapped capture-inputs capture-masks

capture-inputs:
	@for file in $(capture_inputs); do \
	    [ -f $$file ] || { echo "ERROR: capture test: missing input $$file (SDF: make sdf)"; exit 1; }; \
	done

capture-masks: capture-inputs
	@mkdir -p $(CAPTURE_DIR)
	MASK_NETLIST=$(CAPTURE_NETLIST) MASK_SDC=$(CAPTURE_SDC) MASK_OUT=$(CAPTURE_RULE_MASKS) \
	    MASK_LOCAL_OUT=$(CAPTURE_LOCAL_MASKS) sta -no_splash -exit tests/capture/make_masks.tcl \
	    > $(CAPTURE_DIR)/make_masks.log 2>&1 || (tail -20 $(CAPTURE_DIR)/make_masks.log; exit 1)
	@grep -E '^scan flops' $(CAPTURE_DIR)/make_masks.log
	echo "# Scan flops in the fan-out of used spare flops, from $(CAPTURE_SPARE_FLOP_MASKS)" > $(CAPTURE_SPARE_MASKS)
	if [ -f $(CAPTURE_SPARE_FLOP_MASKS) ]; then \
	    awk '!/^#/ && NF >= 2 { for (i = 2; i <= NF; i++) if ($$i != "-") print $$i, "spare_flop:" $$1 }' \
	        $(CAPTURE_SPARE_FLOP_MASKS) >> $(CAPTURE_SPARE_MASKS); \
	fi

capture-test: capture-masks
	NETLIST=$(CAPTURE_NETLIST) CHAINS_FILE=$(CAPTURE_CHAINS) MASKS="$(CAPTURE_MASKS)" SHIFT_ARGS="+core_period_ns=$(CAPTURE_CORE_PERIOD)" \
	    PATTERNS=$(CAPTURE_PATTERNS) SEED=$(CAPTURE_SEED) BUILD_DIR=$(CAPTURE_DIR)/run \
	    TIMED_RUNS="$(foreach corner,$(CAPTURE_CORNERS),$(corner):$(CAPTURE_FIELD_$(corner)):$(call capture_sdf,$(corner)))" \
	    tests/capture/run_capture.sh

# The zero-delay run and the slow corner's timed run on the bad input
capture-test-swapped: capture-masks
	@mkdir -p $(CAPTURE_DIR)/swapped
	python3 tests/capture/swap_flops.py $(CAPTURE_CHAINS) $(CAPTURE_DIR)/swapped/scan_chains.txt $(CAPTURE_SWAP)
	NETLIST=$(CAPTURE_NETLIST) CHAINS_FILE=$(CAPTURE_DIR)/swapped/scan_chains.txt MASKS="$(CAPTURE_MASKS)" \
	    PATTERNS=$(CAPTURE_PATTERNS) SEED=$(CAPTURE_SEED) BUILD_DIR=$(CAPTURE_DIR)/swapped \
	    TIMED_RUNS="slow:$(CAPTURE_FIELD_slow):$(call capture_sdf,slow)" \
	    tests/capture/run_capture.sh > $(CAPTURE_DIR)/swapped/run.log 2>&1; \
	    status=$$?; grep -E '^(window|core |link |MISMATCH|ERROR|[0-9]+ passed)' $(CAPTURE_DIR)/swapped/run.log | head -40; \
	    if [ $$status -ne 0 ] && grep -q '^MISMATCH' $(CAPTURE_DIR)/swapped/run.log; then \
	        echo "capture-test-swapped: the test fails on the swapped chain description, as it must"; \
	    else \
	        echo "ERROR: capture-test-swapped: the test did not fail with mismatches (exit $$status)"; exit 1; \
	    fi
