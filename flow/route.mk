# Routing, post-route ECO, fill, final views, GDS and hand-off of the physical flow (stages 10 to 14);
# included by the Makefile at the repository root. Stages rerun on a change of their inputs' content,
# as the others.

HANDOFF_DIR := build/handoff
ROUTE_STAGES := 10_global_route 11_detail_route 12_eco 13_fill
ROUTE_CORNERS := slow typ fast
ROUTE_MODES := func shift capture
# Mode SDCs of both grades, by the name of their file in flow/: func, shift and capture at 142.9 MHz,
# func_160, shift_160 and capture_160 at 160 MHz. Stage 14's constraints and the hand-off's are named
# after them (final_func_160_slow.sdc, sundog_ebc_func_160_slow.sdc).
ROUTE_MODE_SDCS := $(foreach mode,$(ROUTE_MODES),$(mode) $(mode)_160)

.PHONY: route final gds handoff handoff-spares routed-picture spares-picture revision-picture $(ROUTE_STAGES) 14_final

route: $(PNR_DIR)/11_detail_route.odb

final: $(PNR_DIR)/final.odb

gds: $(PNR_DIR)/final.gds

$(ROUTE_STAGES): %: $(PNR_DIR)/%.odb

14_final: final

# Stamps
$(PNR_DIR)/10_global_route.stamp: $(PNR_DIR)/9_cts.odb FORCE
	$(call stamp,flow/10_global_route.tcl flow/clock_balance.tcl $(COMMON) $(SDCS) $(PNR_DIR)/9_cts.odb)
$(PNR_DIR)/11_detail_route.stamp: $(PNR_DIR)/10_global_route.odb FORCE
	$(call stamp,flow/11_detail_route.tcl tools/route_hooks.tcl flow/extract.tcl $(COMMON) $(SDCS) $(PNR_DIR)/10_global_route.odb)
$(PNR_DIR)/12_eco.stamp: $(PNR_DIR)/11_detail_route.odb FORCE
	$(call stamp,flow/12_eco.tcl tools/route_hooks.tcl scripts/check_route_junctions.py scripts/spare_util.tcl flow/extract.tcl \
	    flow/spare_mix.txt flow/spare_islands.txt $(COMMON) $(SDCS) $(PNR_DIR)/11_detail_route.odb)
$(PNR_DIR)/13_fill.stamp: $(PNR_DIR)/12_eco.odb FORCE
	$(call stamp,flow/13_fill.tcl $(COMMON) $(PNR_DIR)/12_eco.odb)
$(PNR_DIR)/14_final.stamp: $(PNR_DIR)/13_fill.odb FORCE
	$(call stamp,flow/14_final.tcl flow/extract.tcl $(COMMON) $(SDCS) $(PNR_DIR)/13_fill.odb)

# Stage 14 writes the final database, DEF, netlist, mode constraints and SPEF together
$(PNR_DIR)/final.odb: $(PNR_DIR)/14_final.stamp
	$(call run_stage,14_final)

# Constraints: one file for each grade, mode and corner (18), each from its grade's mode SDC, each port
# budget's reference register resolved at that corner
FINAL_SDCS := $(foreach mode,$(ROUTE_MODE_SDCS),$(foreach corner,$(ROUTE_CORNERS),$(PNR_DIR)/final_$(mode)_$(corner).sdc))
FINAL_VIEWS := $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(foreach corner,$(ROUTE_CORNERS),$(PNR_DIR)/final_$(corner).spef) \
               $(FINAL_SDCS)
$(FINAL_VIEWS): $(PNR_DIR)/final.odb

# GDS: the final DEF streamed with the kit's cell and SRAM layouts
$(PNR_DIR)/final_gds.stamp: $(PNR_DIR)/final.odb FORCE
	$(call stamp,scripts/merge_gds.py $(PNR_DIR)/final.def)
$(PNR_DIR)/final.gds: $(PNR_DIR)/final_gds.stamp
	$(PYTHON_EXE) scripts/merge_gds.py $(PNR_DIR)/final.def $@ > $(PNR_DIR)/logs/merge_gds.log 2>&1 \
	    || (tail -20 $(PNR_DIR)/logs/merge_gds.log; exit 1)
	@tail -1 $(PNR_DIR)/logs/merge_gds.log

# Picture of the routed layout
routed-picture: doc/routed.png

doc/routed.png: $(PNR_DIR)/final.odb flow/handoff/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/handoff/routed_picture.tcl \
	    > $(PNR_DIR)/logs/routed_picture.log 2>&1 || (tail -20 $(PNR_DIR)/logs/routed_picture.log; exit 1)
	@size=$$(stat -c %s $@); if [ $$size -ge 307200 ]; then echo "$@ is $$size bytes, over 300 KB"; exit 1; fi

