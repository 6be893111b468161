// Round-robin arbiter

module ptw_arbiter #(
  parameter int COUNT = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [COUNT-1:0] request,
  input  logic             advance,
  output logic [COUNT-1:0] grant,
  output logic             grant_valid
);

  logic [COUNT-1:0] after_last;
  logic [COUNT-1:0] upper_request;
  logic [COUNT-1:0] upper_grant;
  logic [COUNT-1:0] lower_grant;
  logic [4:0]       last;
  logic [4:0]       grant_index;

  // Requests above the last winner go first
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      after_last[i] = (5'(i) > last);
    end
  end

  assign upper_request = request & after_last;

  // Pick the lowest request of each half
  always_comb begin
    upper_grant = '0;
    lower_grant = '0;
    for (int i = COUNT - 1; i >= 0; i--) begin
      if (upper_request[i]) begin
        upper_grant = '0;
        upper_grant[i] = 1'b1;
      end
      if (request[i]) begin
        lower_grant = '0;
        lower_grant[i] = 1'b1;
      end
    end
  end

  assign grant = (upper_request != '0) ? upper_grant : lower_grant;
  assign grant_valid = (request != '0);

  always_comb begin
    grant_index = 5'd0;
    for (int i = 0; i < COUNT; i++) begin
      if (grant[i]) begin
        grant_index = grant_index | 5'(i);
      end
    end
  end

  // Remember the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 5'd0;
    end else if (advance & grant_valid) begin
      last <= grant_index;
    end
  end

endmodule
