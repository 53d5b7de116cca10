# Physical flow of sundog_ebc through detailed placement. Run from the repository root.
# A stage reruns only when the content of its inputs changes: each stage has a stamp file that holds
# the SHA-256 of its inputs and is rewritten only when that list changes.

include tools/tools.mk

PNR_DIR := build/pnr
export PNR_DIR
# The layout is built from the synthesized netlist of the RTL (release 2.0; releases 1.3 and 1.3.1 built
# release 1.2's base netlist and revised it in metal)
export PNR_NETLIST := $(SYNTH_NETLIST)
# Grade that the flow closes: 160 MHz (flow/<mode>_160.sdc), which holds the 142.9 MHz grade's paths
# with 0.748 ns more period (flow/settings.tcl)
export FLOW_GRADE ?= 160
# Suffix of the flow grade's mode SDCs, which the files that stage 14 writes from them keep: none at
# 142.9 MHz (flow/func.sdc, build/pnr/final_func_slow.sdc), _160 at 160 MHz (flow/func_160.sdc,
# build/pnr/final_func_160_slow.sdc)
ifeq ($(FLOW_GRADE),160)
FLOW_GRADE_SUFFIX := _160
else ifeq ($(FLOW_GRADE),142.9)
FLOW_GRADE_SUFFIX :=
else
$(error FLOW_GRADE is 160 or 142.9, not '$(FLOW_GRADE)')
endif

