# ==============================================================================
# lir_eco_sweep.toml   Sign-off configuration of the 1.1 GHz sweep change
# ==============================================================================

include = "signoff/lir.limits.toml"
design  = "designs/lir_eco_sweep.json"

# A run on a saved copy of a layout gives -D build=FOLDER.
[vars]
build    = "build/eco_sweep"
released = "build/released/eco_sweep"

[files]
synth = "$build/synth/lir_synth.v"
def   = "$build/final/lir.def"
gds   = "$build/final/lir.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------
# The sweep change stands as released on the late change's layout (make
# rebuilds it in build/released/eco_sweep to its recorded hash), and the
# reset mends are a second ECO on that routed layout, as on lir_eco. Their
# six flops join existing leaves of the apb_clk and clk trees. The old flag
# synchronizer, the flag's test bypass and its buffer, a hold buffer of
# release 1.0, four gates of the register file and the result register's
# gate enable that the new cones replace are removed, and two gates are
# resized.
[frozen]
start  = "$released/final/lir.def"
keep   = ["outline", "pins", "pin_order", "placement", "clock_tree"]
except = ["u_control.core_seen*", "u_control.u_bridge.refuse_owed*", "u_control.u_bridge.core_was_down*",
          "u_control.u_seen_sync.*", "u_control.u_core_flag_sync.*", "hold9379",
          "u_control.u_core_flag.rebuffer4246", "u_control.u_core_flag.u_bypass",
          "u_control.u_regfile._0423_", "u_control.u_regfile._0425_", "u_control.u_regfile._0714_",
          "u_control.u_regfile._0715_", "u_control.u_regfile._0721_", "u_control.u_regfile._0722_",
          "u_record.u_out_gate._02_", "u_record.out_clear*"]
reason = "the mends' flops join existing clock leaves, and the gates that their new cones replace are removed"

# Goals of the mend, written after one trial of the flag's mend alone, as
# for lir_eco, and kept for both mends. That netlist update mapped the mend
# to 24 cells, and each of the 14 registers, macros and ports that the
# change reached is allowed one repair or hold cell, so the figure is
# 24 + 14. That route stage started with 55 nets without wires, so the
# figure is 55 x 1.79, rounded up. The block's
# worst setup and hold slack may not fall below those of the late change in
# its release run r21, as for the sweep change.
[[goal]]
figure = "cells_added"
max    = 38

[[goal]]
figure = "nets_rerouted"
max    = 99

[[goal]]
figure = "setup_slack_ns"
min    = 0.12654

[[goal]]
figure = "hold_slack_ns"
min    = 0.003829

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lir_func.sdc"]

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
scheme = "synchroniser"
from   = ["u_control.core_seen"]
reason = "the bridge's view of the core-in-reset flag crosses to clk through lir_sync, and the core arms only after it has read it low and then high"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["apb_rst_n"]
to     = ["u_control.u_apb_reset.meta", "u_control.u_apb_reset.held"]
reason = "the APB reset is released through its apb_clk synchronizer"
