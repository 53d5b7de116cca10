# Scan chain check of a stitched database: traces each chain from tst_si[i] to tst_so[i] through the
# SCD pins and lockup latches, and fails (exit 1) on a broken chain, a length spread over the limit,
# a domain change without a lockup, a lockup on the wrong clock, a chain that ends on a
# synchronizer's first stage, a first stage not followed directly by its own second stage, a scan
# flop in no chain, or chains that differ from the chain description of stage 7.
# Spare flops (instances spare_*, stage 5_1) are listed by name and kept apart: an unused spare flop on
# a chain fails; a used one (its Q drives a load, or an input pin is on a net not named spare_*) must
# be on a traced chain or be listed in the spare flop mask file with its capture-test mask, which must
# name every scan flop with a pin in the fan-out of its Q. The mask file (spare_flop_masks, absent is
# an empty list) holds a line a listed spare flop: its name, then the scan flops that the capture test
# masks for it, or '-' for none; names as the chain description writes them.
# A lockup's clock is compared by the clock selector behind its tree: the first cell that is neither
# a buffer, an inverter nor a register group's clock gate, or the clock port, back from the clock pin, with the count of inverters
# on the way. After the clock trees a lockup and its launching flop hang on different leaf nets.
# Inputs, from the environment:
#   CHECK_DB          database (default build/pnr/8_detail_place.odb)
#   CHECK_CHAINS      chain description to compare with (default build/pnr/scan_chains.txt)
#   CHECK_CHAINS_OUT  chain description of the traced chains, written only when the check passes
#   SPARE_FLOP_MASKS  spare flop mask file (default: the settings' spare_flop_masks, else
#                     flow/revision/spare_flop_masks.txt)
# Run from the repository root.
source flow/settings.tcl
source flow/util.tcl
source scripts/spare_util.tcl

if {![info exists spare_flop_masks]} {
    set spare_flop_masks flow/revision/spare_flop_masks.txt
}
if {[info exists ::env(SPARE_FLOP_MASKS)] && $::env(SPARE_FLOP_MASKS) ne ""} {
    set spare_flop_masks $::env(SPARE_FLOP_MASKS)
}

set database $result_dir/8_detail_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set described_file $result_dir/scan_chains.txt
if {[info exists ::env(CHECK_CHAINS)]} {
    set described_file $::env(CHECK_CHAINS)
}
set out_file ""
if {[info exists ::env(CHECK_CHAINS_OUT)]} {
    set out_file $::env(CHECK_CHAINS_OUT)
}
foreach file [list $database $described_file] {
    if {![file exists $file]} {
        error "check_scan: $file does not exist"
    }
}
puts "check_scan: database $database, chain description $described_file"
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

# Clock source of a clock pin's net: {kind name inversions}, kind inst (the selector, clock gate or
# other cell ahead of the tree) or port, back through buffers and inverters
proc clock_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list none "" $inversions]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list none "" $inversions]
        }
        set master [[$driver getMaster] getName]
        if {[string match {sg13g2_buf_*} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match {sg13g2_inv_*} $master]} {
            incr inversions
            set net [[$driver findITerm A] getNet]
        } elseif {$master eq $::group_clock_gate} {
            # A register group's clock gate is open in shift: the selector lies behind it
            set net [[$driver findITerm CLK] getNet]
        } else {
            return [list inst [$driver getName] $inversions]
        }
    }
    return [list none "" $inversions]
}

proc source_text {source} {
    lassign $source kind name inversions
    if {$kind eq "none"} {
        return "no driver"
    }
    return "$kind $name[expr {$inversions % 2 ? ", inverted" : ""}]"
}

# The scan successors on a net, through buffers, delay cells and inverters that repair may have put
# in: SCD pins of scan flops, D pins of lockups, tst_so ports. Repair can drive an SCD pin through a
# pair of inverters (rebuffer* cells of stage 12, layout of commit 5ac0c38); a successor behind an
# odd count of inverters would shift inverted data, and fails.
proc successors {net {inversions 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        set successor {}
        if {$pin eq "SCD" && [is_scan_flop $inst]} {
            set successor [list flop $inst]
        } elseif {$pin eq "D" && $master eq $::lockup_cell} {
            set successor [list lockup $inst]
        } elseif {$pin eq "A" && [buffer_master $master]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                set found [concat $found [successors $out $inversions]]
            }
        } elseif {$pin eq "A" && [string match {sg13g2_inv_*} $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                set found [concat $found [successors $out [expr {$inversions + 1}]]]
            }
        }
        if {[llength $successor]} {
            if {$inversions % 2} {
                fail "scan path to [$inst getName]/$pin through $inversions inverters from net [$net getName]: inverted"
            }
            lappend found $successor
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match {tst_so*} [$bterm getName]]} {
            if {$inversions % 2} {
                fail "scan path to [$bterm getName] through $inversions inverters: inverted"
            }
            lappend found [list port $bterm]
        }
    }
    return $found
}

