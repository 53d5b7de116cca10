# Release 1.3: change C-1 as a metal-only revision of release 1.2. Included by the Makefile at the
# repository root, after tools/tools.mk and tools/equiv_placed.mk.
#
#   make base-views               release 1.2's final.def, final.v and GDS, written from stage 13_fill
#   make check-base-views         those views against release 1.2's own files (SHA-256 sums)
#   make equiv-revision           the revised routed netlist (build/pnr/final.v) against the C-1 RTL
#   make equiv-revision-base      the base netlist against the C-1 RTL: must not pass
#   make revision-stage-checks    stage 13_1_revision refuses bad change lists and moved or resized cells
#   make revision-timing          slack at the ends of the revision's nets, routed, slow and fast

REV_DIR := build/revision
BASE_VIEWS_DIR := build/base
BASE_DEF := $(BASE_VIEWS_DIR)/final.def
BASE_V := $(BASE_VIEWS_DIR)/final.v
BASE_GDS := $(BASE_VIEWS_DIR)/final.gds
REV_REGISTERS := flow/revision/c1_registers.txt

.PHONY: base-views check-base-views revision-stage-checks revision-timing

base-views: $(BASE_DEF) $(BASE_V) $(BASE_GDS)

$(BASE_DEF): $(PNR_DIR)/13_fill.odb flow/revision/base_views.tcl
	@mkdir -p $(BASE_VIEWS_DIR)
	BASE_VIEWS_DIR=$(BASE_VIEWS_DIR) $(PNR) -exit flow/revision/base_views.tcl > $(BASE_VIEWS_DIR)/base_views.log 2>&1 \
	    || (tail -20 $(BASE_VIEWS_DIR)/base_views.log; exit 1)
	@grep -E '^(ERROR|Error)' $(BASE_VIEWS_DIR)/base_views.log && exit 1 || true

$(BASE_V): $(BASE_DEF)

$(BASE_GDS): $(BASE_DEF) scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $(BASE_DEF) $@ > $(BASE_VIEWS_DIR)/merge_gds.log 2>&1 \
	    || (tail -20 $(BASE_VIEWS_DIR)/merge_gds.log; exit 1)
	@tail -1 $(BASE_VIEWS_DIR)/merge_gds.log

# The base layout is release 1.2's: its DEF and netlist are byte for byte those that make gds wrote
# for release 1.2 (flow/revision/release_1.2.sha256)
check-base-views: $(BASE_DEF) $(BASE_V) flow/revision/release_1.2.sha256
	cd $(BASE_VIEWS_DIR) && sha256sum -c $(CURDIR)/flow/revision/release_1.2.sha256

# The equivalence proofs of the revised netlist and of the base netlist against the C-1 RTL:
# equiv-revision and equiv-revision-base, with their recipes and the job template, are in tools/
include tools/equiv_revision.mk

revision-stage-checks: $(PNR_DIR)/13_fill.odb flow/13_1_revision.tcl tests/revision/run_checks.sh
	PNR=$(PNR) sh tests/revision/run_checks.sh $(REV_DIR)/stage_checks

revision-timing: $(PNR_DIR)/final.odb flow/revision/revision_timing.tcl
	@mkdir -p $(REV_DIR)
	REV_REPORT=$(REV_DIR)/timing.txt $(PNR) -exit flow/revision/revision_timing.tcl > $(REV_DIR)/timing.log 2>&1 \
	    || (tail -20 $(REV_DIR)/timing.log; exit 1)
	@grep -E '^(ERROR|Error)' $(REV_DIR)/timing.log && exit 1 || true
	@cat $(REV_DIR)/timing.txt
