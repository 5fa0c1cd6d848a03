# ==============================================================================
# lir_compact_wide_fast_shift.sdc  Scan shift mode constraints of the 1.3 GHz
#                      grade of the node-wide derivative, in ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift mode selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode takes the resets straight from their pins, past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

source constraints/lir_compact_wide_common.sdc
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Ports, 40% of the shift period outside the block
# ------------------------------------------------------------------------------
set core_edge [at_mean_arrival clk]
set core_inputs  [get_ports {in_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_edge -max 4000 $core_inputs
set_input_delay  {*}$core_edge -min    0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min    0 $core_outputs

set apb_edge [at_mean_arrival apb_clk]
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]

set_input_delay  {*}$apb_edge -max 4000 $apb_inputs
set_input_delay  {*}$apb_edge -min    0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min    0 $apb_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# A zero input delay names each reset's clock for the checks. The bounds
# below then time the resets.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$apb_edge  0 [get_ports apb_rst_n]

# With test_mode high, rst_n drives the core reset net directly and the tester
# changes it like any input, so 60% of the period is left for its tree.
set_max_delay 6000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# apb_rst_n bypasses its synchronizer in the same way.
set_max_delay 6000 -ignore_clock_latency -from [get_ports apb_rst_n]
# apb_rst_n has no hold requirement, for the reason above.
set_false_path -hold -from [get_ports apb_rst_n]

# ------------------------------------------------------------------------------
# Crossings between clk and apb_clk
# ------------------------------------------------------------------------------
# No chain mixes the clocks, and the functional crossings keep the bound that
# they have in functional mode.
set_max_delay 769 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# The reverse crossing is bounded in the same way.
set_max_delay 769 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