array set domain_of {}
array set chained {}
set lengths {}
set report {}
# Traced chains: flop names in shift order a chain; lockups as {chain latch launching clock capturing clock}
set traced {}
set traced_lockups {}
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
            # Open while the launching flop's clock is low: the same selector and polarity, reset held
            # inactive
            set latch_source [clock_source [[$object findITerm GATE_N] getNet]]
            set flop_source [clock_source [[$previous findITerm CLK] getNet]]
            if {[lindex $latch_source 0] eq "none" || [lindex $latch_source 1] ne [lindex $flop_source 1] \
                || [lindex $latch_source 2] % 2 != [lindex $flop_source 2] % 2} {
                fail "chain $chain: lockup [$object getName] is clocked from [source_text $latch_source], [$previous getName] from [source_text $flop_source]"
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
        if {$pending_lockup ne ""} {
            lappend traced_lockups [list $chain $pending_lockup [$previous getName] $domain_of([$previous getName]) \
                $name $domain_of($name)]
        }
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
    lappend traced [lmap flop $flops {$flop getName}]
    lappend report [format "chain %d: %5d flops, %d domain changes, %d lockups, ends %s on %s" $chain \
        [llength $flops] $changes $lockups $ended [expr {[llength $flops] ? [[lindex $flops end] getName] : "-"}]]
}

# Every scan flop in a chain, but the spare flops
set scan_total 0
set unchained {}
set spare_flops {}
foreach inst [$block getInsts] {
    if {[is_spare_name [$inst getName]] && [is_flop $inst]} {
        lappend spare_flops $inst
        continue
    }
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

# Spare flops. The mask file: spare flop -> list of masked scan flops, names without backslashes
proc plain_name {name} {
    return [string map {\\ {}} $name]
}
set masks [dict create]
if {[file exists $spare_flop_masks]} {
    set channel [open $spare_flop_masks r]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        set fields [split [regsub -all {\s+} [string trim $line] " "] " "]
        set spare [plain_name [lindex $fields 0]]
        set masked [lrange $fields 1 end]
        if {[llength $masked] == 0 || ([llength $masked] > 1 && "-" in $masked)} {
            fail "$spare_flop_masks: unparsed line: $line"
            continue
        }
        if {[dict exists $masks $spare]} {
            fail "$spare_flop_masks: $spare is listed twice"
        }
        set names {}
        foreach name $masked {
            if {$name ne "-"} {
                lappend names [plain_name $name]
            }
        }
        dict set masks $spare $names
    }
    close $channel
}
# Scan flops by plain name, for the mask entries
array set scan_flop_by_plain {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![is_spare_name [$inst getName]]} {
        set scan_flop_by_plain([plain_name [$inst getName]]) $inst
    }
}
dict for {spare masked} $masks {
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
        # The database name may keep escapes that the file leaves out
        foreach candidate $spare_flops {
            if {[plain_name [$candidate getName]] eq $spare} {
                set inst $candidate
            }
        }
    }
    if {$inst eq "NULL" || [lsearch -exact $spare_flops $inst] < 0} {
        fail "$spare_flop_masks: $spare is no spare flop of the database"
    }
    foreach name $masked {
        if {![info exists scan_flop_by_plain($name)]} {
            fail "$spare_flop_masks: mask entry $name of $spare is no scan flop of the database"
        }
    }
}
# Scan flops with a pin in the fan-out of a flop's Q
proc fanout_scan_flops {inst} {
    set found {}
    set q [sta::find_pin "[$inst getName]/Q"]
    if {$q eq "NULL" || $q eq ""} {
        error "no pin [$inst getName]/Q"
    }
    foreach pin [get_fanout -from $q -endpoints_only -flat] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set load [$iterm getInst]
        if {[is_scan_flop $load] && ![is_spare_name [$load getName]]} {
            lappend found [plain_name [$load getName]]
        }
    }
    return [lsort -unique $found]
}
set spare_lines {}
set spare_used 0
foreach inst [lsort -command compare_inst_names $spare_flops] {
    set name [$inst getName]
    set used [spare_is_used $inst]
    if {$used} {
        incr spare_used
    }
    if {[info exists chained($name)]} {
        if {!$used} {
            fail "spare flop $name is unused and on chain $chained($name)"
        }
        lappend spare_lines "  $name: [expr {$used ? "used" : "unused"}], on chain $chained($name)"
        continue
    }
    if {!$used} {
        lappend spare_lines "  $name: unused, on no chain"
        continue
    }
    if {![dict exists $masks [plain_name $name]]} {
        fail "spare flop $name is used, on no chain and not in $spare_flop_masks"
        lappend spare_lines "  $name: used, on no chain, not masked"
        continue
    }
    set listed [dict get $masks [plain_name $name]]
    set needed [fanout_scan_flops $inst]
    set lacking {}
    foreach flop $needed {
        if {$flop ni $listed} {
            lappend lacking $flop
        }
    }
    if {[llength $lacking]} {
        fail "spare flop $name: its mask in $spare_flop_masks lacks [llength $lacking] of the [llength $needed] scan flops in its fan-out, such as [join [lrange $lacking 0 2] {, }]"
    }
    lappend spare_lines "  $name: used, on no chain, masked ([llength $listed] flops masked, [llength $needed] in its fan-out)"
}

