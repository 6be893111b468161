// Register to core command bridge

module ptw_register_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        command_issue,
  input  logic [1:0]  command_code,
  input  logic [69:0] command_data,
  output logic        command_ready,
  output logic        command_done,
  output logic [31:0] command_result,
  output logic        status_core_in_reset,
  output logic        status_inv_busy,
  output logic        status_cfg_busy,
  output logic        status_cfg_applied,

  input  logic        clk,
  input  logic        rst_n,
  output logic [69:0] held_data,
  output logic        apply_start,
  input  logic        apply_done,
  output logic        inv_start,
  input  logic        inv_finished,
  output logic        counter_clear,
  output logic [2:0]  read_slice,
  output logic [2:0]  read_event,
  input  logic [31:0] counter_value,
  input  logic        inv_busy,
  input  logic        cfg_busy,
  input  logic        cfg_applied
);

  localparam logic [1:0] COMMAND_READ = 2'd0;
  localparam logic [1:0] COMMAND_CLEAR = 2'd1;
  localparam logic [1:0] COMMAND_APPLY = 2'd2;
  localparam logic [1:0] COMMAND_INVALIDATE = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    ACK
  } state_t;

  logic [1:0]  hold_code;
  logic [69:0] hold_data;
  logic        issued;
  logic        request;
  logic        running_seen;
  logic        busy_seen;
  logic        ack_seen;

  logic        request_seen;
  state_t      state;
  logic [1:0]  core_code;
  logic        core_busy;
  logic        core_ack;
  logic        running;
  logic        finished;
  logic [31:0] counter_result;
  logic        hold_clk;
  logic        capture;
  logic        capture_clk;
  logic        result_load;
  logic        result_clk;

  // Hold the command while the request is up
  ptw_clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (command_issue),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_code <= command_code;
    hold_data <= command_data;
  end

  // Raise the request one cycle after the data
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      issued <= 1'b0;
    end else begin
      issued <= command_issue;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else if (issued) begin
      request <= 1'b1;
    end else if (command_done) begin
      request <= 1'b0;
    end
  end

  // Bring the core levels to the register clock
  ptw_sync #(
    .WIDTH (6)
  ) u_status_sync (
    .clk (reg_clk),
    .d   ({running, core_busy, core_ack, inv_busy, cfg_busy, cfg_applied}),
    .q   ({running_seen, busy_seen, ack_seen, status_inv_busy, status_cfg_busy, status_cfg_applied})
  );

  assign status_core_in_reset = ~running_seen;

  // Take the acknowledge only while the core is out of reset, else the command is run again after it.
  assign command_done = request & ack_seen & running_seen;

  // Start nothing until the core has finished and cleared the last handshake
  assign command_ready = ~request & ~issued & running_seen & ~busy_seen & ~ack_seen;

  assign command_result = counter_result;

  // Mark the core out of reset
  always_ff @(posedge clk) begin
    running <= rst_n;
  end

  ptw_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= START;
          end
        end
        START: begin
          state <= WAIT;
        end
        WAIT: begin
          if (finished) begin
            state <= ACK;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Capture the command code and counter index
  assign capture = (state == IDLE) & request_seen;

  ptw_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    core_code <= hold_code;
    read_slice <= hold_data[5:3];
    read_event <= hold_data[2:0];
  end

  assign held_data = hold_data;
  assign apply_start = (state == START) & (core_code == COMMAND_APPLY);
  assign inv_start = (state == START) & (core_code == COMMAND_INVALIDATE);
  assign counter_clear = (state == START) & (core_code == COMMAND_CLEAR);

  always_comb begin
    case (core_code)
      COMMAND_APPLY: finished = apply_done;
      COMMAND_INVALIDATE: finished = inv_finished;
      default: finished = 1'b1;
    endcase
  end

  // Return the count for reads and zero for the other commands
  assign result_load = (state == START);

  ptw_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    counter_result <= (core_code == COMMAND_READ) ? counter_value : 32'd0;
  end

  // Handshake levels seen by the register side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
    end else if ((state == IDLE) & request_seen) begin
      core_busy <= 1'b1;
    end else if ((state == ACK) & !request_seen) begin
      core_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else if ((state == WAIT) & finished) begin
      core_ack <= 1'b1;
    end else if ((state == ACK) & !request_seen) begin
      core_ack <= 1'b0;
    end
  end

endmodule
