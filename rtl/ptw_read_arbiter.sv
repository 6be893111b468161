// Table read arbiter

module ptw_read_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [5:0]       cont_valid,
  input  logic [5:0][46:0] cont_addr,
  input  logic [5:0][4:0]  cont_walker,
  output logic [5:0]       cont_ready,

  input  logic [5:0]       first_valid,
  input  logic [5:0][46:0] first_addr,
  input  logic [5:0][4:0]  first_walker,
  output logic [5:0]       first_ready,

  output logic             axi_arvalid,
  input  logic             axi_arready,
  output logic [46:0]      axi_arline,
  output logic [7:0]       axi_arid
);

  logic [5:0][5:0] cont_order;
  logic [5:0][5:0] first_order;
  logic [5:0]      cont_win;
  logic [5:0]      first_win;
  logic            any_cont;
  logic [5:0]      cont_pick;
  logic [5:0]      first_pick;
  logic [46:0]     cont_line;
  logic [46:0]     first_line;
  logic [4:0]      cont_walker_pick;
  logic [4:0]      first_walker_pick;
  logic [2:0]      cont_slice;
  logic [2:0]      first_slice;
  logic            any_valid;
  logic            cont_turn;
  logic            first_turn;
  logic            out_load;
  logic            skid_load;
  logic            out_clk;
  logic            skid_clk;
  logic [46:0]     grant_line;
  logic [4:0]      grant_walker;
  logic [2:0]      grant_slice;
  logic            out_free;
  logic            skid_valid;
  logic [46:0]     skid_line;
  logic [7:0]      skid_id;
  logic            cont_order_load;
  logic            first_order_load;
  logic            cont_order_clk;
  logic            first_order_clk;

  // Clock the order bits in reset and on a grant of their own kind
  assign cont_order_load = ~rst_n | cont_turn;
  assign first_order_load = ~rst_n | first_turn;

  ptw_clock_gate u_cont_order_gate (
    .clk         (clk),
    .enable      (cont_order_load),
    .test_enable (scan_en),
    .gated_clk   (cont_order_clk)
  );

  ptw_clock_gate u_first_order_gate (
    .clk         (clk),
    .enable      (first_order_load),
    .test_enable (scan_en),
    .gated_clk   (first_order_clk)
  );

  // Keep one order bit per pair of slices
  for (genvar j = 0; j < 6; j++) begin : g_row
    assign cont_order[j][j] = 1'b0;
    assign first_order[j][j] = 1'b0;
    for (genvar k = j + 1; k < 6; k++) begin : g_column
      logic cont_ahead;
      logic first_ahead;

      // Put the slices after the granted one ahead of the rest
      always_ff @(posedge cont_order_clk) begin
        if (!rst_n) begin
          cont_ahead <= 1'b1;
        end else begin
          cont_ahead <= ~|cont_pick[k-1:j];
        end
      end

      always_ff @(posedge first_order_clk) begin
        if (!rst_n) begin
          first_ahead <= 1'b1;
        end else begin
          first_ahead <= ~|first_pick[k-1:j];
        end
      end

      assign cont_order[j][k] = cont_ahead;
      assign cont_order[k][j] = ~cont_ahead;
      assign first_order[j][k] = first_ahead;
      assign first_order[k][j] = ~first_ahead;
    end
  end

  // Find the slice that no valid slice ahead of it blocks
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      cont_win[i] = 1'b1;
      first_win[i] = 1'b1;
      for (int j = 0; j < 6; j++) begin
        cont_win[i] = cont_win[i] & ~(cont_valid[j] & cont_order[j][i]);
        first_win[i] = first_win[i] & ~(first_valid[j] & first_order[j][i]);
      end
    end
  end

  // Give continuations strict priority
  assign any_cont = |cont_valid;
  assign cont_ready = cont_win & {6{~skid_valid}};
  assign first_ready = first_win & {6{~skid_valid & ~any_cont}};

  // Derive the load enables from the valids alone to keep them early, since some slice always wins when any is valid
  assign any_valid = any_cont | (|first_valid);
  assign cont_turn = any_cont & ~skid_valid;
  assign first_turn = (|first_valid) & ~any_cont & ~skid_valid;

  // Select a continuation and a first read side by side, then choose between them
  assign cont_pick = cont_valid & cont_win;
  assign first_pick = first_valid & first_win;

  always_comb begin
    cont_line = '0;
    first_line = '0;
    cont_walker_pick = '0;
    first_walker_pick = '0;
    for (int i = 0; i < 6; i++) begin
      cont_line = cont_line | ({47{cont_pick[i]}} & cont_addr[i]);
      first_line = first_line | ({47{first_pick[i]}} & first_addr[i]);
      cont_walker_pick = cont_walker_pick | ({5{cont_pick[i]}} & cont_walker[i]);
      first_walker_pick = first_walker_pick | ({5{first_pick[i]}} & first_walker[i]);
    end
  end

  assign cont_slice[0] = cont_pick[1] | cont_pick[3] | cont_pick[5];
  assign cont_slice[1] = cont_pick[2] | cont_pick[3];
  assign cont_slice[2] = cont_pick[4] | cont_pick[5];
  assign first_slice[0] = first_pick[1] | first_pick[3] | first_pick[5];
  assign first_slice[1] = first_pick[2] | first_pick[3];
  assign first_slice[2] = first_pick[4] | first_pick[5];

  assign grant_line = any_cont ? cont_line : first_line;
  assign grant_walker = any_cont ? cont_walker_pick : first_walker_pick;
  assign grant_slice = any_cont ? cont_slice : first_slice;

  // AR register and skid register
  assign out_free = ~axi_arvalid | axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (out_free) begin
      axi_arvalid <= skid_valid | any_valid;
    end
  end

  assign out_load = out_free & (skid_valid | any_valid);
  assign skid_load = ~out_free & ~skid_valid & any_valid;

  ptw_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      axi_arline <= skid_line;
      axi_arid <= skid_id;
    end else begin
      axi_arline <= grant_line;
      axi_arid <= {grant_slice, grant_walker};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (out_free) begin
      skid_valid <= 1'b0;
    end else if (any_valid) begin
      skid_valid <= 1'b1;
    end
  end

  ptw_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_line <= grant_line;
    skid_id <= {grant_slice, grant_walker};
  end

endmodule
