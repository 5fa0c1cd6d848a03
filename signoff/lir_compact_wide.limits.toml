# ==============================================================================
# lir_compact_wide.limits.toml  Compact derivative with node-wide SRAMs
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
# carries at least 5.0 mW. The power on the workload is the Liberty's alone.
[limits]
ir_drop_pct = 3.0
size_ratio  = 1.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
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
[[timing.port]]
name     = ["in_*"]
modes    = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name      = ["out_*"]
modes     = ["func"]
output_ns = [0.0, 0.365]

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
min    = 990

[[goal]]
figure = "bench_max_latency_cycles"
max    = 30

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The compact slot: the 4:3 outline of about 271.5 x 204.9 um whose core was
# set at 60% starting utilization, with the 1.1 GHz block's 2.16 um die
# margin. With 28,540 um2 of node, exact and record macros and about
# 3,450 um2 of scan-netlist cells the same core starts at about 59.7%. The
# ceiling is 12.6% below the 63,914.3 um2 of the 1.1 GHz block.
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
# The compact slot's power on the workload, a stream at nine lookups in ten
# slots, is 34.5 mW at TT with gated macro clocks. The derivative with one
# node macro per level takes the same slot within the same power.
[[goal]]
figure = "power_mw"
max    = 35
