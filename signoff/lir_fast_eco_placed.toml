# ==============================================================================
# lir_fast_eco_placed.toml  Fallback of the sweep change, cells fixed in place
# ==============================================================================

# The sweep change is taken in metal (signoff/lir_fast_eco.toml). Had that
# failed, it would be taken as an ECO that adds cells while every existing
# cell stays where it is, as the late change was. This configuration was
# written after the metal-only change's first sign-off run, which passed,
# and no layout has been built for it.
include = "signoff/lir_fast.limits.toml"
design  = "designs/lir_fast_eco.json"

[vars]
build = "build/fast_eco_placed"
start = "build/fast"

[files]
synth = "$build/synth/lir_synth.v"
def   = "$build/final/lir.def"
gds   = "$build/final/lir.gds"

[frozen]
start  = "$start/final/lir.def"
keep   = ["outline", "pins", "pin_order", "clock_tree", "placement"]
reason = "the change adds cells beside ROOT and the update engine while every existing cell, the clock tree and the pins stay"

# Goals from the same patch: the 42 cells that the metal-only change takes
# from spare groups are added as new cells, with up to 18 more for repair;
# the router moves neighbours aside, about one rerouted net in four on the
# late change's first trial, so the 69 nets of the patch allow four times
# as many.
[[goal]]
figure = "cells_added"
max    = 60

[[goal]]
figure = "nets_rerouted"
max    = 280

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
