# ==============================================================================
# config.tcl           Settings of the power change
# ==============================================================================

# The power change is laid out in the compact derivative's slot with its
# settings, which this file then adjusts.
source flow/compact/config.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The core is the derivative's and is not derived again from this netlist,
# so the outline, channels, grid and spare sites stay exactly as released.
# The 21 macro clock gates add about 6 um2 to the derivative's 3,445.6 um2
# of scan-netlist cells, which keeps the start near 60% and well under the
# routed ceiling.
set core_size     {267.138 200.610}
