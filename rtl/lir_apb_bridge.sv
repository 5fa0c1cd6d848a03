// ============================================================================
// lir_apb_bridge.sv    APB slave on apb_clk, request side of the crossing
// ============================================================================

module lir_apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_down,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    A_SETTLE,
    A_IDLE,
    A_REQUEST,
    A_WAIT_LOW
  } apb_state_t;

  apb_state_t state;
  logic       acknowledge_sync;
  logic       pending;
  logic       transfer;
  logic       core_was_down;
  logic       refuse_owed;
  logic       start;
  logic       refuse;
  logic       abort;
  logic       answer;

  lir_sync u_acknowledge_sync (
    .clk (apb_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // A select in the access phase's last cycle belongs to the transfer that
  // is ending. Any other select starts one, also in the access phase, so that
  // a transfer that arrived during an APB reset is still served after it.
  assign pending  = apb_psel && !(apb_penable && apb_pready);
  assign transfer = (state == A_IDLE) && pending;
  assign start    = transfer && !core_down && !refuse_owed;
  assign refuse   = transfer && (core_down || refuse_owed);
  assign abort    = (state == A_REQUEST) && core_down;
  assign answer   = (state == A_REQUEST) && !core_down && acknowledge_sync;

  // ==========================================================================
  // Holding registers
  // ==========================================================================

  logic hold_clk;
  logic read_clk;

  lir_clock_gate u_hold_gate (
    .clk         (apb_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    request_addr  <= apb_paddr;
    request_wdata <= apb_pwdata;
    request_write <= apb_pwrite;
  end

  lir_clock_gate u_read_gate (
    .clk         (apb_clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  // response_data is held by the core while its acknowledge is high
  always_ff @(posedge read_clk) begin
    apb_prdata <= response_data;
  end

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  // A transfer that is waiting, for an old acknowledge to fall or for the
  // APB side to leave its own reset, when the bridge first sees the core go
  // down is refused once the bridge is idle, even if the flag has cleared by
  // then. The mark outlives an APB reset, and falls with the select.
  always_ff @(posedge apb_clk) begin
    core_was_down <= core_down;

    if (refuse || !pending)
      refuse_owed <= 1'b0;
    else if (core_down && !core_was_down && state != A_REQUEST)
      refuse_owed <= 1'b1;
  end

  // After a reset of either side, the synchronized acknowledge must be low on
  // two edges in a row before a request is raised. An acknowledge that the
  // core raised for the dropped request can still be in the synchronizer
  // when the first low sample is taken.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      state       <= A_SETTLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= refuse || abort || answer;
      apb_pslverr <= refuse || abort || (answer && response_error);

      case (state)
        A_SETTLE: begin
          if (!acknowledge_sync)
            state <= A_WAIT_LOW;
        end
        A_IDLE: begin
          if (start) begin
            state   <= A_REQUEST;
            request <= 1'b1;
          end
        end
        A_REQUEST: begin
          if (abort) begin
            state   <= A_SETTLE;
            request <= 1'b0;
          end else if (answer) begin
            state   <= A_WAIT_LOW;
            request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_sync)
            state <= A_IDLE;
        end
      endcase
    end
  end

endmodule
