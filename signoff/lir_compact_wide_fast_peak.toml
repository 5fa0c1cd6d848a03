# ==============================================================================
# lir_compact_wide_fast_peak.toml  Power and drop of the 1.3 GHz grade of the
#                      node-wide derivative at peak
# ==============================================================================

include = ["signoff/lir_compact_wide_fast.limits.toml", "signoff/lir_compact_wide_fast_setup.toml"]

# ------------------------------------------------------------------------------
# Peak window
# ------------------------------------------------------------------------------
# The last phase of workload_option streams keys of port 0 at nine slots in
# ten over full trees, so every key reads all eight node levels, the four
# exact ways and the record, and each of the 13 macros is enabled on nine
# edges in ten. The workload run is left as it is.
#
# Edges of clk are counted from the start of the run: edge 1 at 386 ps, then
# one every 769 ps. A trace of the 13 macros' ce and gated clocks at every
# edge of the bench on this RTL at 769 ps (make wide-fast-peak-window) gives
# the phase's first key at edge 189,747 and its last at edge 199,745, and
# every ce high on nine edges of each ten from edge 189,709 to 199,748; the
# APB operations of the earlier phases take more core edges at 769 ps, so
# the phase starts later than at 909 ps. The window holds edges 190,248 to
# 199,247, 900 whole frames with about 500 edges to spare on each side, from
# 146,300 ns (edge 190,248 falls at 146,300.329 ns) to
# 146,300 + 900 x 7.69 = 153,221 ns. Every macro is enabled on 8,100 of its
# 9,000 edges.
#
# The times hold only for this case file and period. A change to any
# earlier phase of workload_option moves the peak phase, and the window
# must be derived again.
[power]
workload = "test=workload_option,cases=cases"
from_ns  = 146300
to_ns    = 153221

# A node macro reads the bits of two 256x128 halves, which the specification
# puts at 2.5 mW each reading every cycle at 1.1 GHz, 2.955 mW each at
# 1.3 GHz, so it must carry at least 5.91 mW here. Its Liberty gives every
# edge of its clock 1.345 pJ and 128.9 uW of leakage whatever its width, so
# over the window it draws
#   8,100 edges x 2 x 1.345 pJ / 6,921 ns + 0.1289 mW = 3.277 mW,
# and 2.64 mW more makes 5.917 mW. Signal pin energy is left out of that
# sum, which errs high. The exact and record macros' Liberty power at peak,
# 3.28 mW each, already exceeds the 1.77 and 2.36 mW that the
# specification's figures give them at 1.3 GHz.
macro_mw.fakeram7_256x256 = 2.64
