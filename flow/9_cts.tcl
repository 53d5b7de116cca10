# Stage 9: clock trees, port budgets against the built tree, setup and hold repair in every mode
source flow/settings.tcl
source flow/util.tcl

# Views: slow and fast corner
set_thread_count $threads
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $result_dir/8_detail_place.odb
source $rc_script
set_routing_layers -signal $route_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The islands' clock gates are sinks of the clk_core tree: the trunk and the tree builder connect their
# CLK pins to the tree's buffers, which the database refuses on a dont_touch cell. They leave
# dont_touch while the trees are built (nothing but their CLK connection changes: they are fixed in
# place) and take it again before any repair.
set spare_gates {}
foreach inst [$block getInsts] {
    if {[string match "${spare_prefix}*" [$inst getName]] && [[$inst getMaster] getName] eq $group_clock_gate} {
        $inst setDoNotTouch 0
        lappend spare_gates $inst
    }
}

# Func mode for the tree, at the slow corner (setup) and the fast corner (hold); the test modes
# follow once the tree stands
set_mode func
read_sdc [dict get $mode_sdcs func]
define_scene func_slow -mode func -liberty $slow_libs
define_scene func_fast -mode func -liberty $fast_libs
set scenes {func_slow func_fast}

# Clock selectors, by query: the multiplexers on the scan clock port's net. Each one's functional
# input leads back, through the controller's gate where there is one, to its clock port.
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc port_behind {net} {
    lassign [driver_through_buffers $net] kind object
    if {$kind eq "port"} {
        return [$object getName]
    }
    if {$kind ne "inst"} {
        return ""
    }
    foreach iterm [$object getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lassign [driver_through_buffers [$iterm getNet]] kind port
            if {$kind eq "port"} {
                return [$port getName]
            }
        }
    }
    return ""
}

proc clock_selectors {} {
    set block [ord::get_db_block]
    set scan_net [[$block findBTerm clk_scan] getNet]
    set found [dict create]
    foreach iterm [$scan_net getITerms] {
        set mux [$iterm getInst]
        set functional ""
        foreach input [$mux getITerms] {
            if {![$input isInputSignal] || $input eq $iterm || [$input getNet] eq "NULL"} {
                continue
            }
            set port [port_behind [$input getNet]]
            if {$port ne "" && $port ne "clk_scan" && [llength [get_clocks -quiet $port]]} {
                set functional $port
            }
        }
        if {$functional eq ""} {
            error "selector [$mux getName]: no functional clock port found behind it"
        }
        dict set found $functional [[output_iterm $mux] getNet]
    }
    return $found
}

set selector_nets [clock_selectors]
foreach port {clk_core clk_link clk_apb} {
    if {![dict exists $selector_nets $port]} {
        error "no clock selector found for $port"
    }
    set net [dict get $selector_nets $port]
    puts "clock selector of $port drives [$net getName], [expr {[llength [$net getITerms]] - 1}] loads"
}

