# ==============================================================================
# lir_compact_lp_peak.toml  Power and drop of the power change at peak
# ==============================================================================

include = ["signoff/lir_compact.limits.toml", "signoff/lir_compact_lp_setup.toml"]

# ------------------------------------------------------------------------------
# Peak window
# ------------------------------------------------------------------------------
# The last phase of workload_option streams keys of port 0 at nine slots in
# ten over full trees, so every key reads all eight node levels, the four
# exact ways and the record, and each of the 21 macros is enabled on nine
# edges in ten. The workload run is left as it is, so that its power stays a
# line-rate figure.
#
# Edges of clk are counted from the start of the run: edge 1 at 456 ps, then
# one every 909 ps. A trace of the 21 macros' ce at every edge of the RTL
# bench gives the phase's first key at edge 161,833 and its last at edge
# 171,841, and every ce high on nine edges of each ten from edge 161,805 to
# 171,844. The window holds edges 162,334 to 171,333, 900 whole frames of
# ten with about 500 edges to spare on each side, from 147,561 ns (edge
# 162,334 falls at 147,561.153 ns) to 147,561 + 900 x 9.09 = 155,742 ns.
#
# The times hold only for this case file. A change to any earlier phase of
# workload_option moves the peak phase, and the window must be derived again.
[power]
workload = "test=workload_option,cases=cases"
from_ns  = 147561
to_ns    = 155742
