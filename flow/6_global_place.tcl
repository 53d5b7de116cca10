# Stage 6: timing- and routability-driven global placement in func mode; groups stay in their regions
source flow/settings.tcl
source flow/util.tcl

open_stage 5_1_spares
read_sdc $place_sdc
source $rc_script
set_routing_layers -signal $route_layers
set_dont_use $dont_use_cells

set place_options [list -density $place_density -random_seed $place_seed -pad_left $place_padding \
    -pad_right $place_padding]
if {$place_timing_driven} {
    lappend place_options -timing_driven
}
if {$place_routability_driven} {
    lappend place_options -routability_driven -routability_target_rc_metric $place_routability_target
}
global_placement {*}$place_options

join_groups $group_join_margin

estimate_parasitics -placement
report_worst_slack -max > $report_dir/6_global_place.txt
report_tns >> $report_dir/6_global_place.txt

save_stage 6_global_place
