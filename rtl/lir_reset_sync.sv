// ============================================================================
// lir_reset_sync.sv    Reset synchronizer, asynchronous assert
// ============================================================================

module lir_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Test bypass
  logic functional;

  assign functional = !test_mode;

  // The select is a kit AND-OR cell, instantiated so that synthesis cannot add
  // the consensus term (rst_n | held), which case analysis on test_mode does not
  // block. In test mode the pin drives the reset net, so the tester controls it.
  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (functional),
    .B2 (held),
    .Y  (rst_n_sync)
  );

endmodule
