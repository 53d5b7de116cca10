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

# The core domain's reset synchronizer (u_rst_core) stands at the middle of the die, between the
# macro rows, so that the reset tree that repair builds from it reaches the far slices over half the
# die: placed by its rst_n pin at the west edge, its recovery path to gen_slice[11] crossed 3.35 mm
# through 40 repair buffers and missed by 0.026 ns at 6.25 ns (first layout with the release 2.0
# RTL, stage 12). Stitching and legalization take it from here.
set block [ord::get_db_block]
lassign $core_reset_place reset_x reset_y
set moved_reset {}
foreach inst [$block getInsts] {
    if {[string match {u_rst_core.*} [$inst getName]]} {
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            $group removeInst $inst
        }
        $inst setLocation [to_dbu $reset_x] [to_dbu $reset_y]
        $inst setPlacementStatus PLACED
        lappend moved_reset [$inst getName]
    }
}
if {![llength $moved_reset]} {
    error "no cell of u_rst_core to place"
}
puts "core reset synchronizer at $reset_x $reset_y um: $moved_reset"

estimate_parasitics -placement
report_worst_slack -max > $report_dir/6_global_place.txt
report_tns >> $report_dir/6_global_place.txt

save_stage 6_global_place
