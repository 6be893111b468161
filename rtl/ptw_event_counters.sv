// Event counters

module ptw_event_counters (
  input  logic        clk,
  input  logic        rst_n,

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
      logic [3:0][7:0] part;
      logic [2:0]      part_full;
      logic [3:0]      step;

      assign step[0] = event_seen[s][e];
      assign step[1] = event_seen[s][e] & part_full[0];
      assign step[2] = event_seen[s][e] & (&part_full[1:0]);
      assign step[3] = event_seen[s][e] & (&part_full[2:0]);

      for (genvar k = 0; k < 4; k++) begin : g_part
        always_ff @(posedge clk) begin
          if (!rst_n | clear) begin
            part[k] <= '0;
          end else if (step[k]) begin
            part[k] <= part[k] + 8'd1;
          end
        end
      end

      // Keep a flag per byte that it holds all ones, set one step ahead to stay off the carry path
      for (genvar k = 0; k < 3; k++) begin : g_full
        always_ff @(posedge clk) begin
          if (!rst_n | clear) begin
            part_full[k] <= 1'b0;
          end else if (step[k]) begin
            part_full[k] <= (part[k] == 8'hFE);
          end
        end
      end

      assign count[s][e] = part;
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
