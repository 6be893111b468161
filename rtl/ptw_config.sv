// Core configuration

module ptw_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [46:0] start_table_base,
  input  logic [4:0]  start_bucket_bits,
  input  logic [7:0]  start_chain_limit,
  output logic        done,
  output logic        busy,
  output logic        applied,

  output logic        cfg_hold,
  output logic [46:0] cfg_table_base,
  output logic [4:0]  cfg_bucket_bits,
  output logic [7:0]  cfg_chain_limit,
  input  logic [5:0]  cfg_idle
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    LOAD,
    RESUME
  } state_t;

  state_t     state;
  logic [5:0] slice_idle;
  logic       load;
  logic       load_enable;
  logic       load_clk;
  logic       finish;
  logic       applied_enable;
  logic       applied_clk;

  // Register the slice idle levels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_idle <= '0;
    end else begin
      slice_idle <= cfg_idle;
    end
  end

  // Hold the slices, load, release and wait for them to resume
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (&slice_idle) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= RESUME;
        end
        default: begin
          if (~|slice_idle) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign load = (state == DRAIN) & (&slice_idle);

  // Raise hold at the start and drop it one cycle after the load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_hold <= 1'b0;
    end else if (start & (state == IDLE)) begin
      cfg_hold <= 1'b1;
    end else if (state == LOAD) begin
      cfg_hold <= 1'b0;
    end
  end

  // Configuration registers, clocked in reset and on the load
  assign load_enable = ~rst_n | load;

  ptw_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_enable),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (!rst_n) begin
      cfg_table_base <= '0;
      cfg_bucket_bits <= 5'd10;
      cfg_chain_limit <= 8'd16;
    end else begin
      cfg_table_base <= start_table_base;
      cfg_bucket_bits <= start_bucket_bits;
      cfg_chain_limit <= start_chain_limit;
    end
  end

  // Set the applied flag as busy clears, at the end of the update
  assign finish = (state == RESUME) & ~|slice_idle;
  assign applied_enable = ~rst_n | finish;

  ptw_clock_gate u_applied_gate (
    .clk         (clk),
    .enable      (applied_enable),
    .test_enable (scan_en),
    .gated_clk   (applied_clk)
  );

  always_ff @(posedge applied_clk) begin
    if (!rst_n) begin
      applied <= 1'b0;
    end else begin
      applied <= 1'b1;
    end
  end

  // Keep busy in a flop, because it crosses to the register clock. It falls one edge after the applied
  // flag rises: the two cross on separate synchronizer bits, and a read must not see busy clear before
  // applied is set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start & (state == IDLE)) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= finish;
    end
  end

endmodule
