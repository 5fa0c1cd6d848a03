// ==============================================================================
// lir_scan_tb.sv      Shift through every scan chain of a netlist
// ==============================================================================

module lir_scan_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // ============================================================================
  // Settings
  // ============================================================================

  localparam int CHAINS        = 8;
  localparam int APB_CHAIN     = 7;
  localparam int SHIFT_PS      = 10000;
  localparam int APB_OFFSET_PS = 3000;
  localparam int DRIVE_PS      = 2000;
  localparam int SAMPLE_PS     = 5000;
  localparam int SECTION       = 1024;
  localparam int STREAM        = 3 * SECTION;
  localparam int MAX_LENGTH    = 1200;
  localparam int CYCLES        = STREAM + MAX_LENGTH;
  localparam int WALK_STEP     = 97;

  int scan_flops;

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops))
      scan_flops = -1;
  end

  // ============================================================================
  // Clocks and design
  // ============================================================================
  // Both clocks run at the shift period. Functional inputs are unknown, so
  // nothing but the chains can make scan_out known.

  logic         clk;
  logic         apb_clk;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         out_valid;
  logic [91:0]  out_desc;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  lir dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .apb_clk     (apb_clk),
    .apb_rst_n   (1'b1),
    .in_valid    (1'bx),
    .in_desc     ({96{1'bx}}),
    .out_valid   (out_valid),
    .out_desc    (out_desc),
    .apb_psel    (1'bx),
    .apb_penable (1'bx),
    .apb_pwrite  (1'bx),
    .apb_paddr   ({12{1'bx}}),
    .apb_pwdata  ({32{1'bx}}),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #((SHIFT_PS / 2) * 1ps) clk = 1'b1;
      #((SHIFT_PS / 2) * 1ps) clk = 1'b0;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #(APB_OFFSET_PS * 1ps);
    forever begin
      #((SHIFT_PS / 2) * 1ps) apb_clk = 1'b1;
      #((SHIFT_PS / 2) * 1ps) apb_clk = 1'b0;
    end
  end

  // ============================================================================
  // Shift streams
  // ============================================================================
  // Each chain gets an alternating section, a walking one and a section of
  // its own pseudo-random bits, so that no two chains carry the same stream.

  logic stream [CHAINS][STREAM];
  logic sample [CHAINS][CYCLES];

  initial begin
    logic [30:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 31'h1234567 + 31'(chain * 7919);
      for (int t = 0; t < STREAM; t++) begin
        if (t < SECTION)
          stream[chain][t] = t[0];
        else if (t < 2 * SECTION)
          stream[chain][t] = ((t - SECTION) % WALK_STEP) == chain;
        else begin
          lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
          stream[chain][t] = lfsr[0];
        end
      end
    end
  end

  // Bit t goes in after rising edge t and is sampled after edge t + length.
  bit [CHAINS-1:0] finished;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire shift_clk = (chain == APB_CHAIN) ? apb_clk : clk;

    initial begin
      scan_in[chain] = 1'b0;
      for (int t = 0; t < CYCLES; t++) begin
        @(posedge shift_clk);
        fork
          begin
            #(DRIVE_PS * 1ps);
            scan_in[chain] = (t < STREAM) ? stream[chain][t] : 1'b0;
          end
          begin
            #(SAMPLE_PS * 1ps);
            sample[chain][t] = scan_out[chain];
          end
        join
      end
      finished[chain] = 1'b1;
    end
  end

  // ============================================================================
  // Chain lengths
  // ============================================================================
  // A chain passes when exactly one length and polarity reproduce the whole
  // stream at its scan output.

  function automatic bit fits(int chain, int length, bit invert);
    for (int t = 0; t < STREAM; t++)
      if (sample[chain][t + length] !== (stream[chain][t] ^ invert))
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int    lengths [CHAINS];
    bit    inverts [CHAINS];
    int    total;
    int    failures;
    int    found;
    string figures;

    wait (&finished);
    total    = 0;
    failures = 0;
    figures  = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = 0;
      lengths[chain] = -1;
      for (int length = 1; length < MAX_LENGTH; length++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (fits(chain, length, invert[0])) begin
            found++;
            lengths[chain] = length;
            inverts[chain] = invert[0];
          end
        end
      end
      if (found != 1) begin
        failures++;
        $display("SCAN chain %0d: %0d lengths fit the stream", chain, found);
      end
      else begin
        total += lengths[chain];
        $display("SCAN chain %0d  %s  %4d flops  %s", chain, chain == APB_CHAIN ? "apb_clk" : "clk    ",
                 lengths[chain], inverts[chain] ? "inverted" : "unchanged");
      end
      figures = {figures, $sformatf("%s%0d", chain ? "," : "", lengths[chain])};
    end

    if (total != scan_flops) begin
      failures++;
      $display("SCAN chains hold %0d flops of the netlist's %0d", total, scan_flops);
    end

    if (failures == 0)
      $display("SCAN PASS lengths=%s total=%0d scan_flops=%0d bits=%0d", figures, total, scan_flops, STREAM);
    else begin
      $display("SCAN FAIL lengths=%s total=%0d scan_flops=%0d bits=%0d", figures, total, scan_flops, STREAM);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
