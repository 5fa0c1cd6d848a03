# ==============================================================================
# eco_netlist.tcl      laypnr takes the new netlist into the closed layout
# ==============================================================================

# update_netlist copies the cones whose registers, macros or ports now see
# another signal, proves the rest equal and removes the gates left unloaded.
update_netlist $::eco_netlist
