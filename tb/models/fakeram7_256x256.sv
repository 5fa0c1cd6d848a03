// ==============================================================================
// fakeram7_256x256.sv     Behavioural model of the 256x256 SRAM macro
// ==============================================================================

module fakeram7_256x256 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]    addr_in,
  input  logic [255:0]  wd_in,
  output logic [255:0]  rd_out
);

  localparam int WORDS = 256;

  logic [255:0] memory [WORDS];

  // Start contents
  // +sram_fill=ones, zeros or random (+sram_seed=N) preloads every word.
  // Without it the words are left alone, so that they start unknown or as
  // the simulator fills them.
  string fill;
  int unsigned seed;
  logic [255:0] noise;
  initial begin
    if (!$value$plusargs("sram_seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if ($value$plusargs("sram_fill=%s", fill)) begin
      for (int word = 0; word < WORDS; word++) begin
        case (fill)
          "ones":   memory[word] = '1;
          "zeros":  memory[word] = '0;
          "random": begin
                      noise = {$urandom, $urandom, $urandom, $urandom,
                               $urandom, $urandom, $urandom, $urandom};
                      memory[word] = noise;
                    end
          default:  memory[word] = 'x;
        endcase
      end
    end
  end

  // Read and write port
  // A write replaces the whole word and the read returns the old one.
  // A disabled or unknown enable makes rd_out unknown, so that a read the
  // design did not enable shows up in four-state simulation.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1 && !$isunknown(addr_in))
        memory[addr_in] <= wd_in;
      else if (we_in !== 1'b0)
        for (int word = 0; word < WORDS; word++)
          memory[word] <= 'x;
      rd_out <= $isunknown(addr_in) ? 'x : memory[addr_in];
    end
    else begin
      if (ce_in !== 1'b0 && we_in !== 1'b0)
        for (int word = 0; word < WORDS; word++)
          memory[word] <= 'x;
      rd_out <= 'x;
    end
  end

endmodule
