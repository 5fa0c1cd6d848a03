# ==============================================================================
# export_scan_netlist.tcl   Placed netlist with its scan ports
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(LIR_SCAN_DEF)

write_verilog -remove_cells [list $tap_master] $::env(LIR_EXPORT)
