// ==============================================================================
// lir_tb.sv      Self-checking top-level testbench of the resolver
// ==============================================================================

module lir_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // ============================================================================
  // Settings
  // ============================================================================

  localparam int  LATENCY        = 29;
  localparam int  APB_PERIOD_PS  = 5000;
  localparam int  SWEEP_CYCLES   = 2560;
  localparam int  SWEEP_TOKENS   = 256;
  localparam int  BUSY_CYCLES    = 30;
  localparam int  SERVE_CYCLES   = 32;
  localparam int  ERROR_PRINTS   = 30;
  localparam longint STALL_PS    = 64'd100_000_000;
  localparam longint RUN_PS      = 64'd60_000_000_000;

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;
  localparam logic [11:0] ADDR_CMD    = 12'h010;

  // ============================================================================
  // Clocks and design
  // ============================================================================

  real    period_ns;
  int     clk_period_ps;
  int     clk_high_ps;
  int     apb_offset_ps;
  int     seed;
  bit     trace_apb;
  bit     check_idle_zero;
  string  test_name;
  string  case_file;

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
  logic         test_mode;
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
    .test_mode   (test_mode),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace_apb = $test$plusargs("trace_apb");
    check_idle_zero = $test$plusargs("idle_zero");
    clk_period_ps = int'(period_ns * 1000.0);
    clk_high_ps   = clk_period_ps / 2;
    apb_offset_ps = 1234 + 811 * seed;
    apb_offset_ps = apb_offset_ps % APB_PERIOD_PS;
    if (test_name == "random")
      case_file = $sformatf("tests/cases/random_%0d.txt", seed);
    else
      case_file = $sformatf("tests/cases/%s.txt", test_name);
  end

  // The clk period is a whole number of picoseconds (909), so that whole
  // frames measure the rate exactly. apb_clk at 5 ns drifts by half a
  // picosecond a cycle against it, and its start offset follows +seed.
  initial begin
    clk = 1'b0;
    #1ps;
    forever begin
      #((clk_period_ps - clk_high_ps) * 1ps) clk = 1'b1;
      #(clk_high_ps * 1ps) clk = 1'b0;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #1ps;
    #(apb_offset_ps * 1ps);
    forever begin
      #((APB_PERIOD_PS / 2) * 1ps) apb_clk = 1'b1;
      #((APB_PERIOD_PS / 2) * 1ps) apb_clk = 1'b0;
    end
  end

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  // Distance to the nearest rising edge of a clock, to keep reset edges off it
  function automatic int edge_distance_ps(longint at_ps, int first_ps, int clock_ps);
    longint phase;
    phase = (at_ps - first_ps) % clock_ps;
    if (phase < 0)
      phase += clock_ps;
    return (phase < clock_ps - phase) ? int'(phase) : int'(clock_ps - phase);
  endfunction

  function automatic bit near_edge(longint at_ps);
    int core_first;
    int apb_first;
    core_first = 1 + clk_period_ps - clk_high_ps;
    apb_first  = 1 + apb_offset_ps + APB_PERIOD_PS / 2;
    return edge_distance_ps(at_ps, core_first, clk_period_ps) < 40
        || edge_distance_ps(at_ps, apb_first, APB_PERIOD_PS) < 40;
  endfunction

  task automatic settle_off_edges();
    while (near_edge(now_ps()))
      #(50ps);
  endtask

  // ============================================================================
  // Reporting
  // ============================================================================

  int      errors;
  longint  cycle;
  longint  last_progress_ps;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR: %s: cycle %0d (%0d ps): %s", test_name, cycle, now_ps(), message);
    else if (errors == ERROR_PRINTS + 1)
      $display("ERROR: %s: further errors are counted only", test_name);
  endfunction

  function automatic string describe_key(logic [31:0] key);
    string outer;
    string inner;
    outer = key[25] ? $sformatf("%0d", key[23:12]) : "absent";
    inner = key[24] ? $sformatf("%0d", key[11:0]) : "absent";
    return $sformatf("port %0d outer %s inner %s", key[31:26], outer, inner);
  endfunction

  function automatic string describe_result(logic [27:0] result);
    return $sformatf("kind %0d index %0d record 0x%04h", result[27:26], result[25:15], result[14:0]);
  endfunction

  // ============================================================================
  // Reset tracking
  // ============================================================================

  // rst_n is counted at every clk edge. A descriptor sampled at the first
  // three edges after release may be dropped; from the fourth it must give a
  // result. Every rst_n pulse flushes the lookups in flight.
  int      core_edges_since_release;
  int      core_edges_since_fall;
  bit      core_pulse_seen;
  int      core_reset_count;
  longint  core_release_ps;
  longint  core_fall_ps;
  bit      core_pulse_busy;
  bit      apb_pulse_busy;
  bit      apb_pulse_seen;
  longint  apb_release_ps;
  longint  apb_fall_ps;
  longint  apb_edge_ps;

  always @(negedge rst_n) begin
    if (trace_apb)
      $display("lir_tb: %0d ps: rst_n falls", now_ps());
    core_pulse_seen       = 1'b1;
    core_fall_ps          = now_ps();
    core_edges_since_fall = 0;
    core_reset_count++;
  end

  always @(posedge rst_n) begin
    if (trace_apb)
      $display("lir_tb: %0d ps: rst_n rises", now_ps());
    core_release_ps = now_ps();
  end

  always @(negedge apb_rst_n) begin
    apb_pulse_seen = 1'b1;
    apb_fall_ps    = now_ps();
  end

  always @(posedge apb_rst_n)
    apb_release_ps = now_ps();

  // ============================================================================
  // Lookup stream
  // ============================================================================

  typedef struct packed {
    logic [31:0] key;
    logic [27:0] old_result;
    logic [27:0] new_result;
  } key_t;

  typedef struct packed {
    longint      sample_cycle;
    longint      sample_ps;
    int          phase;
    logic [31:0] key;
    logic [27:0] old_result;
    logic [27:0] new_result;
    logic [63:0] context_bits;
    bit          optional;
    bit          cleared;
  } lookup_t;

  key_t     keys[$];
  lookup_t  in_flight[$];

  string    pattern;
  int       pattern_arg;
  int       after_target;
  int       phase_flags;
  int       phase_index;
  int       phase_reset_count;
  bit       phase_active;
  bit       phase_done;
  bit       apb_done;
  int       key_position;
  int       keys_sent;
  int       keys_after;
  int       frame_slot;
  int       run_length;
  int       phase_cycles;
  int       serial;
  bit       drove_valid;
  key_t     drove_key;
  logic [63:0] drove_context;

  // visible command of every phase
  longint   visible_start_ps[int];
  longint   visible_done_ps[int];
  bit       new_seen[int];
  bit       loose[int];

  // figures
  int       max_latency;
  longint   lookups_checked;
  longint   window_cycle[$];
  longint   window_ps[$];
  longint   window_count[$];
  longint   last_input_cycle;
  longint   outputs_seen;
  longint   first_output_cycle;
  bit       stream_stopped;
  bit       outputs_armed;

  function automatic bit slot_wanted();
    case (pattern)
      "full":  return frame_slot != 9;
      "rand":  return ($urandom_range(99) < pattern_arg);
      "every": return (cycle % pattern_arg) == 0;
      "solid": return phase_cycles < pattern_arg || frame_slot != 9;
      default: return 1'b0;
    endcase
  endfunction

  function automatic void check_result(lookup_t entry, logic [91:0] result, longint latency);
    logic [27:0] found;
    found = result[27:0];
    lookups_checked++;
    if (latency > max_latency)
      max_latency = int'(latency);
    if ($isunknown(result)) begin
      fail($sformatf("result of %s has unknown bits: %h", describe_key(entry.key), result));
      return;
    end
    if (result[91:28] !== entry.context_bits)
      fail($sformatf("result context %h, expected %h of %s sampled at cycle %0d",
                     result[91:28], entry.context_bits, describe_key(entry.key), entry.sample_cycle));
    if (entry.cleared) begin
      // R1, R5: after a core reset the roots and defaults are lost and the
      // exact table is swept, so every lookup returns kind 0.
      if (found !== 28'h0)
        fail($sformatf("R1/R5: %s sampled at cycle %0d after a core reset gave %s, expected kind 0",
                       describe_key(entry.key), entry.sample_cycle, describe_result(found)));
      return;
    end
    if (found !== entry.old_result && found !== entry.new_result) begin
      if (entry.old_result == entry.new_result)
        fail($sformatf("%s sampled at cycle %0d gave %s, expected %s", describe_key(entry.key),
                       entry.sample_cycle, describe_result(found), describe_result(entry.old_result)));
      else
        fail($sformatf("%s sampled at cycle %0d gave %s, expected %s (old tables) or %s (new tables)",
                       describe_key(entry.key), entry.sample_cycle, describe_result(found),
                       describe_result(entry.old_result), describe_result(entry.new_result)));
      return;
    end
    if (entry.old_result == entry.new_result)
      return;
    if (found === entry.new_result) begin
      new_seen[entry.phase] = 1'b1;
      if (!loose[entry.phase] && (!visible_start_ps.exists(entry.phase)
                                  || entry.sample_ps < visible_start_ps[entry.phase]))
        fail($sformatf("%s sampled at cycle %0d saw the new tables before the command's setup phase",
                       describe_key(entry.key), entry.sample_cycle));
    end
    else begin
      if (new_seen[entry.phase])
        fail($sformatf("%s sampled at cycle %0d saw the old tables after an earlier lookup saw the new ones",
                       describe_key(entry.key), entry.sample_cycle));
      if (visible_done_ps.exists(entry.phase) && entry.sample_ps > visible_done_ps[entry.phase])
        fail($sformatf("%s sampled at cycle %0d, after the command's APB write completed, saw the old tables",
                       describe_key(entry.key), entry.sample_cycle));
    end
  endfunction

  function automatic void take_output();
    int match;
    lookup_t entry;

    // Results that did not come at their cycle
    while (in_flight.size() > 0 && in_flight[0].sample_cycle + LATENCY < cycle) begin
      if (!in_flight[0].optional)
        fail($sformatf("no result for %s sampled at cycle %0d (due at cycle %0d)",
                       describe_key(in_flight[0].key), in_flight[0].sample_cycle,
                       in_flight[0].sample_cycle + LATENCY));
      void'(in_flight.pop_front());
    end

    if (out_valid === 1'b1) begin
      outputs_seen++;
      if (first_output_cycle < 0)
        first_output_cycle = cycle;
      if (in_flight.size() > 0 && in_flight[0].sample_cycle + LATENCY == cycle) begin
        entry = in_flight.pop_front();
        check_result(entry, out_desc, cycle - entry.sample_cycle);
        return;
      end
      match = -1;
      foreach (in_flight[n])
        if (match < 0 && out_desc[91:28] === in_flight[n].context_bits)
          match = n;
      if (match < 0) begin
        fail($sformatf("out_valid with no lookup due (context %h, phase %0d, lookup %0d); %0d in flight",
                       out_desc[91:28], out_desc[91:76], out_desc[75:60], in_flight.size()));
        return;
      end
      entry = in_flight[match];
      fail($sformatf("result of %s sampled at cycle %0d came after %0d cycles, specified %0d",
                     describe_key(entry.key), entry.sample_cycle, cycle - entry.sample_cycle, LATENCY));
      for (int n = 0; n < match; n++)
        if (!in_flight[n].optional)
          fail($sformatf("result of %s sampled at cycle %0d was overtaken", describe_key(in_flight[n].key),
                         in_flight[n].sample_cycle));
      check_result(entry, out_desc, cycle - entry.sample_cycle);
      repeat (match + 1)
        void'(in_flight.pop_front());
    end
    else begin
      if (outputs_armed && out_valid !== 1'b0)
        fail($sformatf("out_valid is %b", out_valid));
      // The first edge of a core reset still loads the result that was due
      // into out_desc, so that edge's value is not judged.
      if (check_idle_zero && out_desc !== '0 && core_edges_since_fall != 2)
        fail($sformatf("out_desc is %h while out_valid is 0", out_desc));
      if (in_flight.size() > 0 && in_flight[0].sample_cycle + LATENCY == cycle) begin
        if (!in_flight[0].optional)
          fail($sformatf("no result for %s sampled at cycle %0d", describe_key(in_flight[0].key),
                         in_flight[0].sample_cycle));
        void'(in_flight.pop_front());
      end
    end
  endfunction

  // Everything on clk happens here, in this order: count, check the output,
  // book the descriptor sampled at this edge, then drive the next one.
  always @(posedge clk) begin
    lookup_t entry;
    bit      in_reset;

    cycle++;
    if (core_edges_since_fall < 1000)
      core_edges_since_fall++;
    in_reset = (rst_n !== 1'b1) || core_pulse_seen;
    if (rst_n === 1'b1)
      core_pulse_seen = 1'b0;
    if (in_reset)
      core_edges_since_release = 0;
    else if (core_edges_since_release < 1000)
      core_edges_since_release++;
    // Outputs are judged once the first reset has acted
    if (cycle >= 3)
      outputs_armed = 1'b1;
    if (outputs_armed)
      take_output();

    if (drove_valid && !in_reset) begin
      entry.sample_cycle = cycle;
      entry.sample_ps    = now_ps();
      entry.phase        = phase_index;
      entry.key          = drove_key.key;
      entry.old_result   = drove_key.old_result;
      entry.new_result   = drove_key.new_result;
      entry.context_bits = drove_context;
      entry.optional     = core_edges_since_release <= 3;
      entry.cleared      = core_reset_count != phase_reset_count;
      in_flight.push_back(entry);
      last_input_cycle = cycle;
    end

    // Lookups in flight are lost at a core reset
    if (in_reset)
      in_flight.delete();

    // Frame boundaries of the rate measurement, counted at the output
    if (first_output_cycle >= 0 && (cycle - first_output_cycle) % 10 == 0 && cycle - first_output_cycle >= 40) begin
      window_cycle.push_back(cycle);
      window_ps.push_back(now_ps());
      window_count.push_back(outputs_seen);
    end

    // Next slot
    frame_slot = in_reset ? 0 : (frame_slot + 1) % 10;
    drove_valid = 1'b0;
    if (phase_active) begin
      phase_cycles++;
      // A solid stream breaks the one-idle-slot rule on purpose, to hold back a token
      if (keys.size() > 0 && (run_length < 9 || pattern == "solid" && phase_cycles <= pattern_arg)
          && slot_wanted()) begin
        drove_key   = keys[key_position];
        key_position = (key_position + 1) % keys.size();
        keys_sent++;
        if (apb_done)
          keys_after++;
        serial++;
        drove_context = {16'(phase_index), 16'(serial), 32'($urandom)};
        drove_valid = 1'b1;
      end
      else if (apb_done && keys_sent >= keys.size() && (keys_after >= after_target || keys.size() == 0)) begin
        phase_active = 1'b0;
        phase_done   = 1'b1;
      end
    end
    run_length = drove_valid ? run_length + 1 : 0;
    in_valid <= drove_valid;
    in_desc  <= drove_valid ? {drove_key.key, drove_context} : {96{1'b0}};
  end

  // ============================================================================
  // APB master
  // ============================================================================

  bit      visible_next;
  bit      core_pulse_pending;
  int      core_pulse_delay_ps;
  int      core_pulse_width_ps;
  bit      apb_pulse_pending;
  int      apb_pulse_delay_ps;
  int      apb_pulse_width_ps;
  longint  last_cmd_start_ps;
  longint  last_cmd_done_ps;

  task automatic core_pulse(int delay_ps, int width_ps);
    core_pulse_busy = 1'b1;
    #(delay_ps * 1ps);
    settle_off_edges();
    rst_n = 1'b0;
    #(width_ps * 1ps);
    settle_off_edges();
    rst_n = 1'b1;
    core_pulse_busy = 1'b0;
  endtask

  task automatic apb_pulse(int delay_ps, int width_ps);
    apb_pulse_busy = 1'b1;
    #(delay_ps * 1ps);
    settle_off_edges();
    apb_rst_n = 1'b0;
    #(width_ps * 1ps);
    settle_off_edges();
    apb_rst_n = 1'b1;
    apb_pulse_busy = 1'b0;
  endtask

  task automatic start_pulses();
    if (core_pulse_pending) begin
      core_pulse_pending = 1'b0;
      fork
        core_pulse(core_pulse_delay_ps, core_pulse_width_ps);
      join_none
    end
    if (apb_pulse_pending) begin
      apb_pulse_pending = 1'b0;
      fork
        apb_pulse(apb_pulse_delay_ps, apb_pulse_width_ps);
      join_none
    end
  endtask

  function automatic bit held_address(logic [11:0] address);
    return address == ADDR_CMD || (address >= 12'h020 && address <= 12'h044);
  endfunction

  // Latest time by which a transfer must complete, from the bounds of the
  // interface: 32 apb_clk cycles, after any hold by a command or the sweep.
  function automatic longint serve_deadline(logic [11:0] address, longint start_ps);
    longint deadline;
    deadline = start_ps;
    if (held_address(address)) begin
      if (last_cmd_done_ps + BUSY_CYCLES * clk_period_ps > deadline)
        deadline = last_cmd_done_ps + BUSY_CYCLES * clk_period_ps;
      if (last_cmd_start_ps + (BUSY_CYCLES + 40) * clk_period_ps > deadline)
        deadline = last_cmd_start_ps + (BUSY_CYCLES + 40) * clk_period_ps;
      if (core_release_ps + (SWEEP_CYCLES + 4) * clk_period_ps > deadline)
        deadline = core_release_ps + (SWEEP_CYCLES + 4) * clk_period_ps;
    end
    if (core_fall_ps > deadline)
      deadline = core_fall_ps;
    return deadline + SERVE_CYCLES * APB_PERIOD_PS;
  endfunction

  // One transfer from the current rising edge of apb_clk. It ends at a rising
  // edge, so that the next transfer can start there. A transfer cut by
  // apb_rst_n is held open through the reset (R2), and the next one starts in
  // the first cycle after release.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit slverr, output bit completed);
    longint start_ps;
    longint deadline;
    bit     visible;
    int     phase;
    phase   = phase_index;
    visible = visible_next;
    visible_next = 1'b0;
    if (address == ADDR_CMD && write)
      last_cmd_start_ps = now_ps();
    apb_pulse_seen = 1'b0;
    start_pulses();
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? data : 32'h0;
    @(posedge apb_clk);
    start_ps = now_ps();
    if (visible)
      visible_start_ps[phase] = start_ps;
    apb_penable <= 1'b1;
    deadline = serve_deadline(address, start_ps);
    completed = 1'b0;
    slverr    = 1'b0;
    read_data = 32'h0;
    forever begin
      @(posedge apb_clk);
      if (apb_rst_n !== 1'b1 || apb_pulse_seen) begin
        // Held open through apb_rst_n: pready must stay low, and the master
        // lets go at the first edge after release, where the next transfer
        // may start.
        wait (apb_rst_n === 1'b1 && !apb_pulse_busy);
        @(posedge apb_clk);
        apb_pulse_seen = 1'b0;
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
        return;
      end
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready is %b during a transfer to 0x%03h", apb_pready, address));
      if (now_ps() > deadline) begin
        fail($sformatf("transfer to 0x%03h started at %0d ps not served by %0d ps", address, start_ps,
                       deadline));
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
        @(posedge apb_clk);
        return;
      end
    end
    completed = 1'b1;
    slverr    = apb_pslverr;
    read_data = apb_prdata;
    if (trace_apb)
      $display("lir_tb: %0d ps: write %b address 0x%03h data %h from %0d ps, pslverr %b", now_ps(), write, address,
               write ? data : read_data, start_ps, slverr);
    if ($isunknown(apb_pslverr))
      fail($sformatf("apb_pslverr unknown at the end of a transfer to 0x%03h", address));
    if (!write && apb_pslverr === 1'b0 && $isunknown(apb_prdata))
      fail($sformatf("apb_prdata unknown at the end of a read of 0x%03h", address));
    if (address == ADDR_CMD && write && apb_pslverr === 1'b0) begin
      last_cmd_done_ps = now_ps();
      if (visible)
        visible_done_ps[phase] = last_cmd_done_ps;
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Outcome 0 must succeed, 1 must end with pslverr, 2 may do either.
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, logic [31:0] expected,
                            logic [31:0] mask, int outcome, string text);
    logic [31:0] read_data;
    bit          slverr;
    bit          completed;
    bit          after_fall;
    longint      start_ps;
    start_ps = now_ps();
    apb_transfer(write, address, data, read_data, slverr, completed);
    if (!completed)
      return;
    // The core-in-reset flag crosses to apb_clk late on both edges of rst_n.
    // A transfer that starts within four apb_clk cycles after rst_n rises may
    // end with pslverr, and one that completes at the first two apb_clk edges
    // after rst_n falls may end either way, with data from before the reset.
    after_fall = core_reset_count > 0 && now_ps() > core_fall_ps
                 && now_ps() - core_fall_ps <= 2 * APB_PERIOD_PS;
    if (after_fall)
      return;
    if (slverr && outcome == 0 && start_ps - core_release_ps > 4 * APB_PERIOD_PS)
      fail($sformatf("%s ended with apb_pslverr, %0d ps after rst_n rose", text, start_ps - core_release_ps));
    if (!slverr && outcome == 1)
      fail($sformatf("%s completed without apb_pslverr", text));
    if (!slverr && !write) begin
      if (address == ADDR_STATUS && start_ps < last_cmd_start_ps + (BUSY_CYCLES + 40) * clk_period_ps)
        mask[0] = 1'b0;
      if ((read_data & mask) !== (expected & mask))
        fail($sformatf("%s returned %h, expected %h (mask %h)", text, read_data, expected, mask));
    end
  endtask

  // R1: the sweep of the exact table. READY must rise no earlier than 256
  // cycles after the core reset and no later than 2,560.
  task automatic sweep_wait();
    logic [31:0] read_data;
    bit          slverr;
    bit          completed;
    longint      start_ps;
    longint      release_ps;
    release_ps = core_release_ps;
    forever begin
      start_ps = now_ps();
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, read_data, slverr, completed);
      if (!completed)
        continue;
      if (slverr) begin
        if (start_ps > core_release_ps + 4 * APB_PERIOD_PS && rst_n === 1'b1)
          fail("STATUS read ended with apb_pslverr outside a core reset");
        continue;
      end
      if (read_data[1]) begin
        if (now_ps() < release_ps + SWEEP_TOKENS * clk_period_ps)
          fail($sformatf("R1: READY after %0d ps, before 256 sweep tokens could enter",
                         now_ps() - release_ps));
        return;
      end
      if (start_ps > release_ps + (SWEEP_CYCLES + 4) * clk_period_ps) begin
        fail($sformatf("R1: READY still 0 %0d cycles after the core reset ended",
                       (start_ps - release_ps) / clk_period_ps));
        return;
      end
    end
  endtask

  task automatic apb_thread(string operations[$]);
    string       word;
    int          address;
    int          data;
    int          expected;
    int          mask;
    int          outcome;
    int          count;
    int          width;
    @(posedge apb_clk);
    foreach (operations[n]) begin
      if (apb_rst_n !== 1'b1 && !apb_pulse_busy) begin
        wait (apb_rst_n === 1'b1);
        @(posedge apb_clk);
      end
      last_progress_ps = now_ps();
      void'($sscanf(operations[n], "%s", word));
      case (word)
        "w": begin
          void'($sscanf(operations[n], "w %h %h %d", address, data, outcome));
          apb_access(1'b1, 12'(address), data, 32'h0, 32'h0, outcome, operations[n]);
        end
        "r": begin
          void'($sscanf(operations[n], "r %h %h %h %d", address, expected, mask, outcome));
          apb_access(1'b0, 12'(address), 32'h0, expected, mask, outcome, operations[n]);
        end
        "v":
          visible_next = 1'b1;
        "idle": begin
          void'($sscanf(operations[n], "idle %d", count));
          start_pulses();
          repeat (count)
            @(posedge apb_clk);
        end
        "sweep":
          sweep_wait();
        "core_pulse": begin
          void'($sscanf(operations[n], "core_pulse %d %d", count, width));
          core_pulse_pending  = 1'b1;
          core_pulse_delay_ps = count;
          core_pulse_width_ps = width;
        end
        "apb_pulse": begin
          void'($sscanf(operations[n], "apb_pulse %d %d", count, width));
          apb_pulse_pending  = 1'b1;
          apb_pulse_delay_ps = count;
          apb_pulse_width_ps = width;
        end
        "core_wait": begin
          start_pulses();
          #1ps;
          wait (!core_pulse_busy && rst_n === 1'b1);
          @(posedge apb_clk);
        end
        default:
          fail($sformatf("unknown operation '%s' in %s", operations[n], case_file));
      endcase
    end
    start_pulses();
    wait (!core_pulse_busy && !apb_pulse_busy);
    apb_done = 1'b1;
  endtask

  // pready is loaded 0 at the first apb_clk edge after apb_rst_n falls and
  // stays 0 until the APB side leaves reset, two edges after the release.
  // This also holds for a pulse that ends before that first edge.
  always @(posedge apb_clk) begin
    if (apb_fall_ps < apb_edge_ps && apb_pready !== 1'b0
        && (apb_rst_n !== 1'b1 || now_ps() - apb_release_ps < 2 * APB_PERIOD_PS))
      fail($sformatf("apb_pready is %b after apb_rst_n fell at %0d ps", apb_pready, apb_fall_ps));
    apb_edge_ps = now_ps();
  end

  // ============================================================================
  // Case file
  // ============================================================================

  // The line formats are listed in model/gen_cases.py, which writes the files.

  int     file;
  string  line;
  string  word;

  function automatic bit next_line();
    int length;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        continue;
      length = line.len();
      while (length > 0 && (line[length - 1] == "\n" || line[length - 1] == "\r"))
        length--;
      line = line.substr(0, length - 1);
      if (length == 0 || line[0] == "#")
        continue;
      void'($sscanf(line, "%s", word));
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic run_phase();
    string  operations[$];
    key_t   entry;
    int     key_value;
    int     old_value;
    int     new_value;

    keys.delete();
    void'($sscanf(line, "phase %s %d %d %d", pattern, pattern_arg, after_target, phase_flags));
    while (next_line() && word != "end") begin
      if (word == "key") begin
        void'($sscanf(line, "key %h %h %h", key_value, old_value, new_value));
        entry.key        = key_value;
        entry.old_result = 28'(old_value);
        entry.new_result = 28'(new_value);
        keys.push_back(entry);
      end
      else begin
        operations.push_back(line);
      end
    end
    if (word != "end")
      fail($sformatf("phase %0d of %s has no end", phase_index + 1, case_file));

    phase_index++;
    loose[phase_index] = phase_flags[0];
    phase_reset_count = core_reset_count;
    key_position = 0;
    phase_cycles = 0;
    keys_sent    = 0;
    keys_after   = 0;
    apb_done     = 1'b0;
    phase_done   = 1'b0;
    phase_active = 1'b1;
    fork
      apb_thread(operations);
    join_none
    wait (phase_done);
  endtask

  // ============================================================================
  // Run
  // ============================================================================

  initial begin
    rst_n       = 1'b0;
    apb_rst_n   = 1'b0;
    test_mode   = 1'b1;
    in_valid    = 1'b0;
    in_desc     = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;

    // Every variable starts here, because gate-level runs fill the rest at random
    errors                   = 0;
    cycle                    = 0;
    last_progress_ps         = 0;
    core_edges_since_release = 0;
    core_edges_since_fall    = 1000;
    core_pulse_seen          = 1'b0;
    core_reset_count         = 0;
    core_release_ps          = 0;
    core_fall_ps             = 0;
    core_pulse_busy          = 1'b0;
    apb_pulse_busy           = 1'b0;
    apb_pulse_seen           = 1'b0;
    apb_release_ps           = 0;
    apb_fall_ps              = 0;
    apb_edge_ps              = 0;
    pattern                  = "none";
    pattern_arg              = 0;
    after_target             = 0;
    phase_flags              = 0;
    phase_index              = 0;
    phase_reset_count        = 0;
    phase_active             = 1'b0;
    phase_done               = 1'b0;
    apb_done                 = 1'b0;
    key_position             = 0;
    keys_sent                = 0;
    keys_after               = 0;
    frame_slot               = 0;
    run_length               = 0;
    phase_cycles             = 0;
    serial                   = 0;
    drove_valid              = 1'b0;
    drove_key                = '0;
    drove_context            = '0;
    max_latency              = 0;
    lookups_checked          = 0;
    last_input_cycle         = 0;
    outputs_seen             = 0;
    first_output_cycle       = -1;
    stream_stopped           = 1'b0;
    outputs_armed            = 1'b0;
    visible_next             = 1'b0;
    core_pulse_pending       = 1'b0;
    core_pulse_delay_ps      = 0;
    core_pulse_width_ps      = 0;
    apb_pulse_pending        = 1'b0;
    apb_pulse_delay_ps       = 0;
    apb_pulse_width_ps       = 0;
    last_cmd_start_ps        = 0;
    last_cmd_done_ps         = 0;
    void'($urandom(seed + 17));

    #1ps;
    file = $fopen(case_file, "r");
    if (file == 0) begin
      $display("ERROR: %s: cannot open %s", test_name, case_file);
      $display("BENCH FAIL");
      $finish;
    end
    $display("lir_tb: run %s, cases %s, clk %0d ps, apb_clk 5000 ps from %0d ps", test_name, case_file,
             clk_period_ps, apb_offset_ps);

    // Both resets from time 0; rst_n is released first, apb_rst_n later.
    // test_mode is 1 for the first 10 ns, where the reset pins pass straight
    // through the synchronizers, and 0 well before either reset is released.
    fork
      begin
        #10ns;
        test_mode = 1'b0;
        #10ns;
        settle_off_edges();
        rst_n = 1'b1;
        #12ns;
        settle_off_edges();
        apb_rst_n = 1'b1;
      end
    join_none

    while (next_line()) begin
      last_progress_ps = now_ps();
      case (word)
        "ranges":
          ;
        "note":
          $display("lir_tb: %s", line.substr(5, line.len() - 1));
        "phase":
          run_phase();
        "finish":
          break;
        default:
          fail($sformatf("unknown line '%s' in %s", line, case_file));
      endcase
    end
    $fclose(file);
    if (word != "finish")
      fail($sformatf("%s ends before its finish line", case_file));

    stream_stopped = 1'b1;
    repeat (LATENCY + 8)
      @(posedge clk);
    if (in_flight.size() > 0)
      fail($sformatf("%0d lookups still without a result at the end", in_flight.size()));

    $display("lir_tb: %0d phases, %0d lookups checked, %0d errors", phase_index, lookups_checked, errors);
    if (lookups_checked > 0)
      $display("FIGURE latency_cycles %0d", max_latency);
    // Steady state ends where the last frame of input has left the pipeline
    if (test_name == "workload") begin
      while (window_cycle.size() > 0 && window_cycle[$] > last_input_cycle + LATENCY + 1) begin
        void'(window_cycle.pop_back());
        void'(window_ps.pop_back());
        void'(window_count.pop_back());
      end
      if (window_cycle.size() < 100) begin
        fail("workload too short to measure the lookup rate");
      end
      else begin
        $display("lir_tb: rate window %0d cycles (%0d frames), %0d results", window_cycle[$] - window_cycle[0],
                 (window_cycle[$] - window_cycle[0]) / 10, window_count[$] - window_count[0]);
        $display("FIGURE lookup_rate_mlps %.2f",
                 real'(window_count[$] - window_count[0]) * 1.0e6 / real'(window_ps[$] - window_ps[0]));
      end
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    forever begin
      #1us;
      if (now_ps() - last_progress_ps > STALL_PS || now_ps() > RUN_PS) begin
        $display("ERROR: %s: watchdog at %0d ps, phase %0d made no progress", test_name, now_ps(), phase_index);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

endmodule
