# Correlation of the flow's timer with sign-off: the 10 worst setup endpoints of each mode at the
# slow corner on the routed layout, flow against sign-off's figures for the same endpoints.
# Included by the Makefile at the repository root (-include flow/correlate.mk).
#   make correlate              the flow's timer as set up; fails on a difference over 20 ps
#   make correlate-experiments  one setting changed at a time on the endpoints of the run base;
#                               lists the differences of each. CORRELATE_BASE_SETTINGS (for example
#                               CORRELATE_LIBERTY=kit) applies to every run, base included.
# CORRELATE_SIGNOFF is the sign-off output folder of the same layout (timing/MODE/CORNER/sta.tsv,
# parasitics/CORNER.spef).

CORRELATE_SIGNOFF ?= build/signoff/final
CORRELATE_CORNER := slow_1p08V_125C
CORRELATE_TOLERANCE ?= 0.020
CORRELATE_BASE_SETTINGS ?=
CORRELATE_REPORTS ?= $(PNR_DIR)/reports
# The routed database and its SPEF are read as they stand, never rebuilt from here: the scripts
# fail on a missing file
CORRELATE_INPUTS := scripts/correlate_setup.tcl scripts/correlate_setup.py $(COMMON) $(SDCS)
CORRELATE_FIGURES := $(foreach mode,func capture shift,$(CORRELATE_SIGNOFF)/timing/$(mode)/$(CORRELATE_CORNER)/sta.tsv)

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
    platform_spef_signoff:CORRELATE_LIBERTY=platform+CORRELATE_SPEF=$(CORRELATE_SIGNOFF)/parasitics/$(CORRELATE_CORNER).spef \
    kit_spef_signoff:CORRELATE_LIBERTY=kit+CORRELATE_SPEF=$(CORRELATE_SIGNOFF)/parasitics/$(CORRELATE_CORNER).spef

.PHONY: correlate correlate-experiments

correlate: $(CORRELATE_INPUTS)
	@mkdir -p $(PNR_DIR)/logs
	@for file in $(CORRELATE_FIGURES); do \
	    if [ ! -s $$file ]; then echo "missing sign-off figures $$file"; exit 1; fi; \
	done
	CORRELATE_TAG=flow CORRELATE_REPORT_DIR=$(CORRELATE_REPORTS) $(PNR) -exit scripts/correlate_setup.tcl > $(PNR_DIR)/logs/correlate_flow.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/correlate_flow.log; exit 1; }
	python3 scripts/correlate_setup.py --flow $(CORRELATE_REPORTS)/correlate_flow.txt \
	    --signoff $(CORRELATE_SIGNOFF) --corner $(CORRELATE_CORNER) --tolerance $(CORRELATE_TOLERANCE) \
	    --report $(CORRELATE_REPORTS)/correlation.txt

# The flow's extraction with the technology LEF's via resistance, for the experiment spef_cut_lef
$(PNR_DIR)/correlate_cut_lef_slow.spef: scripts/correlate_extract.tcl $(COMMON)
	@mkdir -p $(PNR_DIR)/logs
	CORRELATE_TAG=cut_lef CORRELATE_CUT_RES=lef $(PNR) -exit scripts/correlate_extract.tcl \
	    > $(PNR_DIR)/logs/correlate_extract_cut_lef.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/correlate_extract_cut_lef.log; exit 1; }

correlate-experiments: $(CORRELATE_INPUTS) $(PNR_DIR)/correlate_cut_lef_slow.spef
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
