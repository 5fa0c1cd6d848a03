# ==============================================================================
# lir_func.sdc         Functional mode constraints, in ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Grade
# ------------------------------------------------------------------------------
# The 1.1 GHz block. Port budgets are 45.1% and 40.2% of the period.
set clk_period    909
set input_budget  410
set output_budget 365

source constraints/lir_func_shared.sdc
