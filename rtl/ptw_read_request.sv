// Read request channel toward the spine

module ptw_read_request (
  input  logic        clk,
  input  logic        rst_n,

  // From the walkers
  input  logic        in_valid,
  input  logic [46:0] in_addr,
  input  logic [4:0]  in_walker,
  output logic        in_ready,

  // To the spine
  output logic        out_valid,
  input  logic        out_ready,
  output logic [46:0] out_addr,
  output logic [4:0]  out_walker,

  output logic        busy
);

  logic        skid_valid;
  logic [46:0] skid_addr;
  logic [4:0]  skid_walker;
  logic        out_load;

  // The spine's ready arrives late, so it only enables loads
  assign out_load = ~out_valid | out_ready;
  assign in_ready = ~skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= skid_valid | in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_addr <= skid_valid ? skid_addr : in_addr;
      out_walker <= skid_valid ? skid_walker : in_walker;
    end
  end

  // Hold a request that arrives while the output waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (out_load) begin
      skid_valid <= 1'b0;
    end else if (in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & ~skid_valid & ~out_load) begin
      skid_addr <= in_addr;
      skid_walker <= in_walker;
    end
  end

  assign busy = out_valid | skid_valid;

endmodule
