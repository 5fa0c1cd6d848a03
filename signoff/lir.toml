# ==============================================================================
# lir.toml             Sign-off configuration of the closed block
# ==============================================================================

include = "signoff/lir.limits.toml"
design  = "design.json"

[files]
synth = "build/lir/synth/lir_synth.v"
def   = "build/lir/lir_place.def"
gds   = "build/lir/final/lir.gds"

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
