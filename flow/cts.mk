# Clock tree stage of the physical flow (stage 9) and the own clock report; included by the Makefile
# at the repository root

.PHONY: cts 9_cts clock-report clock-report-routed clock-report-wrong-corner reference-deviation sram-lead

cts: $(PNR_DIR)/9_cts.odb

9_cts: $(PNR_DIR)/9_cts.odb

$(PNR_DIR)/9_cts.stamp: $(PNR_DIR)/8_detail_place.odb FORCE
	$(call stamp,flow/9_cts.tcl $(COMMON) $(SDCS) $(PNR_DIR)/8_detail_place.odb)

# The DEF is written with the database
$(PNR_DIR)/9_cts.def: $(PNR_DIR)/9_cts.odb

# Insertion, skew and port-register spread at each corner, one corner a session; every corner runs,
# then the target fails if any of them did
CLOCK_CORNERS := slow typ fast

clock-report: $(PNR_DIR)/9_cts.odb scripts/report_clocks.tcl scripts/clock_sinks.tcl
	@mkdir -p $(PNR_DIR)/logs
	@status=0; for corner in $(CLOCK_CORNERS); do \
	    CLOCK_CORNER=$$corner $(PNR) -exit scripts/report_clocks.tcl > $(PNR_DIR)/logs/clocks_$$corner.log 2>&1 \
	        || { echo "clock report, $$corner corner: FAIL (build/pnr/reports/clocks_$$corner.txt)"; status=1; }; \
	    test -s $(PNR_DIR)/reports/clocks_$$corner.txt || { echo "no table for the $$corner corner"; status=1; }; \
	done; exit $$status

# The same on the routed database, timed with the SPEF of each corner, at each grade: the reference
# registers of the written constraints of each mode at that grade and corner against those that the
# grade's mode SDCs resolve to there. One session a grade and corner (six), each with its own table
# clocks_routed_<grade>_<corner>.txt; every run goes, then the target fails if any failed or wrote no
# table. A table left from an earlier run is removed first, so that it cannot stand for a failed run.
CLOCK_GRADES := 160 142.9

clock-report-routed: $(PNR_DIR)/final.odb scripts/report_clocks.tcl scripts/clock_sinks.tcl
	@mkdir -p $(PNR_DIR)/logs
	@status=0; for grade in $(CLOCK_GRADES); do for corner in $(CLOCK_CORNERS); do \
	    table=$(PNR_DIR)/reports/clocks_routed_$${grade}_$$corner.txt; rm -f $$table; \
	    FLOW_GRADE=$$grade CLOCK_CORNER=$$corner CLOCK_DB=$(PNR_DIR)/final.odb CLOCK_SPEF=$(PNR_DIR)/final_$$corner.spef \
	    CLOCK_HANDOFF_DIR=$(PNR_DIR) CLOCK_REPORT=$$table \
	        $(PNR) -exit scripts/report_clocks.tcl > $(PNR_DIR)/logs/clocks_routed_$${grade}_$$corner.log 2>&1 \
	        || { echo "routed clock report, $$grade MHz grade, $$corner corner: FAIL ($$table)"; status=1; }; \
	    if test -s $$table; then \
	        sed -n -e '/^PASS/p' -e '/^FAIL:/,$$p' $$table | sed "s|^|$$grade MHz $$corner: |"; \
	    else \
	        echo "no routed table for the $$grade MHz grade, $$corner corner"; status=1; \
	    fi; \
	done; done; exit $$status

# The reference check given files of the wrong corner, at the flow grade (FLOW_GRADE): each corner
# reads the files written for each other corner (six runs, each with its table
# clocks_routed_<corner>_with_<files>_files.txt). The corners resolve the reference registers alike at
# both grades, so one grade shows the check. The target passes when at least one pairing fails on a
# reference-register line: the check can tell a wrong corner's file. It fails when none does, or when a
# run fails for another reason or writes no table. Release 1.3's tree failed with the slow files at the
# fast corner; layout run I of release 2.0 passes there and fails the other way round (fast files at
# the slow corner, 14.1 ps on clk_core; make reference-deviation), so every pairing is tried.
# Seen to fail with no failing pairing: runs/timing_160/wrong_corner_seen_to_fail.txt.

clock-report-wrong-corner: $(PNR_DIR)/final.odb scripts/report_clocks.tcl scripts/clock_sinks.tcl
	@mkdir -p $(PNR_DIR)/logs
	@failed=0; status=0; for corner in $(CLOCK_CORNERS); do for files in $(CLOCK_CORNERS); do \
	    if [ $$corner = $$files ]; then continue; fi; \
	    table=$(PNR_DIR)/reports/clocks_routed_$${corner}_with_$${files}_files.txt; rm -f $$table; \
	    if CLOCK_CORNER=$$corner CLOCK_HANDOFF_CORNER=$$files CLOCK_DB=$(PNR_DIR)/final.odb \
	        CLOCK_SPEF=$(PNR_DIR)/final_$$corner.spef CLOCK_HANDOFF_DIR=$(PNR_DIR) CLOCK_REPORT=$$table \
	        $(PNR) -exit scripts/report_clocks.tcl > $(PNR_DIR)/logs/clocks_routed_$${corner}_with_$${files}_files.log 2>&1; then \
	        echo "$$corner corner, $$files corner's files: the reference check passes"; \
	    elif grep -q ': written reference register .* from the mean, nearest' $$table 2>/dev/null; then \
	        echo "$$corner corner, $$files corner's files: the reference check fails:"; \
	        grep ': written reference register' $$table; failed=1; \
	    else \
	        echo "ERROR: $$corner corner, $$files corner's files: the run failed without a reference-register line ($$table)"; \
	        status=1; \
	    fi; \
	done; done; \
	if [ $$status != 0 ]; then exit 1; fi; \
	if [ $$failed = 0 ]; then echo "ERROR: the reference check passed with every wrong corner's files"; exit 1; fi; \
	echo "clock-report-wrong-corner: the check fails on a wrong corner's files, as it must"

