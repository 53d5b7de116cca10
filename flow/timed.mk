# SDF of the routed block at the slow and the fast corner; included by the Makefile at the
# repository root

SDF_CORNERS := slow fast

.PHONY: sdf

# SDF of each corner, one session a corner
sdf: $(foreach corner,$(SDF_CORNERS),$(PNR_DIR)/final_$(corner).sdf)

$(PNR_DIR)/final_%.sdf: $(PNR_DIR)/final.odb $(PNR_DIR)/final.v $(PNR_DIR)/final_%.spef $(PNR_DIR)/final_func.sdc \
                        flow/handoff/write_sdf.tcl flow/settings.tcl
	@mkdir -p $(PNR_DIR)/logs
	SDF_CORNER=$* $(PNR) -exit flow/handoff/write_sdf.tcl > $(PNR_DIR)/logs/write_sdf_$*.log 2>&1 \
	    || (tail -20 $(PNR_DIR)/logs/write_sdf_$*.log; exit 1)
	@grep -E '^(ERROR|Error)' $(PNR_DIR)/logs/write_sdf_$*.log && exit 1 || true
	@tail -1 $(PNR_DIR)/logs/write_sdf_$*.log
