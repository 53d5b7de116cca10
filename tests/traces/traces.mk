# Port-trace comparison of two RTL versions over every run of the locked bench
# ("Port-trace comparison"); included by the Makefile at the repository root. Needs Verilator and
# Python only, no step of the layout flow.
#   make port-traces           the RTL under test (RTL_DIR, default rtl) against the reference
#                              (REF_RTL_DIR, default rtl/release_1.3: its files replace those of rtl/)
#   make port-traces-failing   the bad inputs: passes only when each gives the result its case names
# PORT_TRACES_RUNS names runs (RUN or RUN:SEED) in place of the whole run list.

PORT_TRACES_RUNS ?=

.PHONY: port-traces port-traces-failing

port-traces:
	$(if $(REF_RTL_DIR),REF_RTL_DIR=$(REF_RTL_DIR)) $(if $(RTL_DIR),RTL_DIR=$(RTL_DIR)) \
	    tests/traces/run_traces.sh $(PORT_TRACES_RUNS)

port-traces-failing:
	tests/traces/run_failing.sh