# Picture of the routed layout with the spare-cell islands marked. OpenROAD selects cells only in
# its GUI mode, here on Qt's offscreen platform; a run over 10 minutes fails.
spares-picture: doc/spares.png

doc/spares.png: $(PNR_DIR)/final.odb flow/handoff/spares_picture.tcl
	@mkdir -p $(PNR_DIR)/logs
	PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_OUT=$@ QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_splash \
	    flow/handoff/spares_picture.tcl > $(PNR_DIR)/logs/spares_picture.log 2>&1 < /dev/null \
	    || (tail -20 $(PNR_DIR)/logs/spares_picture.log; exit 1)
	@grep -q '^spares_picture: .* bytes' $(PNR_DIR)/logs/spares_picture.log || (tail -20 $(PNR_DIR)/logs/spares_picture.log; exit 1)
	@size=$$(stat -c %s $@); if [ $$size -ge 307200 ]; then echo "$@ is $$size bytes, over 300 KB"; exit 1; fi

# Picture of change C-1's revision: the area of u_regs with the revision's nets and islands marked
revision-picture: doc/revision.png

doc/revision.png: $(PNR_DIR)/final.odb flow/handoff/revision_picture.tcl
	@mkdir -p $(PNR_DIR)/logs
	PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_OUT=$@ QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_splash \
	    flow/handoff/revision_picture.tcl > $(PNR_DIR)/logs/revision_picture.log 2>&1 < /dev/null \
	    || (tail -20 $(PNR_DIR)/logs/revision_picture.log; exit 1)
	@grep -q '^revision_picture: .* bytes' $(PNR_DIR)/logs/revision_picture.log || (tail -20 $(PNR_DIR)/logs/revision_picture.log; exit 1)
	@size=$$(stat -c %s $@); if [ $$size -ge 307200 ]; then echo "$@ is $$size bytes, over 300 KB"; exit 1; fi

# Hand-off views: GDS, abstract LEF, a Liberty timing model of each grade and corner (one session each),
# netlist, SPEF of each corner, the constraints of each grade, mode and corner (18), the scan chains
# and the spare cells
HANDOFF_VIEWS := $(HANDOFF_DIR)/sundog_ebc.gds $(HANDOFF_DIR)/sundog_ebc.lef $(HANDOFF_DIR)/sundog_ebc.v \
                 $(foreach corner,$(ROUTE_CORNERS),$(HANDOFF_DIR)/sundog_ebc_$(corner).lib $(HANDOFF_DIR)/sundog_ebc_160_$(corner).lib) \
                 $(foreach corner,$(ROUTE_CORNERS),$(HANDOFF_DIR)/sundog_ebc_$(corner).spef) \
                 $(foreach mode,$(ROUTE_MODE_SDCS),$(foreach corner,$(ROUTE_CORNERS),$(HANDOFF_DIR)/sundog_ebc_$(mode)_$(corner).sdc)) \
                 $(HANDOFF_DIR)/sundog_ebc_scan_chains.txt $(HANDOFF_DIR)/sundog_ebc_spares.txt

handoff: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/sundog_ebc.gds: $(PNR_DIR)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/sundog_ebc.v: $(PNR_DIR)/final.v
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/sundog_ebc_%.spef: $(PNR_DIR)/final_%.spef
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/sundog_ebc_%.sdc: $(PNR_DIR)/final_%.sdc
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Chain description of the routed netlist: the chains traced in the final database by the scan check,
# which writes it only when the check passes and the chains equal stage 7's description
$(PNR_DIR)/final_scan_chains.txt: $(PNR_DIR)/final.odb $(PNR_DIR)/scan_chains.txt scripts/check_scan.tcl
	@mkdir -p $(PNR_DIR)/logs
	CHECK_DB=$(PNR_DIR)/final.odb CHECK_CHAINS=$(PNR_DIR)/scan_chains.txt CHECK_CHAINS_OUT=$@ \
	    $(PNR) -exit scripts/check_scan.tcl > $(PNR_DIR)/logs/check_scan_final.log 2>&1 \
	    || (tail -20 $(PNR_DIR)/logs/check_scan_final.log; exit 1)

$(HANDOFF_DIR)/sundog_ebc_scan_chains.txt: $(PNR_DIR)/final_scan_chains.txt $(PNR_DIR)/final.v
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Spare cells of the routed database: place, orientation, and the nets of used spares
handoff-spares: $(HANDOFF_DIR)/sundog_ebc_spares.txt

