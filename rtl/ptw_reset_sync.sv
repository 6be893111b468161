// Reset synchronizer

module ptw_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic pin_reset_n,
  output logic reset_n
);

  logic synced_reset_n;
  logic functional_mode;

  ptw_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (pin_reset_n),
    .q   (synced_reset_n)
  );

  // Select the pin in test mode with kit cells, because synthesis of a plain
  // mux adds a consensus term that lets the raw pin reach the reset in
  // functional mode
  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (pin_reset_n),
    .B1 (functional_mode),
    .B2 (synced_reset_n),
    .Y  (reset_n)
  );

endmodule
