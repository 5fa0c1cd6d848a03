# ==============================================================================
# lir_fast_eco.toml    Sign-off configuration of the grade's sweep change
# ==============================================================================

include = "signoff/lir_fast.limits.toml"
design  = "designs/lir_fast_eco.json"

# A run on a saved copy of a layout gives -D build=FOLDER.
[vars]
build = "build/fast_eco"
start = "build/fast"

[files]
synth = "$build/synth/lir_synth.v"
def   = "$build/final/lir.def"
gds   = "$build/final/lir.gds"

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------
# The change is taken in metal on the grade's released layout: every cell,
# fill included, stays where it is, and spare cells are rewired. Its nets
# run on M2 to M5, so V5 and every layer above it are held as they were.
[frozen]
start  = "$start/final/lir.def"
keep   = ["base_layers", "outline", "pins", "pin_order", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "a metal-only change on the released grade: cells, fill, clock tree, pins and the layers above M5 stay as they were"

# Goals, set from the change's plan before its first run. The patch table
# (flow/sweep/patch.tsv) moves the pins of 69 nets: 38 new nets, 18 that
# gain a pin and 13 that only lose one. The router takes no other net,
# because every other wire is held during the route. A repair of the new
# paths may take at most two more spare cells, with up to three nets each,
# so the figure is 69 + 6. The patch takes 42 spare cells into service; the
# instance list (make sweep-report) holds that to 42 + 2.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 75

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lir_fast_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lir_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; scan_out is tied low in the RTL"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_bridge.request", "u_control.u_regfile.acknowledge"]
reason = "four-phase request and acknowledge of the APB handshake, each through lir_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_bridge.request_addr", "u_control.u_bridge.request_wdata", "u_control.u_bridge.request_write"]
reason = "held in apb_clk flops from the request's rise until the acknowledge falls; the core copies them when the synchronized request first reads high"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_regfile.response_data", "u_control.u_regfile.response_error"]
reason = "held in clk flops while the acknowledge is high; the bridge takes them when the synchronized acknowledge reads high"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_core_reset.meta", "u_core_reset.held", "u_control.u_core_flag.meta", "u_control.u_core_flag.held"]
reason = "the core reset is released through its clk synchronizer, and raises the core-in-reset flag through a second synchronizer on apb_clk"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["apb_rst_n"]
to     = ["u_control.u_apb_reset.meta", "u_control.u_apb_reset.held"]
reason = "the APB reset is released through its apb_clk synchronizer"
