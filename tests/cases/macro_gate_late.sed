# ==============================================================================
# macro_gate_late.sed  Macro clock gate enabled one cycle late
# ==============================================================================
s/^\(\s*\.enable\s*\)(ce)/\1(ce_late)/
s/^\(\s*\)logic macro_clk;/\1logic macro_clk;\n\1logic ce_late;\n\n\1always_ff @(posedge clk) ce_late <= ce;/
