// ============================================================================
// lir_exact.sv         Four-way hashed exact table
// ============================================================================

module lir_exact
  import lir_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [EXACT_ENTRY_W-1:0] entry_data,

  input  logic                     in_lookup,
  input  logic                     in_token,
  input  key_t                     in_key,
  input  logic                     in_exact_en,
  input  command_t                 in_command,

  output logic                     exact_hit,
  output logic [SUBIF_W-1:0]       exact_subif,
  output logic [WORD_BITS-1:0]     exact_word
);

  // Way w hashes the key rotated left by 7w bits
  function automatic logic [EXACT_INDEX_W-1:0] way_hash(logic [EXACT_KEY_W-1:0] key, int way);
    logic [2*EXACT_KEY_W-1:0] doubled;
    logic [EXACT_KEY_W-1:0]   rotated;

    doubled = {key, key};
    rotated = doubled[2 * EXACT_KEY_W - 1 - 7 * way -: EXACT_KEY_W];

    return rotated[7:0] ^ rotated[15:8] ^ rotated[23:16] ^ EXACT_INDEX_W'(rotated[29:24]);
  endfunction

  // ==========================================================================
  // EX.H  hashes
  // ==========================================================================

  logic                  probe;
  logic                  way_read;
  logic                  clear;
  logic [EXACT_WAYS-1:0] way_ce;
  logic [EXACT_WAYS-1:0] way_we;

  assign probe    = in_lookup & in_exact_en;
  assign way_read = in_token & (in_command.op == OP_READ) & (in_command.sel[3:2] == SPACE_EXACT[3:2]);
  assign clear    = in_token & (in_command.op == OP_EXACT_CLEAR);

  for (genvar way = 0; way < EXACT_WAYS; way++) begin : g_access
    logic way_write;

    assign way_write   = in_token & (in_command.op == OP_EXACT_WRITE) & (in_command.sel == 4'(way));
    assign way_we[way] = way_write | clear;
    assign way_ce[way] = probe | way_write | clear | (way_read & (in_command.sel[1:0] == 2'(way)));
  end

  logic                     h_probe;
  logic                     h_read;
  logic                     h_clear;
  logic [EXACT_WAYS-1:0]    h_ce;
  logic [EXACT_WAYS-1:0]    h_we;
  logic [EXACT_INDEX_W-1:0] h_addr [EXACT_WAYS];
  logic [EXACT_KEY_W-1:0]   h_key;
  logic [1:0]               h_way;
  logic                     h_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_probe <= 1'b0;
      h_read  <= 1'b0;
      h_clear <= 1'b0;
      h_ce    <= '0;
      h_we    <= '0;
    end
    else begin
      h_probe <= probe;
      h_read  <= way_read;
      h_clear <= clear;
      h_ce    <= way_ce;
      h_we    <= way_we;
    end
  end

  lir_clock_gate u_h_gate (
    .clk         (clk),
    .enable      (probe | in_token),
    .test_enable (scan_en),
    .gclk        (h_clk)
  );

  always_ff @(posedge h_clk) begin
    h_key <= in_key;
    h_way <= in_command.sel[1:0];
    for (int way = 0; way < EXACT_WAYS; way++) begin
      h_addr[way] <= in_token ? in_command.index[EXACT_INDEX_W-1:0] : way_hash(in_key, way);
    end
  end

  // ==========================================================================
  // EX.A  way addresses to the macros
  // ==========================================================================

  logic [EXACT_BITS-1:0] entry_write;
  logic [EXACT_BITS-1:0] entry [EXACT_WAYS];

  // A sweep token writes the entry invalid in every way
  assign entry_write = EXACT_BITS'({EXACT_ENTRY_W{~h_clear}} & entry_data);

  lir_sram_256x64 u_way0 (
    .clk   (clk),
    .ce    (h_ce[0]),
    .we    (h_we[0]),
    .addr  (h_addr[0]),
    .wdata (entry_write),
    .rdata (entry[0])
  );

  lir_sram_256x64 u_way1 (
    .clk   (clk),
    .ce    (h_ce[1]),
    .we    (h_we[1]),
    .addr  (h_addr[1]),
    .wdata (entry_write),
    .rdata (entry[1])
  );

  lir_sram_256x64 u_way2 (
    .clk   (clk),
    .ce    (h_ce[2]),
    .we    (h_we[2]),
    .addr  (h_addr[2]),
    .wdata (entry_write),
    .rdata (entry[2])
  );

  lir_sram_256x64 u_way3 (
    .clk   (clk),
    .ce    (h_ce[3]),
    .we    (h_we[3]),
    .addr  (h_addr[3]),
    .wdata (entry_write),
    .rdata (entry[3])
  );

  logic                   a_probe;
  logic                   a_read;
  logic [EXACT_KEY_W-1:0] a_key;
  logic [1:0]             a_way;
  logic                   a_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_probe <= 1'b0;
      a_read  <= 1'b0;
    end
    else begin
      a_probe <= h_probe;
      a_read  <= h_read;
    end
  end

  lir_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (h_probe | h_read),
    .test_enable (scan_en),
    .gclk        (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_key <= h_key;
    a_way <= h_way;
  end

  // ==========================================================================
  // EX.R  key compares
  // ==========================================================================

  logic [EXACT_WAYS-1:0] way_hit;

  for (genvar way = 0; way < EXACT_WAYS; way++) begin : g_compare
    assign way_hit[way] = a_probe & entry[way][EXACT_VALID_BIT] & (entry[way][EXACT_KEY_LSB +: EXACT_KEY_W] == a_key);
  end

  logic [EXACT_WAYS-1:0] r_hit;
  logic                  r_read;
  logic [SUBIF_W-1:0]    r_subif [EXACT_WAYS];
  logic [EXACT_BITS-1:0] r_word;
  logic                  r_probe_clk;
  logic                  r_read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_hit  <= '0;
      r_read <= 1'b0;
    end
    else begin
      r_hit  <= way_hit;
      r_read <= a_read;
    end
  end

  lir_clock_gate u_r_probe_gate (
    .clk         (clk),
    .enable      (a_probe),
    .test_enable (scan_en),
    .gclk        (r_probe_clk)
  );

  always_ff @(posedge r_probe_clk) begin
    for (int way = 0; way < EXACT_WAYS; way++) begin
      r_subif[way] <= entry[way][SUBIF_W-1:0];
    end
  end

  lir_clock_gate u_r_read_gate (
    .clk         (clk),
    .enable      (a_read),
    .test_enable (scan_en),
    .gclk        (r_read_clk)
  );

  always_ff @(posedge r_read_clk) begin
    r_word <= entry[a_way];
  end

  // ==========================================================================
  // EX.P  way pick, lowest way first
  // ==========================================================================

  logic [SUBIF_W-1:0] subif_pick;
  logic               p_subif_clk;
  logic               p_word_clk;

  always_comb begin
    subif_pick = '0;
    for (int way = EXACT_WAYS - 1; way >= 0; way--) begin
      subif_pick = r_hit[way] ? r_subif[way] : subif_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      exact_hit <= 1'b0;
    else
      exact_hit <= |r_hit;
  end

  lir_clock_gate u_p_subif_gate (
    .clk         (clk),
    .enable      (|r_hit),
    .test_enable (scan_en),
    .gclk        (p_subif_clk)
  );

  always_ff @(posedge p_subif_clk) begin
    exact_subif <= subif_pick;
  end

  lir_clock_gate u_p_word_gate (
    .clk         (clk),
    .enable      (r_read),
    .test_enable (scan_en),
    .gclk        (p_word_clk)
  );

  always_ff @(posedge p_word_clk) begin
    exact_word <= r_word;
  end

endmodule
