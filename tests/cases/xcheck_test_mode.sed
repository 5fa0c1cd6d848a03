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
