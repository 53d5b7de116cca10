# Change C-1 as a metal-only revision of release 1.2: the netlists of the revision and their proofs.
# Included by the Makefile at the repository root, after tools/tools.mk.
#
#   make revision-netlists          spares added to the synthesized netlist, then the change list
#   make eqcheck-revision           the revised netlist against the C-1 RTL (exit 0 passes)
#   make eqcheck-revision-unpatched the netlist with spares and no edit against the C-1 RTL, which
#                                   must not pass (the rule passes on differing points named)
#   make eqcheck-revision-spares    the netlist with spares and no edit against this commit's RTL
#   make eqcheck-revision-gates     the revised netlist against the C-1 RTL's own synthesized netlist
#   make revision-timing            the change list applied to the placed database, slack at its ends
#   make revision-script-checks     the scripts fail on bad change lists, islands and maps
#   make revision-spares-check      the islands added to the netlist against those of the placed layout
#   make eqcheck-revision-placed    the change list on the placed netlist against the C-1 netlist

REV_DIR := build/revision
REV_CHANGES := flow/revision/c1_changes.txt
REV_REGISTERS := flow/revision/c1_registers.txt
REV_LAYOUT_PINS := flow/revision/c1_layout_pins.txt
REV_SPARES := $(REV_DIR)/sundog_ebc_spares.v
REV_NETLIST := $(REV_DIR)/sundog_ebc_c1.v
REV_PAIRED := $(REV_DIR)/sundog_ebc_c1_paired.v

# The C-1 RTL: ebc_regs.v of the commit that changes it (branch c1), the other files of this commit.
# Once change C-1 is on main, C1_COMMIT names that commit.
C1_COMMIT ?= cf56c82
C1_REGS := $(REV_DIR)/c1_rtl/ebc_regs.v
C1_RTL_FILES := $(patsubst rtl/ebc_regs.v,$(C1_REGS),$(RTL_FILES))
C1_SYNTH_DIR := $(REV_DIR)/c1_synth

.PHONY: revision-netlists eqcheck-revision eqcheck-revision-unpatched eqcheck-revision-spares \
        eqcheck-revision-gates revision-timing revision-script-checks

revision-netlists: $(REV_SPARES) $(REV_NETLIST) $(REV_PAIRED)

$(C1_REGS): FORCE
	@mkdir -p $(dir $@)
	git show $(C1_COMMIT):rtl/ebc_regs.v > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REV_SPARES): $(SYNTH_NETLIST) tools/add_spares_netlist.py tools/flatnet.py flow/spare_mix.txt \
        flow/spare_islands.txt flow/settings.tcl
	@mkdir -p $(REV_DIR)
	python3 tools/add_spares_netlist.py $(SYNTH_NETLIST) $@

$(REV_NETLIST): $(REV_SPARES) $(REV_CHANGES) tools/apply_changes.py tools/flatnet.py
	python3 tools/apply_changes.py $(REV_SPARES) $(REV_CHANGES) $@

# eqcheck pairs registers by name or behaviour and takes no register map: the copy for the proofs
# gives the STOPPED flops the names that synthesis gives the RTL's registers
$(REV_PAIRED): $(REV_NETLIST) $(REV_REGISTERS) tools/pair_registers.py tools/flatnet.py
	python3 tools/pair_registers.py $(REV_NETLIST) $(REV_REGISTERS) $@

# Synthesis of the C-1 RTL, for its stages (eqcheck's hints) and its netlist: tools/synth.tcl with
# its own output folder, four threads and the C-1 ebc_regs.v
$(C1_SYNTH_DIR)/sundog_ebc.v: $(C1_REGS) tools/synth.tcl $(SYNTH_INPUTS)
	@mkdir -p $(C1_SYNTH_DIR)
	sed -e 's|^set out build/synth$$|set out $(C1_SYNTH_DIR)|' -e 's|^set_thread_count 8$$|set_thread_count 4|' \
	    -e 's|^\(    set includes .*\)$$|\1\n    set sources [lmap f $$sources {expr {$$f eq "rtl/ebc_regs.v" ? "$(C1_REGS)" : $$f}}]|' \
	    tools/synth.tcl > $(C1_SYNTH_DIR)/synth.tcl
	grep -q 'set out $(C1_SYNTH_DIR)' $(C1_SYNTH_DIR)/synth.tcl && grep -q '$(C1_REGS)' $(C1_SYNTH_DIR)/synth.tcl \
	    || (echo "tools/synth.tcl: the lines to replace are not found"; exit 1)
	$(GATESYN) $(C1_SYNTH_DIR)/synth.tcl > $(C1_SYNTH_DIR)/gatesyn.log 2>&1 || (tail -20 $(C1_SYNTH_DIR)/gatesyn.log; exit 1)

