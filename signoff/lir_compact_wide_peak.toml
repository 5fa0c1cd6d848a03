# ==============================================================================
# lir_compact_wide_peak.toml  Power and drop of the node-wide derivative at peak
# ==============================================================================

include = ["signoff/lir_compact.limits.toml", "signoff/lir_compact_wide_setup.toml"]

# ------------------------------------------------------------------------------
# Peak window
# ------------------------------------------------------------------------------
# The last phase of workload_option streams keys of port 0 at nine slots in
# ten over full trees, so every key reads all eight node levels, the four
# exact ways and the record, and each of the 13 macros is enabled on nine
# edges in ten. The workload run is left as it is, so that its power stays a
# line-rate figure.
#
# Edges of clk are counted from the start of the run: edge 1 at 456 ps, then
# one every 909 ps. A trace of the 13 macros' ce and gated clocks at every
# edge of the bench on this derivative's RTL gives the phase's first key at
# edge 161,833 and its last at edge 171,841, and every ce high on nine edges
# of each ten from edge 161,805 to 171,844, edge for edge as on the power
# change's RTL. Each node macro's ce equals that of both 256x128 halves it
# replaces. The window holds edges 162,334 to 171,333, 900 whole frames with
# about 500 edges to spare on each side, from 147,561 ns (edge 162,334 falls
# at 147,561.153 ns) to 147,561 + 900 x 9.09 = 155,742 ns. Every macro is
# enabled on 8,100 of its 9,000 edges.
#
# The times hold only for this case file. A change to any earlier phase of
# workload_option moves the peak phase, and the window must be derived again.
[power]
workload = "test=workload_option,cases=cases"
from_ns  = 147561
to_ns    = 155742

# A node macro reads the bits of two 256x128 halves, which the specification
# puts at 2.5 mW each reading every cycle, so it must carry at least 5.0 mW
# here. Its Liberty gives every edge of its clock 1.345 pJ and 128.9 uW of
# leakage whatever its width, so over the window it draws
#   8,100 edges x 2 x 1.345 pJ / 8,181 ns + 0.1289 mW = 2.792 mW,
# and 2.21 mW more makes 5.002 mW. Signal pin energy is left out of that
# sum, which errs high. The exact and record macros' Liberty power at peak
# already exceeds the 1.5 and 2.0 mW that the specification gives them.
macro_mw.fakeram7_256x256 = 2.21
