// Reset synchronizer with a scan bypass
module mbo_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic released;

  // asserted at once, released on the second edge
  mbo_sync #(.STAGES(2)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // in test mode the pin reaches the registers directly
  assign rst_n_sync = test_mode ? rst_n : released;

endmodule
