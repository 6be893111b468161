// Read data return

module ptw_read_return (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              axi_rvalid,
  output logic              axi_rready,
  input  logic [255:0]      axi_rdata,
  input  logic [7:0]        axi_rid,
  input  logic [1:0]        axi_rresp,
  input  logic              axi_rlast,

  output logic [5:0]        ret_valid,
  output logic [2:0][4:0]   ret_walker,
  output logic [2:0][1:0]   ret_resp,
  output logic [2:0][255:0] ret_data
);

  logic         beat;
  logic         beat_clk;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [7:0]   beat_id;
  logic [1:0]   beat_resp;

  // Hold rready low while the core is in reset
  always_ff @(posedge clk) begin
    axi_rready <= rst_n;
  end

  // R input register
  assign beat = axi_rvalid & axi_rready;

  ptw_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat;
    end
  end

  // Report a beat without rlast as a slave error, because every read is a single beat.
  always_ff @(posedge beat_clk) begin
    beat_data <= axi_rdata;
    beat_id <= axi_rid;
    beat_resp <= axi_rlast ? axi_rresp : 2'b10;
  end

  // Column distribution registers
  for (genvar c = 0; c < 3; c++) begin : g_column
    logic         column_hit;
    logic         column_clk;
    logic [255:0] column_data;
    logic [4:0]   column_walker;
    logic [1:0]   column_resp;
    logic [1:0]   column_valid;

    assign column_hit = beat_valid & (beat_id[7:6] == 2'(c));

    ptw_clock_gate u_column_gate (
      .clk         (clk),
      .enable      (column_hit),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_data <= beat_data;
      column_walker <= beat_id[4:0];
      column_resp <= beat_resp;
    end

    assign ret_data[c] = column_data;
    assign ret_walker[c] = column_walker;
    assign ret_resp[c] = column_resp;

    // Decode the slice within the column
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_valid <= 2'b00;
      end else begin
        column_valid[0] <= column_hit & ~beat_id[5];
        column_valid[1] <= column_hit & beat_id[5];
      end
    end

    assign ret_valid[2*c+1:2*c] = column_valid;
  end

endmodule
