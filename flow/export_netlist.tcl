# ==============================================================================
# export_netlist.tcl   Placed netlist for the equivalence proof
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

open_stage 9_place

# The RTL ties scan_out low and the layout drives it from the chains, so the
# proof leaves those ports out, as it holds scan_en at 0.
foreach bterm [[block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells [list $tap_master] $::env(LIR_EXPORT)
