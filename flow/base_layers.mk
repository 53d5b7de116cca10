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

# Release 1.3.1 keeps release 1.3's layout. The final DEF, the netlist and the abstract LEF must equal
# release 1.3's by SHA-256 (runs/release_1.3_layout.sha256: the files of 'make signoff' on a clean
# clone of release 1.3's commit 5b10c08). The GDS writer stamps the date into the library and
# structure records, so the GDS is compared by an XOR of every layer against release 1.3's GDS,
# RELEASE_GDS (no default: a GDS that 'make gds' built at 5b10c08).
RELEASE_GDS ?=
RELEASE_SHA256 := runs/release_1.3_layout.sha256
RELEASE_LAYOUT_REPORT ?= build/reports/release_layout.txt

.PHONY: check-release-layout

check-release-layout: $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.gds $(HANDOFF_DIR)/sundog_ebc.lef \
                      $(RELEASE_SHA256) scripts/check_base_layers.py
	@if [ -z "$(RELEASE_GDS)" ] || [ ! -s "$(RELEASE_GDS)" ]; then \
	    echo "ERROR: RELEASE_GDS '$(RELEASE_GDS)' is not a file: make check-release-layout RELEASE_GDS=<release 1.3's GDS>"; \
	    exit 1; \
	fi
	sha256sum -c $(RELEASE_SHA256)
	@mkdir -p $(dir $(RELEASE_LAYOUT_REPORT))
	$(PYTHON_EXE) scripts/check_base_layers.py $(RELEASE_GDS) $(PNR_DIR)/final.gds --top sundog_ebc --all-layers \
	    --report $(RELEASE_LAYOUT_REPORT) --threads $(BASE_LAYERS_THREADS)
