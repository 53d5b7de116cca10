# Stage 8: design repair, detailed placement, and the placed database as DEF for the early sign-off
source flow/settings.tcl
source flow/util.tcl

open_stage 7_scan_stitch
read_sdc $place_sdc
source $rc_script
set_routing_layers -signal $route_layers
set_dont_use $dont_use_cells

# Slew, load and fanout limits, the scan nets' included
estimate_parasitics -placement
repair_design

detailed_placement -max_displacement $max_displacement
improve_placement
connect_supplies

# Legality is a stage result: a failing check stops the flow
check_placement -verbose

estimate_parasitics -placement
set report [open $report_dir/8_detail_place.txt w]
puts $report "worst setup slack, func mode: [format %.3f [sta::worst_slack -max]] ns"
puts $report "total negative slack, func mode: [format %.3f [sta::total_negative_slack -max]] ns"
close $report
report_design_area

save_stage 8_detail_place
write_def $result_dir/placed.def
