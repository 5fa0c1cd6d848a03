// ============================================================================
// lir.sv               Logical interface resolver, top level
// ============================================================================

module lir
  import lir_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  apb_clk,
  input  logic                  apb_rst_n,

  input  logic                  in_valid,
  input  logic [DESC_IN_W-1:0]  in_desc,
  output logic                  out_valid,
  output logic [DESC_OUT_W-1:0] out_desc,

  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  input  logic                  scan_en,
  input  logic                  test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]            scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Core reset and control
  // ==========================================================================

  logic                 core_rst_n;
  logic                 tok_pending;
  logic [2:0]           tok_op;
  logic [3:0]           tok_sel;
  logic [1:0]           tok_word;
  logic [INDEX_W-1:0]   tok_index;
  logic [NODE_BITS-1:0] wbus_data;
  logic                 exact_ready;
  logic                 tok_taken;
  logic                 tok_done;
  logic                 rd_valid;
  logic [CTX_W-1:0]     rd_data;

  lir_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  lir_control u_control (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tok_pending (tok_pending),
    .tok_op      (tok_op),
    .tok_sel     (tok_sel),
    .tok_word    (tok_word),
    .tok_index   (tok_index),
    .wbus_data   (wbus_data),
    .exact_ready (exact_ready),
    .tok_taken   (tok_taken),
    .tok_done    (tok_done),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data)
  );

  // ==========================================================================
  // IN and ROOT
  // ==========================================================================

  logic             in_lookup;
  key_t             in_key;
  logic [CTX_W-1:0] in_ctx;

  lir_ingress u_ingress (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .in_valid (in_valid),
    .in_desc  (in_desc),
    .lookup   (in_lookup),
    .key      (in_key),
    .ctx      (in_ctx)
  );

  walk_t walk [NODE_LEVELS + 1];

  lir_root u_root (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_lookup   (in_lookup),
    .in_key      (in_key),
    .in_ctx      (in_ctx),
    .tok_pending (tok_pending),
    .tok_op      (tok_op),
    .tok_sel     (tok_sel),
    .tok_word    (tok_word),
    .tok_index   (tok_index),
    .root_data   (wbus_data[NODE_W:0]),
    .exact_ready (exact_ready),
    .tok_taken   (tok_taken),
    .walk_out    (walk[0])
  );

  // ==========================================================================
  // Node levels
  // ==========================================================================

  logic     tap_lookup;
  logic     tap_token;
  key_t     tap_key;
  logic     tap_exact_en;
  command_t tap_command;

  // Only level 6's Ln.R register feeds the exact search
  /* verilator lint_off PINCONNECTEMPTY */
  lir_tree_level #(.LEVEL(0)) u_level0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wbus_data    (wbus_data),
    .walk_in      (walk[0]),
    .walk_out     (walk[1]),
    .tap_lookup   (),
    .tap_token    (),
    .tap_key      (),
    .tap_exact_en (),
    .tap_command  ()
  );

  lir_tree_level #(.LEVEL(1)) u_level1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wbus_data    (wbus_data),
    .walk_in      (walk[1]),
    .walk_out     (walk[2]),
    .tap_lookup   (),
    .tap_token    (),
    .tap_key      (),
    .tap_exact_en (),
    .tap_command  ()
  );

  lir_tree_level #(.LEVEL(2)) u_level2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wbus_data    (wbus_data),
    .walk_in      (walk[2]),
    .walk_out     (walk[3]),
    .tap_lookup   (),
    .tap_token    (),
    .tap_key      (),
    .tap_exact_en (),
    .tap_command  ()
  );

  lir_tree_level #(.LEVEL(3)) u_level3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wbus_data    (wbus_data),
    .walk_in      (walk[3]),
    .walk_out     (walk[4]),
    .tap_lookup   (),
    .tap_token    (),
    .tap_key      (),
    .tap_exact_en (),
    .tap_command  ()
  );

  lir_tree_level #(.LEVEL(4)) u_level4 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wbus_data    (wbus_data),
    .walk_in      (walk[4]),
    .walk_out     (walk[5]),
    .tap_lookup   (),
    .tap_token    (),
    .tap_key      (),
    .tap_exact_en (),
    .tap_command  ()
  );

  lir_tree_level #(.LEVEL(5)) u_level5 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wbus_data    (wbus_data),
    .walk_in      (walk[5]),
    .walk_out     (walk[6]),
    .tap_lookup   (),
    .tap_token    (),
    .tap_key      (),
    .tap_exact_en (),
    .tap_command  ()
  );

  lir_tree_level #(.LEVEL(6)) u_level6 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wbus_data    (wbus_data),
    .walk_in      (walk[6]),
    .walk_out     (walk[7]),
    .tap_lookup   (tap_lookup),
    .tap_token    (tap_token),
    .tap_key      (tap_key),
    .tap_exact_en (tap_exact_en),
    .tap_command  (tap_command)
  );

  lir_tree_level #(.LEVEL(7)) u_level7 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wbus_data    (wbus_data),
    .walk_in      (walk[7]),
    .walk_out     (walk[8]),
    .tap_lookup   (),
    .tap_token    (),
    .tap_key      (),
    .tap_exact_en (),
    .tap_command  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Exact search
  // ==========================================================================

  logic                 exact_hit;
  logic [SUBIF_W-1:0]   exact_subif;
  logic [WORD_BITS-1:0] exact_word;

  lir_exact u_exact (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .entry_data  (wbus_data[EXACT_ENTRY_W-1:0]),
    .in_lookup   (tap_lookup),
    .in_token    (tap_token),
    .in_key      (tap_key),
    .in_exact_en (tap_exact_en),
    .in_command  (tap_command),
    .exact_hit   (exact_hit),
    .exact_subif (exact_subif),
    .exact_word  (exact_word)
  );

  // ==========================================================================
  // MERGE, REC.A and OUT
  // ==========================================================================

  logic                     merge_lookup;
  logic                     merge_token;
  logic                     merge_read;
  logic                     record_ce;
  logic                     record_we;
  logic [RECORD_ADDR_W-1:0] record_addr;
  logic [1:0]               merge_kind;
  logic [SUBIF_W-1:0]       merge_subif;
  logic [CTX_W-1:0]         merge_ctx;

  lir_merge u_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .default_data (wbus_data[DEFAULT_VALID_BIT:0]),
    .in_lookup    (walk[8].lookup),
    .in_token     (walk[8].token),
    .in_port      (walk[8].slot.key.port),
    .in_command   (walk[8].slot.command),
    .in_ctx       (walk[8].slot.ctx),
    .in_range     (walk[8].best),
    .exact_hit    (exact_hit),
    .exact_subif  (exact_subif),
    .exact_word   (exact_word),
    .out_lookup   (merge_lookup),
    .out_token    (merge_token),
    .out_read     (merge_read),
    .record_ce    (record_ce),
    .record_we    (record_we),
    .record_addr  (record_addr),
    .out_kind     (merge_kind),
    .out_subif    (merge_subif),
    .out_ctx      (merge_ctx)
  );

  lir_record u_record (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .record_data (wbus_data[RECORD_BITS-1:0]),
    .in_lookup   (merge_lookup),
    .in_token    (merge_token),
    .in_read     (merge_read),
    .record_ce   (record_ce),
    .record_we   (record_we),
    .record_addr (record_addr),
    .in_kind     (merge_kind),
    .in_subif    (merge_subif),
    .in_ctx      (merge_ctx),
    .out_valid   (out_valid),
    .out_desc    (out_desc),
    .tok_done    (tok_done),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data)
  );

endmodule
