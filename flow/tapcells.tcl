# ==============================================================================
# tapcells.tcl         Rows cut at the macros, taps and end caps
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

open_stage 2_macros

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $halo_x \
    -halo_width_y   $halo_y \
    -row_min_width  $row_min

save_stage 3_tapcells
