// ============================================================================
// cnm_rate_lane.sv
// Fair-rate update and marking probability, one queue a cycle
// ============================================================================

module cnm_rate_lane
  import cnm_pkg::*;
#(
  parameter int DIVIDE_STEP = 1
) (
  input  logic                          clk,
  input  logic                          rst,

  // Step from the drain
  input  logic                          step_valid,
  input  logic [ARR_SUM_BITS-1:0]       step_arr,
  input  logic [DEP_SUM_BITS-1:0]       step_dep,

  // State word, read at stage 1
  input  logic [WORD_BITS-1:0]          state_rdata,

  // Class, flags and configuration, sampled at stage 4
  input  logic [2:0]                    queue_class,
  input  logic                          refresh,
  input  logic                          hold,
  input  logic [CLASSES*GAIN_BITS-1:0]  cfg_kp,
  input  logic [CLASSES*GAIN_BITS-1:0]  cfg_ki,
  input  logic [CLASSES*DEPTH_BITS-1:0] cfg_dref,
  input  logic [CLASSES*DEPTH_BITS-1:0] cfg_xoff,
  input  logic [CLASSES*DEPTH_BITS-1:0] cfg_xon,
  input  logic [CLASSES*RATE_BITS-1:0]  cfg_fmax,

  // State write-back, registered at stage 7
  output logic                          state_we,
  output logic [WORD_BITS-1:0]          state_wdata,

  // Result, registered at stage 26
  output logic [PROB_BITS-1:0]          res_prob,
  output logic                          res_event,
  output logic                          res_xoff
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int NET_BITS      = ARR_SUM_BITS + 1;
  localparam int SUM_BITS      = DEPTH_BITS + 2;
  localparam int ERROR_BITS    = DEPTH_BITS + 1;
  localparam int PRODUCT_BITS  = ERROR_BITS + GAIN_BITS;
  localparam int TERM_BITS     = PRODUCT_BITS - GAIN_SHIFT;
  localparam int WIDE_BITS     = TERM_BITS + 2;

  localparam int RATE_LSB      = 0;
  localparam int DEPTH_LSB     = RATE_LSB + RATE_BITS;
  localparam int INTEG_LSB     = DEPTH_LSB + DEPTH_BITS;
  localparam int XOFF_BIT      = INTEG_LSB + INTEG_BITS;

  localparam logic signed [SUM_BITS-1:0]   DEPTH_MAX = SUM_BITS'(2**DEPTH_BITS - 1);
  localparam logic signed [WIDE_BITS-1:0]  INTEG_MAX = WIDE_BITS'(2**(INTEG_BITS-1) - 1);
  localparam logic signed [WIDE_BITS-1:0]  INTEG_MIN = -WIDE_BITS'(2**(INTEG_BITS-1));

  // --------------------------------------------------------------------------
  // Stages
  // --------------------------------------------------------------------------

  // Stage of the state word registers as built below. The package constant
  // sets the engine's write address, so the two must agree.
  localparam int UPDATE_STAGES = 7;

  localparam int WRITE_STAGE   = RATE_WRITE_STAGE;
  localparam int DIVIDE_INPUT  = RATE_WRITE_STAGE + 1;
  localparam int DIVIDE_STAGES = PROB_BITS / DIVIDE_STEP;
  localparam int RESULT_STAGE  = OUT_OFFSET - STEP_OFFSET - 2;
  localparam int DELAY_STAGES  = RESULT_STAGE - DIVIDE_INPUT - DIVIDE_STAGES;

  if (UPDATE_STAGES != RATE_WRITE_STAGE || DELAY_STAGES < 1) begin : g_stage_error
    $error("cnm_rate_lane: state word at stage %0d, RATE_WRITE_STAGE %0d, %0d delay stages",
           UPDATE_STAGES, RATE_WRITE_STAGE, DELAY_STAGES);
  end

  // --------------------------------------------------------------------------
  // Valid
  // --------------------------------------------------------------------------

  logic [WRITE_STAGE:1] valid_s;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s <= '0;
    end else begin
      valid_s <= {valid_s[WRITE_STAGE-1:1], step_valid};
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: step sums
  // --------------------------------------------------------------------------

  logic [ARR_SUM_BITS-1:0]        arrival_s1;
  logic [DEP_SUM_BITS-1:0]        departure_s1;

  always_ff @(posedge clk) begin
    arrival_s1   <= step_arr;
    departure_s1 <= step_dep;
  end

  // --------------------------------------------------------------------------
  // Stage 2: state word, arrivals less departures
  // --------------------------------------------------------------------------

  logic [DEPTH_BITS-1:0]          depth_s2;
  logic signed [INTEG_BITS-1:0]   integral_s2;
  logic                           xoff_s2;
  logic [ARR_SUM_BITS-1:0]        arrival_s2;
  logic signed [NET_BITS-1:0]     net_s2;

  always_ff @(posedge clk) begin
    depth_s2    <= state_rdata[DEPTH_LSB +: DEPTH_BITS];
    integral_s2 <= state_rdata[INTEG_LSB +: INTEG_BITS];
    xoff_s2     <= state_rdata[XOFF_BIT];
    arrival_s2  <= arrival_s1;
    net_s2      <= $signed({1'b0, arrival_s1}) - $signed({2'b00, departure_s1});
  end

  // --------------------------------------------------------------------------
  // Stage 3: new depth
  // --------------------------------------------------------------------------

  logic signed [SUM_BITS-1:0]     depth_sum;
  logic [DEPTH_BITS-1:0]          depth_next;
  logic [DEPTH_BITS-1:0]          depth_s3;
  logic signed [INTEG_BITS-1:0]   integral_s3;
  logic                           xoff_s3;
  logic [ARR_SUM_BITS-1:0]        arrival_s3;

  assign depth_sum = $signed({2'b00, depth_s2}) + SUM_BITS'(net_s2);

  always_comb begin
    if (depth_sum < 0) begin
      depth_next = '0;
    end else if (depth_sum > DEPTH_MAX) begin
      depth_next = '1;
    end else begin
      depth_next = depth_sum[DEPTH_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    depth_s3    <= depth_next;
    integral_s3 <= integral_s2;
    xoff_s3     <= xoff_s2;
    arrival_s3  <= arrival_s2;
  end

  // --------------------------------------------------------------------------
  // Stage 4: class configuration, error and XOFF state
  // --------------------------------------------------------------------------

  logic [DEPTH_BITS-1:0]          dref;
  logic [DEPTH_BITS-1:0]          xoff_level;
  logic [DEPTH_BITS-1:0]          xon_level;
  logic                           xoff_next;

  assign dref       = cfg_dref[queue_class*DEPTH_BITS +: DEPTH_BITS];
  assign xoff_level = cfg_xoff[queue_class*DEPTH_BITS +: DEPTH_BITS];
  assign xon_level  = cfg_xon[queue_class*DEPTH_BITS +: DEPTH_BITS];

  always_comb begin
    if (refresh || hold || depth_s3 >= xoff_level) begin
      xoff_next = 1'b1;
    end else if (depth_s3 < xon_level) begin
      xoff_next = 1'b0;
    end else begin
      xoff_next = xoff_s3;
    end
  end

  logic signed [ERROR_BITS-1:0]   error_s4;
  logic [GAIN_BITS-1:0]           kp_s4;
  logic [GAIN_BITS-1:0]           ki_s4;
  logic [RATE_BITS-1:0]           fmax_s4;
  logic [DEPTH_BITS-1:0]          depth_s4;
  logic signed [INTEG_BITS-1:0]   integral_s4;
  logic [ARR_SUM_BITS-1:0]        arrival_s4;
  logic                           xoff_s4;
  logic                           event_s4;

  always_ff @(posedge clk) begin
    error_s4    <= $signed({1'b0, depth_s3}) - $signed({1'b0, dref});
    kp_s4       <= cfg_kp[queue_class*GAIN_BITS +: GAIN_BITS];
    ki_s4       <= cfg_ki[queue_class*GAIN_BITS +: GAIN_BITS];
    fmax_s4     <= cfg_fmax[queue_class*RATE_BITS +: RATE_BITS];
    depth_s4    <= depth_s3;
    integral_s4 <= integral_s3;
    arrival_s4  <= arrival_s3;
    xoff_s4     <= xoff_next;
    event_s4    <= valid_s[3] && (refresh || xoff_next != xoff_s3);
  end

  // --------------------------------------------------------------------------
  // Stage 5: gain terms
  // --------------------------------------------------------------------------

  logic signed [PRODUCT_BITS-1:0] kp_product;
  logic signed [PRODUCT_BITS-1:0] ki_product;

  assign kp_product = error_s4 * $signed({1'b0, kp_s4});
  assign ki_product = error_s4 * $signed({1'b0, ki_s4});

  logic signed [TERM_BITS-1:0]    kp_term_s5;
  logic signed [TERM_BITS-1:0]    ki_term_s5;
  logic [RATE_BITS-1:0]           fmax_s5;
  logic [DEPTH_BITS-1:0]          depth_s5;
  logic signed [INTEG_BITS-1:0]   integral_s5;
  logic [ARR_SUM_BITS-1:0]        arrival_s5;
  logic                           xoff_s5;
  logic                           event_s5;

  // Dropping the low bits of the two's complement product rounds toward
  // minus infinity.
  always_ff @(posedge clk) begin
    kp_term_s5  <= kp_product[PRODUCT_BITS-1:GAIN_SHIFT];
    ki_term_s5  <= ki_product[PRODUCT_BITS-1:GAIN_SHIFT];
    fmax_s5     <= fmax_s4;
    depth_s5    <= depth_s4;
    integral_s5 <= integral_s4;
    arrival_s5  <= arrival_s4;
    xoff_s5     <= xoff_s4;
    event_s5    <= event_s4;
  end

  // --------------------------------------------------------------------------
  // Stage 6: integral bounds
  // --------------------------------------------------------------------------

  // clamp(J + I, -P, Fmax - P) equals clamp(J + I + P, 0, Fmax) - P, so the
  // bounded sum is kept here and P is taken off at stage 7.

  logic signed [WIDE_BITS-1:0]    integral_sum;
  logic [RATE_BITS-1:0]           bounded;

  assign integral_sum = WIDE_BITS'(integral_s5) + WIDE_BITS'(ki_term_s5) + WIDE_BITS'(kp_term_s5);

  always_comb begin
    if (integral_sum < 0) begin
      bounded = '0;
    end else if (integral_sum > WIDE_BITS'($signed({1'b0, fmax_s5}))) begin
      bounded = fmax_s5;
    end else begin
      bounded = integral_sum[RATE_BITS-1:0];
    end
  end

  logic [RATE_BITS-1:0]           bounded_s6;
  logic signed [TERM_BITS-1:0]    kp_term_s6;
  logic [RATE_BITS-1:0]           fmax_s6;
  logic [DEPTH_BITS-1:0]          depth_s6;
  logic [ARR_SUM_BITS-1:0]        arrival_s6;
  logic                           xoff_s6;
  logic                           event_s6;

  always_ff @(posedge clk) begin
    bounded_s6 <= bounded;
    kp_term_s6 <= kp_term_s5;
    fmax_s6    <= fmax_s5;
    depth_s6   <= depth_s5;
    arrival_s6 <= arrival_s5;
    xoff_s6    <= xoff_s5;
    event_s6   <= event_s5;
  end

  // --------------------------------------------------------------------------
  // Stage 7: new integral and fair rate
  // --------------------------------------------------------------------------

  // Within the integral's range F' is Fmax less the bounded sum. At either
  // limit F' is formed from the limit itself, in parallel with the range test.

  logic signed [WIDE_BITS-1:0]    integral_raw;
  logic signed [WIDE_BITS-1:0]    rate_above;
  logic signed [WIDE_BITS-1:0]    rate_below;
  logic signed [INTEG_BITS-1:0]   integral_next;
  logic [RATE_BITS-1:0]           rate_next;
  logic [RATE_BITS-1:0]           rate_above_bounded;
  logic [RATE_BITS-1:0]           rate_below_bounded;

  assign integral_raw = WIDE_BITS'($signed({1'b0, bounded_s6})) - WIDE_BITS'(kp_term_s6);
  assign rate_above   = WIDE_BITS'($signed({1'b0, fmax_s6})) - WIDE_BITS'(kp_term_s6) - INTEG_MAX;
  assign rate_below   = WIDE_BITS'($signed({1'b0, fmax_s6})) - WIDE_BITS'(kp_term_s6) - INTEG_MIN;

  always_comb begin
    if (rate_above < 0) begin
      rate_above_bounded = '0;
    end else if (rate_above > WIDE_BITS'($signed({1'b0, fmax_s6}))) begin
      rate_above_bounded = fmax_s6;
    end else begin
      rate_above_bounded = rate_above[RATE_BITS-1:0];
    end

    if (rate_below < 0) begin
      rate_below_bounded = '0;
    end else if (rate_below > WIDE_BITS'($signed({1'b0, fmax_s6}))) begin
      rate_below_bounded = fmax_s6;
    end else begin
      rate_below_bounded = rate_below[RATE_BITS-1:0];
    end

    if (integral_raw > INTEG_MAX) begin
      integral_next = INTEG_MAX[INTEG_BITS-1:0];
      rate_next     = rate_above_bounded;
    end else if (integral_raw < INTEG_MIN) begin
      integral_next = INTEG_MIN[INTEG_BITS-1:0];
      rate_next     = rate_below_bounded;
    end else begin
      integral_next = integral_raw[INTEG_BITS-1:0];
      rate_next     = fmax_s6 - bounded_s6;
    end
  end

  logic signed [INTEG_BITS-1:0]   integral_s7;
  logic [RATE_BITS-1:0]           rate_s7;
  logic [DEPTH_BITS-1:0]          depth_s7;
  logic [ARR_SUM_BITS-1:0]        arrival_s7;
  logic                           xoff_s7;
  logic                           event_s7;

  always_ff @(posedge clk) begin
    integral_s7 <= integral_next;
    rate_s7     <= rate_next;
    depth_s7    <= depth_s6;
    arrival_s7  <= arrival_s6;
    xoff_s7     <= xoff_s6;
    event_s7    <= event_s6;
  end

  assign state_we    = valid_s[WRITE_STAGE];
  assign state_wdata = {xoff_s7, integral_s7, depth_s7, rate_s7};

  // --------------------------------------------------------------------------
  // Stage 8: numerator of the probability
  // --------------------------------------------------------------------------

  // With F' at 0 the numerator equals the divisor, and the divider then
  // returns 255, the largest probability. With A at or below F' the quotient
  // is discarded, which also covers A = 0.

  logic [ARR_SUM_BITS-1:0]        numerator_s8;
  logic [ARR_SUM_BITS-1:0]        divisor_s8;
  logic                           marked_s8;
  logic                           xoff_s8;
  logic                           event_s8;

  always_ff @(posedge clk) begin
    if (arrival_s7 > ARR_SUM_BITS'(rate_s7)) begin
      numerator_s8 <= arrival_s7 - ARR_SUM_BITS'(rate_s7);
      marked_s8    <= 1'b1;
    end else begin
      numerator_s8 <= '0;
      marked_s8    <= 1'b0;
    end
    divisor_s8 <= arrival_s7;
    xoff_s8    <= xoff_s7;
    event_s8   <= event_s7;
  end

  // --------------------------------------------------------------------------
  // Divider, from stage 9
  // --------------------------------------------------------------------------

  logic [PROB_BITS-1:0]           quotient;
  logic [DIVIDE_STAGES-1:0][2:0]  divide_flags;

  cnm_divider #(
    .WIDTH    (ARR_SUM_BITS),
    .QUOTIENT (PROB_BITS),
    .STEP     (DIVIDE_STEP)
  ) u_divider (
    .clk       (clk),
    .numerator (numerator_s8),
    .divisor   (divisor_s8),
    .quotient  (quotient)
  );

  always_ff @(posedge clk) begin
    divide_flags[0] <= {marked_s8, xoff_s8, event_s8};
    for (int k = 1; k < DIVIDE_STAGES; k++) begin
      divide_flags[k] <= divide_flags[k-1];
    end
  end

  // --------------------------------------------------------------------------
  // Delay to the result edge
  // --------------------------------------------------------------------------

  logic                           marked;
  logic [PROB_BITS-1:0]           prob;
  logic [DELAY_STAGES-1:0][PROB_BITS+1:0] delay_line;

  assign marked = divide_flags[DIVIDE_STAGES-1][2];
  assign prob   = marked ? quotient : '0;

  always_ff @(posedge clk) begin
    delay_line[0] <= {prob, divide_flags[DIVIDE_STAGES-1][1:0]};
    for (int k = 1; k < DELAY_STAGES; k++) begin
      delay_line[k] <= delay_line[k-1];
    end
  end

  assign {res_prob, res_xoff, res_event} = delay_line[DELAY_STAGES-1];

endmodule
