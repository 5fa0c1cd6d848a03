// ============================================================================
// lir_root.sv          Root table and token insertion
// ============================================================================

module lir_root
  import lir_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               in_lookup,
  input  key_t               in_key,
  input  logic [CTX_W-1:0]   in_ctx,

  input  logic               tok_pending,
  input  logic [2:0]         tok_op,
  input  logic [3:0]         tok_sel,
  input  logic [1:0]         tok_word,
  input  logic [INDEX_W-1:0] tok_index,
  input  logic [NODE_W:0]    root_data,
  input  logic               exact_ready,
  output logic               tok_taken,

  output walk_t              walk_out
);

  // ==========================================================================
  // Token insertion
  // ==========================================================================

  // The control unit drops or replaces tok_pending only at the edge where it
  // sees tok_taken, so no token is taken in the cycle after a take.
  logic     take;
  command_t command;

  assign take          = tok_pending & ~tok_taken & ~in_lookup;
  assign command.op    = tok_op;
  assign command.sel   = tok_sel;
  assign command.word  = tok_word;
  assign command.index = tok_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tok_taken <= 1'b0;
    else
      tok_taken <= take;
  end

  // ==========================================================================
  // Root table
  // ==========================================================================

  logic [PORTS-1:0]  root_valid;
  logic [NODE_W-1:0] root_node [PORTS];
  logic              root_write;
  logic [PORTS-1:0]  entry_write;
  logic [PORTS-1:0]  entry_clk;

  assign root_write = take & (tok_op == OP_ROOT_COMMIT);

  always_ff @(posedge clk) begin
    if (!rst_n)
      root_valid <= '0;
    else if (root_write)
      root_valid[tok_index[PORT_W-1:0]] <= root_data[ROOT_VALID_BIT];
  end

  // During a core reset every entry loads zero through its clock gate, so a
  // read command returns zero for a port that was not written since.
  logic [NODE_W-1:0] node_data;

  assign node_data = {NODE_W{rst_n}} & root_data[NODE_W-1:0];

  for (genvar entry = 0; entry < PORTS; entry++) begin : g_entry
    assign entry_write[entry] = root_write & (tok_index[PORT_W-1:0] == PORT_W'(entry));

    lir_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[entry] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clk[entry])
    );

    logic [NODE_W-1:0] stored;

    always_ff @(posedge entry_clk[entry]) begin
      stored <= node_data;
    end

    assign root_node[entry] = stored;
  end

  // Lookups read their own port, tokens the port in their index
  logic [PORT_W-1:0] entry_select;
  logic              entry_valid;
  logic [NODE_W-1:0] entry_node;

  assign entry_select = in_lookup ? in_key.port : tok_index[PORT_W-1:0];
  assign entry_valid  = root_valid[entry_select];
  assign entry_node   = root_node[entry_select];

  // ==========================================================================
  // ROOT register
  // ==========================================================================

  logic              lookup_q;
  logic              token_q;
  logic              node_ce_q;
  logic              node_we_q;
  logic [NODE_W-1:0] node_q;
  slot_t             slot_q;
  slot_t             slot_next;
  logic              data_clk;

  // A token carries its table index in the port field, so that MERGE selects
  // the default entry by port alone.
  always_comb begin
    slot_next.key      = in_key;
    slot_next.key.port = entry_select;
    slot_next.exact_en = exact_ready;
    slot_next.command  = command;
    slot_next.ctx      = in_lookup ? in_ctx : CTX_W'({entry_valid, entry_node});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_q  <= 1'b0;
      token_q   <= 1'b0;
      node_ce_q <= 1'b0;
      node_we_q <= 1'b0;
    end
    else begin
      lookup_q  <= in_lookup;
      token_q   <= take;
      node_ce_q <= (in_lookup & entry_valid & (|entry_node)) | (take & node_access(tok_op, tok_sel, 0));
      node_we_q <= take & node_write(tok_op, tok_sel, 0);
    end
  end

  lir_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_lookup | take),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    slot_q <= slot_next;
    node_q <= in_lookup ? entry_node : tok_index[NODE_W-1:0];
  end

  // The walk starts with no range found
  always_comb begin
    walk_out.lookup  = lookup_q;
    walk_out.token   = token_q;
    walk_out.node_ce = node_ce_q;
    walk_out.node_we = node_we_q;
    walk_out.node    = node_q;
    walk_out.best    = '0;
    walk_out.slot    = slot_q;
  end

endmodule
