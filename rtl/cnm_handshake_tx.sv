// ============================================================================
// cnm_handshake_tx.sv
// Request side of a four-phase level handshake
// ============================================================================

module cnm_handshake_tx (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic cancel,
  input  logic ack,
  output logic req,
  output logic idle
);

  logic ack_sync;

  cnm_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // The sender may change its held data only while idle.
  assign idle = !req && !ack_sync;

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      req <= 1'b0;
    end else if (start && idle) begin
      req <= 1'b1;
    end else if (ack_sync) begin
      req <= 1'b0;
    end
  end

endmodule
