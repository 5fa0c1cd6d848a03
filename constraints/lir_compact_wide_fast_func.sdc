# ==============================================================================
# lir_compact_wide_fast_func.sdc  Functional mode constraints of the 1.3 GHz
#                      grade of the node-wide derivative, in ps and fF
# ==============================================================================

# The grade runs at 769 ps with the 1.1 GHz budgets as the same shares of
# the period, 45.1% and 40.2%. Drivers, loads and macro derates are the
# node-wide derivative's.
set clk_period    769
set input_budget  347
set output_budget 309

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk     -period $clk_period [get_ports clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode holds scan shift off, so every flop loads its D input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode releases the resets through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

source constraints/lir_compact_wide_common.sdc
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Core clock interfaces
# ------------------------------------------------------------------------------
set core_edge [at_mean_arrival clk]

set_input_delay  {*}$core_edge -max $input_budget [get_ports in_*]
set_input_delay  {*}$core_edge -min   0 [get_ports in_*]
set_output_delay {*}$core_edge -max $output_budget [get_ports out_*]
set_output_delay {*}$core_edge -min   0 [get_ports out_*]

# ------------------------------------------------------------------------------
# APB clock interfaces
# ------------------------------------------------------------------------------
set apb_edge [at_mean_arrival apb_clk]
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$apb_edge -max 2500 $apb_inputs
set_input_delay  {*}$apb_edge -min    0 $apb_inputs
set_output_delay {*}$apb_edge -max 2500 $apb_outputs
set_output_delay {*}$apb_edge -min    0 $apb_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# Chains 0 to 6 shift on clk and chain 7 on apb_clk. The scan ports carry no
# data in this mode, so a zero delay only names their clock.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_edge 0 $core_scan_in
set_output_delay {*}$core_edge 0 $core_scan_out
set_input_delay  {*}$apb_edge  0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge  0 [get_ports {scan_out[7]}]

# The chain ends have no budget in this mode. One core period bounds their
# wires to the pins, well inside what shift mode allows them.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports scan_in*]
# The last flop of each chain drives its scan_out under the same bound.
set_max_delay $clk_period -ignore_clock_latency -to [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# A zero input delay names each reset's clock for the checks. The bounds
# below then time the resets.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$apb_edge  0 [get_ports apb_rst_n]

# rst_n asserts asynchronously and is released through two clk flops, so one
# core period bounds its wire to the synchronizers' clear pins. With test_mode
# at 0 the bypass cell passes only the synchronized reset, so those pins are
# the only endpoints that rst_n reaches.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -async_pins]
# rst_n is asynchronous, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# apb_rst_n is released through two apb_clk flops and takes the same bound.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports apb_rst_n] -to [all_registers -async_pins]
# apb_rst_n is asynchronous, so it has no hold requirement.
set_false_path -hold -from [get_ports apb_rst_n]

# ------------------------------------------------------------------------------
# Crossings between clk and apb_clk
# ------------------------------------------------------------------------------
# The request enters clk through a two-flop synchronizer, and the address and
# write data it qualifies are held in apb_clk flops for the whole handshake.
# One core period bounds their skew against the synchronized request.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# The acknowledge enters apb_clk through a two-flop synchronizer, and the read
# data and error flag are held in clk flops until the request falls.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
