// Reset synchronizer

module ptw_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic pin_reset_n,
  output logic reset_n
);

  logic synced_reset_n;

  ptw_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (pin_reset_n),
    .q   (synced_reset_n)
  );

  // Let the tester drive reset straight from the pin
  assign reset_n = test_mode ? pin_reset_n : synced_reset_n;

endmodule
