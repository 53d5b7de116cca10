# Base-layer XOR of the routed layout against a reference GDS: release 1.3 is a metal-only revision of
# release 1.2, so every layer below Metal1 must equal the reference's. The Makefile takes it with:
#   -include flow/base_layers.mk
#   make check-base-layers [BASE_GDS=REFERENCE.gds]
# BASE_GDS is the reference (release 1.2's GDS for release 1.3); the candidate is the design's
# $(PNR_DIR)/final.gds. The rule fails when a base layer differs, and lists the changed layers of
# Metal1 and above without failing on them (scripts/check_base_layers.py). It belongs to no other
# target.

BASE_GDS ?= build/base/final.gds
BASE_LAYERS_REPORT ?= build/reports/base_layers.txt
BASE_LAYERS_THREADS ?= 4

.PHONY: check-base-layers

check-base-layers: $(PNR_DIR)/final.gds $(BASE_GDS) scripts/check_base_layers.py
	@mkdir -p $(dir $(BASE_LAYERS_REPORT))
	$(PYTHON_EXE) scripts/check_base_layers.py $(BASE_GDS) $(PNR_DIR)/final.gds --top sundog_ebc \
	    --report $(BASE_LAYERS_REPORT) --threads $(BASE_LAYERS_THREADS)
