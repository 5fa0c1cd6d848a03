// ============================================================================
// lir_tree_level.sv    One interval-tree node level
// ============================================================================

module lir_tree_level
  import lir_pkg::*;
#(
  parameter int LEVEL = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [NODE_BITS-1:0] wbus_data,

  // Levels 0 and 4 start a tree and do not read the best range coming in
  /* verilator lint_off UNUSEDSIGNAL */
  input  walk_t                walk_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output walk_t                walk_out,

  // Ln.R register, for the exact search
  output logic                 tap_lookup,
  output logic                 tap_token,
  output key_t                 tap_key,
  output logic                 tap_exact_en,
  output command_t             tap_command
);

  localparam bit OUTER_TREE = LEVEL < NODE_LEVELS / 2;
  localparam bit TREE_START = LEVEL % (NODE_LEVELS / 2) == 0;
  localparam bit TREE_END   = LEVEL % (NODE_LEVELS / 2) == NODE_LEVELS / 2 - 1;
  localparam bit NEXT_LEVEL = LEVEL < NODE_LEVELS - 1;

  localparam logic [3:0] NEXT_SEL = 4'(LEVEL + 1);

  // ==========================================================================
  // Ln.A  node address to the macro pair
  // ==========================================================================

  logic [NODE_BITS-1:0] node_word;

  lir_sram_256x128 u_sram_hi (
    .clk   (clk),
    .ce    (walk_in.node_ce),
    .we    (walk_in.node_we),
    .addr  (walk_in.node),
    .wdata (wbus_data[NODE_BITS-1:HALF_BITS]),
    .rdata (node_word[NODE_BITS-1:HALF_BITS])
  );

  lir_sram_256x128 u_sram_lo (
    .clk   (clk),
    .ce    (walk_in.node_ce),
    .we    (walk_in.node_we),
    .addr  (walk_in.node),
    .wdata (wbus_data[HALF_BITS-1:0]),
    .rdata (node_word[HALF_BITS-1:0])
  );

  logic  a_lookup;
  logic  a_token;
  logic  a_node_read;
  logic  a_token_read;
  slot_t a_slot;
  logic  a_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_lookup     <= 1'b0;
      a_token      <= 1'b0;
      a_node_read  <= 1'b0;
      a_token_read <= 1'b0;
    end
    else begin
      a_lookup     <= walk_in.lookup;
      a_token      <= walk_in.token;
      a_node_read  <= walk_in.lookup & walk_in.node_ce;
      a_token_read <= walk_in.token & walk_in.node_ce & ~walk_in.node_we;
    end
  end

  lir_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (walk_in.lookup | walk_in.token),
    .test_enable (scan_en),
    .gclk        (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_slot <= walk_in.slot;
  end

  // ==========================================================================
  // Ln.R  split compare and bound compares on the read word
  // ==========================================================================

  logic [VID_W-1:0]           key;
  range_t                     node_range [RANGES_PER_NODE];
  logic [RANGES_PER_NODE-1:0] bound_hit;
  slot_t                      read_slot;

  assign key = OUTER_TREE ? a_slot.key.outer : a_slot.key.inner;

  for (genvar r = 0; r < RANGES_PER_NODE; r++) begin : g_bound
    assign node_range[r] = node_word[NODE_RANGE_TOP - RANGE_W * r -: RANGE_W];
    assign bound_hit[r]  = (node_range[r].low <= key) & (key <= node_range[r].high);
  end

  // A node-read token takes its 64-bit word into the context field
  always_comb begin
    read_slot     = a_slot;
    read_slot.ctx = a_token_read ? node_word[a_slot.command.word * WORD_BITS +: WORD_BITS] : a_slot.ctx;
  end

  logic                       r_lookup;
  logic                       r_token;
  logic                       r_node_read;
  slot_t                      r_slot;
  logic [RANGES_PER_NODE-1:0] r_hit;
  logic [PRIO_W-1:0]          r_prio   [RANGES_PER_NODE];
  logic [SUBIF_W-1:0]         r_result [RANGES_PER_NODE];
  logic                       r_clk;
  logic                       r_read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_lookup    <= 1'b0;
      r_token     <= 1'b0;
      r_node_read <= 1'b0;
    end
    else begin
      r_lookup    <= a_lookup;
      r_token     <= a_token;
      r_node_read <= a_node_read;
    end
  end

  lir_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (a_lookup | a_token),
    .test_enable (scan_en),
    .gclk        (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_slot <= read_slot;
  end

  // The best range so far rides along from the second level of each tree on
  best_t r_best;

  if (TREE_START) begin : g_tree_start
    assign r_best = '0;
  end
  else begin : g_best
    best_t a_best;

    always_ff @(posedge a_clk) begin
      a_best <= walk_in.best;
    end

    always_ff @(posedge r_clk) begin
      r_best <= a_best;
    end
  end

  // Loaded only after an enabled read, so rd_out of a disabled read never passes
  lir_clock_gate u_r_read_gate (
    .clk         (clk),
    .enable      (a_node_read),
    .test_enable (scan_en),
    .gclk        (r_read_clk)
  );

  always_ff @(posedge r_read_clk) begin
    r_hit <= bound_hit;
    for (int r = 0; r < RANGES_PER_NODE; r++) begin
      r_prio[r]   <= node_range[r].prio;
      r_result[r] <= node_range[r].result;
    end
  end

  assign tap_lookup   = r_lookup;
  assign tap_token    = r_token;
  assign tap_key      = r_slot.key;
  assign tap_exact_en = r_slot.exact_en;
  assign tap_command  = r_slot.command;

  // ==========================================================================
  // Ln.P  priority pick and next node
  // ==========================================================================

  // The read-data register is stale after a cycle without a read, so every
  // hit is qualified by r_node_read.
  logic [RANGES_PER_NODE-1:0] hit;
  logic [RANGES_PER_NODE-1:0] win;
  logic                       node_found;
  logic [PRIO_W-1:0]          node_prio;
  logic [SUBIF_W-1:0]         node_result;
  logic                       take_node;
  best_t                      best_next;

  assign hit = {RANGES_PER_NODE{r_node_read}} & r_hit;

  // A range wins when no other hit has a higher priority, or an equal one in a lower slot
  always_comb begin
    for (int r = 0; r < RANGES_PER_NODE; r++) begin
      win[r] = hit[r];
      for (int other = 0; other < RANGES_PER_NODE; other++) begin
        if (other < r)
          win[r] = win[r] & ~(hit[other] & (r_prio[other] >= r_prio[r]));
        else if (other > r)
          win[r] = win[r] & ~(hit[other] & (r_prio[other] > r_prio[r]));
      end
    end
  end

  always_comb begin
    node_prio   = '0;
    node_result = '0;
    for (int r = 0; r < RANGES_PER_NODE; r++) begin
      node_prio   = node_prio | ({PRIO_W{win[r]}} & r_prio[r]);
      node_result = node_result | ({SUBIF_W{win[r]}} & r_result[r]);
    end
  end

  // A deeper level replaces the best range only with a higher priority
  assign node_found = |hit;
  assign take_node  = node_found & (~r_best.found | (node_prio > r_best.prio));

  always_comb begin
    best_next.found  = take_node | r_best.found;
    best_next.prio   = take_node ? node_prio : r_best.prio;
    best_next.result = take_node ? node_result : r_best.result;
  end

  logic  p_lookup;
  logic  p_token;
  slot_t p_slot;
  best_t p_best;
  logic  p_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_lookup <= 1'b0;
      p_token  <= 1'b0;
    end
    else begin
      p_lookup <= r_lookup;
      p_token  <= r_token;
    end
  end

  lir_clock_gate u_p_gate (
    .clk         (clk),
    .enable      (r_lookup | r_token),
    .test_enable (scan_en),
    .gclk        (p_clk)
  );

  // The last level of the outer tree hands the winner's result to the inner
  // root. The last level of each tree has no child links.
  if (NEXT_LEVEL) begin : g_next_access
    logic [NODE_W-1:0] child;
    logic              child_read;
    logic              token_access;
    logic              p_node_ce;
    logic              p_node_we;
    logic [NODE_W-1:0] p_node;

    if (!TREE_END) begin : g_child
      logic              go_left;
      logic              r_go_left;
      logic [NODE_W-1:0] r_left;
      logic [NODE_W-1:0] r_right;

      assign go_left = key < node_word[NODE_SPLIT_LSB +: VID_W];

      always_ff @(posedge r_read_clk) begin
        r_go_left <= go_left;
        r_left    <= node_word[NODE_LEFT_LSB +: NODE_W];
        r_right   <= node_word[NODE_RIGHT_LSB +: NODE_W];
      end

      assign child      = r_go_left ? r_left : r_right;
      assign child_read = r_node_read & (|child);
    end
    else begin : g_inner_root
      assign child      = best_next.result[NODE_W-1:0];
      assign child_read = best_next.found & (|child);
    end

    assign token_access = node_access(r_slot.command.op, r_slot.command.sel, NEXT_SEL);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        p_node_ce <= 1'b0;
        p_node_we <= 1'b0;
      end
      else begin
        p_node_ce <= (r_lookup & child_read) | (r_token & token_access);
        p_node_we <= r_token & node_write(r_slot.command.op, r_slot.command.sel, NEXT_SEL);
      end
    end

    always_ff @(posedge p_clk) begin
      p_node <= r_token ? r_slot.command.index[NODE_W-1:0] : child;
    end

    assign walk_out.node_ce = p_node_ce;
    assign walk_out.node_we = p_node_we;
    assign walk_out.node    = p_node;
  end
  else begin : g_last
    assign walk_out.node_ce = 1'b0;
    assign walk_out.node_we = 1'b0;
    assign walk_out.node    = '0;
  end

  always_ff @(posedge p_clk) begin
    p_slot <= r_slot;
    p_best <= best_next;
  end

  assign walk_out.lookup = p_lookup;
  assign walk_out.token  = p_token;
  assign walk_out.best   = p_best;
  assign walk_out.slot   = p_slot;

endmodule
