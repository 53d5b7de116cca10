# Stage 13: filler cells in the rows' gaps, supplies connected
source flow/settings.tcl
source flow/util.tcl

open_stage 12_eco

filler_placement $fill_cells
connect_supplies

# Legality is a stage result; a fill that placed nothing stops the stage
check_placement -verbose -report_file_name $report_dir/13_check_placement.rpt
set fillers 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        incr fillers
        set area [expr {$area + [master_area [$inst getMaster]]}]
    }
}
set report [open $report_dir/13_fill.txt w]
puts $report [format "filler cells: %d, %.1f um2 (%s)" $fillers $area [join $fill_cells ", "]]
close $report
if {$fillers == 0} {
    error "filler_placement placed no cell"
}

save_stage 13_fill
