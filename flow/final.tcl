# ==============================================================================
# final.tcl            Routed DEF, netlist, parasitics and constraints
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

# Another build, such as the ECO's, names its last stage.
set final_stage [expr {[info exists ::env(LIR_FINAL_STAGE)] ? $::env(LIR_FINAL_STAGE) : "14_eco"}]
open_stage $final_stage
set final_dir $build_dir/final
file mkdir $final_dir

# The DEF is written ahead of extraction, which drops the router's patches.
write_def $final_dir/$design.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $final_dir/$design.v

set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
write_sdc -map_hpins $final_dir/${design}_func.sdc
