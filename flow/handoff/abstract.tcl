# Abstract LEF of the routed block, for the chip's top
source flow/settings.tcl
source flow/util.tcl

set handoff_dir build/handoff
read_db $result_dir/final.odb
write_abstract_lef -bloat_occupied_layers $handoff_dir/sundog_ebc.lef
