# ==============================================================================
# gplace.tcl           First global placement, timing driven
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

open_stage 6_scan
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook timing

# Spare groups stand in every channel where the grade plans them. Otherwise
# the late change will land in channel E beside the record macro, so a strip
# there is held at low density.
if {[llength $spare_groups]} {
    source flow/spares.tcl
    create_spare_groups
} else {
    create_blockage -region [spare_box] -max_density $spare_density
}

# Where the SRAM clocks are gated, each gate stands locked beside its
# macro's clock pin before the cells around it are placed.
set gates [macro_gates]
if {[llength $gates]} {
    source flow/gates.tcl
    place_macro_gates $gates
}

global_placement -timing_driven -density $place_density -random_seed $place_seed

# Guides have served global placement and are lifted, so that repair
# buffers may stand beside the cells that they serve.
foreach region [[block] getRegions] {
    if {![string match *_guide [$region getName]]} continue
    foreach inst [$region getRegionInsts] { $region removeInst $inst }
    odb::dbRegion_destroy $region
}

save_stage 7_gplace
