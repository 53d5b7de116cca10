# Clock tree stage of the physical flow (stage 9); included by the Makefile at the repository root

.PHONY: cts 9_cts

cts: $(PNR_DIR)/9_cts.odb

9_cts: $(PNR_DIR)/9_cts.odb

$(PNR_DIR)/9_cts.stamp: $(PNR_DIR)/8_detail_place.odb FORCE
	$(call stamp,flow/9_cts.tcl $(COMMON) $(SDCS) $(PNR_DIR)/8_detail_place.odb)

# The DEF is written with the database
$(PNR_DIR)/9_cts.def: $(PNR_DIR)/9_cts.odb
