# Correlation of the flow's timer with sign-off: the 10 worst setup endpoints of each mode at the
# slow corner on the routed layout, flow against sign-off's figures for the same endpoints.
# Included by the Makefile at the repository root (-include flow/correlate.mk).
#   make correlate              the flow's timer as set up, on CORRELATE_SPEF (default stage 14's
#                               slow-corner SPEF); fails on a difference over 20 ps
#   make correlate-stage14-spef stage 14's slow-corner extraction as the flow now runs it, on the
#                               existing final.odb, into correlate_stage14_slow.spef (no routing);
#                               make correlate CORRELATE_SPEF=$(PNR_DIR)/correlate_stage14_slow.spef
#                               times with it
#   make correlate-experiments  one setting changed at a time on the endpoints of the run base;
#                               lists the differences of each. CORRELATE_BASE_SETTINGS (for example
#                               CORRELATE_LIBERTY=kit) applies to every run, base included.
#   make correlate-trace        the worst path to each endpoint of CORRELATE_TRACE_ENDPOINTS (default
#                               the table of the run base), as sign-off's parasitics give it, timed
#                               through the same pins with the flow's parasitics, the flow's with the
#                               LEF's via resistance, and these with sign-off's net capacitance;
#                               stage by stage, net by net (after correlate-experiments)
#   make correlate-wide         every endpoint under CORRELATE_WIDE_BOUND ns at sign-off, flow against
#                               sign-off, with the flow's parasitics, the flow's with the LEF's via
#                               resistance, and sign-off's; writes the table of the largest
#                               differences for correlate-trace
# CORRELATE_SIGNOFF is the sign-off output folder of the same layout (timing/MODE/CORNER/sta.tsv,
# parasitics/CORNER.spef).

CORRELATE_SIGNOFF ?= build/signoff/final
CORRELATE_CORNER := slow_1p08V_125C
CORRELATE_TOLERANCE ?= 0.020
CORRELATE_BASE_SETTINGS ?=
CORRELATE_REPORTS ?= $(PNR_DIR)/reports
CORRELATE_SPEF ?= $(PNR_DIR)/final_slow.spef
CORRELATE_STAGE14_SPEF := $(PNR_DIR)/correlate_stage14_slow.spef
# The routed database and its SPEF are read as they stand, never rebuilt from here: the scripts
# fail on a missing file
CORRELATE_INPUTS := scripts/correlate_setup.tcl scripts/correlate_setup.py $(COMMON) $(SDCS)
CORRELATE_FIGURES := $(foreach mode,func capture shift,$(CORRELATE_SIGNOFF)/timing/$(mode)/$(CORRELATE_CORNER)/sta.tsv)

CORRELATE_SIGNOFF_SPEF = $(CORRELATE_SIGNOFF)/parasitics/$(CORRELATE_CORNER).spef
CORRELATE_TRACE_ENDPOINTS ?= $(CORRELATE_REPORTS)/correlate_base.txt
CORRELATE_TRACE_TAG ?= trace
CORRELATE_WIDE_BOUND ?= 1.1
CORRELATE_WIDE_TABLE_BOUND ?= 1.3

# One experiment a line: tag, then the settings it changes
CORRELATE_EXPERIMENTS := \
    base: \
    liberty_kit:CORRELATE_LIBERTY=kit \
    liberty_platform:CORRELATE_LIBERTY=platform \
    spef_signoff:CORRELATE_SPEF=$(CORRELATE_SIGNOFF)/parasitics/$(CORRELATE_CORNER).spef \
    crpr_off:CORRELATE_CRPR=0 \
    clock_derate_off:CORRELATE_CLOCK_DERATE=off \
    order_sdc:CORRELATE_ORDER=sdc \
    analysis_ocv:CORRELATE_ANALYSIS=ocv \
    spef_cut_lef:CORRELATE_SPEF=$(PNR_DIR)/correlate_cut_lef_slow.spef \
    spef_cut_lef_cscaled:CORRELATE_SPEF=$(PNR_DIR)/correlate_cut_lef_cscaled_slow.spef \
    platform_spef_signoff:CORRELATE_LIBERTY=platform+CORRELATE_SPEF=$(CORRELATE_SIGNOFF)/parasitics/$(CORRELATE_CORNER).spef \
    kit_spef_signoff:CORRELATE_LIBERTY=kit+CORRELATE_SPEF=$(CORRELATE_SIGNOFF)/parasitics/$(CORRELATE_CORNER).spef

.PHONY: correlate correlate-experiments correlate-trace correlate-wide correlate-stage14-spef

