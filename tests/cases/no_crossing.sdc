# ==============================================================================
# no_crossing.sdc      Bad constraints: crossings cut instead of bounded
# ==============================================================================

source constraints/lir_func.sdc

# A false path outranks the max delay bounds, so no crossing is timed.
set_false_path -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -from [get_clocks clk] -to [get_clocks apb_clk]