# Deviation of each written reference register when its file is used at another corner: the check at
# each corner on the files of each other corner, at the flow grade (FLOW_GRADE). Each run's table is
# kept; the summary lists, for each
# mode and clock, the written register's distance from the mean less the nearest register's, in ps.
# The target fails only when a run cannot measure (no table or no reference line), not on a deviation.
DEVIATION_REPORT := $(PNR_DIR)/reports/reference_deviation.txt

reference-deviation: $(PNR_DIR)/final.odb scripts/report_clocks.tcl scripts/clock_sinks.tcl
	@mkdir -p $(PNR_DIR)/logs
	@echo "# Generated by 'make reference-deviation' (flow/cts.mk): deviation of the written reference register" > $(DEVIATION_REPORT).new
	@echo "# from the nearest one, in ps, when the file of one corner is used at another" >> $(DEVIATION_REPORT).new
	@echo "timed_at  file_of  mode     clock      nearest_ns  written_ns  deviation_ps" >> $(DEVIATION_REPORT).new
	@for at in $(CLOCK_CORNERS); do for of in $(CLOCK_CORNERS); do \
	    table=$(PNR_DIR)/reports/clocks_routed_$${at}_with_$${of}_files.txt; rm -f $$table; \
	    CLOCK_CORNER=$$at CLOCK_HANDOFF_CORNER=$$of CLOCK_DB=$(PNR_DIR)/final.odb CLOCK_SPEF=$(PNR_DIR)/final_$$at.spef \
	    CLOCK_HANDOFF_DIR=$(PNR_DIR) CLOCK_REPORT=$$table \
	        $(PNR) -exit scripts/report_clocks.tcl > $(PNR_DIR)/logs/clocks_routed_$${at}_with_$${of}_files.log 2>&1; \
	    test -s $$table || { echo "ERROR: no table $$table"; exit 1; }; \
	    lines=$$(awk -v at=$$at -v of=$$of '$$5 == "/" && ($$1 == "func" || $$1 == "shift" || $$1 == "capture") { \
	        d = ($$6 < 0 ? -$$6 : $$6) - ($$4 < 0 ? -$$4 : $$4); \
	        printf "%-9s %-8s %-8s %-10s %+10.4f  %+10.4f  %12.1f\n", at, of, $$1, $$2, $$4, $$6, d * 1000 }' $$table); \
	    test -n "$$lines" || { echo "ERROR: no reference line in $$table"; exit 1; }; \
	    echo "$$lines" >> $(DEVIATION_REPORT).new; \
	done; done
	@mv $(DEVIATION_REPORT).new $(DEVIATION_REPORT)
	@cat $(DEVIATION_REPORT)

# SRAM clock lead on the routed database: each SRAM clock pin's lead on its read registers, the read
# paths' slack and the lead they need, the slack into the SRAMs and from the read registers, flop spread
# and skew. Func mode, every corner at both grades (six tables); every run goes, then the target fails if
# any did. The script checks the database and the parasitics itself: the target rebuilds nothing.
# Seen to fail on bad inputs: runs/timing_160/sram_lead_seen_to_fail.txt.
SRAM_LEAD_GRADES := 160 142.9

sram-lead: scripts/report_sram_lead.tcl scripts/clock_sinks.tcl
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	@status=0; for grade in $(SRAM_LEAD_GRADES); do for corner in $(CLOCK_CORNERS); do \
	    table=$(PNR_DIR)/reports/sram_lead_$${grade}_$$corner.txt; rm -f $$table; \
	    SRAM_LEAD_GRADE=$$grade SRAM_LEAD_CORNER=$$corner SRAM_LEAD_DB=$(PNR_DIR)/final.odb \
	    SRAM_LEAD_SPEF=$(PNR_DIR)/final_$$corner.spef SRAM_LEAD_REPORT=$$table \
	        $(PNR) -exit scripts/report_sram_lead.tcl > $(PNR_DIR)/logs/sram_lead_$${grade}_$$corner.log 2>&1 \
	        || { echo "SRAM lead, $$grade MHz grade, $$corner corner: FAIL ($$table)"; status=1; }; \
	    test -s $$table || { echo "no SRAM lead table for the $$grade MHz grade, $$corner corner"; status=1; }; \
	    sed -n -e '/^PASS/p' -e '/^FAIL:/,$$p' $$table | sed "s|^|$$grade MHz $$corner: |"; \
	done; done; exit $$status
