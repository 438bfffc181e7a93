// ============================================================================
// cnm_handshake_rx.sv
// Acknowledge side of a four-phase level handshake
// ============================================================================

module cnm_handshake_rx (
  input  logic clk,
  input  logic rst,
  input  logic req,
  input  logic hold,
  output logic capture,
  output logic ack
);

  logic req_sync;
  logic armed;

  cnm_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // A request is taken only after the receiver has seen it low, so a request
  // still high from before this side's reset is never captured. Such a
  // request is acknowledged without a capture, and the sender repeats it.
  assign capture = req_sync && armed && !hold && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      ack   <= 1'b0;
    end else begin
      armed <= !req_sync || (armed && !capture);
      ack   <= req_sync && (ack || capture || !armed);
    end
  end

endmodule