# One proof with the project's job (tools/eqcheck.yaml.in): $(1) run folder, $(2) candidate,
# $(3) RTL files, $(4) stages folder; leaves eqcheck's exit status in $(1)/status
define rev_eqcheck
	rm -rf $(1)
	mkdir -p $(1)/in
	$(GATESYN) ref --top sundog_ebc $(addprefix --lib ,$(SLOW_LIB) $(SRAM_SLOW_LIBS)) \
	    -o $(1)/in/ref.v --findings $(1)/in/ref.found $(3) > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; exit 1)
	cp $(2) $(1)/in/sundog_ebc.v
	cp -r $(4) $(1)/in/stages
	sed -e 's|@KIT_LIBS@|$(realpath $(KIT_LIBS))|g' tools/eqcheck.yaml.in > $(1)/job.yaml
	cd $(1) && $(EQ) --config job.yaml > run.log 2>&1; echo $$? > $(1)/status
	@grep -E 'Verdict' $(1)/run.log || (echo "no verdict in $(1)/run.log"; exit 1)
endef

# eqcheck refuses paths through links and inputs in its working folder: real folders, inputs below
REV_EQ = $(realpath $(REV_DIR))/eqcheck

eqcheck-revision: $(REV_PAIRED) $(C1_SYNTH_DIR)/sundog_ebc.v tools/eqcheck.yaml.in
	$(call rev_eqcheck,$(REV_EQ)/c1,$(REV_PAIRED),$(C1_RTL_FILES),$(C1_SYNTH_DIR)/stages)
	@test "$$(cat $(REV_EQ)/c1/status)" = 0

# The edits are needed: without them the netlist is not the C-1 RTL. A counter differs only after
# 2^32 events, deeper than any trace eqcheck seeks from reset, so eqcheck cannot end this run with a
# trace (exit 1); it names the compare points that differ under the pairing and gives no proof (exit
# 2). The rule passes on a run that is not equivalent and names differing points; a pass of eqcheck
# (exit 0), or a run that names none, fails it.
eqcheck-revision-unpatched: $(REV_SPARES) $(C1_SYNTH_DIR)/sundog_ebc.v tools/eqcheck.yaml.in
	$(call rev_eqcheck,$(REV_EQ)/unpatched,$(REV_SPARES),$(C1_RTL_FILES),$(C1_SYNTH_DIR)/stages)
	@status=$$(cat $(REV_EQ)/unpatched/status); \
	if [ "$$status" = 0 ]; then echo "ERROR: the netlist without the edits passed against the C-1 RTL"; exit 1; fi; \
	grep -E 'points that differ' $(REV_EQ)/unpatched/run.log | cut -c1-300 \
	    || { echo "ERROR: eqcheck exit $$status names no differing point"; exit 1; }

# The spares alone change nothing: the netlist with spares is this commit's RTL
eqcheck-revision-spares: $(REV_SPARES) $(SYNTH_NETLIST) tools/eqcheck.yaml.in
	$(call rev_eqcheck,$(REV_EQ)/spares,$(REV_SPARES),$(RTL_FILES),$(SYNTH_DIR)/stages)
	@test "$$(cat $(REV_EQ)/spares/status)" = 0

# Gate level against gate level: the revised netlist against the C-1 RTL's synthesized netlist
eqcheck-revision-gates: $(REV_PAIRED) $(C1_SYNTH_DIR)/sundog_ebc.v flow/revision/eqcheck_gates.yaml.in
	rm -rf $(REV_EQ)/gates
	mkdir -p $(REV_EQ)/gates/in
	cp $(C1_SYNTH_DIR)/sundog_ebc.v $(REV_EQ)/gates/in/golden.v
	cp $(REV_PAIRED) $(REV_EQ)/gates/in/sundog_ebc.v
	sed -e 's|@KIT_LIBS@|$(realpath $(KIT_LIBS))|g' flow/revision/eqcheck_gates.yaml.in > $(REV_EQ)/gates/job.yaml
	cd $(REV_EQ)/gates && $(EQ) --config job.yaml > run.log 2>&1; status=$$?; grep -E 'Verdict' run.log; exit $$status

