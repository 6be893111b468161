// Invalidation broadcast

module ptw_invalidate_broadcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [1:0]  start_kind,
  input  logic [15:0] start_domain,
  input  logic [51:0] start_page,
  output logic        done,
  output logic        busy,

  output logic        inv_req,
  output logic [1:0]  inv_kind,
  output logic [15:0] inv_domain,
  output logic [51:0] inv_page,
  input  logic [5:0]  inv_done
);

  logic [5:0] slice_done;
  logic       pending;
  logic       start_clk;

  // Register the slice done levels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_done <= '0;
    end else begin
      slice_done <= inv_done;
    end
  end

  // Test the kind from the captured copy, because the held fields belong to the register clock.
  ptw_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    inv_kind <= start_kind;
    inv_domain <= start_domain;
    inv_page <= start_page;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= start;
    end
  end

  // Four-phase request to every slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_req <= 1'b0;
    end else if (pending & (inv_kind != 2'd0)) begin
      inv_req <= 1'b1;
    end else if (&slice_done) begin
      inv_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (~pending & ~inv_req & ~|slice_done) begin
      busy <= 1'b0;
    end
  end

  // Finish once every slice has lowered done, or at once for kind 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= busy & ~pending & ~inv_req & ~|slice_done;
    end
  end

endmodule
