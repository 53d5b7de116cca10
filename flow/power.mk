# Clock-gating power budget from the sign-off power data of a routed layout.
# The Makefile takes it with:  -include flow/power.mk
#   make power-duty     enable duty of the register groups on the workload run (RTL, Verilator)
#   make power-budget   the budget, written to $(POWER_OUT)/budget.rst
# POWER_SIGNOFF is the sign-off folder that holds power/instances.tsv and activity/activity.tcl;
# POWER_INSTANCES, POWER_ACTIVITY and POWER_NETLIST name the files one by one.

POWER_OUT ?= build/power
POWER_SIGNOFF ?= build/signoff/sundog_ebc
POWER_INSTANCES ?= $(POWER_SIGNOFF)/power/instances.tsv
POWER_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_NETLIST ?= build/pnr/final.v
POWER_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: power-duty power-budget

power-duty: $(POWER_OUT)/duty.txt

$(POWER_OUT)/duty.txt: tests/power/duty.sv tests/power/groups.txt tests/power/run_duty.sh \
        $(wildcard rtl/*.v) tb/tb_sundog_ebc.sv
	POWER_OUT=$(POWER_OUT) tests/power/run_duty.sh

power-budget: $(POWER_OUT)/duty.txt scripts/power_budget.py
	python3 scripts/power_budget.py --instances $(POWER_INSTANCES) --activity $(POWER_ACTIVITY) \
	    --netlist $(POWER_NETLIST) --duty $(POWER_OUT)/duty.txt --groups tests/power/groups.txt \
	    --liberty $(POWER_LIBERTY) --out $(POWER_OUT)/budget.rst > $(POWER_OUT)/budget.log
	@tail -n 30 $(POWER_OUT)/budget.rst
