// ============================================================================
// lir_ingress.sv       Descriptor input register
// ============================================================================

module lir_ingress
  import lir_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [DESC_IN_W-1:0] in_desc,

  output logic                 lookup,
  output key_t                 key,
  output logic [CTX_W-1:0]     ctx
);

  logic data_clk;
  key_t key_next;

  // Absent tags
  assign key_next.port  = in_desc[IN_PORT_LSB +: PORT_W];
  assign key_next.outer = in_desc[IN_OUTER_PRESENT] ? in_desc[IN_OUTER_LSB +: VID_W] : ABSENT_VID;
  assign key_next.inner = in_desc[IN_INNER_PRESENT] ? in_desc[IN_INNER_LSB +: VID_W] : ABSENT_VID;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup <= 1'b0;
    else
      lookup <= in_valid;
  end

  lir_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    key <= key_next;
    ctx <= in_desc[CTX_W-1:0];
  end

endmodule