# Floorplan figures by query: the accumulator row, its channels, the north band
proc box_um {box} {
    return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

set accumulators {}
foreach name {u_acc0 u_acc1 u_acc2 u_acc3} {
    lappend accumulators [box_um [[macro_named $name] getBBox]]
}
set accumulators [lsort -real -index 0 $accumulators]
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set row_y0 [lindex [lsort -real -index 1 $accumulators] 0 1]
set row_y1 [lindex [lsort -real -decreasing -index 3 $accumulators] 0 3]
# North band: all above the accumulator row
set band_y0 $row_y1

# Columns: west of the first accumulator, then the channels between them
set columns [list [expr {[lindex $accumulators 0 0] - 20.0}]]
for {set i 1} {$i < [llength $accumulators]} {incr i} {
    lappend columns [expr {([lindex $accumulators [expr {$i - 1}] 2] + [lindex $accumulators $i 0]) / 2}]
}
set trunk_y [expr {$row_y0 - $trunk_drop}]
set north_y [expr {($band_y0 + $core_y1) / 2}]
set engine_y [expr {$trunk_y - $engine_tap_drop}]
puts [format "trunk at y %.1f, columns %s, north band from y %.1f" $trunk_y $columns $band_y0]

# Tree plan: a node is {name x y children}; a tap's children are sinks, filled in below. Each
# column buffer drives its north taps, up its channel, and its engine taps.
set north_count [expr {$north_taps_per_column * [llength $columns]}]
set pitch [expr {($core_x1 - $core_x0) / $north_count}]
set taps {}
set column_nodes {}
set column 0
foreach x $columns {
    set children {}
    for {set k 0} {$k < $north_taps_per_column} {incr k} {
        set index [expr {$column * $north_taps_per_column + $k}]
        set tap_x [expr {$core_x0 + ($index + 0.5) * $pitch}]
        lappend taps [list n$index north $tap_x $north_y]
        lappend children [list tap_n$index $tap_x $north_y {}]
    }
    set index 0
    foreach dx [list [expr {-$engine_tap_dx}] $engine_tap_dx] {
        set name e${column}_$index
        lappend taps [list $name engine [expr {$x + $dx}] $engine_y]
        lappend children [list tap_$name [expr {$x + $dx}] $engine_y {}]
        incr index
    }
    lappend column_nodes [list column$column $x $trunk_y $children]
    incr column
}
proc pair_node {name a b} {
    set x [expr {([lindex $a 1] + [lindex $b 1]) / 2}]
    return [list $name $x [lindex $a 2] [list $a $b]]
}
set branch0 [pair_node branch0 [lindex $column_nodes 0] [lindex $column_nodes 1]]
set branch1 [pair_node branch1 [lindex $column_nodes 2] [lindex $column_nodes 3]]
set root [pair_node root $branch0 $branch1]

# Core sinks to taps: north band sinks to the nearest north tap, the others to the nearest engine tap
set core_net [dict get $selector_nets clk_core]

array set members {}
foreach iterm [$core_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    lassign [$iterm getAvgXY] ok px py
    set px [to_um $px]
    set py [to_um $py]
    set band [expr {$py >= $band_y0 ? "north" : "engine"}]
    set best ""
    set best_distance 1e9
    foreach tap $taps {
        lassign $tap name kind tx ty
        if {$kind ne $band} {
            continue
        }
        set distance [expr {abs($px - $tx) + abs($py - $ty)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    lappend members($best) "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set tap_report {}
foreach tap $taps {
    set name [lindex $tap 0]
    if {![info exists members($name)]} {
        error "core tap $name has no sinks: move it"
    }
    lappend tap_report [format "tap %-6s at %7.1f %6.1f: %4d sinks" $name [lindex $tap 2] [lindex $tap 3] \
        [llength $members($name)]]
}
puts [join $tap_report \n]

# Trunk buffers, bottom up: each is inserted ahead of the load pins of its children, which all
# sit on the selector's net until then
proc load_pins {names} {
    set pins {}
    foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "no pin $name"
        }
        lappend pins $pin
    }
    return $pins
}

proc output_iterm_of_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

proc driver_of {pin_name} {
    set block [ord::get_db_block]
    set cut [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$cut + 1}] end]] getNet]
    return [[output_iterm_of_net $net] getInst]
}

proc place_buffer {name pin_names x y} {
    insert_buffer -buffer_cell $::trunk_buffer -load_pins [load_pins $pin_names] -location [list $x $y] \
        -buffer_name $name -net_name $name
    set inst [driver_of [lindex $pin_names 0]]
    lappend ::trunk_insts $inst
    return "[$inst getName]/A"
}

proc build_node {prefix node} {
    lassign $node name x y children
    if {[string match tap_* $name]} {
        set pins $::members([string range $name 4 end])
    } else {
        set pins {}
        foreach child $children {
            lappend pins [build_node $prefix $child]
        }
    }
    return [place_buffer ${prefix}_$name $pins $x $y]
}

