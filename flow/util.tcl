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

# The macro of an RTL instance, as u_acc3 or u_ker2: among the instances of its master (the
# settings' macro_masters), the one whose flattened name starts with it (levels joined by . or /)
proc macro_named {prefix} {
    if {![dict exists $::macro_masters $prefix]} {
        error "no master planned for $prefix"
    }
    set found {}
    foreach inst [macros_of [dict get $::macro_masters $prefix]] {
        if {[regexp "^${prefix}\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $prefix: [llength $found] instances of [dict get $::macro_masters $prefix] match"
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
    set pin [sta::find_pin [$inst getName]/$pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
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

# Supply connections, again after cells are added
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# Flops of the design (scanned or not), by master name
proc is_flop {inst} {
    return [string match {sg13g2_*df*} [[$inst getMaster] getName]]
}

# The cell that drives a net, through buffers; returns {kind object}: inst, port, or none
proc driver_through_buffers {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port $bterm]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none ""]
        }
        set inst [$driver getInst]
        if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
            return [list inst $inst]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list none ""]
        }
    }
    return [list none ""]
}

# A synchronizer's first stage: named so in the RTL (ebc_sync, ebc_rstsync), or a flop whose D comes
# straight from a flop of another clock domain or from an asynchronous input
proc first_stage {inst domain_of} {
    upvar $domain_of domains
    if {[string match $::scan_first_stage_pattern [$inst getName]]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    lassign [driver_through_buffers $net] kind object
    if {$kind eq "port"} {
        return [expr {[$object getName] in $::asynchronous_inputs}]
    }
    if {$kind eq "inst" && [is_flop $object]} {
        set source [$object getName]
        if {![info exists domains($source)]} {
            set domains($source) [clock_domain $object CLK]
        }
        return [expr {$domains($source) ne $domains([$inst getName])}]
    }
    return 0
}

# Pins of the given name that a net reaches, through buffers
proc loads_through_buffers {net pin_name} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq $pin_name} {
            lappend found $iterm
        } elseif {$pin eq "A" && [string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                set found [concat $found [loads_through_buffers $out $pin_name]]
            }
        }
    }
    return $found
}

# Cells whose every load has one owner join that owner, back through the cones from the given
# instances; owner_name is an array of instance name to owner. Returns the cells that joined.
proc absorb_by_loads {owner_name work} {
    upvar $owner_name owner
    set joined {}
    while {[llength $work]} {
        set next {}
        foreach inst $work {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach other [[$iterm getNet] getITerms] {
                    if {![$other isOutputSignal]} {
                        continue
                    }
                    set driver [$other getInst]
                    set name [$driver getName]
                    if {[info exists owner($name)] || [[$driver getMaster] isBlock]} {
                        continue
                    }
                    set found [sole_owner $driver owner]
                    if {$found ne ""} {
                        set owner($name) $found
                        lappend next $driver
                        lappend joined $driver
                    }
                }
            }
        }
        set work $next
    }
    return $joined
}

# The one owner of all loads of a cell's outputs, or "" if they have several, none, or a port
proc sole_owner {inst owner_name} {
    upvar $owner_name owner
    set found ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            return ""
        }
        foreach load [$net getITerms] {
            if {$load eq $iterm} {
                continue
            }
            set name [[$load getInst] getName]
            if {![info exists owner($name)]} {
                return ""
            }
            if {$found ne "" && $owner($name) ne $found} {
                return ""
            }
            set found $owner($name)
        }
    }
    return $found
}

# Cells that placement or stitching added and that serve one group alone (a channel slice or the west
# zone) join it, as the detailed placer keeps every other cell out of the groups' regions. Only cells
# placed within the margin of the region join: a repeater placed further away stays where it drives.
proc join_groups {margin} {
    set block [ord::get_db_block]
    array set owner {}
    array set group_of {}
    set work {}
    foreach group [$block getGroups] {
        set group_of([$group getName]) $group
        foreach inst [$group getInsts] {
            set owner([$inst getName]) [$group getName]
            lappend work $inst
        }
    }
    set joined [absorb_by_loads owner $work]
    set reach [to_dbu $margin]
    set count 0
    foreach inst $joined {
        set group $group_of($owner([$inst getName]))
        lassign [$inst getLocation] x y
        set near 0
        foreach box [[$group getRegion] getBoundaries] {
            if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach \
                && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
                set near 1
            }
        }
        if {$near} {
            $group addInst $inst
            incr count
        }
    }
    puts "join_groups: $count of [llength $joined] cells that serve one group alone joined it"
    return $count
}
