// ============================================================================
// lir_ce_trace.sv      Each macro's ce and gated clock at every clk edge
// ============================================================================

module lir_ce_trace #(parameter int MACROS = 13) (
  input logic              clk,
  input logic              in_valid,
  input logic [95:0]       in_desc,
  input logic [MACROS-1:0] ce,
  input logic [MACROS-1:0] gclk
);
  int          fd;
  longint      edge_count;
  longint      written;
  logic        valid_next;
  logic [15:0] phase_next;
  logic [MACROS-1:0] ce_next;
  longint      rises [MACROS];
  longint      rises_seen [MACROS];
  logic [MACROS-1:0] passed;

  initial begin
    string path;
    if (!$value$plusargs("ce_trace=%s", path))
      path = "ce_trace.txt";
    fd = $fopen(path, "w");
    valid_next = 1'b0;
    phase_next = '0;
    ce_next = '0;
    foreach (rises[n]) begin rises[n] = 0; rises_seen[n] = 0; end
  end

  for (genvar n = 0; n < MACROS; n++) begin : g_rise
    always @(posedge gclk[n]) rises[n]++;
  end

  always @(posedge clk) edge_count++;

  // ce and in_valid launch on a rising edge, so their values at the falling
  // edge before an edge are the ones sampled at it; a gated clock rise
  // between two falling edges belongs to the edge between them.
  always @(negedge clk) begin
    if (edge_count > 0) begin
      for (int n = 0; n < MACROS; n++) begin
        passed[MACROS-1-n] = rises[n] != rises_seen[n];
        rises_seen[n] = rises[n];
      end
      $fwrite(fd, "%0d %0d %0d %b %b\n", edge_count, valid_next, phase_next, ce_next, passed);
    end
    valid_next = in_valid;
    phase_next = in_desc[63:48];
    ce_next = ce;
  end

  final $fclose(fd);
endmodule
