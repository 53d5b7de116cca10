# Picture of change C-1's revision (doc/revision.png), drawn by OpenROAD from the final DEF: the area of
# u_regs and the six islands that the revision uses, with the nets that the revision created (c1_*)
# in highlight group 0 and the spare cells of those islands in group 1. Selection works only in
# OpenROAD's GUI mode, so the Makefile starts it with -gui on Qt's offscreen platform; the closing line
# 'revision_picture: FILE, N bytes' is the sign of a picture written.
# Inputs, from the environment:
#   PICTURE_DEF   layout (default build/pnr/final.def)
#   PICTURE_OUT   picture (default doc/revision.png)
if {[catch {
    source flow/settings.tcl

    set def_file $result_dir/final.def
    if {[info exists ::env(PICTURE_DEF)] && $::env(PICTURE_DEF) ne ""} {
        set def_file $::env(PICTURE_DEF)
    }
    set out_file doc/revision.png
    if {[info exists ::env(PICTURE_OUT)] && $::env(PICTURE_OUT) ne ""} {
        set out_file $::env(PICTURE_OUT)
    }
    set out_file [file normalize $out_file]

    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    read_def $def_file

    set nets [select -type Net -name "c1_*" -highlight 0]
    if {$nets == 0} {
        error "no net c1_* in $def_file"
    }
    set cells 0
    foreach island {spare_i39 spare_i42 spare_i45 spare_i47 spare_i48 spare_i50} {
        incr cells [select -type Inst -name "${island}_*" -highlight 1]
    }
    if {$cells == 0} {
        error "no spare cell of the revision's islands in $def_file"
    }
    puts "revision_picture: $nets nets and $cells spare cells highlighted"

    # The area of u_regs and the six islands, in um
    # Other wires hidden: the highlighted nets and cells show over the cells alone
    set hidden {Nets/Power Nets/Ground Nets/Signal Nets/Clock {Instances/Physical/Fill cell} Misc/Instances/Names}
    set options {}
    foreach control $hidden {
        lappend options -display_option [list $control false]
    }
    file delete -force $out_file
    save_image -area {1560 0 2360 450} -width 640 {*}$options $out_file
    if {![file exists $out_file]} {
        error "no picture written to $out_file"
    }
    puts "revision_picture: $out_file, [file size $out_file] bytes"
} message]} {
    puts "ERROR: $message"
    exit 1
}
exit
