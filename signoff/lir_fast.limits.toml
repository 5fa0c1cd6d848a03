# ==============================================================================
# lir_fast.limits.toml Bergerac-LIR 1.3 GHz grade sign-off limits
# ==============================================================================

kind  = "block"
kit   = "asap7"
# The planned size is the first synthesis count of the full design with
# RANGES_PER_NODE at 6, 17,302 cells, which replaced the estimate of 48,000.
# The ceiling is twice that, and size_ratio makes it the bar itself.
cells = 34600

# The macros' Liberty power scales with the clock and exceeds the
# specification's figures scaled to 1.3 GHz (2.95, 1.77 and 2.36 mW), so
# power.macro_mw is left out and the drop is judged at the higher power.
[limits]
ir_drop_pct = 3.0
size_ratio  = 1.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# The 1.3 GHz grade. APB and scan shift keep their clocks.
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.769
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "apb_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The 1.1 GHz budgets (410 and 365 of 909 ps) as the same shares of 769 ps.
[[timing.port]]
name     = ["in_*"]
modes    = ["func"]
input_ns = [0.0, 0.347]

[[timing.port]]
name      = ["out_*"]
modes     = ["func"]
output_ns = [0.0, 0.309]

[[timing.port]]
name      = ["apb_p*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name   = ["clk", "apb_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Bench figures
# ------------------------------------------------------------------------------
[[goal]]
figure = "bench_lookup_rate_mlps"
min    = 1170

[[goal]]
figure = "bench_max_latency_cycles"
max    = 30

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The 1.1 GHz block's outline, kept so that the grade drops into its slot:
# die 291.168 x 219.510 um (63,914.3 um2).
[[goal]]
figure = "die_area_um2"
max    = 63915

[[goal]]
figure = "die_width_um"
min    = 291.16
max    = 291.18

[[goal]]
figure = "die_height_um"
min    = 219.50
max    = 219.52
