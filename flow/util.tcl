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

# Parasitics of the routed wires

# Resistance of each cut layer in the technology LEF, in ohms, by layer name. Read from the file:
# the databases hold rc_script's estimate values instead.
proc tech_lef_cut_resistance {} {
    set channel [open $::tech_lef r]
    set layer ""
    set cut 0
    set found [dict create]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set found $layer $ohms
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
            set cut 0
        }
    }
    close $channel
    if {![dict size $found]} {
        error "no cut layer resistance in $::tech_lef"
    }
    return $found
}

# Cut-layer resistance that extract_routed_wires sets, by layer name: extract_cut_resistance of the
# settings, or the value given. Every cut layer of the database needs one.
proc extraction_cut_resistance {{source ""}} {
    if {$source eq ""} {
        set source $::extract_cut_resistance
    }
    set held [dict create]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT"} {
            dict set held [$layer getName] [$layer getResistance]
        }
    }
    switch $source {
        db {
            return $held
        }
        lef {
            set values [tech_lef_cut_resistance]
            foreach name [dict keys $held] {
                if {![dict exists $values $name]} {
                    error "cut layer $name of the database has no resistance in $::tech_lef"
                }
            }
            foreach name [dict keys $values] {
                if {![dict exists $held $name]} {
                    error "cut layer $name of $::tech_lef not in the database"
                }
            }
            return $values
        }
        default {
            error "extract_cut_resistance $source: lef or db"
        }
    }
}

# The flow's extraction: parasitics of the routed design of the session, written to the given SPEF
# file at the rules' nominal capacitance (C_UNIT 1 PF). The design goes out as DEF beside the file,
# and flow/extract.tcl extracts it in an openroad session with OpenRCX, the cut layers at
# extraction_cut_resistance; the DEF is deleted afterwards. With the same rules the router's own
# extract_parasitics (extract_routed_wires) gave nets of 1 to 5 fF a median of 8 % more
# capacitance, about 0.05 fF a via (the correlation record, section Release 1.3 layout).
proc write_extracted_spef {rules spef} {
    set base [file rootname $spef]
    set def $base.extract.def
    set log $::result_dir/logs/extract_[file tail $base].log
    file mkdir [file dirname $log]
    file delete -force $spef
    write_def $def
    set cuts [extraction_cut_resistance]
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_RULES) $rules
    set ::env(EXTRACT_CUTS) $cuts
    set ::env(EXTRACT_SPEF) $spef
    set status [catch {exec openroad -no_splash -threads 1 -exit flow/extract.tcl >& $log} message]
    foreach name {EXTRACT_DEF EXTRACT_RULES EXTRACT_CUTS EXTRACT_SPEF} {
        unset ::env($name)
    }
    file delete $def
    if {$status} {
        error "extraction of $spef: openroad failed ($log): $message"
    }
    if {![file exists $spef]} {
        error "extraction of $spef: openroad wrote no file ($log)"
    }
}

# The router's extract_parasitics with the given options, the cut layers at the resistance of
# extraction_cut_resistance; for the correlation scripts, which compare it with the flow's. The
# database's own values come back afterwards.
proc extract_routed_wires {args} {
    set source ""
    if {[lindex $args 0] eq "-cut_resistance"} {
        set source [lindex $args 1]
        set args [lrange $args 2 end]
    }
    set tech [ord::get_db_tech]
    set values [extraction_cut_resistance $source]
    set held [dict create]
    set line {}
    dict for {name ohms} $values {
        set layer [$tech findLayer $name]
        dict set held $name [$layer getResistance]
        $layer setResistance $ohms
        lappend line "$name [$layer getResistance]"
    }
    puts "extract_routed_wires: cut layers in ohm: [join $line {, }]"
    try {
        extract_parasitics {*}$args
    } finally {
        dict for {name ohms} $held {
            [$tech findLayer $name] setResistance $ohms
        }
    }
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
# A non-inverting buffer: the kit's buffers, and the delay cells that hold repair puts in (stages 9,
# 10 and 12)
proc buffer_master {name} {
    return [expr {[string match {sg13g2_buf_*} $name] || [string match {sg13g2_dlygate*} $name]}]
}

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
        if {![buffer_master [[$inst getMaster] getName]]} {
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
        } elseif {$pin eq "A" && [buffer_master [[$inst getMaster] getName]]} {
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
                    # The west zone keeps to its own units' registers: a register of the core whose
                    # loads all lie there (the APB answer on a gated clock) stays with its unit, and
                    # so does the logic before it
                    if {$found eq "west" && [is_flop $driver]} {
                        continue
                    }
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

# The one owner of all loads of a cell's outputs, or "" if they have several, none, or a port. Loads
# in several groups of the north band (channel slices and the north group) make the north group the
# owner of a gate or repeater, so that logic between slices and the crossing detector stays in the
# band; a register stays where the RTL put it, at the source of the bus it drives.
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
                if {[in_north_band $found] && [in_north_band $owner($name)] && ![is_flop $inst]} {
                    set found north
                    continue
                }
                return ""
            }
            set found $owner($name)
        }
    }
    return $found
}

