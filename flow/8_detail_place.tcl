# Stage 8: design and setup repair, detailed placement, and the placed database as DEF for the early sign-off
source flow/settings.tcl
source flow/util.tcl

open_stage 7_scan_stitch
read_sdc $place_sdc
source $rc_script
set_routing_layers -signal $route_layers
set_dont_use $dont_use_cells

# Slew, load and fanout limits, the scan nets' included; legalizing moves cells, so a second round
# repairs what the first legalization stretched
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    repair_design
    join_groups $group_join_margin
    detailed_placement -max_displacement $max_displacement
}
# Setup in func mode with ideal clocks, the reset's recovery included; the repair may rebuild cones
# of logic, which equivalence checks then take longer to prove
estimate_parasitics -placement
repair_timing -setup
join_groups $group_join_margin
detailed_placement -max_displacement $max_displacement
improve_placement
connect_supplies

# Legality is a stage result: check_placement stops the flow on any violation
check_placement -verbose -report_file_name $report_dir/8_check_placement.rpt
puts "check_placement: clean"

estimate_parasitics -placement
set report [open $report_dir/8_detail_place.txt w]
puts $report "worst setup slack, func mode: [format %.3f [sta::worst_slack -max]] ns"
puts $report "total negative slack, func mode: [format %.3f [sta::total_negative_slack -max]] ns"
close $report
report_design_area

save_stage 8_detail_place
write_def $result_dir/placed.def