# Clock port nets: the clock controllers' own registers (reset and capture synchronizers, burst
# counter) move behind a buffer at their centre; the controller's gate and selector stay on the port
set port_register_buffer sg13g2_buf_4
set port_register_insts {}
foreach port {clk_core clk_link clk_apb clk_scan} {
    set net [[$block findBTerm $port] getNet]
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![is_flop [$iterm getInst]]} {
            continue
        }
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lassign [$iterm getAvgXY] ok px py
        set sx [expr {$sx + [to_um $px]}]
        set sy [expr {$sy + [to_um $py]}]
    }
    if {![llength $pins]} {
        continue
    }
    set count [llength $pins]
    insert_buffer -buffer_cell $port_register_buffer -load_pins [load_pins $pins] \
        -location [list [expr {$sx / $count}] [expr {$sy / $count}]] -buffer_name ${port}_registers \
        -net_name ${port}_registers
    set inst [driver_of [lindex $pins 0]]
    set_dont_touch [sta::find_instance [$inst getName]]
    lappend port_register_insts $inst
    puts "$port: $count registers behind [$inst getName], [expr {[llength [$net getITerms]]}] pins left on the port net"
}

# The scan clock port meets one buffer at its pin, as every other port does; the three selectors'
# scan inputs hang behind it. The selectors were found above, so they are known by now.
set scan_port [$block findBTerm clk_scan]
set scan_pins {}
foreach iterm [[$scan_port getNet] getITerms] {
    lappend scan_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
lassign [port_pin_location $scan_port] scan_x scan_y
insert_buffer -buffer_cell $scan_port_buffer -load_pins [load_pins $scan_pins] \
    -location [list $scan_x $scan_y] -buffer_name clk_scan_port_buffer -net_name clk_scan_buffered
set_dont_touch [sta::find_instance clk_scan_port_buffer]
puts "clk_scan: [llength $scan_pins] pins behind clk_scan_port_buffer"

set trunk_insts {}
set root_pin [build_node clk_core $root]
set tap_nets {}
foreach inst $trunk_insts {
    if {[string match *tap_* [$inst getName]]} {
        lappend tap_nets [[output_iterm $inst] getNet]
    }
}

# Feeder: buffers at even steps, at most feeder_stage apart, from the selector's output to the root,
# east along the selector's row and then north
lassign [[output_iterm_of_net $core_net] getAvgXY] ok sx sy
set sx [to_um $sx]
set sy [to_um $sy]
lassign [[$block findInst [string range $root_pin 0 end-2]] getLocation] rx ry
set rx [to_um $rx]
set ry [to_um $ry]
set feeder_length [expr {abs($rx - $sx) + abs($ry - $sy)}]
set feeder_count [expr {int(ceil($feeder_length / $feeder_stage))}]
set pin $root_pin
for {set k [expr {$feeder_count - 1}]} {$k >= 0} {incr k -1} {
    set along [expr {$feeder_length * $k / $feeder_count + 10.0}]
    if {$along <= abs($rx - $sx)} {
        set fx [expr {$sx + ($rx > $sx ? $along : -$along)}]
        set fy $sy
    } else {
        set fx $rx
        set fy [expr {$sy + ($ry > $sy ? 1 : -1) * ($along - abs($rx - $sx))}]
    }
    set pin [place_buffer clk_core_feeder$k [list $pin] $fx $fy]
}
puts [format "feeder: %d buffers over %.0f um from the core selector to the root" $feeder_count $feeder_length]

# The trunk stays as built: repairs may not size, move or buffer it
foreach inst $trunk_insts {
    set_dont_touch [sta::find_instance [$inst getName]]
    set net [[output_iterm $inst] getNet]
    if {$net ni $tap_nets} {
        set_dont_touch [sta::find_net [$net getName]]
    }
}

# A trunk buffer inside a slice's or the west zone's region joins that group, as the detailed
# placer keeps other cells out
proc join_regions_by_location {insts} {
    set block [ord::get_db_block]
    set count 0
    foreach inst $insts {
        if {[$inst getGroup] ne "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach group [$block getGroups] {
            foreach box [[$group getRegion] getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $group addInst $inst
                    incr count
                    break
                }
            }
            if {[$inst getGroup] ne "NULL"} {
                break
            }
        }
    }
    return $count
}
puts "trunk: [llength $trunk_insts] buffers, [join_regions_by_location $trunk_insts] joined a region's group"

