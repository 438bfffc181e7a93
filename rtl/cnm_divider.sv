// ============================================================================
// cnm_divider.sv
// Pipelined restoring divider for the marking probability
// ============================================================================

module cnm_divider #(
  parameter int WIDTH    = 22,
  parameter int QUOTIENT = 8,
  parameter int STEP     = 2
) (
  input  logic                clk,
  input  logic [WIDTH-1:0]    numerator,
  input  logic [WIDTH-1:0]    divisor,
  output logic [QUOTIENT-1:0] quotient
);

  localparam int STAGES = QUOTIENT / STEP;

  // A numerator below the divisor gives floor(2^QUOTIENT * numerator /
  // divisor). A numerator equal to the divisor gives all ones, which the rate
  // lane relies on to limit the probability to 255 when F' is 0.

  for (genvar k = 0; k < STAGES; k++) begin : g_stage

    logic [WIDTH-1:0] remainder_in;
    logic [WIDTH-1:0] divisor_in;
    logic [WIDTH-1:0] remainder_next;
    logic [STEP-1:0]  bits_next;
    logic [WIDTH:0]   shifted;
    logic [WIDTH+1:0] trial;

    // Stage inputs
    if (k == 0) begin : g_head
      assign remainder_in = numerator;
      assign divisor_in   = divisor;
    end else begin : g_body
      assign remainder_in = g_stage[k-1].g_carry.remainder_q;
      assign divisor_in   = g_stage[k-1].g_carry.divisor_q;
    end

    // Restoring steps
    always_comb begin
      remainder_next = remainder_in;
      bits_next      = '0;
      shifted        = '0;
      trial          = '0;
      for (int j = STEP - 1; j >= 0; j--) begin
        shifted = {remainder_next, 1'b0};
        trial   = {1'b0, shifted} - {2'b00, divisor_in};
        if (!trial[WIDTH+1]) begin
          bits_next[j]   = 1'b1;
          remainder_next = trial[WIDTH-1:0];
        end else begin
          remainder_next = shifted[WIDTH-1:0];
        end
      end
    end

    // Stage registers
    logic [(k+1)*STEP-1:0] quotient_q;

    if (k == 0) begin : g_first_bits
      always_ff @(posedge clk) quotient_q <= bits_next;
    end else begin : g_next_bits
      always_ff @(posedge clk) quotient_q <= {g_stage[k-1].quotient_q, bits_next};
    end

    if (k < STAGES - 1) begin : g_carry
      logic [WIDTH-1:0] remainder_q;
      logic [WIDTH-1:0] divisor_q;

      always_ff @(posedge clk) begin
        remainder_q <= remainder_next;
        divisor_q   <= divisor_in;
      end
    end

  end

  assign quotient = g_stage[STAGES-1].quotient_q;

endmodule
