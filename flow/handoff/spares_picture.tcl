# Picture of the routed layout with the spare-cell islands marked (doc/spares.png), drawn by OpenROAD
# from the final DEF: the spare cells (spare_*) are selected into highlight group 1 (yellow). Selection works
# only in OpenROAD's GUI mode, so the Makefile starts it with -gui on Qt's offscreen platform; there
# save_image needs the area given. An error ends the GUI rather than leaving it open; as the GUI ends
# with status 0 whatever happened, the Makefile takes the closing line 'spares_picture: FILE, N bytes'
# as the sign of a picture written.
# Inputs, from the environment:
#   PICTURE_DEF   layout (default build/pnr/final.def)
#   PICTURE_OUT   picture (default doc/spares.png), given as an absolute path or from the repository root
if {[catch {
    source flow/settings.tcl

    set def_file $result_dir/final.def
    if {[info exists ::env(PICTURE_DEF)] && $::env(PICTURE_DEF) ne ""} {
        set def_file $::env(PICTURE_DEF)
    }
    set out_file doc/spares.png
    if {[info exists ::env(PICTURE_OUT)] && $::env(PICTURE_OUT) ne ""} {
        set out_file $::env(PICTURE_OUT)
    }
    # The GUI writes no image to a relative path
    set out_file [file normalize $out_file]

    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    read_def $def_file

    set count [select -type Inst -name "${spare_prefix}*" -highlight 1]
    if {$count == 0} {
        error "no spare cell (${spare_prefix}*) in $def_file"
    }
    puts "spares_picture: $count spare cells highlighted"

    # No wires: over the routed wires the islands do not show. The supply grid, signal and clock wires,
    # fill cells and names are left out; at this width the viewer draws the regions, the SRAMs and the
    # highlighted cells, not the other standard cells, which keeps the file under 300 KB.
    set hidden {Nets/Power Nets/Ground Nets/Signal Nets/Clock {Instances/Physical/Fill cell} Misc/Instances/Names}
    set options {}
    foreach control $hidden {
        lappend options -display_option [list $control false]
    }
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
        [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    file delete -force $out_file
    save_image -area $area -width 900 {*}$options $out_file
    if {![file exists $out_file]} {
        error "no picture written to $out_file"
    }
    puts "spares_picture: $out_file, [file size $out_file] bytes"
} message]} {
    puts "ERROR: $message"
    exit 1
}
exit
