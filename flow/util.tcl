# Procedures shared by the stage scripts and the checks

# Views
proc read_kit_lefs {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::sram_lefs {
        read_lef $lef
    }
}

proc read_kit_libs {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

# Stage databases
proc open_stage {name} {
    set_thread_count $::threads
    read_kit_libs
    read_db $::result_dir/$name.odb
}

proc save_stage {name} {
    file mkdir $::result_dir
    write_db $::result_dir/$name.odb
}

# Units
proc dbu {} {
    return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc to_um {value} {
    return [expr {double($value) / [dbu]}]
}

proc to_dbu {value} {
    return [expr {round($value * [dbu])}]
}

proc master_area {master} {
    return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# Instances by query
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

# The macro whose instance path starts with the given RTL instance, as u_acc3 or u_ker2;
# the flattened name joins levels with a dot or a slash
proc macro_named {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {[regexp "^${prefix}\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $prefix: [llength $found] instances match"
    }
    return [lindex $found 0]
}

# Channel slice c of an instance name, or -1
proc slice_of {name} {
    if {[regexp {^gen_slice\\?\[(\d+)\\?\][./]u_slice[./]} $name -> channel]} {
        return $channel
    }
    return -1
}

# Flops of the clock controllers stay unscanned
proc scan_excluded {name} {
    foreach prefix $::scan_exclude {
        if {[regexp "^${prefix}\[./\]" $name]} {
            return 1
        }
    }
    return 0
}

proc scan_flop_masters {} {
    set masters {}
    foreach {plain twin} $::scan_twins {
        lappend masters $twin
    }
    return $masters
}

# Clock domain of a flop: the functional-mode clocks that reach its clock pin
proc clock_domain {inst pin_name} {
    set pin [get_pins -quiet [$inst getName]/$pin_name]
    if {$pin eq ""} {
        error "no pin [$inst getName]/$pin_name"
    }
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_property $clock name]
    }
    return [lsort -unique $names]
}

# Boxes of the vias of a supply net whose bottom layer is the given one
proc supply_vias {net bottom_layer} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq $bottom_layer} {
                lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $boxes
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
