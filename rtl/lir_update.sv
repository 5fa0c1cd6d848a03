// ============================================================================
// lir_update.sv        Update token issue and exact-table sweep
// ============================================================================

module lir_update
  import lir_pkg::*;
(
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               scan_en,

  input  logic               command_start,
  input  logic [2:0]         command_op,
  input  logic [3:0]         command_sel,
  input  logic [1:0]         command_word,
  input  logic [INDEX_W-1:0] command_index,
  output logic               command_busy,
  output logic [63:0]        read_result,

  output logic               tok_pending,
  output logic [2:0]         tok_op,
  output logic [3:0]         tok_sel,
  output logic [1:0]         tok_word,
  output logic [INDEX_W-1:0] tok_index,
  output logic               exact_ready,
  input  logic               tok_taken,
  input  logic               tok_done,
  input  logic               rd_valid,
  input  logic [63:0]        rd_data
);

  // ==========================================================================
  // Token issue
  // ==========================================================================

  logic sweep_last;

  assign sweep_last = (tok_index[7:0] == 8'hFF);

  // After every core reset the exact table is swept with 256 clear tokens
  // (index 0 to 255) before any command is taken, because the macros come up
  // holding anything. A token stays pending until tok_taken is seen.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tok_pending <= 1'b0;
      tok_op      <= OP_EXACT_CLEAR;
      tok_sel     <= '0;
      tok_word    <= '0;
      tok_index   <= '0;
      exact_ready <= 1'b0;
    end else if (tok_pending) begin
      if (tok_taken && !exact_ready && !sweep_last) begin
        tok_index <= tok_index + 1'b1;
      end else if (tok_taken) begin
        tok_pending <= 1'b0;
        exact_ready <= 1'b1;
      end
    end else if (!exact_ready) begin
      tok_pending <= 1'b1;
    end else if (command_start) begin
      tok_pending <= 1'b1;
      tok_op      <= command_op;
      tok_sel     <= command_sel;
      tok_word    <= command_word;
      tok_index   <= command_index;
    end
  end

  // ==========================================================================
  // Tokens in flight
  // ==========================================================================

  // The count covers the tail of the sweep as well, so a command is busy
  // until its own token, the last one issued, has left at OUT.
  logic [4:0] in_pipeline;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      in_pipeline <= '0;
    else if (tok_pending && tok_taken && !tok_done)
      in_pipeline <= in_pipeline + 1'b1;
    else if (tok_done && !(tok_pending && tok_taken))
      in_pipeline <= in_pipeline - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      command_busy <= 1'b0;
    else if (command_start)
      command_busy <= 1'b1;
    else if (tok_done && (in_pipeline == 5'd1) && !tok_pending)
      command_busy <= 1'b0;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic read_clk;

  lir_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_valid || !core_rst_n),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!core_rst_n)
      read_result <= '0;
    else
      read_result <= rd_data;
  end

endmodule
