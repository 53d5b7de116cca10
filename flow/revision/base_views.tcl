# Views of the base layout of the metal-only revision: release 1.2's filled layout (stage 13_fill),
# written as stage 14_final writes release 1.2's final.def and final.v. The base-layer XOR and the
# sign-off's frozen check compare release 1.3 with these; 'make check-base-views' compares them with
# release 1.2's own files by their SHA-256 sums.
# Output folder: $BASE_VIEWS_DIR. Run from the repository root.
source flow/settings.tcl
source flow/util.tcl

if {![info exists ::env(BASE_VIEWS_DIR)] || $::env(BASE_VIEWS_DIR) eq ""} {
    puts "ERROR: BASE_VIEWS_DIR is not set"
    exit 1
}
set out $::env(BASE_VIEWS_DIR)
file mkdir $out

set_thread_count $threads
foreach lib [concat $slow_libs $typ_libs $fast_libs] {
    read_liberty $lib
}
read_db $result_dir/13_fill.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v
puts "base views: $out/final.def, $out/final.v from $result_dir/13_fill.odb"
