// ============================================================================
// cnm_marker.sv
// Departure CE marking against the probability copy
// ============================================================================

module cnm_marker #(
  parameter logic [30:0] SEED = 31'h12345678
) (
  input  logic        clk,
  input  logic        rst,

  // Departure from the lane's input register
  input  logic        sampled_valid,
  input  logic [8:0]  sampled_queue,

  // Probability copy
  output logic        prob_re,
  output logic [5:0]  prob_raddr,
  input  logic [63:0] prob_rdata,

  // Mark
  output logic        mark_valid,
  output logic        mark_ce
);

  // ------------------------------------------------------------------------
  // Transport register
  // ------------------------------------------------------------------------

  logic       carry_valid;
  logic [8:0] carry_queue;

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_valid <= 1'b0;
    end else begin
      carry_valid <= sampled_valid;
    end
    carry_queue <= sampled_queue;
  end

  assign prob_re    = carry_valid;
  assign prob_raddr = carry_queue[8:3];

  // ------------------------------------------------------------------------
  // Copy read
  // ------------------------------------------------------------------------

  logic       read_valid;
  logic [2:0] read_class;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= carry_valid;
    end
    read_class <= carry_queue[2:0];
  end

  // ------------------------------------------------------------------------
  // Random byte, eight LFSR steps an edge
  // ------------------------------------------------------------------------

  logic [30:0] random;
  logic [30:0] random_next;

  always_comb begin
    random_next = random;
    for (int step = 0; step < 8; step++) begin
      random_next = {random_next[29:0], random_next[30] ^ random_next[27]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      random <= SEED;
    end else begin
      random <= random_next;
    end
  end

  // ------------------------------------------------------------------------
  // Mark register
  // ------------------------------------------------------------------------

  logic [7:0] probability;

  assign probability = prob_rdata[8*read_class +: 8];

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_valid <= 1'b0;
      mark_ce    <= 1'b0;
    end else begin
      mark_valid <= read_valid;
      mark_ce    <= read_valid && (random[7:0] < probability);
    end
  end

endmodule