# The SPEF is not a prerequisite: stage 14's file has no rule here, and a missing file fails in the
# script
correlate: $(CORRELATE_INPUTS)
	@mkdir -p $(PNR_DIR)/logs
	@for file in $(CORRELATE_FIGURES); do \
	    if [ ! -s $$file ]; then echo "missing sign-off figures $$file"; exit 1; fi; \
	done
	CORRELATE_TAG=flow CORRELATE_SPEF=$(CORRELATE_SPEF) CORRELATE_REPORT_DIR=$(CORRELATE_REPORTS) \
	    $(PNR) -exit scripts/correlate_setup.tcl > $(PNR_DIR)/logs/correlate_flow.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/correlate_flow.log; exit 1; }
	python3 scripts/correlate_setup.py --flow $(CORRELATE_REPORTS)/correlate_flow.txt \
	    --signoff $(CORRELATE_SIGNOFF) --corner $(CORRELATE_CORNER) --tolerance $(CORRELATE_TOLERANCE) \
	    --report $(CORRELATE_REPORTS)/correlation.txt

# Stage 14's slow-corner extraction as the flow runs it (write_extracted_spef, cut layers at
# extract_cut_resistance of the settings), on the existing final.odb
correlate-stage14-spef: $(CORRELATE_STAGE14_SPEF)

$(CORRELATE_STAGE14_SPEF): scripts/correlate_extract.tcl flow/extract.tcl $(COMMON)
	@mkdir -p $(PNR_DIR)/logs
	CORRELATE_TAG=stage14 CORRELATE_ENGINE=flow CORRELATE_CUT_RES=flow $(PNR) -exit scripts/correlate_extract.tcl \
	    > $(PNR_DIR)/logs/correlate_extract_stage14.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/correlate_extract_stage14.log; exit 1; }

# The router's extraction with the technology LEF's via resistance, for the experiment spef_cut_lef
$(PNR_DIR)/correlate_cut_lef_slow.spef: scripts/correlate_extract.tcl $(COMMON)
	@mkdir -p $(PNR_DIR)/logs
	CORRELATE_TAG=cut_lef CORRELATE_ENGINE=router CORRELATE_CUT_RES=lef $(PNR) -exit scripts/correlate_extract.tcl \
	    > $(PNR_DIR)/logs/correlate_extract_cut_lef.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/correlate_extract_cut_lef.log; exit 1; }

# The same with each net's capacitance taken from sign-off's SPEF, for the experiment
# spef_cut_lef_cscaled: what remains against sign-off is the resistance and its distribution
$(PNR_DIR)/correlate_cut_lef_cscaled_slow.spef: $(PNR_DIR)/correlate_cut_lef_slow.spef $(CORRELATE_SIGNOFF_SPEF) scripts/correlate_spef_scale.py
	python3 scripts/correlate_spef_scale.py $(PNR_DIR)/correlate_cut_lef_slow.spef $(CORRELATE_SIGNOFF_SPEF) $@