# Trees below the core taps and on the link and APB selectors' nets
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set tree_nets {}
foreach net [concat $tap_nets [list [dict get $selector_nets clk_link] [dict get $selector_nets clk_apb]]] {
    lappend tree_nets [$net getName]
}
# The tree builder keeps its cells out of the groups' regions, which leaves the north band's sinks
# far from their buffers: the groups leave their regions while the trees are built
set detached {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL"} {
        $region removeGroup $group
        lappend detached $region $group
    }
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew -max_slew $cts_max_slew -no_inverters -no_tree_balance -apply_ndr none
foreach {region group} $detached {
    $region addGroup $group
}
set tree_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend tree_insts $inst
    }
}
# The builder files some of its buffers under the group of their sinks even where they stand far
# from its region; the legalizer would then carry them there. They leave such groups.
proc leave_far_groups {insts} {
    set count 0
    foreach inst $insts {
        set group [$inst getGroup]
        if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        set inside 0
        foreach box [[$group getRegion] getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set inside 1
            }
        }
        if {!$inside} {
            $group removeInst $inst
            incr count
        }
    }
    return $count
}
puts "tree builder: [llength $tree_insts] buffers, [leave_far_groups $tree_insts] left a group whose region is\
    elsewhere, [join_regions_by_location $tree_insts] joined a region's group"
set tree_names {}
foreach inst $tree_insts {
    lappend tree_names [$inst getName]
}
# The builder puts a root buffer behind each core tap buffer, which then drives it alone: that root
# goes, and the tap buffer drives the builder's next level (one stage less on every core path)
set roots {}
foreach net $tap_nets {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [string match {sg13g2_buf_*} [[[lindex $loads 0] getMaster] getName]]} {
        lappend roots [[lindex $loads 0] getName]
    }
}
if {[llength $roots]} {
    remove_buffers {*}$roots
}
puts "tree builder: [llength $roots] root buffers behind the core taps removed"


# Scan shift puts every domain on clk_scan, so the short link and APB trees are delayed at their
# selectors to the core tree's mean arrival (shift mode, slow corner): buffers are added one at a
# time until the next one would overshoot by more than it closes
proc selector_domains {selector_nets} {
    set domain_of [dict create]
    dict for {port net} $selector_nets {
        dict set domain_of [[output_iterm_of_net $net] getInst] $port
    }
    return $domain_of
}

