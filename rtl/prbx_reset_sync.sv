// Reset synchronizer: the raw active-low reset is sampled as data and drives nothing else.
module prbx_reset_sync (
  input  logic clk,
  input  logic rst_n,                // asynchronous pin
  output logic rst
);

  logic rst_n_synced;

  // Assertion and release both pass the two stages, so no flop outside them
  // sees the pin and every flop of the domain can be a scan flop.
  prbx_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  assign rst = ~rst_n_synced;

endmodule