correlate-experiments: $(CORRELATE_INPUTS) $(PNR_DIR)/correlate_cut_lef_slow.spef $(PNR_DIR)/correlate_cut_lef_cscaled_slow.spef
	@mkdir -p $(PNR_DIR)/logs
	@for file in $(CORRELATE_FIGURES) $(CORRELATE_SIGNOFF)/parasitics/$(CORRELATE_CORNER).spef; do \
	    if [ ! -s $$file ]; then echo "missing sign-off file $$file"; exit 1; fi; \
	done
	@for experiment in $(CORRELATE_EXPERIMENTS); do \
	    tag=$${experiment%%:*}; settings=$$(echo $${experiment#*:} | tr '+' ' '); \
	    endpoints=CORRELATE_ENDPOINTS=$(CORRELATE_REPORTS)/correlate_base.txt; \
	    if [ $$tag = base ]; then endpoints=CORRELATE_ENDPOINTS=; fi; \
	    echo "experiment $$tag: $(CORRELATE_BASE_SETTINGS) $$settings"; \
	    env CORRELATE_TAG=$$tag CORRELATE_REPORT_DIR=$(CORRELATE_REPORTS) $$endpoints \
	        $(CORRELATE_BASE_SETTINGS) $$settings $(PNR) -exit scripts/correlate_setup.tcl \
	        > $(PNR_DIR)/logs/correlate_$$tag.log 2>&1 \
	        || { tail -20 $(PNR_DIR)/logs/correlate_$$tag.log; exit 1; }; \
	    python3 scripts/correlate_setup.py --flow $(CORRELATE_REPORTS)/correlate_$$tag.txt \
	        --signoff $(CORRELATE_SIGNOFF) --corner $(CORRELATE_CORNER) --tolerance $(CORRELATE_TOLERANCE) \
	        --report $(CORRELATE_REPORTS)/correlation_$$tag.txt --list-only || exit 1; \
	done

# Runs of the trace: tag, then the file of parasitics. Sign-off's comes first: the others are timed
# through the pins of its paths.
CORRELATE_TRACE_RUNS := \
    flow:$(PNR_DIR)/final_slow.spef \
    cut_lef:$(PNR_DIR)/correlate_cut_lef_slow.spef \
    cut_lef_cscaled:$(PNR_DIR)/correlate_cut_lef_cscaled_slow.spef

correlate-trace: scripts/correlate_paths.tcl scripts/correlate_nets.py $(COMMON) $(SDCS) \
        $(PNR_DIR)/correlate_cut_lef_slow.spef $(PNR_DIR)/correlate_cut_lef_cscaled_slow.spef
	@mkdir -p $(PNR_DIR)/logs
	@if [ ! -s $(CORRELATE_TRACE_ENDPOINTS) ]; then echo "missing table $(CORRELATE_TRACE_ENDPOINTS)"; exit 1; fi
	CORRELATE_ENDPOINTS=$(CORRELATE_TRACE_ENDPOINTS) CORRELATE_TAG=$(CORRELATE_TRACE_TAG)_signoff \
	    CORRELATE_SPEF=$(CORRELATE_SIGNOFF_SPEF) CORRELATE_REPORT_DIR=$(CORRELATE_REPORTS) \
	    $(PNR) -exit scripts/correlate_paths.tcl > $(PNR_DIR)/logs/correlate_paths_$(CORRELATE_TRACE_TAG)_signoff.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/correlate_paths_$(CORRELATE_TRACE_TAG)_signoff.log; exit 1; }
	@for run in $(CORRELATE_TRACE_RUNS); do \
	    tag=$(CORRELATE_TRACE_TAG)_$${run%%:*}; \
	    echo "trace $$tag: $${run#*:}"; \
	    env CORRELATE_ENDPOINTS=$(CORRELATE_TRACE_ENDPOINTS) CORRELATE_TAG=$$tag CORRELATE_SPEF=$${run#*:} \
	        CORRELATE_THROUGH=$(CORRELATE_REPORTS)/correlate_paths_$(CORRELATE_TRACE_TAG)_signoff.txt \
	        CORRELATE_REPORT_DIR=$(CORRELATE_REPORTS) $(PNR) -exit scripts/correlate_paths.tcl \
	        > $(PNR_DIR)/logs/correlate_paths_$$tag.log 2>&1 \
	        || { tail -20 $(PNR_DIR)/logs/correlate_paths_$$tag.log; exit 1; }; \
	done
	python3 scripts/correlate_nets.py --stages --against signoff \
	    $(foreach run,$(CORRELATE_TRACE_RUNS),--run $(firstword $(subst :, ,$(run))) \
	        $(CORRELATE_REPORTS)/correlate_paths_$(CORRELATE_TRACE_TAG)_$(firstword $(subst :, ,$(run))).txt \
	        $(lastword $(subst :, ,$(run)))) \
	    --run signoff $(CORRELATE_REPORTS)/correlate_paths_$(CORRELATE_TRACE_TAG)_signoff.txt $(CORRELATE_SIGNOFF_SPEF) \
	    --report $(CORRELATE_REPORTS)/correlate_nets_$(CORRELATE_TRACE_TAG).txt

# Runs of the wide comparison: tag, then the file of parasitics
CORRELATE_WIDE_RUNS := \
    flow:$(PNR_DIR)/final_slow.spef \
    cut_lef:$(PNR_DIR)/correlate_cut_lef_slow.spef \
    signoff:$(CORRELATE_SIGNOFF_SPEF)

correlate-wide: scripts/correlate_wide.tcl scripts/correlate_wide.py $(COMMON) $(SDCS) $(PNR_DIR)/correlate_cut_lef_slow.spef
	@mkdir -p $(PNR_DIR)/logs
	@for file in $(CORRELATE_FIGURES) $(CORRELATE_SIGNOFF_SPEF); do \
	    if [ ! -s $$file ]; then echo "missing sign-off file $$file"; exit 1; fi; \
	done
	@for run in $(CORRELATE_WIDE_RUNS); do \
	    tag=$${run%%:*}; \
	    echo "wide $$tag: $${run#*:}"; \
	    env CORRELATE_TAG=$$tag CORRELATE_SPEF=$${run#*:} CORRELATE_SLACK_MAX=$(CORRELATE_WIDE_TABLE_BOUND) \
	        CORRELATE_REPORT_DIR=$(CORRELATE_REPORTS) $(PNR) -exit scripts/correlate_wide.tcl \
	        > $(PNR_DIR)/logs/correlate_wide_$$tag.log 2>&1 \
	        || { tail -20 $(PNR_DIR)/logs/correlate_wide_$$tag.log; exit 1; }; \
	    python3 scripts/correlate_wide.py --flow $(CORRELATE_REPORTS)/correlate_wide_$$tag.txt \
	        --signoff $(CORRELATE_SIGNOFF) --corner $(CORRELATE_CORNER) --bound $(CORRELATE_WIDE_BOUND) \
	        --tolerance $(CORRELATE_TOLERANCE) --list 3 --report $(CORRELATE_REPORTS)/correlation_wide_$$tag.txt \
	        --trace-table $(CORRELATE_REPORTS)/correlate_wide_trace_$$tag.txt || exit 1; \
	done
