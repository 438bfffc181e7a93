// ============================================================================
// cnm_reset_sync.sv
// Reset pin synchronizer with test bypass
// ============================================================================

module cnm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_sync;

  cnm_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // In test mode the reset follows its pin, so scan controls it directly.
  assign rst = test_mode ? ~rst_n : ~rst_n_sync;

endmodule