# Logic that draws on the north band joins the north group: a combinational cell with at least two
# inputs driven by cells of the band and more such inputs than inputs of its own from elsewhere (a
# multiplexer over the slices' registers, such as the threshold readback, whose selects are shared
# nets), then the cells that serve such cells alone. An input of its own is a net with at most two
# loads. Only the band's own cells and cells joined by the first rule count as drivers from the band.
# Returns the cells that joined.
proc absorb_by_drivers {owner_name} {
    upvar $owner_name owner
    array set source {}
    foreach name [array names owner] {
        if {[in_north_band $owner($name)]} {
            set source($name) 1
        }
    }
    set joined {}
    set changed 1
    while {$changed} {
        set changed 0
        set work {}
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            if {[info exists owner($name)] || [[$inst getMaster] isBlock] || [is_flop $inst]} {
                continue
            }
            set from_band 0
            set own 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set net [$iterm getNet]
                set band_driven 0
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [info exists source([[$other getInst] getName])]} {
                        set band_driven 1
                    }
                }
                if {$band_driven} {
                    incr from_band
                } elseif {[llength [$net getITerms]] <= 3} {
                    incr own
                }
            }
            if {$from_band >= 2 && $from_band > $own} {
                set owner($name) north
                set source($name) 1
                lappend work $inst
                lappend joined $inst
                set changed 1
            }
        }
        set joined [concat $joined [absorb_by_loads owner $work]]
    }
    return $joined
}

# Cells that drive the north edge's output ports (the given port patterns), with no group yet
proc north_port_drivers {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
            continue
        }
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set match 1
            }
        }
        if {!$match} {
            continue
        }
        lassign [driver_through_buffers [$bterm getNet]] kind inst
        if {$kind eq "inst"} {
            lappend found $inst
        }
    }
    return $found
}

# Groups of the north band
proc in_north_band {group_name} {
    return [expr {$group_name eq "north" || [string match slice_* $group_name]}]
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
    set left {}
    foreach inst $joined {
        set group_name $owner([$inst getName])
        if {![info exists group_of($group_name)]} {
            continue
        }
        # Stage 8's strong drivers and repeaters on long nets stay where they were put: moved into
        # their loads' region they leave the wire unbroken
        if {[string match {slew_driver*} [$inst getName]] || [string match {slew_repeater*} [$inst getName]]} {
            continue
        }
        set group $group_of($group_name)
        lassign [$inst getLocation] x y
        set near 0
        foreach box [[$group getRegion] getBoundaries] {
            if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach \
                && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
                set near 1
            }
        }
        # A gate or repeater that fans out to several members of the north band joins it wherever
        # it stands: a buffer tree into the band then crosses the accumulator row once, at its
        # root, not once a branch. A register stays where the RTL put it, at the source of its bus.
        set far [expr {!$near && [in_north_band $group_name] && ![is_flop $inst] \
            && [load_count $inst] >= 2 && [loads_in_north_band $inst]}]
        if {$near || $far} {
            $group addInst $inst
            incr count
        } else {
            lappend left $inst
        }
        if {$far} {
            move_into_region $inst $group
        }
    }
    # A gate or repeater between two members of the north band joins it wherever it stands: the
    # detailed placer has pushed it out of the band, below the accumulator row. Sources first, as a
    # cell counts as fed from the band once its drivers have joined.
    foreach inst [lreverse $left] {
        set group_name $owner([$inst getName])
        if {[in_north_band $group_name] && ![is_flop $inst] && [fed_from_north_band $inst]} {
            set group $group_of($group_name)
            $group addInst $inst
            move_into_region $inst $group
            incr count
        }
    }
    puts "join_groups: $count of [llength $joined] cells that serve one group alone joined it"
    set count [expr {$count + [join_groups_by_location]}]
    return $count
}

# Loads on a cell's outputs
proc load_count {inst} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        }
    }
    return $loads
}

# Whether every load of a cell is a member of a north-band group
proc loads_in_north_band {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm} {
                continue
            }
            set group [[$load getInst] getGroup]
            if {$group eq "NULL" || ![in_north_band [$group getName]]} {
                return 0
            }
        }
    }
    return 1
}

# A cell joined to a group from afar goes to the nearest point of the group's region, for the
# detailed placer to legalize within its reach
proc move_into_region {inst group} {
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set best ""
    foreach region_box [[$group getRegion] getBoundaries] {
        set nx [expr {min(max($x, [$region_box xMin]), [$region_box xMax] - $width)}]
        set ny [expr {min(max($y, [$region_box yMin]), [$region_box yMax] - $height)}]
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set target [list $nx $ny]
        }
    }
    $inst setLocation {*}$target
}

# Whether every input of a cell comes from a member of a north-band group or from a north-edge port
proc fed_from_north_band {inst} {
    set block [ord::get_db_block]
    set north_edge [[$block getCoreArea] yMax]
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        incr inputs
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box yMin] < $north_edge} {
                        return 0
                    }
                }
            }
        }
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} {
                continue
            }
            set group [[$other getInst] getGroup]
            if {$group eq "NULL" || ![in_north_band [$group getName]]} {
                return 0
            }
        }
    }
    return [expr {$inputs > 0}]
}

# Cells of no group that placement or repair put inside a group's region join that group. The
# detailed placer would push them out of the region, and a repeater on a net of the north band then
# lands below the accumulator row, which doubles the net's crossings of the row.
proc join_groups_by_location {} {
    set block [ord::get_db_block]
    set regions {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            lappend regions [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach entry $regions {
            lassign $entry group x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts "join_groups_by_location: $count cells inside a region joined its group"
    return $count
}

# Centre of a port's pin, in um
proc port_pin_location {bterm} {
    set box [$bterm getBBox]
    return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Every mode holds tst_scan_en constant, which leaves the scan-enable tree without transitions and
# out of design repair. These take the case off in every mode for a repair, and put it back with
# the values of the mode SDCs.
proc release_scan_enable {} {
    foreach {mode sdc} $::mode_sdcs {
        set_mode $mode
        unset_case_analysis [get_ports tst_scan_en]
    }
    set_mode func
}

proc hold_scan_enable {} {
    foreach {mode value} {func 0 capture 0 shift 1} {
        set_mode $mode
        set_case_analysis $value [get_ports tst_scan_en]
    }
    set_mode func
}
