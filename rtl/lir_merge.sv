// ============================================================================
// lir_merge.sv         Result merge and port defaults
// ============================================================================

module lir_merge
  import lir_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [SUBIF_W:0]         default_data,

  input  logic                     in_lookup,
  input  logic                     in_token,
  input  logic [PORT_W-1:0]        in_port,
  input  command_t                 in_command,
  input  logic [CTX_W-1:0]         in_ctx,
  input  best_t                    in_range,

  input  logic                     exact_hit,
  input  logic [SUBIF_W-1:0]       exact_subif,
  input  logic [WORD_BITS-1:0]     exact_word,

  output logic                     out_lookup,
  output logic                     out_token,
  output logic                     out_read,
  output logic                     record_ce,
  output logic                     record_we,
  output logic [RECORD_ADDR_W-1:0] record_addr,
  output logic [1:0]               out_kind,
  output logic [SUBIF_W-1:0]       out_subif,
  output logic [CTX_W-1:0]         out_ctx
);

  typedef struct packed {
    logic               hit;
    logic [1:0]         kind;
    logic [SUBIF_W-1:0] subif;
  } candidate_t;

  // ==========================================================================
  // Port defaults
  // ==========================================================================

  // Command data bit 12 is reserved for a per-port range-before-exact choice
  // and is not stored.
  logic [PORTS-1:0]   default_valid;
  logic [SUBIF_W-1:0] default_subif [PORTS];
  logic               default_write;
  logic [PORTS-1:0]   entry_write;
  logic [PORTS-1:0]   entry_clk;

  assign default_write = in_token & (in_command.op == OP_DEFAULT_WRITE);

  always_ff @(posedge clk) begin
    if (!rst_n)
      default_valid <= '0;
    else if (default_write)
      default_valid[in_command.index[PORT_W-1:0]] <= default_data[DEFAULT_VALID_BIT];
  end

  // During a core reset every entry loads zero through its clock gate, so a
  // read command returns zero for a port that was not written since.
  logic [SUBIF_W-1:0] subif_data;

  assign subif_data = {SUBIF_W{rst_n}} & default_data[SUBIF_W-1:0];

  for (genvar entry = 0; entry < PORTS; entry++) begin : g_entry
    assign entry_write[entry] = default_write & (in_command.index[PORT_W-1:0] == PORT_W'(entry));

    lir_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[entry] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clk[entry])
    );

    logic [SUBIF_W-1:0] stored;

    always_ff @(posedge entry_clk[entry]) begin
      stored <= subif_data;
    end

    assign default_subif[entry] = stored;
  end

  // A token's port field holds its table index
  logic               entry_valid;
  logic [SUBIF_W-1:0] entry_subif;

  assign entry_valid = default_valid[in_port];
  assign entry_subif = default_subif[in_port];

  // ==========================================================================
  // Exact, range, default
  // ==========================================================================

  candidate_t primary;
  candidate_t secondary;
  candidate_t fallback;
  candidate_t chosen;

  // Exact ahead of range on every port
  assign primary   = '{hit: exact_hit, kind: KIND_EXACT, subif: exact_subif};
  assign secondary = '{hit: in_range.found, kind: KIND_RANGE, subif: in_range.result};
  assign fallback  = '{hit: entry_valid, kind: KIND_DEFAULT, subif: entry_subif};

  always_comb begin
    chosen = '{hit: 1'b0, kind: KIND_NONE, subif: '0};
    chosen = fallback.hit ? fallback : chosen;
    chosen = secondary.hit ? secondary : chosen;
    chosen = primary.hit ? primary : chosen;
  end

  // ==========================================================================
  // Token reads
  // ==========================================================================

  logic             read;
  logic [CTX_W-1:0] read_ctx;

  assign read = in_token & (in_command.op == OP_READ);

  always_comb begin
    read_ctx = in_ctx;
    if (in_command.sel[3:2] == SPACE_EXACT[3:2])
      read_ctx = exact_word;
    if (in_command.sel == SPACE_DEFAULT)
      read_ctx = CTX_W'({entry_valid, entry_subif});
  end

  // ==========================================================================
  // MERGE register
  // ==========================================================================

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_lookup <= 1'b0;
      out_token  <= 1'b0;
      out_read   <= 1'b0;
      record_ce  <= 1'b0;
      record_we  <= 1'b0;
    end
    else begin
      out_lookup <= in_lookup;
      out_token  <= in_token;
      out_read   <= read;
      record_ce  <= (in_lookup & chosen.hit) | (in_token & (in_command.op == OP_RECORD_WRITE)) | (read & (in_command.sel == SPACE_RECORD));
      record_we  <= in_token & (in_command.op == OP_RECORD_WRITE);
    end
  end

  lir_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_lookup | in_token),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    record_addr <= in_token ? in_command.index : chosen.subif;
    out_kind    <= chosen.kind;
    out_subif   <= chosen.subif;
    out_ctx     <= read ? read_ctx : in_ctx;
  end

endmodule
