// ============================================================================
// lir_control.sv       Control unit: APB bridge, registers, updates
// ============================================================================

module lir_control
  import lir_pkg::*;
(
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               rst_n,
  input  logic               apb_clk,
  input  logic               apb_rst_n,
  input  logic               test_mode,
  input  logic               scan_en,

  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [11:0]        apb_paddr,
  input  logic [31:0]        apb_pwdata,
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,

  output logic               tok_pending,
  output logic [2:0]         tok_op,
  output logic [3:0]         tok_sel,
  output logic [1:0]         tok_word,
  output logic [INDEX_W-1:0] tok_index,
  output logic [255:0]       wbus_data,
  output logic               exact_ready,
  input  logic               tok_taken,
  input  logic               tok_done,
  input  logic               rd_valid,
  input  logic [63:0]        rd_data
);

  // ==========================================================================
  // Resets on apb_clk
  // ==========================================================================

  logic apb_rst_n_sync;
  logic core_up;
  logic core_down;

  lir_reset_sync u_apb_reset (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n_sync)
  );

  // The core-in-reset flag falls with rst_n at any moment and rises at the
  // second apb_clk edge after rst_n rises, so no pulse is missed. Its
  // synchronizer is not bypassed in test mode, because the flag drives no
  // reset net, and a pulse between two apb_clk edges must still be seen.
  lir_reset_sync u_core_flag (
    .clk        (apb_clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (core_up)
  );

  // The bridge reads the flag through one flop, so that its flops never
  // disagree at an edge near the fall. The flop has a whole apb_clk period
  // to settle.
  logic core_seen;

  always_ff @(posedge apb_clk) begin
    core_seen <= core_up;
  end

  assign core_down = !core_seen;

  // Until the bridge has seen the flag it can raise a request that it will
  // abort, so the core arms only on the bridge's own view of the flag.
  logic core_seen_sync;

  lir_sync u_seen_sync (
    .clk (clk),
    .d   (core_seen),
    .q   (core_seen_sync)
  );

  // ==========================================================================
  // APB side
  // ==========================================================================

  logic        request;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        request_write;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  lir_apb_bridge u_bridge (
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n_sync),
    .core_down      (core_down),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_write  (request_write),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic               command_start;
  logic [2:0]         command_op;
  logic [3:0]         command_sel;
  logic [1:0]         command_word;
  logic [INDEX_W-1:0] command_index;
  logic               command_busy;
  logic [63:0]        read_result;

  lir_regfile u_regfile (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .core_seen      (core_seen_sync),
    .request        (request),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_write  (request_write),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .command_start  (command_start),
    .command_op     (command_op),
    .command_sel    (command_sel),
    .command_word   (command_word),
    .command_index  (command_index),
    .command_busy   (command_busy),
    .command_taken  (tok_taken),
    .exact_ready    (exact_ready),
    .read_result    (read_result),
    .wbus_data      (wbus_data)
  );

  lir_update u_update (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .command_start  (command_start),
    .command_op     (command_op),
    .command_sel    (command_sel),
    .command_word   (command_word),
    .command_index  (command_index),
    .command_busy   (command_busy),
    .read_result    (read_result),
    .tok_pending    (tok_pending),
    .tok_op         (tok_op),
    .tok_sel        (tok_sel),
    .tok_word       (tok_word),
    .tok_index      (tok_index),
    .exact_ready    (exact_ready),
    .tok_taken      (tok_taken),
    .tok_done       (tok_done),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data)
  );

endmodule
