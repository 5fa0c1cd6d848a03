// ============================================================================
// lir_record.sv        Subinterface record read and result output
// ============================================================================

module lir_record
  import lir_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [RECORD_BITS-1:0]   record_data,

  input  logic                     in_lookup,
  input  logic                     in_token,
  input  logic                     in_read,
  input  logic                     record_ce,
  input  logic                     record_we,
  input  logic [RECORD_ADDR_W-1:0] record_addr,
  input  logic [1:0]               in_kind,
  input  logic [SUBIF_W-1:0]       in_subif,
  input  logic [CTX_W-1:0]         in_ctx,

  output logic                     out_valid,
  output logic [DESC_OUT_W-1:0]    out_desc,

  output logic                     tok_done,
  output logic                     rd_valid,
  output logic [CTX_W-1:0]         rd_data
);

  // ==========================================================================
  // REC.A  record index to the macro
  // ==========================================================================

  logic [RECORD_BITS-1:0] record;

  lir_sram_2048x39 u_sram (
    .clk   (clk),
    .ce    (record_ce),
    .we    (record_we),
    .addr  (record_addr),
    .wdata (record_data),
    .rdata (record)
  );

  logic               a_lookup;
  logic               a_token;
  logic               a_read;
  logic               a_record_read;
  logic [1:0]         a_kind;
  logic [SUBIF_W-1:0] a_subif;
  logic [CTX_W-1:0]   a_ctx;
  logic               a_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_lookup      <= 1'b0;
      a_token       <= 1'b0;
      a_read        <= 1'b0;
      a_record_read <= 1'b0;
    end
    else begin
      a_lookup      <= in_lookup;
      a_token       <= in_token;
      a_read        <= in_read;
      a_record_read <= record_ce & ~record_we;
    end
  end

  lir_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (in_lookup | in_token),
    .test_enable (scan_en),
    .gclk        (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_kind  <= in_kind;
    a_subif <= in_subif;
    a_ctx   <= in_ctx;
  end

  // ==========================================================================
  // OUT  result register
  // ==========================================================================

  // rd_out is unknown after a cycle without a read, so the record bits are
  // masked by the read flag rather than chosen by it.
  logic [RECORD_OUT_W-1:0] record_bits;
  logic [CTX_W-1:0]        ctx_next;

  assign record_bits = {RECORD_OUT_W{a_record_read}} & record[RECORD_OUT_W-1:0];
  assign ctx_next    = (a_token & a_record_read) ? CTX_W'(record) : a_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      tok_done  <= 1'b0;
      rd_valid  <= 1'b0;
    end
    else begin
      out_valid <= a_lookup;
      tok_done  <= a_token;
      rd_valid  <= a_token & a_read;
    end
  end

  // The descriptor register loads zero in the cycle after the last result,
  // throughout a reset and at the edge after it, so out_desc is zero whenever
  // out_valid is low and drives the port straight from the flops. The edge
  // after the reset clears a result loaded at a reset's only edge, which a
  // test-mode pulse can hold.
  logic out_clk;
  logic read_clk;
  logic out_clear;

  always_ff @(posedge clk) begin
    out_clear <= ~rst_n;
  end

  lir_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (a_lookup | out_valid | ~rst_n | out_clear),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_desc <= {DESC_OUT_W{a_lookup}} & {a_ctx, a_kind, a_subif, record_bits};
  end

  lir_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (a_token & a_read),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= ctx_next;
  end

endmodule