COMMON := flow/settings.tcl flow/util.tcl
SDCS := flow/func.sdc flow/shift.sdc flow/capture.sdc flow/func_160.sdc flow/shift_160.sdc flow/capture_160.sdc \
        $(wildcard flow/sdc/*.tcl)

STAGES := 1_floorplan 2_macros 3_pins 4_scan_swap 5_pdn 5_1_spares 6_global_place 7_scan_stitch 8_detail_place

.PHONY: all place picture timing checks clean-pnr FORCE $(STAGES)

ifeq ($(PNR),)
$(error tools/tools.mk sets no PNR)
endif

all: place

place: $(PNR_DIR)/8_detail_place.odb

$(STAGES): %: $(PNR_DIR)/%.odb

# Stamps
define stamp
	@mkdir -p $(PNR_DIR)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

define run_stage
	@mkdir -p $(PNR_DIR)/logs
	$(PNR) -exit flow/$(1).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 || (tail -20 $(PNR_DIR)/logs/$(1).log; exit 1)
	@grep -E '^(ERROR|Error)' $(PNR_DIR)/logs/$(1).log && exit 1 || true
endef

$(PNR_DIR)/1_floorplan.stamp: $(PNR_NETLIST) FORCE
	$(call stamp,flow/1_floorplan.tcl $(COMMON) $(PNR_NETLIST))
$(PNR_DIR)/2_macros.stamp: $(PNR_DIR)/1_floorplan.odb FORCE
	$(call stamp,flow/2_macros.tcl $(COMMON) $(PNR_DIR)/1_floorplan.odb)
$(PNR_DIR)/3_pins.stamp: $(PNR_DIR)/2_macros.odb FORCE
	$(call stamp,flow/3_pins.tcl $(COMMON) runs/release_1.0_pins.txt $(PNR_DIR)/2_macros.odb)
$(PNR_DIR)/4_scan_swap.stamp: $(PNR_DIR)/3_pins.odb FORCE
	$(call stamp,flow/4_scan_swap.tcl $(COMMON) $(PNR_DIR)/3_pins.odb)
$(PNR_DIR)/5_pdn.stamp: $(PNR_DIR)/4_scan_swap.odb FORCE
	$(call stamp,flow/5_pdn.tcl $(COMMON) $(PNR_DIR)/4_scan_swap.odb)
$(PNR_DIR)/5_1_spares.stamp: $(PNR_DIR)/5_pdn.odb FORCE
	$(call stamp,flow/5_1_spares.tcl $(COMMON) flow/spare_mix.txt flow/spare_islands.txt $(PNR_DIR)/5_pdn.odb)
$(PNR_DIR)/6_global_place.stamp: $(PNR_DIR)/5_1_spares.odb FORCE
	$(call stamp,flow/6_global_place.tcl $(COMMON) $(SDCS) $(PNR_DIR)/5_1_spares.odb)
$(PNR_DIR)/7_scan_stitch.stamp: $(PNR_DIR)/6_global_place.odb FORCE
	$(call stamp,flow/7_scan_stitch.tcl $(COMMON) $(SDCS) $(PNR_DIR)/6_global_place.odb)
$(PNR_DIR)/8_detail_place.stamp: $(PNR_DIR)/7_scan_stitch.odb FORCE
	$(call stamp,flow/8_detail_place.tcl scripts/spare_util.tcl flow/spare_mix.txt flow/spare_islands.txt $(COMMON) $(SDCS) \
	    $(PNR_DIR)/7_scan_stitch.odb)

$(PNR_DIR)/%.odb: $(PNR_DIR)/%.stamp
	$(call run_stage,$*)

# Placed database as DEF, for 'signoff run --early'
$(PNR_DIR)/placed.def: $(PNR_DIR)/8_detail_place.odb

# Chain description, written by stage 7
$(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/7_scan_stitch.odb

# Timing at placement, every mode
timing: $(PNR_DIR)/8_detail_place.odb
	$(PNR) -exit flow/report_place_timing.tcl > $(PNR_DIR)/logs/report_place_timing.log 2>&1 \
	    || (tail -20 $(PNR_DIR)/logs/report_place_timing.log; exit 1)
	@cat $(PNR_DIR)/reports/place_timing_summary.txt

# Crossing exceptions by endpoint, every mode: on the placed database for CI, on the routed one for the
# release
.PHONY: exceptions exceptions-placed

exceptions-placed: $(PNR_DIR)/8_detail_place.odb scripts/report_exceptions.tcl
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports/placed
	EXC_DB=$(PNR_DIR)/8_detail_place.odb EXC_REPORT=$(PNR_DIR)/reports/placed/exceptions.txt \
	    $(PNR) -exit scripts/report_exceptions.tcl > $(PNR_DIR)/logs/exceptions_placed.log 2>&1 \
	    || (tail -30 $(PNR_DIR)/logs/exceptions_placed.log; exit 1)
	@tail -1 $(PNR_DIR)/reports/placed/exceptions.txt

exceptions: $(PNR_DIR)/final.odb scripts/report_exceptions.tcl
	@mkdir -p $(PNR_DIR)/logs
	$(PNR) -exit scripts/report_exceptions.tcl > $(PNR_DIR)/logs/exceptions.log 2>&1 \
	    || (tail -30 $(PNR_DIR)/logs/exceptions.log; exit 1)
	@tail -1 $(PNR_DIR)/reports/exceptions.txt

# Worst setup paths (slow corner) and hold paths (fast corner) of each mode on the routed layout, by class
.PHONY: closure-report

closure-report: $(PNR_DIR)/final.odb $(PNR_DIR)/final_slow.spef $(PNR_DIR)/final_fast.spef scripts/report_closure.tcl
	@mkdir -p $(PNR_DIR)/logs
	@for corner in slow fast; do \
	    CLOSURE_CORNER=$$corner $(PNR) -exit scripts/report_closure.tcl > $(PNR_DIR)/logs/closure_$$corner.log 2>&1 \
	        || { tail -20 $(PNR_DIR)/logs/closure_$$corner.log; exit 1; }; \
	done

# Picture of the placed layout
picture: doc/placed.png

doc/placed.png: $(PNR_DIR)/8_detail_place.odb scripts/picture.py
	$(PYTHON_EXE) scripts/picture.py $(PNR_DIR)/placed.def $@

# Own checks of the placed design: floorplan, scan chains and spare-cell islands. CHECK_DB names
# another database, CHECK_CHAINS_OUT a file for the chain description of the traced chains,
# SPARE_FLOP_MASKS the spare flops' mask file (default in scripts/check_scan.tcl)
CHECK_DB ?= $(PNR_DIR)/8_detail_place.odb
CHECK_CHAINS_OUT ?=
SPARE_FLOP_MASKS ?=
SPARE_INPUTS := scripts/check_spares.tcl scripts/spare_util.tcl flow/spare_mix.txt flow/spare_islands.txt

# The three checks run whatever failed before them; the target fails at the end if one failed
checks: $(CHECK_DB) $(PNR_DIR)/scan_chains.txt $(SPARE_INPUTS)
	@failed=""; \
	CHECK_DB=$(CHECK_DB) $(PNR) -exit scripts/check_floorplan.tcl || failed="$$failed floorplan"; \
	CHECK_DB=$(CHECK_DB) CHECK_CHAINS=$(PNR_DIR)/scan_chains.txt CHECK_CHAINS_OUT=$(CHECK_CHAINS_OUT) \
	    SPARE_FLOP_MASKS=$(SPARE_FLOP_MASKS) $(PNR) -exit scripts/check_scan.tcl || failed="$$failed scan"; \
	CHECK_DB=$(CHECK_DB) SPARES_REPORT=$(PNR_DIR)/reports/check_spares_$(notdir $(basename $(CHECK_DB))).txt \
	    $(PNR) -exit scripts/check_spares.tcl || failed="$$failed spares"; \
	if [ -n "$$failed" ]; then echo "checks of $(CHECK_DB) failed:$$failed"; exit 1; fi

# Bad input of the scan check: the routed database with one inverter ahead of a scan flop's SCD pin;
# passes only when scripts/check_scan.tcl fails on it with an "inverted" line
.PHONY: check-scan-failing

check-scan-failing: $(PNR_DIR)/final.odb $(PNR_DIR)/scan_chains.txt tests/scan/make_inverted_scan.tcl
	@mkdir -p build/scan_bad
	BAD_SCAN_DB=$(PNR_DIR)/final.odb BAD_SCAN_OUT=build/scan_bad/inverted.odb \
	    $(PNR) -exit tests/scan/make_inverted_scan.tcl > build/scan_bad/make_inverted.log 2>&1 \
	    || (tail -20 build/scan_bad/make_inverted.log; exit 1)
	@if CHECK_DB=build/scan_bad/inverted.odb CHECK_CHAINS=$(PNR_DIR)/scan_chains.txt \
	        CHECK_CHAINS_OUT=build/scan_bad/chains.txt $(PNR) -exit scripts/check_scan.tcl \
	        > build/scan_bad/check_scan.log 2>&1; then \
	    echo "check-scan-failing: FAIL, the scan check passed an inverted scan path"; exit 1; fi
	@grep -m1 "inverted" build/scan_bad/check_scan.log \
	    || (echo "check-scan-failing: FAIL, the scan check failed without an 'inverted' line"; exit 1)
	@echo "check-scan-failing: PASS, the scan check fails on an inverted scan path"

# Spare-cell islands alone: the routed database unless CHECK_DB is given; SPARES_REPORT names the report
SPARES_DB := $(if $(filter file,$(origin CHECK_DB)),$(PNR_DIR)/final.odb,$(CHECK_DB))
SPARES_REPORT ?= $(PNR_DIR)/reports/check_spares_$(notdir $(basename $(SPARES_DB))).txt

.PHONY: check-spares

check-spares: $(SPARES_DB) $(SPARE_INPUTS)
	CHECK_DB=$(SPARES_DB) SPARES_REPORT=$(SPARES_REPORT) $(PNR) -exit scripts/check_spares.tcl

clean-pnr:
	rm -rf $(PNR_DIR)

FORCE:

# Clock tree, routing and hand-off stages
-include flow/cts.mk
-include flow/route.mk
-include flow/verif.mk
-include flow/timed.mk
-include flow/capture_test.mk
-include flow/handoff_checks.mk
-include flow/power.mk
-include flow/correlate.mk
-include tests/c1/c1_test.mk
-include flow/base_layers.mk
-include tests/traces/traces.mk

# Equivalence of the placed netlist with the RTL
include tools/equiv_placed.mk
include flow/revision/revision.mk

# Continuous integration: model, unit benches, the sign-off function checks, synthesis with its
# equivalence proof and early checks, and the flow through placement with its equivalence proof and
# own checks
.PHONY: ci tool-names test-model test-unit signoff-function signoff-early

# Tool-name rule: no file outside tools/ names one of the tools of tools/tool_names.txt
tool-names:
	tests/check_tool_names.sh

test-model:
	python3 -m pytest -q model/tests

test-unit:
	tests/unit/run_engine.sh
	tests/unit/run_periph.sh
	tests/unit/run_inbound.sh

signoff-function:
	signoff run signoff/sundog_ebc.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j 8

signoff-early: $(SYNTH_NETLIST) $(PNR_DIR)/8_detail_place.odb
	signoff run signoff/sundog_ebc.toml --early $(SYNTH_NETLIST) --out build/ci/early_synth
	signoff run signoff/sundog_ebc.toml --early $(PNR_DIR)/placed.def --out build/ci/early_placed

ci: tool-names test-model test-unit signoff-function synth equiv c1-test-rtl c1-test-wrapping port-traces place equiv-placed checks \
    exceptions-placed \
    signoff-early

# Release: from a clean checkout, the layout to GDS with its post-route ECO stage, the hand-off
# views, the own checks of the routed design, the whole sign-off runs of both grades with the release
# bars, and the supply current density on the 160 MHz run's segment currents (the larger currents). The
# own checks run first, since they take minutes and each sign-off run takes about an hour.
.PHONY: signoff own-checks-routed

RELEASE_OUT := build/signoff/release
RELEASE_OUT_160 := build/signoff/release_160

# The floorplan, scan and spare-cell checks read the routed database, after the clock trees and the
# ECO stage; the scan check writes the routed chain description, which the flush reads
# Every own check runs, whatever failed before it; the target fails at the end if one failed, and
# names each failed step. The chain description of the routed database comes from the scan check of
# make checks; the handoff target writes it first, so the flush runs on it even when the floorplan
# check of make checks fails.
own-checks-routed: $(PNR_DIR)/final.odb $(PNR_DIR)/final.v $(PNR_DIR)/final_scan_chains.txt
	@failed=""; \
	$(MAKE) checks CHECK_DB=$(PNR_DIR)/final.odb CHECK_CHAINS_OUT=$(PNR_DIR)/final_scan_chains.txt || failed="$$failed checks"; \
	$(MAKE) utilization || failed="$$failed utilization"; \
	$(MAKE) scan-flush SCAN_NETLIST=$(PNR_DIR)/final.v SCAN_CHAINS=$(PNR_DIR)/final_scan_chains.txt || failed="$$failed scan-flush"; \
	$(MAKE) xcheck XCHECK_NETLIST=$(PNR_DIR)/final.v || failed="$$failed xcheck"; \
	for step in exceptions closure-report census check-lef-pins check-lef-release check-route-junctions handoff-list timed-occ \
	        sdf c1-test clock-report-routed clock-report-wrong-corner sram-lead check-scan-failing; do \
	    $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of the routed design failed:$$failed"; exit 1; fi; \
	echo "own checks of the routed design: every step passed"

# Release 1.3, the metal-only revision: the base views are release 1.2's, the base layers equal release
# 1.2's, the revision stage refuses bad change lists and moved cells, the revised netlist is the C-1
# RTL, change C-1's check passes on the RTL and on the routed netlist with the slow and fast SDF, and
# the revision's paths are reported
.PHONY: own-checks-revision

own-checks-revision: $(PNR_DIR)/final.odb $(PNR_DIR)/final.v
	$(MAKE) check-base-views check-base-layers revision-stage-checks revision-timing
	$(MAKE) sdf
	$(MAKE) c1-test
	$(MAKE) equiv-revision

# A failing own check does not stop the sign-off run, so that every result of the release is on
# record; the target fails at the end all the same
# Release 2.0 signs off one layout at both grades: signoff/sundog_ebc.toml (142.9 MHz) and
# signoff/sundog_ebc_160.toml (160 MHz), side by side on 7 cores each, each with its own output folder
# and log; both run before the verdict.
signoff: synth gds handoff
	$(MAKE) own-checks-routed; echo $$? > build/own_checks.status
	( signoff run signoff/sundog_ebc.toml --release --out $(RELEASE_OUT) -j 7 > build/signoff_142.9.log 2>&1; \
	    echo $$? > build/signoff_142.9.status ) & \
	( signoff run signoff/sundog_ebc_160.toml --release --out $(RELEASE_OUT_160) -j 7 > build/signoff_160.log 2>&1; \
	    echo $$? > build/signoff_160.status ) & \
	wait
	cat build/signoff_142.9.log build/signoff_160.log
	$(MAKE) current-density IR_OUT=$(RELEASE_OUT_160)
	@if [ "$$(cat build/own_checks.status)" != 0 ]; then echo "own checks of the routed design: FAIL (make own-checks-routed)"; exit 1; fi
	@if [ "$$(cat build/signoff_142.9.status)" != 0 ]; then echo "sign-off at 142.9 MHz: FAIL ($(RELEASE_OUT))"; exit 1; fi
	@if [ "$$(cat build/signoff_160.status)" != 0 ]; then echo "sign-off at 160 MHz: FAIL ($(RELEASE_OUT_160))"; exit 1; fi
