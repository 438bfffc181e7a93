// ============================================================================
// cnm_status_link.sv
// Held-data status snapshot between two clock domains
// ============================================================================

module cnm_status_link #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst,
  input  logic             dst_resetting,
  input  logic             dst_clear,
  input  logic             scan_en,
  output logic [WIDTH-1:0] dst_data
);

  // ==========================================================================
  // Source side
  // ==========================================================================

  logic             dst_reset_sync;
  logic             dirty;
  logic             send;
  logic             idle;
  logic             req;
  logic             ack;
  logic [WIDTH-1:0] held;
  logic             held_clk;

  cnm_sync #(.WIDTH(1)) u_reset_sync (
    .clk (src_clk),
    .d   (dst_resetting),
    .q   (dst_reset_sync)
  );

  // A snapshot is sent when the source changes. After a reset of either side
  // it is sent again, because the receiver may have dropped the last one.
  assign send = idle && !src_rst && !dst_reset_sync && (dirty || held != src_data);

  always_ff @(posedge src_clk) begin
    if (src_rst || dst_reset_sync) begin
      dirty <= 1'b1;
    end else if (send) begin
      dirty <= 1'b0;
    end
  end

  cnm_clock_gate u_held_gate (
    .clk         (src_clk),
    .enable      (send),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= src_data;
  end

  cnm_handshake_tx u_tx (
    .clk    (src_clk),
    .rst    (src_rst),
    .start  (send),
    .cancel (1'b0),
    .ack    (ack),
    .req    (req),
    .idle   (idle)
  );

  // ==========================================================================
  // Destination side
  // ==========================================================================

  logic capture;
  logic snapshot_clk;

  cnm_handshake_rx u_rx (
    .clk     (dst_clk),
    .rst     (dst_rst),
    .req     (req),
    .hold    (1'b0),
    .capture (capture),
    .ack     (ack)
  );

  cnm_clock_gate u_snapshot_gate (
    .clk         (dst_clk),
    .enable      (capture || dst_clear),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  // The snapshot keeps its value through a destination reset.
  always_ff @(posedge snapshot_clk) begin
    if (dst_clear) begin
      dst_data <= '0;
    end else begin
      dst_data <= held;
    end
  end

endmodule
