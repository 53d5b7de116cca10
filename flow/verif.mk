# Own verification checks: scan flush, four-state reset check and utilization; included by the
# Makefile at the repository root. Each target fails on a miss and on a missing input or tool.

VERIF_DIR := build/verif

# Placed, stitched netlist written from this database
VERIF_DB ?= $(PNR_DIR)/8_detail_place.odb
VERIF_NETLIST := $(VERIF_DIR)/placed.v

# Inputs of each check; point them at the routed netlist and database when they exist
SCAN_NETLIST ?= $(VERIF_NETLIST)
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.txt
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
UTIL_DB ?= $(if $(wildcard $(PNR_DIR)/final.odb),$(PNR_DIR)/final.odb,$(PNR_DIR)/8_detail_place.odb)
UTIL_TOLERANCE ?= 2.0

.PHONY: scan-flush xcheck utilization verif

verif: scan-flush xcheck utilization

$(VERIF_NETLIST): $(VERIF_DB) tests/scan/write_netlist.tcl
	@mkdir -p $(VERIF_DIR)
	VERIF_DB=$(VERIF_DB) VERIF_NETLIST=$@ $(PNR) -exit tests/scan/write_netlist.tcl > $(VERIF_DIR)/write_netlist.log 2>&1 \
	    || (tail -20 $(VERIF_DIR)/write_netlist.log; exit 1)

# Scan flush in shift mode: Verilator from a random start, the four-state simulator from X
scan-flush: $(SCAN_NETLIST) $(SCAN_CHAINS)
	NETLIST=$(SCAN_NETLIST) CHAINS_FILE=$(SCAN_CHAINS) \
	    BUILD_DIR=$(VERIF_DIR)/scan_flush_$(notdir $(basename $(SCAN_NETLIST))) tests/scan/run_scan_flush.sh

# Control outputs after the minimum reset, four-state
xcheck: $(XCHECK_NETLIST)
	NETLIST=$(XCHECK_NETLIST) BUILD_DIR=$(VERIF_DIR)/xcheck_$(notdir $(basename $(XCHECK_NETLIST))) \
	    tests/xcheck/run_xcheck.sh

# Utilization against the 52% target, tolerance in percentage points
utilization: $(UTIL_DB)
	UTIL_DB=$(UTIL_DB) UTIL_TOLERANCE=$(UTIL_TOLERANCE) $(PNR) -exit scripts/utilization.tcl
