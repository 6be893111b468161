// Reset clear and configuration handshake

module ptw_config_control (
  input  logic clk,
  input  logic rst_n,

  input  logic hold,
  input  logic drained,
  input  logic tlb_clear_busy,
  input  logic cache_clear_busy,

  output logic clear_start,
  output logic accepting,
  output logic inv_allowed,
  output logic idle,
  output logic busy
);

  localparam logic [2:0] CONFIG_CLEAR = 3'd0;
  localparam logic [2:0] CONFIG_RUN = 3'd1;
  localparam logic [2:0] CONFIG_DRAIN = 3'd2;
  localparam logic [2:0] CONFIG_HELD = 3'd3;
  localparam logic [2:0] CONFIG_RECLEAR = 3'd4;

  logic [2:0] state;
  logic       clears_done;

  assign clears_done = ~tlb_clear_busy & ~cache_clear_busy;

  // Start the TLB and walk-cache clears as the hold is released
  assign clear_start = (state == CONFIG_HELD) & ~hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CONFIG_CLEAR;
    end else begin
      case (state)
        CONFIG_CLEAR: begin
          if (clears_done) begin
            state <= CONFIG_RUN;
          end
        end
        CONFIG_RUN: begin
          if (hold) begin
            state <= CONFIG_DRAIN;
          end
        end
        CONFIG_DRAIN: begin
          if (drained) begin
            state <= CONFIG_HELD;
          end
        end
        CONFIG_HELD: begin
          if (~hold) begin
            state <= CONFIG_RECLEAR;
          end
        end
        CONFIG_RECLEAR: begin
          if (clears_done) begin
            state <= CONFIG_RUN;
          end
        end
        default: begin
          state <= CONFIG_CLEAR;
        end
      endcase
    end
  end

  // Raise idle once drained, lower it after the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      case (state)
        CONFIG_DRAIN: idle <= drained;
        CONFIG_HELD: idle <= 1'b1;
        CONFIG_RECLEAR: idle <= ~clears_done;
        default: idle <= 1'b0;
      endcase
    end
  end

  assign accepting = (state == CONFIG_RUN) & ~hold;
  assign inv_allowed = (state == CONFIG_RUN) | (state == CONFIG_DRAIN);
  assign busy = (state != CONFIG_RUN);

endmodule
