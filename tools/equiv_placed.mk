# Equivalence of the placed netlist with the RTL; included by the Makefile at the repository root,
# after PNR_DIR is set

EQ_PLACED_DIR := build/eq_placed
PLACED_DB := $(PNR_DIR)/8_detail_place.odb
PLACED_NETLIST := $(EQ_PLACED_DIR)/sundog_ebc.v

# Outputs that the RTL ties low and scan stitching drives from the chains
SCAN_OUTPUTS := tst_so

.PHONY: placed-netlist equiv-placed

placed-netlist: $(PLACED_NETLIST)

# Netlist of the placed database, written without rerunning a stage
$(PLACED_NETLIST): $(PLACED_DB) scripts/write_placed_netlist.tcl
	@mkdir -p $(EQ_PLACED_DIR)
	rm -f $@
	PLACED_DB=$(PLACED_DB) PLACED_NETLIST=$@.new $(PNR) -exit scripts/write_placed_netlist.tcl \
	    > $(EQ_PLACED_DIR)/write_netlist.log 2>&1 || (tail -20 $(EQ_PLACED_DIR)/write_netlist.log; exit 1)
	@grep -E '^(ERROR|Error)' $(EQ_PLACED_DIR)/write_netlist.log && exit 1 || true
	mv $@.new $@

# eqcheck refuses paths through the build link and inputs in its working folder, so it runs in the
# real folder with its inputs one folder below. The reference and the netlist copy both lack
# SCAN_OUTPUTS; the copy has the layout's clock gate copies merged into their gates
# (tools/merge_gate_copies.py, which checks that each copy takes the gate's inputs); the job holds
# tst_scan_en at 0. Only exit 0 passes.
EQ_PLACED_RUN = $(realpath $(EQ_PLACED_DIR))/equiv

equiv-placed: $(PLACED_NETLIST) $(SYNTH_NETLIST) tools/equiv_placed.yaml.in tools/drop_output_ports.py \
        tools/merge_gate_copies.py
	@test -n "$(realpath $(EQ_PLACED_DIR))" || (echo "no folder $(EQ_PLACED_DIR)"; exit 1)
	rm -rf $(EQ_PLACED_RUN)
	mkdir -p $(EQ_PLACED_RUN)/in
	$(SYNTH_TOOL) ref --top sundog_ebc $(addprefix --lib ,$(SLOW_LIB) $(SRAM_SLOW_LIBS)) \
	    $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	    -o $(EQ_PLACED_RUN)/in/ref.v --findings $(EQ_PLACED_RUN)/in/ref.found $(RTL_FILES) \
	    > $(EQ_PLACED_RUN)/ref.log 2>&1 || (tail -20 $(EQ_PLACED_RUN)/ref.log; exit 1)
	python3 tools/drop_output_ports.py $(PLACED_NETLIST) $(EQ_PLACED_RUN)/scan_outputs_dropped.v $(SCAN_OUTPUTS)
	python3 tools/merge_gate_copies.py $(EQ_PLACED_RUN)/scan_outputs_dropped.v $(EQ_PLACED_RUN)/in/sundog_ebc.v
	cp -r $(SYNTH_DIR)/stages $(EQ_PLACED_RUN)/in/stages
	sed -e 's|@KIT_LIBS@|$(realpath $(KIT_LIBS))|g' tools/equiv_placed.yaml.in > $(EQ_PLACED_RUN)/job.yaml
	cd $(EQ_PLACED_RUN) && $(EQ) --config job.yaml > run.log 2>&1; status=$$?; grep -E 'Verdict' $(EQ_PLACED_RUN)/run.log; exit $$status
