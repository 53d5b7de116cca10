# Equivalence proofs of release 1.3's revision against the C-1 RTL; included by
# flow/revision/revision.mk, which sets REV_DIR, REV_REGISTERS and BASE_V, after tools/tools.mk and
# tools/equiv_placed.mk (SCAN_OUTPUTS).
#   make equiv-revision           the revised routed netlist (build/pnr/final.v) against the C-1 RTL
#   make equiv-revision-base      the base netlist against the C-1 RTL: must not pass

.PHONY: equiv-revision equiv-revision-base

# The revised netlist against the C-1 RTL, as equiv-placed reads a layout's netlist: tst_scan_en
# held at 0, tst_so compared on neither side, the layout's gate copies merged. eqcheck reads no
# register map, and the STOPPED bits cannot be paired by behaviour (no random run sets them): the
# copy names the four spare flops as synthesis names the RTL's registers (tools/pair_registers.py,
# flow/revision/c1_registers.txt); the circuit is unchanged. Only exit 0 passes.
REV_EQ = $(realpath $(REV_DIR))/equiv

# $(1) run folder, $(2) netlist; leaves eqcheck's exit status in $(1)/status
define revision_equiv
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top sundog_ebc $(addprefix --lib ,$(SLOW_LIB) $(SRAM_SLOW_LIBS)) \
	    $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	    -o $(1)/in/ref.v --findings $(1)/in/ref.found $(RTL_FILES) > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; exit 1)
	python3 tools/drop_output_ports.py $(2) $(1)/scan_outputs_dropped.v $(SCAN_OUTPUTS)
	python3 tools/merge_gate_copies.py $(1)/scan_outputs_dropped.v $(1)/in/sundog_ebc.v
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	sed -e 's|@KIT_LIBS@|$(realpath $(KIT_LIBS))|g' tools/equiv_placed.yaml.in > $(1)/job.yaml
	cd $(1) && $(EQ) --config job.yaml > run.log 2>&1; echo $$? > $(1)/status
	@grep -E 'Verdict' $(1)/run.log | cut -c1-300 || (echo "no verdict in $(1)/run.log"; exit 1)
endef

$(REV_DIR)/sundog_ebc_paired.v: $(PNR_DIR)/final.v $(REV_REGISTERS) tools/pair_registers.py tools/flatnet.py
	@mkdir -p $(REV_DIR)
	python3 tools/pair_registers.py $(PNR_DIR)/final.v $(REV_REGISTERS) $@

equiv-revision: $(REV_DIR)/sundog_ebc_paired.v $(SYNTH_NETLIST) tools/equiv_placed.yaml.in \
        tools/drop_output_ports.py tools/merge_gate_copies.py
	@mkdir -p $(REV_DIR)
	$(call revision_equiv,$(REV_EQ)/c1,$(REV_DIR)/sundog_ebc_paired.v)
	@test "$$(cat $(REV_EQ)/c1/status)" = 0

# The edits are needed: the base netlist (release 1.2) is not the C-1 RTL. A counter differs only
# after 2^32 events, deeper than any trace eqcheck seeks from reset, so eqcheck gives no trace; it
# names the compare points that differ under its pairing and gives no proof. The rule passes on a run
# that is not equivalent and names differing points; a pass of eqcheck (exit 0), or a run that names
# none, fails it. The base's spare flops drive nothing, so no register is renamed there.
equiv-revision-base: $(BASE_V) $(SYNTH_NETLIST) tools/equiv_placed.yaml.in
	@mkdir -p $(REV_DIR)
	$(call revision_equiv,$(REV_EQ)/base,$(BASE_V))
	@status=$$(cat $(REV_EQ)/base/status); \
	if [ "$$status" = 0 ]; then echo "ERROR: the base netlist passed against the C-1 RTL"; exit 1; fi; \
	grep -E 'points that differ|differ' $(REV_EQ)/base/run.log | head -5 | cut -c1-300; \
	grep -q -E 'points that differ' $(REV_EQ)/base/run.log \
	    || { echo "ERROR: eqcheck exit $$status names no differing point"; exit 1; }
