# SDF of the routed block and the timed simulation of the clock controllers; included by the
# Makefile at the repository root

SDF_CORNERS := slow fast
TIMED_DIR := build/timed

.PHONY: sdf timed-occ timed-occ-failing

# SDF of each corner, one session a corner
sdf: $(foreach corner,$(SDF_CORNERS),$(PNR_DIR)/final_$(corner).sdf)

$(PNR_DIR)/final_%.sdf: $(PNR_DIR)/final.odb $(PNR_DIR)/final.v $(PNR_DIR)/final_%.spef $(PNR_DIR)/final_func$(FLOW_GRADE_SUFFIX)_%.sdc \
                        flow/handoff/write_sdf.tcl flow/settings.tcl
	@mkdir -p $(PNR_DIR)/logs
	SDF_CORNER=$* $(PNR) -exit flow/handoff/write_sdf.tcl > $(PNR_DIR)/logs/write_sdf_$*.log 2>&1 \
	    || (tail -20 $(PNR_DIR)/logs/write_sdf_$*.log; exit 1)
	@grep -E '^(ERROR|Error)' $(PNR_DIR)/logs/write_sdf_$*.log && exit 1 || true
	@tail -1 $(PNR_DIR)/logs/write_sdf_$*.log

# Controllers on the routed netlist with the slow and the fast SDF
timed-occ: sdf $(PNR_DIR)/final.v $(PNR_DIR)/final.def
	NETLIST=$(PNR_DIR)/final.v DEF=$(PNR_DIR)/final.def SDF_DIR=$(PNR_DIR) BUILD_DIR=$(TIMED_DIR) PNR=$(PNR) SIM=$(SIM) \
	    tests/timed/run_timed_occ.sh $(SDF_CORNERS)

# The bench's failing inputs, slow corner: each must fail it with its own error
timed-occ-failing: $(PNR_DIR)/final_slow.sdf $(PNR_DIR)/final.v $(PNR_DIR)/final.def
	NETLIST=$(PNR_DIR)/final.v DEF=$(PNR_DIR)/final.def SDF_DIR=$(PNR_DIR) BUILD_DIR=$(TIMED_DIR)/failing PNR=$(PNR) SIM=$(SIM) \
	    tests/timed/run_failing_inputs.sh
