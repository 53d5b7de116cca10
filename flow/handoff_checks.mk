# Own checks of the routed layout and its hand-off views: supply current density, cell census,
# view list, LEF pins against the DEF and against release 1.0; included by the Makefile at the
# repository root. Each target fails on a miss and on a missing input or tool.

HANDOFF_CHECK_DIR := build/handoff_checks

# Supply current density: the segment currents that sign-off's ir check writes, against the kit's
# limits. IR_OUT is the sign-off output folder that holds ir/NET.current.csv; CURRENT_LIMIT_SCALE
# multiplies every limit.
IR_OUT ?= build/signoff/ir
IR_NETS := VDD VSS
CURRENT_LIMIT_SCALE ?= 1.0

.PHONY: current-density census handoff-list check-lef-pins check-lef-release check-route-junctions handoff-checks

current-density: $(PNR_DIR)/final.def scripts/check_current_density.py
	@for net in $(IR_NETS); do \
	    if [ ! -s $(IR_OUT)/ir/$$net.current.csv ]; then \
	        echo "$(IR_OUT)/ir/$$net.current.csv is missing: run 'signoff run signoff/sundog_ebc.toml --only ir --out $(IR_OUT) -j 4'"; \
	        exit 1; \
	    fi; \
	done
	@mkdir -p $(HANDOFF_CHECK_DIR)
	python3 scripts/check_current_density.py --def $(PNR_DIR)/final.def --scale $(CURRENT_LIMIT_SCALE) \
	    --report $(HANDOFF_CHECK_DIR)/current_density.txt $(foreach net,$(IR_NETS),$(IR_OUT)/ir/$(net).current.csv)


# Cell census of the routed database by class
CENSUS_DB ?= $(PNR_DIR)/final.odb

census: $(CENSUS_DB) scripts/census.tcl
	CENSUS_DB=$(CENSUS_DB) $(PNR) -exit scripts/census.tcl

# List of the hand-off views with size, SHA-256 and commit
handoff-list: handoff scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR)

# Pins of the hand-off LEF against the routed DEF
check-lef-pins: $(HANDOFF_DIR)/sundog_ebc.lef $(PNR_DIR)/final.def scripts/check_lef_pins.py
	@mkdir -p $(HANDOFF_CHECK_DIR)
	python3 scripts/check_lef_pins.py $(HANDOFF_DIR)/sundog_ebc.lef $(PNR_DIR)/final.def \
	    $(HANDOFF_CHECK_DIR)/lef_pins.txt

# Pins of the hand-off LEF against release 1.0's pin table: the same SIZE, pins and rectangles,
# supply pins included, so that the block stays a drop-in replacement
LEF_RELEASE_TABLE := runs/release_1.0_pins.txt

check-lef-release: $(HANDOFF_DIR)/sundog_ebc.lef $(LEF_RELEASE_TABLE) scripts/lef_pin_table.py
	@mkdir -p $(HANDOFF_CHECK_DIR)
	python3 scripts/lef_pin_table.py --against $(LEF_RELEASE_TABLE) $(HANDOFF_DIR)/sundog_ebc.lef \
	    $(HANDOFF_CHECK_DIR)/lef_release.txt

# Wire junctions of the routed DEF that sign-off's extraction reads as cut: four or more segment
# ends of one layer at a via point (stage 12 routes such nets again; this checks what it left)
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

check-route-junctions: $(PNR_DIR)/final.def scripts/check_route_junctions.py
	@mkdir -p $(HANDOFF_CHECK_DIR)
	python3 scripts/check_route_junctions.py --tech-lef $(TECH_LEF) \
	    --report $(HANDOFF_CHECK_DIR)/route_junctions.txt $(PNR_DIR)/final.def

handoff-checks: current-density census check-lef-pins check-lef-release handoff-list

# Differences between two sets of hand-off views: HANDOFF_OLD is the earlier folder (no default),
# HANDOFF_DIR the later one. The report lists what differs; it fails on a missing view or a file it
# cannot parse, not on a difference.
HANDOFF_OLD ?=

.PHONY: handoff-diff

handoff-diff: scripts/compare_handoff.py
	@if [ -z "$(HANDOFF_OLD)" ]; then \
	    echo "HANDOFF_OLD is not given: make handoff-diff HANDOFF_OLD=<folder of the earlier hand-off views>"; \
	    exit 1; \
	fi
	@mkdir -p $(HANDOFF_CHECK_DIR)
	python3 scripts/compare_handoff.py $(HANDOFF_OLD) $(HANDOFF_DIR) $(HANDOFF_CHECK_DIR)/handoff_diff.txt