# The cell that drives a clock net, through any number of buffers
proc clock_driver {net} {
    while {1} {
        set inst [[output_iterm_of_net $net] getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::group_clock_gate} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        if {![string match {sg13g2_buf_*} $master]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc shift_mean_arrivals {selector_nets} {
    set block [ord::get_db_block]
    set domain_of [selector_domains $selector_nets]
    set sums [dict create]
    set counts [dict create]
    foreach pin [all_registers -rise_clock [get_clocks clk_scan] -clock_pins -edge_triggered] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        set net [[$inst findITerm [get_name [$pin liberty_port]]] getNet]
        set selector [clock_driver $net]
        if {![dict exists $domain_of $selector]} {
            continue
        }
        with_output_to_variable text {
            report_arrival -scene shift_slow -digits 6 $pin
        }
        if {![regexp {\(clk_scan \^\) r [0-9.eE+-]+:([0-9.eE+-]+)} $text -> late]} {
            continue
        }
        set domain [dict get $domain_of $selector]
        dict incr counts $domain
        if {![dict exists $sums $domain]} {
            dict set sums $domain 0.0
        }
        dict set sums $domain [expr {[dict get $sums $domain] + $late}]
    }
    set means [dict create]
    dict for {domain sum} $sums {
        dict set means $domain [expr {$sum / [dict get $counts $domain]}]
    }
    return $means
}

# Port budgets follow the tree: func's SDC again, now against the mean clock arrival, then the test
# modes. at_mean_arrival takes a clock's registers at every scene of the session: capture's clk_scan
# (APB domain alone) is read before shift's scenes exist, whose clk_scan reaches every flop, or its
# reference pin is a flop that clk_scan does not reach in capture.
set ::clock_tree_built 1
read_sdc -mode func [dict get $mode_sdcs func]
foreach mode {capture shift} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    read_sdc [dict get $mode_sdcs $mode]
    lappend scenes ${mode}_slow ${mode}_fast
}
set_mode shift
estimate_parasitics -placement
set delay_insts {}
foreach domain {clk_link clk_apb} {
    set net [dict get $selector_nets $domain]
    set selector [[output_iterm_of_net $net] getInst]
    lassign [$selector getLocation] x y
    set stage_delay 0.1
    for {set count 0} {$count < $max_delay_buffers} {incr count} {
        set means [shift_mean_arrivals $selector_nets]
        set gap [expr {[dict get $means clk_core] - [dict get $means $domain]}]
        if {$gap < $stage_delay / 2} {
            break
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        insert_buffer -buffer_cell $delay_buffer -load_pins [load_pins $loads] \
            -location [list [expr {[to_um $x] + 4.0}] [to_um $y]] -buffer_name ${domain}_delay$count \
            -net_name ${domain}_delay$count
        set inst [driver_of [lindex $loads 0]]
        lappend delay_insts $inst
        set after [shift_mean_arrivals $selector_nets]
        set stage_delay [expr {max(0.01, [dict get $after $domain] - [dict get $means $domain])}]
    }
    if {$count == $max_delay_buffers} {
        error "$domain: $max_delay_buffers delay buffers do not reach the core tree's arrival"
    }
    puts [format "%s: %d delay buffers at its selector, %.3f ns from the core tree's mean arrival in shift" \
        $domain $count $gap]
}
foreach inst $delay_insts {
    set_dont_touch [sta::find_instance [$inst getName]]
}
puts "delay buffers: [llength $delay_insts], [join_regions_by_location $delay_insts] joined a region's group"
set_mode func

# SRAM clock pins early (the specification, section 13): each gets a buffer of its own, fed from the
# net sram_levels_up levels above its leaf in the builder's tree where that net has room under the
# fanout limit. The pins' load stays off the upper net, whose other sinks keep their time.
proc net_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm isOutputSignal]} {
            continue
        }
        if {[get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] is_register_clock]} {
            lappend sram_pins $iterm
        }
    }
}
# A clock pin on a buffer of its own, fed from the net up to levels above its leaf; returns the buffer,
# or "" where no net above has room
proc raise_clock_pin {iterm levels buffer_cell name} {
    set net [$iterm getNet]
    set target $net
    for {set level 0} {$level < $levels} {incr level} {
        set driver [[output_iterm_of_net $target] getInst]
        if {![string match {sg13g2_buf_*} [[$driver getMaster] getName]] || $driver in $::trunk_insts \
            || $driver in $::port_register_insts} {
            break
        }
        set above [[$driver findITerm A] getNet]
        if {[net_loads $above] >= $::cts_cluster_size} {
            break
        }
        set target $above
    }
    if {$target eq $net} {
        return ""
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell $buffer_cell -load_pins [load_pins [list $pin_name]] -buffer_name $name -net_name $name
    set buffer [driver_of $pin_name]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $target
    # A leaf buffer left without loads goes
    while {[net_loads $net] == 0} {
        set driver [[output_iterm_of_net $net] getInst]
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $above
    }
    return $buffer
}

set sram_insts {}
foreach iterm $sram_pins {
    set buffer [raise_clock_pin $iterm $sram_levels_up $sram_buffer sram_clock[llength $sram_insts]]
    if {$buffer ne ""} {
        lappend sram_insts $buffer
    }
}
foreach inst $sram_insts {
    set_dont_touch [sta::find_instance [$inst getName]]
}
puts "SRAM clock pins: [llength $sram_pins], [llength $sram_insts] on own buffers up to $sram_levels_up levels higher"

# Useful skew for the reset: a register that launches a recovery path that misses at the slow
# corner (a reset synchronizer's last stage, whose reset tree spans the die) gets an earlier clock
set_mode func
estimate_parasitics -placement
set early_insts {}
set launches {}
foreach path [find_timing_paths -scenes func_slow -path_delay max -path_group asynchronous -slack_max 0 \
    -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set inst [$block findInst [get_full_name [$start instance]]]
    if {$inst ne "NULL" && [is_flop $inst] && $inst ni $launches} {
        lappend launches $inst
    }
}
# The core domain's reset synchronizer launches the widest recovery paths of the block (5,878 clears
# across 3.5 mm); at 6.25 ns they missed after stage 12's hold repair where the estimate here met
# (runs/timing_160/layout_runs.rst, run D), so it always takes the early clock
set core_reset_launch [$block findInst {u_rst_core.sync_stage2$_DFF_PN0_}]
if {$core_reset_launch eq "NULL"} {
    error "no u_rst_core.sync_stage2 flop"
}
if {$core_reset_launch ni $launches} {
    lappend launches $core_reset_launch
}
foreach inst $launches {
    set buffer [raise_clock_pin [$inst findITerm CLK] $reset_levels_up $sram_buffer early_clock[llength $early_insts]]
    if {$buffer ne ""} {
        lappend early_insts $buffer
        set_dont_touch [sta::find_instance [$buffer getName]]
        puts "early clock for [$inst getName], $reset_levels_up levels above its leaf"
    }
}

# The islands' gates are dont_touch again
foreach inst $spare_gates {
    if {[$inst getPlacementStatus] ne "FIRM"} {
        error "spare gate [$inst getName] is no longer fixed"
    }
    $inst setDoNotTouch 1
}

# The builder's tree stays as built too: repairs may not size or remove its buffers
foreach name $tree_names {
    if {[$block findInst $name] ne "NULL"} {
        set_dont_touch [sta::find_instance $name]
    }
}

# Every clock cell of this stage stands where its group's region is, or joins the region it stands in
set clock_cells {}
foreach name [concat $tree_names [lmap inst [concat $trunk_insts $delay_insts $sram_insts $early_insts $port_register_insts] {$inst getName}]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend clock_cells $inst
    }
}
puts "clock cells: [llength $clock_cells], [leave_far_groups $clock_cells] left a far group,\
    [join_regions_by_location $clock_cells] joined a region's group"

