// Reset synchronizer, bypassed by the pin in test mode

module fme_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic rst_sync_n;

  fme_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d(rst_pin_n),
    .q(rst_sync_n)
  );

  assign rst_n = test_mode ? rst_pin_n : rst_sync_n;

endmodule
