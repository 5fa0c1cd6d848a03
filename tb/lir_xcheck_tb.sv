// ==============================================================================
// lir_xcheck_tb.sv      Unknown values at the outputs after reset
// ==============================================================================

module lir_xcheck_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // ============================================================================
  // Settings
  // ============================================================================

  localparam int CLK_LOW_PS     = 455;
  localparam int CLK_HIGH_PS    = 454;
  localparam int APB_PERIOD_PS  = 5000;
  localparam int APB_OFFSET_PS  = 1733;
  localparam int RESET_APB      = 8;
  localparam int SETTLE_EDGES   = 4;
  localparam int DRAIN_CYCLES   = 40;
  localparam int SYNC_EDGES     = 3;
  localparam int TRANSFER_LIMIT = 800;
  localparam int REPORT_LIMIT   = 10;

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;
  localparam logic [11:0] ADDR_UNUSED = 12'h00C;
  localparam logic [11:0] ADDR_CMD    = 12'h010;
  localparam logic [11:0] ADDR_RDATA0 = 12'h040;

  localparam logic [31:0] ID_VALUE    = 32'h4C49_5201;

  // Read command of root entry 5
  localparam logic [31:0] READ_ROOT   = {4'd6, 4'd14, 2'd0, 11'd0, 11'd5};

  int cycles;
  int seed;
  bit scan_out_free;

  // +cycles counts clk cycles from the release of rst_n. The default outlasts
  // the exact sweep, which the held command below waits for. On a netlist
  // with stitched chains each scan output carries the last flop of its chain,
  // which need not have a reset, so +scan_out_free only counts its unknown
  // values there.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 3000;
    scan_out_free = $test$plusargs("scan_out_free");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
  end

  // ============================================================================
  // Clocks and design
  // ============================================================================

  logic         clk;
  logic         apb_clk;
  logic         rst_n;
  logic         apb_rst_n;
  logic         in_valid;
  logic [95:0]  in_desc;
  logic         out_valid;
  logic [91:0]  out_desc;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  lir dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .in_valid    (in_valid),
    .in_desc     (in_desc),
    .out_valid   (out_valid),
    .out_desc    (out_desc),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_LOW_PS * 1ps) clk = 1'b1;
      #(CLK_HIGH_PS * 1ps) clk = 1'b0;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #(APB_OFFSET_PS * 1ps);
    forever begin
      #((APB_PERIOD_PS / 2) * 1ps) apb_clk = 1'b1;
      #((APB_PERIOD_PS / 2) * 1ps) apb_clk = 1'b0;
    end
  end

  // ============================================================================
  // Unknown value monitor
  // ============================================================================
  // Outputs are sampled on the falling edge, half a cycle after the registers
  // that drive them have loaded.

  bit checking;
  int clk_samples;
  int apb_samples;
  int unknowns;
  int scan_unknowns;

  task automatic report_unknown(string name, logic [127:0] value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("XCHECK unknown %s = %h at %0t ps", name, value, $time);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      clk_samples++;
      if ($isunknown(out_valid))
        report_unknown("out_valid", 128'(out_valid));
      if (out_valid === 1'b1 && $isunknown(out_desc))
        report_unknown("out_desc", 128'(out_desc));
      if ($isunknown(scan_out) && scan_out_free)
        scan_unknowns++;
      else if ($isunknown(scan_out))
        report_unknown("scan_out", 128'(scan_out));
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      apb_samples++;
      if ($isunknown(apb_pready))
        report_unknown("apb_pready", 128'(apb_pready));
      if ($isunknown(apb_pslverr))
        report_unknown("apb_pslverr", 128'(apb_pslverr));
    end
  end

  // ============================================================================
  // Descriptor stream
  // ============================================================================
  // Nine lookups in every ten cycles from the first cycle after rst_n rises.
  // in_desc is unknown in the idle slot and in_valid too while rst_n is low,
  // as the interface allows.

  bit streaming;
  int slot;
  int lookups;
  int results;

  always @(posedge clk) begin
    #100ps;
    if (streaming)
      slot++;
    if (streaming && slot % 10 != 0) begin
      in_valid = 1'b1;
      in_desc  = {$urandom, $urandom, $urandom};
    end
    else begin
      in_valid = rst_n ? 1'b0 : 1'bx;
      in_desc  = 'x;
    end
  end

  always @(posedge clk) begin
    if (in_valid === 1'b1)
      lookups++;
  end

  always @(negedge clk) begin
    if (checking && out_valid === 1'b1)
      results++;
  end

  // ============================================================================
  // Control port
  // ============================================================================
  // Address, direction and data are unknown while apb_psel is low, and write
  // data is unknown during reads. Completion is taken from apb_pready on the
  // falling edge before the rising edge that ends the transfer.

  int transfers;
  int failures;

  task automatic apb_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'bx;
    apb_paddr   = 'x;
    apb_pwdata  = 'x;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waited;

    @(posedge apb_clk);
    #100ps;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 'x;
    @(posedge apb_clk);
    #100ps;
    apb_penable = 1'b1;

    waited = 0;
    do begin
      @(negedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < TRANSFER_LIMIT);
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(posedge apb_clk);
    #100ps;
    apb_idle();

    if (waited >= TRANSFER_LIMIT) begin
      failures++;
      $display("XCHECK transfer to %h not completed in %0d cycles", address, TRANSFER_LIMIT);
    end
    else begin
      transfers++;
      if (!write && error === 1'b0 && $isunknown(read_data))
        report_unknown("apb_prdata", 128'(read_data));
    end
  endtask

  task automatic expect_read(logic [11:0] address, bit want_error);
    logic [31:0] data;
    logic        error;
    apb_transfer(1'b0, address, 'x, data, error);
    if (error !== want_error) begin
      failures++;
      $display("XCHECK read of %h ended with pslverr %b", address, error);
    end
    if (address == ADDR_ID && !want_error && data !== ID_VALUE) begin
      failures++;
      $display("XCHECK ID reads %h", data);
    end
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    logic        error;
    apb_transfer(1'b1, address, value, data, error);
    if (error !== 1'b0) begin
      failures++;
      $display("XCHECK write of %h ended with pslverr %b", address, error);
    end
  endtask

  // ============================================================================
  // Sequence
  // ============================================================================

  bit apb_done;

  initial begin
    rst_n     = 1'b0;
    apb_rst_n = 1'b0;
    in_valid  = 1'bx;
    in_desc   = 'x;
    scan_in   = 'x;
    apb_idle();

    // Both resets held with the clocks running
    repeat (SETTLE_EDGES) @(posedge apb_clk);
    checking = 1'b1;
    repeat (RESET_APB - SETTLE_EDGES) @(posedge apb_clk);
    #1300ps;
    apb_rst_n = 1'b1;
    repeat (SYNC_EDGES) @(posedge clk);
    #300ps;
    rst_n     = 1'b1;
    streaming = 1'b1;
  end

  // The first access starts in the cycle after apb_rst_n rises.
  initial begin
    wait (apb_rst_n === 1'b1);
    expect_read(ADDR_ID, 1'b0);
    expect_read(ADDR_STATUS, 1'b0);
    expect_write(ADDR_STATUS, 32'h4);
    expect_read(ADDR_CONFIG, 1'b0);
    expect_read(ADDR_UNUSED, 1'b1);
    expect_write(ADDR_CMD, READ_ROOT);
    expect_read(ADDR_RDATA0, 1'b0);
    expect_read(ADDR_STATUS, 1'b0);
    apb_done = 1'b1;
  end

  initial begin
    int run;
    wait (rst_n === 1'b1);
    run = 0;
    while (run < cycles - DRAIN_CYCLES || !apb_done && run < cycles + TRANSFER_LIMIT * 6) begin
      @(posedge clk);
      run++;
    end
    streaming = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge clk);
    finish_run();
  end

  // A lookup taken while the core reset synchronizer still holds is dropped.
  task automatic finish_run();
    if (!apb_done) begin
      failures++;
      $display("XCHECK control port script did not finish");
    end
    if (results > lookups || results < lookups - SYNC_EDGES) begin
      failures++;
      $display("XCHECK %0d results for %0d lookups", results, lookups);
    end
    if (unknowns == 0 && failures == 0) begin
      $display("XCHECK PASS clk_cycles=%0d apb_cycles=%0d lookups=%0d results=%0d transfers=%0d unknowns=0 scan_out_unknowns=%0d",
               clk_samples, apb_samples, lookups, results, transfers, scan_unknowns);
    end
    else begin
      $display("XCHECK FAIL clk_cycles=%0d apb_cycles=%0d lookups=%0d results=%0d transfers=%0d unknowns=%0d failures=%0d",
               clk_samples, apb_samples, lookups, results, transfers, unknowns, failures);
      $error("unknown values or failed transfers after reset");
    end
    $finish;
  endtask

endmodule