# Slack at the patch's ends on the placed database of 'make place' (slow corner, func mode, wires
# estimated from the placement, ideal clocks), before and after the edits. The layout's own pins
# replace the synthesized netlist's where the layout flow swapped them (REV_LAYOUT_PINS).
revision-timing: $(PNR_DIR)/8_detail_place.odb $(REV_CHANGES) $(REV_LAYOUT_PINS) flow/revision/revision_timing.tcl
	@mkdir -p $(REV_DIR)
	REV_CHANGES= REV_REPORT=$(REV_DIR)/timing_before.txt $(PNR) -exit flow/revision/revision_timing.tcl \
	    > $(REV_DIR)/timing_before.log 2>&1 || (tail -20 $(REV_DIR)/timing_before.log; exit 1)
	REV_CHANGES=$(REV_CHANGES) REV_LAYOUT_PINS=$(REV_LAYOUT_PINS) REV_REPORT=$(REV_DIR)/timing_after.txt \
	    $(PNR) -exit flow/revision/revision_timing.tcl > $(REV_DIR)/timing_after.log 2>&1 \
	    || (tail -20 $(REV_DIR)/timing_after.log; exit 1)
	@paste $(REV_DIR)/timing_before.txt $(REV_DIR)/timing_after.txt

revision-script-checks: $(REV_SPARES)
	sh tests/revision/run_checks.sh $(REV_SPARES) $(REV_DIR)/script_checks

# The change list applied to the placed netlist of 'make placed-netlist' (release 1.2's layout
# through detailed placement, islands included), against the C-1 RTL's synthesized netlist at gate
# level, as eqcheck-placed reads a placed netlist: tst_scan_en held at 0, tst_so not compared (both
# sides), the layout's gate copies merged. The layout's buffers and repair put three disconnected pins
# on other nets than the synthesized netlist's; they are listed (--no-net-check), and the proof
# decides whether they carry the same signals. With eqcheck-revision-gates' golden proved against
# the C-1 RTL (make eqcheck on the C-1 RTL), this carries the proof to the layout's netlist.
REV_PLACED := $(REV_DIR)/placed_c1.v

.PHONY: eqcheck-revision-placed

eqcheck-revision-placed: $(PLACED_NETLIST) $(REV_CHANGES) $(REV_LAYOUT_PINS) $(REV_REGISTERS) \
        $(C1_SYNTH_DIR)/sundog_ebc.v flow/revision/eqcheck_gates.yaml.in
	@mkdir -p $(REV_DIR)
	python3 tools/apply_changes.py --no-net-check --layout-pins $(REV_LAYOUT_PINS) $(PLACED_NETLIST) \
	    $(REV_CHANGES) $(REV_PLACED).edited
	python3 tools/pair_registers.py $(REV_PLACED).edited $(REV_REGISTERS) $(REV_PLACED)
	rm -rf $(REV_EQ)/placed
	mkdir -p $(REV_EQ)/placed/in
	# gatesyn's header: drop_output_ports.py reads 'module NAME (' on the first line
	sed -e '1{/^\/\*.*\*\/$$/d}' -e 's/^module sundog_ebc(/module sundog_ebc (/' $(C1_SYNTH_DIR)/sundog_ebc.v \
	    > $(REV_EQ)/placed/golden_header.v
	python3 tools/drop_output_ports.py $(REV_EQ)/placed/golden_header.v $(REV_EQ)/placed/in/golden.v $(SCAN_OUTPUTS)
	python3 tools/drop_output_ports.py $(REV_PLACED) $(REV_EQ)/placed/scan_outputs_dropped.v $(SCAN_OUTPUTS)
	python3 tools/merge_gate_copies.py $(REV_EQ)/placed/scan_outputs_dropped.v $(REV_EQ)/placed/in/sundog_ebc.v
	sed -e 's|@KIT_LIBS@|$(realpath $(KIT_LIBS))|g' flow/revision/eqcheck_gates.yaml.in > $(REV_EQ)/placed/job.yaml
	echo "# Functional mode of the scan flops, as in tools/eqcheck_placed.yaml.in" >> $(REV_EQ)/placed/job.yaml
	echo "constants: {tst_scan_en: 0}" >> $(REV_EQ)/placed/job.yaml
	cd $(REV_EQ)/placed && $(EQ) --config job.yaml > run.log 2>&1; status=$$?; grep -E 'Verdict' run.log | cut -c1-300; exit $$status

# The islands of tools/add_spares_netlist.py against those that stage 5_1 placed (make placed-netlist)
.PHONY: revision-spares-check

revision-spares-check: $(REV_SPARES) $(PLACED_NETLIST) tools/compare_spares.py
	python3 tools/compare_spares.py $(REV_SPARES) $(PLACED_NETLIST)
