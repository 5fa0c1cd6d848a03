# ==============================================================================
# xcheck_test_mode.sed Reset check with test_mode held high
# ==============================================================================
s/^\(\s*\.test_mode\s*\)(1'b0)/\1(1'b1)/

# The bypass passes rst_n straight to the core, which then samples in_valid
# at the first clk edge after the rise, so in_valid is 0 from the rise on.
/^  int results;$/a\
\
  always @(posedge rst_n)\
    in_valid = 1'b0;

# The core-in-reset flag keeps its synchronizer in test mode, so a transfer
# sampled at the first three apb_clk edges after rst_n rises may be refused
# (Bergerac-LIR Interface, section 7). The first access waits for the fourth.
/^    wait (apb_rst_n === 1'b1);$/a\
    wait (rst_n === 1'b1);\
    repeat (4) @(posedge apb_clk);
