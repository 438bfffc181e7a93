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

  (* keep *) logic pin_reset;
  (* keep *) logic sync_reset;

  // In test mode the reset follows its pin, so scan controls it directly.
  // The two terms are kept apart so that synthesis cannot route the raw pin
  // around the synchronizer in functional mode.
  assign pin_reset  = test_mode & ~rst_n;
  assign sync_reset = ~test_mode & ~rst_n_sync;

  assign rst = pin_reset | sync_reset;

endmodule
