// ============================================================================
// cnm_sensor_if.sv
// Sensor conversion sequencer, code capture and alarm
// ============================================================================

module cnm_sensor_if (
  input  logic        sens_clk,
  input  logic        rst_sens,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [1:0]  channel,
  input  logic [11:0] threshold,
  output logic [47:0] code,
  output logic [3:0]  code_valid,
  output logic        temp_alarm
);

  // A conversion slot is the sensor's 16 periods, one to start it and two
  // to register and store its result.
  localparam int SLOT_CYCLES = 19;
  localparam int STEP_BITS   = $clog2(SLOT_CYCLES + 1);

  // ==========================================================================
  // Sensor macro
  // ==========================================================================

  logic        sensor_clk;
  logic        sensor_en;
  logic [1:0]  sensor_sel;
  logic [11:0] sensor_code;
  logic        sensor_valid;

  // The sensor never sees the shift clock, so its gate is off in test mode
  // and has no test enable.
  cnm_clock_gate u_sensor_gate (
    .clk         (sens_clk),
    .enable      (!test_mode),
    .test_enable (1'b0),
    .gclk        (sensor_clk)
  );

  tvsensor u_tvsensor (
    .CLK   (sensor_clk),
    .EN    (sensor_en),
    .SEL   (sensor_sel),
    .CODE  (sensor_code),
    .VALID (sensor_valid)
  );

  // ==========================================================================
  // Conversion sequence
  // ==========================================================================

  logic [STEP_BITS-1:0] step;
  logic                 slot_end;
  logic                 start;
  logic                 odd;
  logic                 result_valid;
  logic [11:0]          result_code;

  assign slot_end = step == STEP_BITS'(SLOT_CYCLES);
  assign start    = enable && (step == '0 || slot_end);

  // Even conversions read the temperature channel, odd ones CHANNEL.
  always_ff @(posedge sens_clk) begin
    if (rst_sens) begin
      step       <= '0;
      odd        <= 1'b0;
      sensor_en  <= 1'b0;
      sensor_sel <= 2'd0;
    end else begin
      sensor_en <= start;

      if (start) begin
        step       <= STEP_BITS'(1);
        odd        <= !odd;
        sensor_sel <= odd ? channel : 2'd0;
      end else if (slot_end) begin
        step <= '0;
      end else if (step != '0) begin
        step <= step + 1'b1;
      end

      if (!enable) begin
        odd <= 1'b0;
      end
    end
  end

  // Macro outputs
  always_ff @(posedge sens_clk) begin
    if (rst_sens) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= sensor_valid;
    end
    result_code <= sensor_code;
  end

  // ==========================================================================
  // Codes and alarm
  // ==========================================================================

  logic store;

  // A result is taken only in the last cycle of its slot, so a conversion
  // left running by a reset of this domain is never stored.
  assign store = slot_end && result_valid;

  for (genvar i = 0; i < 4; i++) begin : g_channel
    logic        code_clk;
    logic [11:0] latest;
    logic        latest_valid;

    cnm_clock_gate u_code_gate (
      .clk         (sens_clk),
      .enable      ((store && sensor_sel == 2'(i)) || rst_sens),
      .test_enable (scan_en),
      .gclk        (code_clk)
    );

    always_ff @(posedge code_clk) begin
      if (rst_sens) begin
        latest       <= '0;
        latest_valid <= 1'b0;
      end else begin
        latest       <= result_code;
        latest_valid <= 1'b1;
      end
    end

    assign code[12*i +: 12] = latest;
    assign code_valid[i]    = latest_valid;

    // Only temperature codes set or clear the alarm.
    if (i == 0) begin : g_alarm
      always_ff @(posedge code_clk) begin
        if (rst_sens) begin
          temp_alarm <= 1'b0;
        end else begin
          temp_alarm <= result_code >= threshold;
        end
      end
    end
  end

endmodule
