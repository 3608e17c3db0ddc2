// Reset synchronizer

module acq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released;

  acq_sync #(
    .WIDTH(1),
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(released)
  );

  // Bypass the synchronizer in test mode so the port controls reset
  assign rst_sync_n = test_mode ? rst_n : released;

endmodule