$(HANDOFF_DIR)/sundog_ebc_spares.txt: $(PNR_DIR)/final.odb scripts/spare_list.tcl scripts/spare_util.tcl flow/spare_islands.txt
	@mkdir -p $(HANDOFF_DIR)/logs
	SPARE_LIST_DB=$(PNR_DIR)/final.odb SPARE_LIST_OUT=$@ $(PNR) -exit scripts/spare_list.tcl \
	    > $(HANDOFF_DIR)/logs/spare_list.log 2>&1 || (tail -20 $(HANDOFF_DIR)/logs/spare_list.log; exit 1)
	@tail -1 $(HANDOFF_DIR)/logs/spare_list.log

$(HANDOFF_DIR)/sundog_ebc.lef: $(PNR_DIR)/final.odb flow/handoff/abstract.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	$(PNR) -exit flow/handoff/abstract.tcl > $(HANDOFF_DIR)/logs/abstract.log 2>&1 \
	    || (tail -20 $(HANDOFF_DIR)/logs/abstract.log; exit 1)

# Liberty models of each grade: the model's clk_core minimum_period follows the grade's period. The
# 160 MHz rule's stem (the corner) is the shorter, so make takes it for sundog_ebc_160_<corner>.lib.
$(HANDOFF_DIR)/sundog_ebc_160_%.lib: $(PNR_DIR)/final.odb $(PNR_DIR)/final_%.spef $(PNR_DIR)/final_func_160_%.sdc flow/handoff/timing_model.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	FLOW_GRADE=160 CORNER=$* $(PNR) -exit flow/handoff/timing_model.tcl > $(HANDOFF_DIR)/logs/timing_model_160_$*.log 2>&1 \
	    || (tail -20 $(HANDOFF_DIR)/logs/timing_model_160_$*.log; exit 1)
	@test -s $@ || { echo "no timing model $@"; exit 1; }

$(HANDOFF_DIR)/sundog_ebc_%.lib: $(PNR_DIR)/final.odb $(PNR_DIR)/final_%.spef $(PNR_DIR)/final_func_%.sdc flow/handoff/timing_model.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	FLOW_GRADE=142.9 CORNER=$* $(PNR) -exit flow/handoff/timing_model.tcl > $(HANDOFF_DIR)/logs/timing_model_$*.log 2>&1 \
	    || (tail -20 $(HANDOFF_DIR)/logs/timing_model_$*.log; exit 1)
	@test -s $@ || { echo "no timing model $@"; exit 1; }

# The Liberty model of each corner written from the func constraints of each grade (final_func_<corner>.sdc
# at 142.9 MHz, final_func_160_<corner>.sdc at 160 MHz), one session each, and
# the two of a corner compared: the lines that differ are listed. The target fails when a model is not
# written, not when the grades' models differ.
TIMING_MODEL_GRADES := 142.9 160
TIMING_MODEL_GRADES_DIR := $(HANDOFF_DIR)/work/model_grades

.PHONY: timing-model-grades

timing-model-grades: $(PNR_DIR)/final.odb flow/handoff/timing_model.tcl
	@mkdir -p $(TIMING_MODEL_GRADES_DIR)
	@status=0; for corner in $(ROUTE_CORNERS); do \
	    for grade in $(TIMING_MODEL_GRADES); do \
	        model=$(TIMING_MODEL_GRADES_DIR)/sundog_ebc_$${grade}_$$corner.lib; rm -f $$model; \
	        FLOW_GRADE=$$grade CORNER=$$corner TIMING_MODEL_OUT=$$model $(PNR) -exit flow/handoff/timing_model.tcl \
	            > $(TIMING_MODEL_GRADES_DIR)/timing_model_$${grade}_$$corner.log 2>&1 \
	            || { echo "timing model, $$grade MHz grade, $$corner corner: FAIL ($(TIMING_MODEL_GRADES_DIR)/timing_model_$${grade}_$$corner.log)"; status=1; }; \
	        test -s $$model || { echo "no timing model $$model"; status=1; }; \
	    done; \
	    first=$(TIMING_MODEL_GRADES_DIR)/sundog_ebc_142.9_$$corner.lib; second=$(TIMING_MODEL_GRADES_DIR)/sundog_ebc_160_$$corner.lib; \
	    if test -s $$first && test -s $$second; then \
	        echo "$$corner: 142.9 MHz model < > 160 MHz model, $$(stat -c %s $$first) and $$(stat -c %s $$second) bytes"; \
	        diff $$first $$second; \
	    fi; \
	done; exit $$status
