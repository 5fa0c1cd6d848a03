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

# The late change will land in channel E beside the record macro, so a
# strip there is held at low density.
create_blockage -region [spare_box] -max_density $spare_density

global_placement -timing_driven -density $place_density -random_seed $place_seed

save_stage 7_gplace
