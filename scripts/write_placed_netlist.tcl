# Netlist of the placed database for the equivalence proof, without physical-only cells.
# Database: $PLACED_DB; netlist: $PLACED_NETLIST. Run from the repository root.
source flow/settings.tcl
source flow/util.tcl

foreach name {PLACED_DB PLACED_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 1
    }
}
if {![file exists $::env(PLACED_DB)]} {
    puts "ERROR: no database $::env(PLACED_DB)"
    exit 1
}

# Views and database, as the stages open them
set_thread_count $threads
read_kit_libs
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# Physical-only masters: no signal pin (fill, decap, tap)
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $physical} {
        continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$signal_pins == 0} {
        lappend physical [$master getName]
    }
}
puts "physical-only masters left out: [expr {[llength $physical] ? [lsort $physical] : {none}}]"

file mkdir [file dirname $::env(PLACED_NETLIST)]
if {[llength $physical]} {
    write_verilog -remove_cells $physical $::env(PLACED_NETLIST)
} else {
    write_verilog $::env(PLACED_NETLIST)
}
puts "wrote $::env(PLACED_NETLIST): [llength [$block getInsts]] instances in the database"
