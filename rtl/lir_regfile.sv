// ============================================================================
// lir_regfile.sv       Core-side register file and staging buffer
// ============================================================================

module lir_regfile
  import lir_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         core_seen,

  // request from the apb_clk domain
  input  logic         request,
  input  logic [11:0]  request_addr,
  input  logic [31:0]  request_wdata,
  input  logic         request_write,
  output logic         acknowledge,
  output logic [31:0]  response_data,
  output logic         response_error,

  // update engine
  output logic         command_start,
  output logic [2:0]   command_op,
  output logic [3:0]   command_sel,
  output logic [1:0]   command_word,
  output logic [10:0]  command_index,
  input  logic         command_busy,
  input  logic         command_taken,
  input  logic         exact_ready,
  input  logic [63:0]  read_result,

  output logic [255:0] wbus_data
);

  localparam logic [31:0] ID_VALUE = 32'h4C49_5201;

  // ==========================================================================
  // Request capture
  // ==========================================================================

  typedef enum logic [2:0] {
    C_UNARMED,
    C_IDLE,
    C_BUSY,
    C_ISSUED,
    C_ACKED,
    C_ARMING
  } core_state_t;

  core_state_t state;
  logic        request_sync;
  logic        capture;
  logic        capture_clk;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_write;

  lir_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  lir_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  assign capture = (state == C_IDLE) && request_sync;

  // The holding registers on the apb_clk side load with the request's rising
  // edge and stay put until the acknowledge is seen, so they are copied here
  // without a synchronizer once the synchronized request is high.
  always_ff @(posedge capture_clk) begin
    access_addr  <= request_addr;
    access_wdata <= request_wdata;
    access_write <= request_write;
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic [4:0] word_index;
  logic       in_block;
  logic       hit_id;
  logic       hit_status;
  logic       hit_config;
  logic       hit_cmd;
  logic       hit_data;
  logic       hit_rdata;
  logic       address_error;
  logic       must_wait;

  assign word_index    = access_addr[6:2];
  assign in_block      = (access_addr[11:7] == 5'd0) && (access_addr[1:0] == 2'd0);
  assign hit_id        = in_block && (word_index == 5'd0);
  assign hit_status    = in_block && (word_index == 5'd1);
  assign hit_config    = in_block && (word_index == 5'd2);
  assign hit_cmd       = in_block && (word_index == 5'd4);
  assign hit_data      = in_block && (word_index[4:3] == 2'b01);
  assign hit_rdata     = in_block && (word_index[4:1] == 4'b1000);
  assign address_error = !(hit_id || hit_status || hit_config || hit_cmd || hit_data || hit_rdata);
  assign must_wait     = (hit_cmd || hit_data || hit_rdata) && (command_busy || !exact_ready);

  logic read_only_error;

  assign read_only_error = access_write && (hit_id || hit_config || hit_rdata);

  // ==========================================================================
  // Command check
  // ==========================================================================

  logic [3:0]  cmd_opcode;
  logic [3:0]  cmd_sel;
  logic [10:0] cmd_index;
  logic        index_below_256;
  logic        index_below_64;
  logic        read_space_ok;
  logic        command_ok;

  assign cmd_opcode      = access_wdata[31:28];
  assign cmd_sel         = access_wdata[27:24];
  assign cmd_index       = access_wdata[10:0];
  assign index_below_256 = (cmd_index[10:8] == 3'd0);
  assign index_below_64  = (cmd_index[10:6] == 5'd0);

  // read spaces: 0..11 nodes and exact ways, 12 record, 13 default, 14 root
  always_comb begin
    case (cmd_sel)
      4'd12:   read_space_ok = 1'b1;
      4'd13:   read_space_ok = index_below_64;
      4'd14:   read_space_ok = index_below_64;
      4'd15:   read_space_ok = 1'b0;
      default: read_space_ok = index_below_256;
    endcase
  end

  always_comb begin
    case (cmd_opcode)
      {1'b0, OP_NODE_WRITE}:    command_ok = !cmd_sel[3] && index_below_256;
      {1'b0, OP_EXACT_WRITE}:   command_ok = (cmd_sel[3:2] == 2'd0) && index_below_256;
      {1'b0, OP_RECORD_WRITE}:  command_ok = 1'b1;
      {1'b0, OP_DEFAULT_WRITE}: command_ok = index_below_64;
      {1'b0, OP_ROOT_COMMIT}:   command_ok = index_below_64;
      {1'b0, OP_READ}:          command_ok = read_space_ok;
      default:                  command_ok = 1'b0;
    endcase
  end

  assign command_op    = cmd_opcode[2:0];
  assign command_sel   = cmd_sel;
  assign command_word  = access_wdata[23:22];
  assign command_index = cmd_index;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        perform;
  logic        write_access;
  logic        cmd_load;
  logic        cmd_clk;
  logic [31:0] cmd_value;
  logic        core_reset_seen;
  logic [7:0]  data_load;

  assign write_access = perform && access_write;
  assign cmd_load     = write_access && hit_cmd && command_ok;

  lir_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (cmd_load || !core_rst_n),
    .test_enable (scan_en),
    .gclk        (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    if (!core_rst_n)
      cmd_value <= '0;
    else
      cmd_value <= access_wdata;
  end

  // Set by every core reset so that software learns the roots and defaults
  // were lost. It is also set while the APB side shows the core in reset,
  // because in test mode a pulse between two clk edges resets no flop here.
  always_ff @(posedge clk) begin
    if (!core_rst_n || !core_seen)
      core_reset_seen <= 1'b1;
    else if (write_access && hit_status && access_wdata[2])
      core_reset_seen <= 1'b0;
  end

  // staging buffer, one gated word each
  for (genvar n = 0; n < 8; n++) begin : g_data
    logic        data_clk;
    logic [31:0] staging;

    assign data_load[n] = write_access && hit_data && (word_index[2:0] == n);

    lir_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_load[n] || !core_rst_n),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!core_rst_n)
        staging <= '0;
      else
        staging <= access_wdata;
    end

    assign wbus_data[32*n +: 32] = staging;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    case (word_index)
      5'd0:    read_value = ID_VALUE;
      5'd1:    read_value = {29'd0, core_reset_seen, exact_ready, command_busy};
      5'd2:    read_value = 32'(RANGES_PER_NODE);
      5'd4:    read_value = cmd_value;
      5'd16:   read_value = read_result[31:0];
      5'd17:   read_value = read_result[63:32];
      default: read_value = wbus_data[32*word_index[2:0] +: 32];
    endcase
  end

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic write_command;
  logic enter_acked;

  assign perform       = (state == C_BUSY) && request_sync && !must_wait;
  assign write_command = access_write && hit_cmd && command_ok;
  assign command_start = perform && write_command;
  assign enter_acked   = (perform && !write_command) || ((state == C_ISSUED) && request_sync && command_taken);

  // After its reset the core arms only once the APB side has shown the core
  // in reset and then out of it, with the request low, so that a request the
  // bridge raised before it saw the reset is never served. A request that
  // falls before its acknowledge is dropped without one. A token that was
  // already raised still runs, and the next command waits for it because the
  // command stays busy until the token leaves the pipeline.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state       <= C_UNARMED;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        C_UNARMED: begin
          if (!core_seen)
            state <= C_ARMING;
        end
        C_ARMING: begin
          if (core_seen && !request_sync)
            state <= C_IDLE;
        end
        C_IDLE: begin
          if (request_sync)
            state <= C_BUSY;
        end
        C_BUSY: begin
          if (!request_sync)
            state <= C_IDLE;
          else if (command_start)
            state <= C_ISSUED;
          else if (perform)
            state <= C_ACKED;
        end
        C_ISSUED: begin
          if (!request_sync)
            state <= C_IDLE;
          else if (command_taken)
            state <= C_ACKED;
        end
        default: begin
          if (!request_sync)
            state <= C_IDLE;
        end
      endcase

      if (enter_acked)
        acknowledge <= 1'b1;
      else if (!request_sync)
        acknowledge <= 1'b0;
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  logic response_clk;

  lir_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (enter_acked),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data  <= read_value;
    response_error <= address_error || read_only_error || (access_write && hit_cmd && !command_ok);
  end

endmodule
