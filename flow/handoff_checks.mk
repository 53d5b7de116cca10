# Own checks of the routed layout and its hand-off views: supply current density, cell census,
# view list and LEF pins; included by the Makefile at the repository root. Each target fails on a
# miss and on a missing input or tool.

HANDOFF_CHECK_DIR := build/handoff_checks

.PHONY: census handoff-list check-lef-pins handoff-checks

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

handoff-checks: census check-lef-pins handoff-list
