# ==============================================================================
# lir_compact_wide_fast_setup.toml  Design and files of the 1.3 GHz grade of
#                      the node-wide derivative
# ==============================================================================

# Included by lir_compact_wide_fast.toml and lir_compact_wide_fast_peak.toml,
# each with the grade's locked limits.
design  = "designs/lir_compact_wide_fast.json"

# A run on a saved copy of a layout gives -D build=FOLDER.
[vars]
build    = "build/compact_wide_fast_mend"
released = "build/released/compact_wide_fast"

[files]
synth = "$build/synth/lir_synth.v"
def   = "$build/final/lir.def"
gds   = "$build/final/lir.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------
# The grade stands as released (make rebuilds it in
# build/released/compact_wide_fast to its recorded hash, with the die, pins
# and pin order of lir_compact_wide), and the reset mends are one ECO on
# that routed layout, with the late change's stages. Their six flops join
# existing leaves of the apb_clk and clk trees, eight of their gates are
# spare gates of the control unit's group, and the old flag synchronizer,
# the flag's test bypass, two gates of the bridge, two gates of the register
# file and the result register's gate enable that the new cones replace are
# removed.
[frozen]
start  = "$released/final/lir.def"
keep   = ["outline", "pins", "pin_order", "placement", "clock_tree"]
except = ["u_control.core_seen*", "u_control.u_bridge.refuse_owed*", "u_control.u_bridge.core_was_down*",
          "u_control.u_seen_sync.*", "u_control.u_core_flag_sync.*", "u_control.u_bridge._070_",
          "u_control.u_bridge._112_", "u_control.u_core_flag.u_bypass", "u_control.u_regfile._0716_",
          "u_control.u_regfile._0728_", "u_record.u_out_gate._02_", "u_record.out_clear*"]
reason = "the mends' flops join existing clock leaves, and the gates that their new cones replace are removed"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------
# The node-wide derivative's cell area (4,411.8 um2, run wide_r03) plus the
# 3.9% that the 1.3 GHz grade of the 1.1 GHz block grew over it, written
# here before the first sign-off run.
[[goal]]
figure = "cell_area_um2"
max    = 4584

# Goals of the mends, written by the rule of lir_eco after one trial of
# both mends' stages, because the goal of the flag's mend alone (85 nets
# rerouted) failed with both at 107. The netlist update maps the mends to
# 25 cells, and each of the 16 registers, macros and ports that they reach
# is allowed one repair or hold cell, so the figure is 25 + 16. The route
# stage starts with 70 nets without wires, so the figure is 70 x 1.79,
# rounded up.
[[goal]]
figure = "cells_added"
max    = 41

[[goal]]
figure = "nets_rerouted"
max    = 126

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lir_compact_wide_fast_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lir_compact_wide_fast_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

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
scheme = "synchroniser"
from   = ["u_control.core_seen"]
reason = "the bridge's view of the core-in-reset flag crosses to clk through lir_sync, and the core arms only after it has read it low and then high"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["apb_rst_n"]
to     = ["u_control.u_apb_reset.meta", "u_control.u_apb_reset.held"]
reason = "the APB reset is released through its apb_clk synchronizer"
