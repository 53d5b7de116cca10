# Picture of the routed layout (doc/routed.png), drawn by OpenROAD from the final DEF: the router draws
# none, and OpenROAD does not read the router's database
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $result_dir/final.def

# Signal wires on Metal2 to Metal5 over the cells; the grid, Metal1, vias and names are left out
# to keep the file under 300 KB
set hidden {Nets/Power Nets/Ground Misc/Instances/Names Layers/Metal1 Layers/Via1 Layers/Via2 Layers/Via3 Layers/Via4}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 900 {*}$options doc/routed.png
