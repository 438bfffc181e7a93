// ============================================================================
// tvsensor_model.sv
// Behavioural model of the thermal and voltage sensor
// ============================================================================

module tvsensor (
  input  logic        CLK,
  input  logic        EN,
  input  logic [1:0]  SEL,
  output logic [11:0] CODE,
  output logic        VALID
);

  int unsigned count;
  logic [11:0] sampled;

  initial begin
    count   = 0;
    sampled = '0;
    CODE    = '0;
    VALID   = 1'b0;
  end

  // A conversion starts at an edge that samples EN = 1 while the sensor is
  // idle, and holds the selected channel's value from that edge. EN is
  // ignored while a conversion runs. CODE changes and VALID pulses for one
  // period after the edge that ends the conversion.
  always @(posedge CLK) begin
    VALID <= 1'b0;
    if (count != 0) begin
      if (count == tvsensor_pkg::CONVERSION_CYCLES) begin
        CODE  <= sampled;
        VALID <= 1'b1;
        count <= 0;
      end else begin
        count <= count + 1;
      end
    end else if (EN === 1'b1) begin
      sampled <= tvsensor_pkg::code[SEL];
      count   <= 1;
    end
  end

endmodule
