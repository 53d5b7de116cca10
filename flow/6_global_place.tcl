# Stage 6: timing-driven global placement in func mode; slices stay in their north-band regions
source flow/settings.tcl
source flow/util.tcl

open_stage 5_pdn
read_sdc $place_sdc
source $rc_script
set_routing_layers -signal $route_layers
set_dont_use $dont_use_cells

if {$place_timing_driven} {
    global_placement -timing_driven -density $place_density -random_seed $place_seed
} else {
    global_placement -density $place_density -random_seed $place_seed
}

join_groups $group_join_margin

estimate_parasitics -placement
report_worst_slack -max > $report_dir/6_global_place.txt
report_tns >> $report_dir/6_global_place.txt

save_stage 6_global_place
