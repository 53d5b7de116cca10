# Clock tree stage of the physical flow (stage 9) and the own clock report; included by the Makefile
# at the repository root

.PHONY: cts 9_cts clock-report clock-report-routed

cts: $(PNR_DIR)/9_cts.odb

9_cts: $(PNR_DIR)/9_cts.odb

$(PNR_DIR)/9_cts.stamp: $(PNR_DIR)/8_detail_place.odb FORCE
	$(call stamp,flow/9_cts.tcl $(COMMON) $(SDCS) $(PNR_DIR)/8_detail_place.odb)

# The DEF is written with the database
$(PNR_DIR)/9_cts.def: $(PNR_DIR)/9_cts.odb

# Insertion, skew and port-register spread at each corner, one corner a session; every corner runs,
# then the target fails if any of them did
CLOCK_CORNERS := slow typ fast

clock-report: $(PNR_DIR)/9_cts.odb scripts/report_clocks.tcl
	@mkdir -p $(PNR_DIR)/logs
	@status=0; for corner in $(CLOCK_CORNERS); do \
	    CLOCK_CORNER=$$corner $(PNR) -exit scripts/report_clocks.tcl > $(PNR_DIR)/logs/clocks_$$corner.log 2>&1 \
	        || { echo "clock report, $$corner corner: FAIL (build/pnr/reports/clocks_$$corner.txt)"; status=1; }; \
	    test -s $(PNR_DIR)/reports/clocks_$$corner.txt || { echo "no table for the $$corner corner"; status=1; }; \
	done; exit $$status

# The same on the routed database, timed with the SPEF of each corner, with the reference registers of
# the written mode constraints against those that the mode SDCs resolve to at each corner
clock-report-routed: $(PNR_DIR)/final.odb scripts/report_clocks.tcl
	@mkdir -p $(PNR_DIR)/logs
	@status=0; for corner in $(CLOCK_CORNERS); do \
	    CLOCK_CORNER=$$corner CLOCK_DB=$(PNR_DIR)/final.odb CLOCK_SPEF=$(PNR_DIR)/final_$$corner.spef CLOCK_HANDOFF_DIR=$(PNR_DIR) \
	    CLOCK_REPORT=$(PNR_DIR)/reports/clocks_routed_$$corner.txt \
	        $(PNR) -exit scripts/report_clocks.tcl > $(PNR_DIR)/logs/clocks_routed_$$corner.log 2>&1 \
	        || { echo "routed clock report, $$corner corner: FAIL (build/pnr/reports/clocks_routed_$$corner.txt)"; status=1; }; \
	    test -s $(PNR_DIR)/reports/clocks_routed_$$corner.txt || { echo "no routed table for the $$corner corner"; status=1; }; \
	done; exit $$status
