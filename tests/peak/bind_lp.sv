// ============================================================================
// bind_lp.sv           Trace of the power change's 21 macros
// ============================================================================

// The trace prints both vectors with level 0's upper half first and the
// record macro last, the order of names_lp.txt.
bind lir_tb lir_ce_trace #(.MACROS(21)) u_ce_trace (
  .clk (clk), .in_valid (in_valid), .in_desc (in_desc),
  .ce ({dut.u_level0.u_sram_hi.ce, dut.u_level0.u_sram_lo.ce, dut.u_level1.u_sram_hi.ce, dut.u_level1.u_sram_lo.ce, dut.u_level2.u_sram_hi.ce, dut.u_level2.u_sram_lo.ce, dut.u_level3.u_sram_hi.ce, dut.u_level3.u_sram_lo.ce, dut.u_level4.u_sram_hi.ce, dut.u_level4.u_sram_lo.ce, dut.u_level5.u_sram_hi.ce, dut.u_level5.u_sram_lo.ce, dut.u_level6.u_sram_hi.ce, dut.u_level6.u_sram_lo.ce, dut.u_level7.u_sram_hi.ce, dut.u_level7.u_sram_lo.ce, dut.u_exact.u_way0.ce, dut.u_exact.u_way1.ce, dut.u_exact.u_way2.ce, dut.u_exact.u_way3.ce, dut.u_record.u_sram.ce}),
  .gclk ({dut.u_record.u_sram.macro_clk, dut.u_exact.u_way3.macro_clk, dut.u_exact.u_way2.macro_clk, dut.u_exact.u_way1.macro_clk, dut.u_exact.u_way0.macro_clk, dut.u_level7.u_sram_lo.macro_clk, dut.u_level7.u_sram_hi.macro_clk, dut.u_level6.u_sram_lo.macro_clk, dut.u_level6.u_sram_hi.macro_clk, dut.u_level5.u_sram_lo.macro_clk, dut.u_level5.u_sram_hi.macro_clk, dut.u_level4.u_sram_lo.macro_clk, dut.u_level4.u_sram_hi.macro_clk, dut.u_level3.u_sram_lo.macro_clk, dut.u_level3.u_sram_hi.macro_clk, dut.u_level2.u_sram_lo.macro_clk, dut.u_level2.u_sram_hi.macro_clk, dut.u_level1.u_sram_lo.macro_clk, dut.u_level1.u_sram_hi.macro_clk, dut.u_level0.u_sram_lo.macro_clk, dut.u_level0.u_sram_hi.macro_clk})
);
