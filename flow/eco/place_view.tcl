# ==============================================================================
# place_view.tcl       ECO placement as a DEF for the floorplan check
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

# The check reads a placed layout, as the closed build's lir_place.def, so
# fill and signal wires are left out. The sign-off's routing group judges
# the wires.
set final_stage [expr {[info exists ::env(LIR_FINAL_STAGE)] ? $::env(LIR_FINAL_STAGE) : "14_eco"}]
open_stage $final_stage
remove_fillers
foreach net [[block] getNets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
write_def $build_dir/lir_place.def
