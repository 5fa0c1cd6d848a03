# ==============================================================================
# lir_fast_func.sdc    Functional constraints of the 1.3 GHz grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Grade
# ------------------------------------------------------------------------------
# The 1.3 GHz grade, with the 1.1 GHz budgets as the same shares of the
# period.
set clk_period    769
set input_budget  347
set output_budget 309

source constraints/lir_func_shared.sdc
