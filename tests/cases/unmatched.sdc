# ==============================================================================
# unmatched.sdc        Bad constraints: objects that the design lacks
# ==============================================================================

create_clock -name clk -period 909 [get_ports clk]
# A port, a pin and a cell that do not exist, each under an exception.
set_input_delay 100 -clock clk [get_ports no_such_port*]
set_false_path -from [get_pins no_such_cell/A]
set_max_delay 500 -from [get_cells no_such_register*]
