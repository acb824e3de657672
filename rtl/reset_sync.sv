// ============================================================================
// reset_sync.sv
// Reset synchronizer with test-mode bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sampled;

  // The reset is sampled like any other asynchronous input, so the logic behind
  // it enters and leaves reset at a clk edge. The synchronizer has no clear.
  sync_2ff #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n_in),
    .q     (sampled)
  );

  assign rst_n_out = test_mode ? rst_n_in : sampled;

endmodule
