# Release 1.3: change C-1 as a metal-only revision of release 1.2. Included by the Makefile at the
# repository root, after tools/tools.mk and tools/eqcheck_placed.mk.
#
#   make base-views               release 1.2's final.def, final.v and GDS, written from stage 13_fill
#   make check-base-views         those views against release 1.2's own files (SHA-256 sums)
#   make eqcheck-revision         the revised routed netlist (build/pnr/final.v) against the C-1 RTL
#   make eqcheck-revision-base    the base netlist against the C-1 RTL: must not pass
#   make revision-stage-checks    stage 13_1_revision refuses bad change lists and moved or resized cells
#   make revision-timing          slack at the ends of the revision's nets, routed, slow and fast

REV_DIR := build/revision
BASE_VIEWS_DIR := build/base
BASE_DEF := $(BASE_VIEWS_DIR)/final.def
BASE_V := $(BASE_VIEWS_DIR)/final.v
BASE_GDS := $(BASE_VIEWS_DIR)/final.gds
REV_REGISTERS := flow/revision/c1_registers.txt

.PHONY: base-views check-base-views eqcheck-revision eqcheck-revision-base revision-stage-checks revision-timing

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

# The revised netlist against the C-1 RTL, as eqcheck-placed reads a layout's netlist: tst_scan_en
# held at 0, tst_so compared on neither side, the layout's gate copies merged. eqcheck reads no
# register map, and the STOPPED bits cannot be paired by behaviour (no random run sets them): the
# copy names the four spare flops as synthesis names the RTL's registers (tools/pair_registers.py,
# flow/revision/c1_registers.txt); the circuit is unchanged. Only exit 0 passes.
REV_EQ = $(realpath $(REV_DIR))/eqcheck

# $(1) run folder, $(2) netlist; leaves eqcheck's exit status in $(1)/status
define revision_eqcheck
	rm -rf $(1)
	mkdir -p $(1)/in
	$(GATESYN) ref --top sundog_ebc $(addprefix --lib ,$(SLOW_LIB) $(SRAM_SLOW_LIBS)) \
	    $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	    -o $(1)/in/ref.v --findings $(1)/in/ref.found $(RTL_FILES) > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; exit 1)
	python3 tools/drop_output_ports.py $(2) $(1)/scan_outputs_dropped.v $(SCAN_OUTPUTS)
	python3 tools/merge_gate_copies.py $(1)/scan_outputs_dropped.v $(1)/in/sundog_ebc.v
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	sed -e 's|@KIT_LIBS@|$(realpath $(KIT_LIBS))|g' tools/eqcheck_placed.yaml.in > $(1)/job.yaml
	cd $(1) && $(EQ) --config job.yaml > run.log 2>&1; echo $$? > $(1)/status
	@grep -E 'Verdict' $(1)/run.log | cut -c1-300 || (echo "no verdict in $(1)/run.log"; exit 1)
endef

$(REV_DIR)/sundog_ebc_paired.v: $(PNR_DIR)/final.v $(REV_REGISTERS) tools/pair_registers.py tools/flatnet.py
	@mkdir -p $(REV_DIR)
	python3 tools/pair_registers.py $(PNR_DIR)/final.v $(REV_REGISTERS) $@

eqcheck-revision: $(REV_DIR)/sundog_ebc_paired.v $(SYNTH_NETLIST) tools/eqcheck_placed.yaml.in \
        tools/drop_output_ports.py tools/merge_gate_copies.py
	@mkdir -p $(REV_DIR)
	$(call revision_eqcheck,$(REV_EQ)/c1,$(REV_DIR)/sundog_ebc_paired.v)
	@test "$$(cat $(REV_EQ)/c1/status)" = 0

# The edits are needed: the base netlist (release 1.2) is not the C-1 RTL. A counter differs only
# after 2^32 events, deeper than any trace eqcheck seeks from reset, so eqcheck gives no trace; it
# names the compare points that differ under its pairing and gives no proof. The rule passes on a run
# that is not equivalent and names differing points; a pass of eqcheck (exit 0), or a run that names
# none, fails it. The base's spare flops drive nothing, so no register is renamed there.
eqcheck-revision-base: $(BASE_V) $(SYNTH_NETLIST) tools/eqcheck_placed.yaml.in
	@mkdir -p $(REV_DIR)
	$(call revision_eqcheck,$(REV_EQ)/base,$(BASE_V))
	@status=$$(cat $(REV_EQ)/base/status); \
	if [ "$$status" = 0 ]; then echo "ERROR: the base netlist passed against the C-1 RTL"; exit 1; fi; \
	grep -E 'points that differ|differ' $(REV_EQ)/base/run.log | head -5 | cut -c1-300; \
	grep -q -E 'points that differ' $(REV_EQ)/base/run.log \
	    || { echo "ERROR: eqcheck exit $$status names no differing point"; exit 1; }

revision-stage-checks: $(PNR_DIR)/13_fill.odb flow/13_1_revision.tcl tests/revision/run_checks.sh
	PNR=$(PNR) sh tests/revision/run_checks.sh $(REV_DIR)/stage_checks

revision-timing: $(PNR_DIR)/final.odb flow/revision/revision_timing.tcl
	@mkdir -p $(REV_DIR)
	REV_REPORT=$(REV_DIR)/timing.txt $(PNR) -exit flow/revision/revision_timing.tcl > $(REV_DIR)/timing.log 2>&1 \
	    || (tail -20 $(REV_DIR)/timing.log; exit 1)
	@grep -E '^(ERROR|Error)' $(REV_DIR)/timing.log && exit 1 || true
	@cat $(REV_DIR)/timing.txt
