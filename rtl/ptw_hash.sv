// Bucket hash

module ptw_hash (
  input  logic [15:0] domain,
  input  logic [51:0] page,
  input  logic [4:0]  bucket_bits,
  output logic [19:0] bucket
);

  logic [19:0] folded;
  logic [4:0]  width;
  logic [19:0] mask;

  // Fold page and domain
  assign folded = page[19:0] ^ page[39:20] ^ {8'h00, page[51:40]} ^ {domain, 4'h0} ^ {4'h0, domain};

  // Clamp the bucket width to 4..20
  always_comb begin
    if (bucket_bits < 5'd4) begin
      width = 5'd4;
    end else if (bucket_bits > 5'd20) begin
      width = 5'd20;
    end else begin
      width = bucket_bits;
    end
  end

  // Keep the low bits
  always_comb begin
    for (int i = 0; i < 20; i++) begin
      mask[i] = (5'(i) < width);
    end
  end

  assign bucket = folded & mask;

endmodule
