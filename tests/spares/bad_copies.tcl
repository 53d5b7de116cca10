# Bad inputs of the spare checks, written from a placed or routed database of the flow:
#   BAD_DIR/spare_used.odb    spare_i07_sdfrbpq_1_0's Q drives the A pin of the nearest design cell
#                             that has one, on a new net eco_spare_q: a used spare flop on no chain
#   BAD_DIR/masks_good.txt    mask file that lists that flop with every scan flop in its Q's fan-out
#   BAD_DIR/masks_short.txt   the same less the last of those scan flops
#   BAD_DIR/spares_bad.odb    spare_i10_nand2_1_0 moved 4.80 um east, spare_i20_inv_1_1 removed
#   BAD_DIR/census_bad.odb    spares_bad.odb with the island gate spare_i07_slgcp_1_0 renamed
#                             spare_i07_gate.u_cell
# The copies are for make check-spares, make checks (CHECK_DB, SPARE_FLOP_MASKS) and make census
# (CENSUS_DB): each must fail.
# Inputs, from the environment: BAD_DB (the database), BAD_DIR (the output folder).
# Run from the repository root.
source flow/settings.tcl
source flow/util.tcl
source scripts/spare_util.tcl

foreach name {BAD_DB BAD_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not given"
    }
}
set bad_dir $::env(BAD_DIR)
file mkdir $bad_dir
read_kit_libs
read_db $::env(BAD_DB)
set block [ord::get_db_block]

proc find {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

# Copy 1: a used spare flop. The design cell is the nearest synthesized gate (the synthesis tool's name _N_)
# with an A input, not dont_touch.
set flop [find spare_i07_sdfrbpq_1_0]
lassign [$flop getLocation] fx fy
set best ""
set best_distance 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^_\d+_$} [$inst getName]] || [is_flop $inst] || [$inst isDoNotTouch]
            || [$inst findITerm A] eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
    }
}
set pin [$best findITerm A]
set old_net [$pin getNet]
puts "spare_used: [$flop getName]/Q drives [$best getName]/A (was on [$old_net getName])"
$pin disconnect
set net [odb::dbNet_create $block eco_spare_q]
# The database refuses connections to dont_touch cells
$flop setDoNotTouch 0
[$flop findITerm Q] connect $net
$flop setDoNotTouch 1
$pin connect $net
write_db $bad_dir/spare_used.odb

# Masks: the scan flops with a pin in the fan-out of the spare flop's Q
read_sdc $place_sdc
set masked {}
foreach load_pin [get_fanout -from [sta::find_pin [$flop getName]/Q] -endpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $load_pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] getName] in [scan_flop_masters]} {
        lappend masked [$load getName]
    }
}
set masked [lsort -unique $masked]
if {[llength $masked] < 2} {
    error "[llength $masked] scan flops in the fan-out of [$flop getName]/Q: too few for the short mask"
}
set handle [open $bad_dir/masks_good.txt w]
puts $handle "# spare flop, then the scan flops that the capture test masks for it"
puts $handle "[$flop getName] [join $masked { }]"
close $handle
set handle [open $bad_dir/masks_short.txt w]
puts $handle "# spare flop, then the scan flops that the capture test masks for it (one left out)"
puts $handle "[$flop getName] [join [lrange $masked 0 end-1] { }]"
close $handle
puts "masks: [llength $masked] scan flops in the fan-out"

# Copy 2, from the database as read (copy 1's change undone): one spare moved, one removed
$pin disconnect
$pin connect $old_net
$flop setDoNotTouch 0
[$flop findITerm Q] disconnect
$flop setDoNotTouch 1
odb::dbNet_destroy $net
set moved [find spare_i10_nand2_1_0]
lassign [$moved getLocation] x y
$moved setDoNotTouch 0
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + [to_dbu 4.8]}] $y
$moved setPlacementStatus FIRM
$moved setDoNotTouch 1
set removed [find spare_i20_inv_1_1]
$removed setDoNotTouch 0
foreach iterm [$removed getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch 1
    }
}
odb::dbInst_destroy $removed
puts "spares_bad: spare_i10_nand2_1_0 moved 4.80 um east, spare_i20_inv_1_1 removed"
write_db $bad_dir/spares_bad.odb

# Copy 3, from copy 2: the island gate spare_i07_slgcp_1_0 renamed spare_i07_gate.u_cell, a name of
# both the spare class and the clock class (register groups' gates) of the census
[find spare_i07_slgcp_1_0] rename spare_i07_gate.u_cell
puts "census_bad: spare_i07_slgcp_1_0 renamed spare_i07_gate.u_cell"
write_db $bad_dir/census_bad.odb
