# Change C-1 check (tests/c1/README.rst); included by the Makefile at the repository root. Each target
# fails on a failed check and on a missing input, tool or summary line.
#   make c1-test            the RTL run, and the netlist runs at the slow and fast corners
#   make c1-test-rtl        the RTL run on rtl/
#   make c1-test-netlist    the netlist runs on C1_NETLIST with C1_SDF_SLOW and C1_SDF_FAST
#   make c1-test-wrapping   the RTL run on release 1.2's RTL (rtl/ with rtl/release_1.2 in place), whose
#                           counters wrap: passes only when the check fails there on the counters and STOPPED

C1_DIR := build/c1_test
C1_NETLIST ?= $(PNR_DIR)/final.v
C1_SDF_SLOW ?= $(PNR_DIR)/final_slow.sdf
C1_SDF_FAST ?= $(PNR_DIR)/final_fast.sdf
# Release 1.2's RTL: rtl/ with the files of rtl/release_1.2 in their place
C1_WRAP_RTL ?= rtl/release_1.2

.PHONY: c1-test c1-test-rtl c1-test-netlist c1-test-wrapping

c1-test: c1-test-rtl c1-test-netlist

c1-test-rtl:
	BUILD_DIR=$(C1_DIR)/rtl tests/c1/run_c1.sh rtl

# The layout's files and the SDF of 'make sdf' are inputs, not targets: the check never starts the
# layout flow
c1-test-netlist:
	@for file in $(C1_NETLIST) $(C1_SDF_SLOW) $(C1_SDF_FAST); do \
	    [ -f $$file ] || { echo "ERROR: c1 test: missing input $$file (SDF: make sdf)"; exit 1; }; \
	done
	NETLIST=$(C1_NETLIST) TIMED_RUNS="slow:max:$(C1_SDF_SLOW) fast:min:$(C1_SDF_FAST)" \
	    BUILD_DIR=$(C1_DIR)/netlist tests/c1/run_c1.sh netlist

c1-test-wrapping:
	rm -rf $(C1_DIR)/wrapping
	mkdir -p $(C1_DIR)/wrapping/src
	cp -r rtl $(C1_DIR)/wrapping/src/rtl
	rm -rf $(C1_DIR)/wrapping/src/rtl/release_1.2
	cp $(C1_WRAP_RTL)/*.v $(C1_DIR)/wrapping/src/rtl/
	RTL_DIR=$(C1_DIR)/wrapping/src/rtl BUILD_DIR=$(C1_DIR)/wrapping tests/c1/run_c1.sh rtl \
	    > $(C1_DIR)/wrapping/run.log 2>&1; \
	    status=$$?; grep -E '^(ERROR|FAIL|PASS|[0-9]+ passed)' $(C1_DIR)/wrapping/run.log | head -12; \
	    if [ $$status -ne 0 ] && grep -q 'reads 0x00000001, expected 0xffffffff' $(C1_DIR)/wrapping/run.log \
	            && grep -q 'STOPPED 0000, expected 0001' $(C1_DIR)/wrapping/run.log; then \
	        echo "c1-test-wrapping: the check fails on the wrapping counters of $(C1_WRAP_RTL), as it must"; \
	    else \
	        echo "ERROR: c1-test-wrapping: the check did not fail on the counters of $(C1_WRAP_RTL) (exit $$status)"; exit 1; \
	    fi