# Length spread
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$shortest > 0 ? double($longest - $shortest) / $shortest : 1.0}]
if {$spread > $scan_length_spread} {
    fail [format "lengths %d to %d spread %.1f%%, over %.0f%%" $shortest $longest [expr {100 * $spread}] \
        [expr {100 * $scan_length_spread}]]
}

# The chain description: each chain's flops in the same order, and the same lockups
proc read_description {file} {
    set chains [dict create]
    set lockups {}
    set channel [open $file r]
    set chain ""
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        if {[regexp {^chain (\d+) \S+ \S+ length (\d+)$} $line -> chain length]} {
            dict set chains $chain length $length
            dict set chains $chain flops {}
        } elseif {[regexp {^  (\d+) (\S+) (\S+)$} $line -> position name clock] && $chain ne ""} {
            dict with chains $chain {
                lappend flops $name
            }
        } elseif {[regexp {^lockup (\d+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> lockup_chain latch from from_clock to to_clock]} {
            lappend lockups [list $lockup_chain $latch $from $from_clock $to $to_clock]
        } else {
            close $channel
            error "check_scan: unparsed line in $file: $line"
        }
    }
    close $channel
    return [list $chains $lockups]
}

lassign [read_description $described_file] described described_lockups
if {[dict size $described] != $scan_chain_count} {
    fail "$described_file describes [dict size $described] chains, not $scan_chain_count"
}
for {set chain 0} {$chain < [llength $traced]} {incr chain} {
    if {![dict exists $described $chain]} {
        continue
    }
    set flops [dict get $described $chain flops]
    if {[llength $flops] != [dict get $described $chain length]} {
        fail "$described_file: chain $chain lists [llength $flops] flops under length [dict get $described $chain length]"
    }
    set order [lindex $traced $chain]
    if {$order ne $flops} {
        set at 0
        while {$at < [llength $order] && [lindex $order $at] eq [lindex $flops $at]} {
            incr at
        }
        fail "chain $chain: [llength $order] flops traced, [llength $flops] described; they part at position $at ([lindex $order $at] traced, [lindex $flops $at] described)"
    }
}
set traced_count [llength $traced_lockups]
set described_count [llength $described_lockups]
if {[lsort $traced_lockups] ne [lsort $described_lockups]} {
    fail "$traced_count lockups traced, $described_count described; they differ"
}
lappend report "lockups: $traced_count traced, $described_count in $described_file"
lappend report "spare flops: [llength $spare_flops], $spare_used used; mask file $spare_flop_masks\
[expr {[file exists $spare_flop_masks] ? "with [dict size $masks] entries" : "absent (no entry)"}]"
set report [concat $report $spare_lines]

foreach line $report {
    puts $line
}
puts [format "database %s: %d scan flops and %d spare flops, %d chained, lengths %d to %d (spread %.2f%%)" $database \
    $scan_total [llength $spare_flops] [array size chained] $shortest $longest [expr {100 * $spread}]]
if {[llength $failures]} {
    puts "check_scan: [llength $failures] failures"
    exit 1
}

# Chain description of the traced chains, in the format of stage 7
if {$out_file ne ""} {
    set lines {}
    lappend lines "# Scan chains of $design, written by scripts/check_scan.tcl from the chains traced in $database"
    lappend lines "# chain: scan in, scan out, length; then each flop in shift order with its func-mode clock"
    lappend lines "# lockup: chain, latch, launching flop and clock, capturing flop and clock"
    for {set chain 0} {$chain < [llength $traced]} {incr chain} {
        set order [lindex $traced $chain]
        lappend lines "chain $chain tst_si\[$chain\] tst_so\[$chain\] length [llength $order]"
        set position 0
        foreach name $order {
            lappend lines "  $position $name $domain_of($name)"
            incr position
        }
    }
    foreach lockup $traced_lockups {
        lappend lines "lockup [join $lockup { }]"
    }
    file mkdir [file dirname $out_file]
    set channel [open $out_file.tmp w]
    puts $channel [join $lines "\n"]
    close $channel
    file rename -force $out_file.tmp $out_file
    puts "check_scan: chain description written to $out_file"
}
puts "check_scan: pass"
