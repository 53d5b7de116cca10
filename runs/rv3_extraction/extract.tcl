# OpenROAD's own reading of a DEF and its parasitic extraction, with the kit's pattern rules, as
# sign-off's extraction reads a layout (one corner, nominal). Experiment of runs/rv3_extraction.rst.
# Usage: IN_DEF=X.def OUT_SPEF=X.spef openroad -no_splash -no_init -threads 1 -exit extract.tcl
foreach lef [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $::env(IN_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(OUT_SPEF)
