# ==============================================================================
# lir_compact_lp_setup.toml  Design and files of the power change
# ==============================================================================

# Included by lir_compact_lp.toml with its locked limits and by
# lir_compact_lp_peak.toml with the derivative's.
design  = "designs/lir_compact_lp.json"

# A run on a saved copy of a layout gives -D build=FOLDER.
[vars]
build   = "build/compact_lp"
compact = "build/compact_mend"

[files]
synth = "$build/synth/lir_synth.v"
def   = "$build/final/lir.def"
gds   = "$build/final/lir.gds"

# ------------------------------------------------------------------------------
# Ports of the compact derivative
# ------------------------------------------------------------------------------
# The power change is a new layout in the derivative's outline, so its die,
# core, pin shapes and pin order are held to those of lir_compact, whose
# database is the ECO of the mends on its released layout.
[frozen]
start  = "$compact/final/lir.def"
keep   = ["outline", "pins", "pin_order"]
reason = "the power change takes lir_compact's die and core with its ports in the same places and order, so chip integration sees the same slot"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------
# The derivative's cell area goal carries over.
[[goal]]
figure = "cell_area_um2"
max    = 4428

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