# Clock and repair buffers that serve one slice or the west zone alone join its group
join_groups $group_join_margin
detailed_placement -max_displacement $max_displacement

# Setup at the slow corner, hold at both, every mode. No repair_design here: on the reset nets it
# strings chains of buffers against crosstalk (RSZ-9970), which took recovery at the slices from
# meeting to -2.3 ns at the slow corner; stage 8 has repaired slew, load and fanout.
# -skip_pin_swap: the repair keeps logic and pin order. Its rebuilt cones are proved with tst_scan_en
# held at 0, where a scan input is unobservable: on layout run J stage 10 rebuilt 12 cones (RSZ-9903)
# and left u_engine.u_drain.pend[24][2]'s SCD on an inverter's output, which broke chain 1 (the scan
# check of make checks; runs/timing_160/layout_runs.rst).
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
join_groups $group_join_margin
detailed_placement -max_displacement $max_displacement
connect_supplies

check_placement -verbose -report_file_name $report_dir/9_check_placement.rpt
puts "check_placement: clean"

# Timing after the tree: each mode at the slow and fast corner, propagated clocks, wires estimated
# from the placement
estimate_parasitics -placement
proc slack_summary {scene side} {
    set paths [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    if {[llength $paths]} {
        return [list [get_property [lindex $paths 0] slack] [llength $paths] [lindex $paths 0]]
    }
    set paths [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "scene $scene: no constrained $side path"
    }
    return [list [get_property [lindex $paths 0] slack] 0 [lindex $paths 0]]
}
set report [open $report_dir/9_cts.txt w]
set details [open $report_dir/9_cts_paths.txt w]
puts $report "timing of $result_dir/9_cts.odb after the clock tree and repair: propagated clocks,\
estimate_parasitics -placement, hold margin $hold_margin ns in repair"
puts $report [format "%-14s %9s %6s %9s %6s  %s" scene setup misses hold misses "worst setup endpoint"]
foreach scene $scenes {
    lassign [slack_summary $scene max] setup setup_misses setup_path
    lassign [slack_summary $scene min] hold hold_misses hold_path
    puts $report [format "%-14s %9.3f %6d %9.3f %6d  %s" $scene $setup $setup_misses $hold $hold_misses \
        [get_full_name [get_property $setup_path endpoint]]]
    foreach side {max min} path [list $setup_path $hold_path] {
        set endpoint [get_property $path endpoint]
        with_output_to_variable text {
            report_checks -scenes $scene -path_delay $side -to $endpoint -format full_clock_expanded \
                -fields {slew cap fanout} -digits 3
        }
        puts $details $text
    }
}
puts $report "slack in ns; misses count the endpoints with negative slack"
with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $report "limits (report_check_types -violators):"
puts $report [string trim $limits]
close $report
close $details
report_design_area

save_stage 9_cts
write_def $result_dir/9_cts.def
