// Event counters

module ptw_event_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [5:0]  event_hit,
  input  logic [5:0]  event_miss,
  input  logic [5:0]  event_merge,
  input  logic [5:0]  event_fault,
  input  logic [5:0]  event_parity,

  input  logic        clear,
  input  logic [2:0]  read_slice,
  input  logic [2:0]  read_event,
  output logic [31:0] read_value
);

  logic [5:0][4:0]        event_seen;
  logic [5:0][4:0][31:0]  count;

  // Register the slice event pulses
  always_ff @(posedge clk) begin
    for (int s = 0; s < 6; s++) begin
      if (!rst_n) begin
        event_seen[s] <= '0;
      end else begin
        event_seen[s] <= {event_parity[s], event_fault[s], event_merge[s], event_miss[s], event_hit[s]};
      end
    end
  end

  // Count in bytes, each stepping when every byte below it is full
  for (genvar s = 0; s < 6; s++) begin : g_slice
    for (genvar e = 0; e < 5; e++) begin : g_event
      logic [7:0]      low_part;
      logic            low_full;
      logic [2:0][7:0] high_part;
      logic [1:0]      high_full;
      logic [2:0]      high_step;
      logic            low_enable;
      logic            high_enable;
      logic            low_clk;
      logic            high_clk;

      assign high_step[0] = event_seen[s][e] & low_full;
      assign high_step[1] = event_seen[s][e] & low_full & high_full[0];
      assign high_step[2] = event_seen[s][e] & low_full & (&high_full);

      // Clock the low byte on each event and the upper bytes on its carry
      assign low_enable = ~rst_n | clear | event_seen[s][e];
      assign high_enable = ~rst_n | clear | high_step[0];

      ptw_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (low_enable),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
      );

      ptw_clock_gate u_high_gate (
        .clk         (clk),
        .enable      (high_enable),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
      );

      // Keep a flag per byte that it holds all ones, set one step ahead to stay off the carry path
      always_ff @(posedge low_clk) begin
        if (!rst_n | clear) begin
          low_part <= '0;
          low_full <= 1'b0;
        end else if (event_seen[s][e]) begin
          low_part <= low_part + 8'd1;
          low_full <= (low_part == 8'hFE);
        end
      end

      always_ff @(posedge high_clk) begin
        for (int k = 0; k < 3; k++) begin
          if (!rst_n | clear) begin
            high_part[k] <= '0;
          end else if (high_step[k]) begin
            high_part[k] <= high_part[k] + 8'd1;
          end
        end
        for (int k = 0; k < 2; k++) begin
          if (!rst_n | clear) begin
            high_full[k] <= 1'b0;
          end else if (high_step[k]) begin
            high_full[k] <= (high_part[k] == 8'hFE);
          end
        end
      end

      assign count[s][e] = {high_part, low_part};
    end
  end

  // Select the counter to read
  always_comb begin
    read_value = '0;
    for (int s = 0; s < 6; s++) begin
      for (int e = 0; e < 5; e++) begin
        read_value = read_value | ({32{(read_slice == 3'(s)) & (read_event == 3'(e))}} & count[s][e]);
      end
    end
  end

endmodule
