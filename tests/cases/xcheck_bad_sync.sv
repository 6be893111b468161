// Synchronizer that never loads its output stage

// Test case for the four-state check: the reset synchronizers built from it leave the
// core and register resets unknown, so the control outputs must read X.

module ptw_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk) begin
    first_stage <= d;
  end

endmodule
