# Gate-level netlist of a placed or routed database, for the scan flush and the reset check
foreach name {VERIF_DB VERIF_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 1
    }
}
if {![file exists $::env(VERIF_DB)]} {
    puts "ERROR: no database $::env(VERIF_DB)"
    exit 1
}
set_thread_count 2
read_db $::env(VERIF_DB)
file mkdir [file dirname $::env(VERIF_NETLIST)]
write_verilog $::env(VERIF_NETLIST)
