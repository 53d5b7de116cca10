# Scan chain check of a stitched database: traces each chain from tst_si[i] to tst_so[i] through the
# SCD pins and lockup latches, and fails (exit 1) on a broken chain, a length spread over the limit,
# a domain change without a lockup, a lockup on the wrong clock, a chain that ends on a
# synchronizer's first stage, a first stage not followed directly by its own second stage, or a
# scan flop in no chain.
# Database: $CHECK_DB, else build/pnr/8_detail_place.odb. Run from the repository root.
source flow/settings.tcl
source flow/util.tcl

set database $result_dir/8_detail_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set_thread_count $threads
read_kit_libs
read_db $database
read_sdc $place_sdc
set block [ord::get_db_block]

# Second stages of the RTL's synchronizers
set scan_second_stage_pattern {*sync_stage2*}

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] getName] in [scan_flop_masters]}]
}

# The scan successors on a net, through buffers that repair may have put in: SCD pins of scan
# flops, D pins of lockups, tst_so ports
proc successors {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && [is_scan_flop $inst]} {
            lappend found [list flop $inst]
        } elseif {$pin eq "D" && [[$inst getMaster] getName] eq $::lockup_cell} {
            lappend found [list lockup $inst]
        } elseif {$pin eq "A" && [string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                set found [concat $found [successors $out]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match {tst_so*} [$bterm getName]]} {
            lappend found [list port $bterm]
        }
    }
    return $found
}

array set domain_of {}
array set chained {}
set lengths {}
set report {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm "tst_si\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "chain $chain: tst_si\[$chain\] is missing or open"
        continue
    }
    set next [successors [$bterm getNet]]
    set flops {}
    set lockups 0
    set changes 0
    set previous ""
    set pending_lockup ""
    set ended ""
    while {1} {
        if {[llength $next] != 1} {
            fail "chain $chain: [llength $next] scan successors after [expr {$previous eq {} ? "tst_si" : [$previous getName]}]"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set ended [$object getName]
            break
        }
        if {$kind eq "lockup"} {
            if {$previous eq ""} {
                fail "chain $chain: lockup [$object getName] ahead of the first flop"
                break
            }
            # Open while the launching flop's clock is low, reset held inactive
            if {[[$object findITerm GATE_N] getNet] ne [[$previous findITerm CLK] getNet]} {
                fail "chain $chain: lockup [$object getName] is not clocked by [$previous getName]'s clock"
            }
            set reset [[$object findITerm RESET_B] getNet]
            lassign [driver_through_buffers $reset] driver_kind driver
            if {$driver_kind ne "inst" || [[$driver getMaster] getName] ne $tiehi_cell} {
                fail "chain $chain: lockup [$object getName] has RESET_B not tied high"
            }
            if {[string match $scan_first_stage_pattern [$previous getName]]} {
                fail "chain $chain: lockup [$object getName] follows [$previous getName], a synchronizer's first stage"
            }
            set pending_lockup [$object getName]
            incr lockups
            set next [successors [[$object findITerm Q] getNet]]
            continue
        }
        set name [$object getName]
        if {[info exists chained($name)]} {
            fail "chain $chain: $name is already in chain $chained($name)"
            break
        }
        set chained($name) $chain
        set domain_of($name) [clock_domain $object CLK]
        if {$previous ne ""} {
            set changed [expr {$domain_of([$previous getName]) ne $domain_of($name)}]
            if {$changed} {
                incr changes
                if {$pending_lockup eq ""} {
                    fail "chain $chain: no lockup between [$previous getName] ($domain_of([$previous getName])) and $name ($domain_of($name))"
                }
            } elseif {$pending_lockup ne ""} {
                fail "chain $chain: lockup $pending_lockup stands within one domain"
            }
        }
        # A first stage feeds its own second stage and nothing else, in the chain as in function
        if {$previous ne "" && $pending_lockup eq "" && [string match $scan_first_stage_pattern [$previous getName]]} {
            lassign [driver_through_buffers [[$object findITerm D] getNet]] driver_kind driver
            if {![string match $scan_second_stage_pattern $name] || $driver_kind ne "inst" || $driver ne $previous} {
                fail "chain $chain: $name follows [$previous getName], a synchronizer's first stage, and is not its second stage"
            }
        }
        set pending_lockup ""
        lappend flops $object
        set previous $object
        set q [[$object findITerm Q] getNet]
        if {$q eq "NULL"} {
            fail "chain $chain: $name has Q open"
            break
        }
        set next [successors $q]
    }
    if {$ended ne "" && $ended ne "tst_so\[$chain\]"} {
        fail "chain $chain: ends on $ended"
    }
    if {[llength $flops]} {
        set tail [lindex $flops end]
        if {[first_stage $tail domain_of]} {
            fail "chain $chain: ends on [$tail getName], a synchronizer's first stage"
        }
    }
    lappend lengths [llength $flops]
    lappend report [format "chain %d: %5d flops, %d domain changes, %d lockups, ends %s on %s" $chain \
        [llength $flops] $changes $lockups $ended [expr {[llength $flops] ? [[lindex $flops end] getName] : "-"}]]
}

# Every scan flop in a chain
set scan_total 0
set unchained {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_total
        if {![info exists chained([$inst getName])]} {
            lappend unchained [$inst getName]
        }
    }
}
if {[llength $unchained]} {
    fail "[llength $unchained] scan flops are in no chain, such as [lrange $unchained 0 2]"
}

# Length spread
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$shortest > 0 ? double($longest - $shortest) / $shortest : 1.0}]
if {$spread > $scan_length_spread} {
    fail [format "lengths %d to %d spread %.1f%%, over %.0f%%" $shortest $longest [expr {100 * $spread}] \
        [expr {100 * $scan_length_spread}]]
}

foreach line $report {
    puts $line
}
puts [format "database %s: %d scan flops, %d chained, lengths %d to %d (spread %.2f%%)" $database $scan_total \
    [array size chained] $shortest $longest [expr {100 * $spread}]]
if {[llength $failures]} {
    puts "check_scan: [llength $failures] failures"
    exit 1
}
puts "check_scan: pass"
