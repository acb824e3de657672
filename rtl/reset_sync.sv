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

  logic released;

  // Asserts with rst_n_in and releases at the second rising edge after rst_n_in rises
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
