// ============================================================================
// tvsensor_pkg.sv
// Sensor model conversion time and channel inputs
// ============================================================================

package tvsensor_pkg;

  // Periods of CLK from the edge that samples EN to the result
  localparam int CONVERSION_CYCLES = 16;

  // Value converted on each channel, set by the testbench
  logic [11:0] code [4] = '{12'h000, 12'h000, 12'h000, 12'h000};

endpackage
