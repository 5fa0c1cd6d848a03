# ==============================================================================
# lir_compact_wide_fast.limits.toml  1.3 GHz grade of the node-wide derivative
# ==============================================================================

kind  = "block"
kit   = "asap7"
# The planned size is the first synthesis count of the full design with
# RANGES_PER_NODE at 6, 17,302 cells, which replaced the estimate of 48,000.
# The ceiling is twice that, and size_ratio makes it the bar itself.
cells = 34600

# With its clock gated, a macro's Liberty power on the workload falls below
# the specification's SRAM power, so the drop is also judged at the peak
# stream, where every macro reads on nine edges in ten and each node macro
# carries at least 5.91 mW (2.5 mW per 256x128 half at 1.1 GHz, scaled to
# 1.3 GHz). The power on the workload is the Liberty's alone.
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
# The compact slot of the node-wide derivative: die 271.458 x 204.930 um
# (55,630 um2), within the compact ceiling.
[[goal]]
figure = "die_area_um2"
max    = 55850

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.32
max    = 1.335

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The compact slot's 35 mW at 990 M lookups/s, at the same energy per lookup
# at 1,170 M lookups/s: 35 x 1170 / 990 = 41.36 mW.
[[goal]]
figure = "power_mw"
max    = 41.4
