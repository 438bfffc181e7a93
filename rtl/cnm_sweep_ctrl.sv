// ============================================================================
// cnm_sweep_ctrl.sv
// Core initialization and sweep sequencing
// ============================================================================

module cnm_sweep_ctrl
  import cnm_pkg::*;
#(
  parameter int RATE_LANES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  output logic        init_active,
  output logic [6:0]  init_addr,
  output logic        record_enable,
  output logic        sweep_next,
  output logic        count_bank,
  output logic        core_ready,
  output logic [31:0] sweep_count
);

  localparam int SWEEP_CYCLES  = sweep_cycles(RATE_LANES);
  localparam int POSITION_BITS = $clog2(SWEEP_CYCLES);

  logic [POSITION_BITS-1:0] position;
  logic                     init_last;
  logic                     sweep_last;

  // ------------------------------------------------------------------------
  // Bank initialization
  // ------------------------------------------------------------------------

  // init_active resets high because the first write (E0) is sampled from
  // the value held during reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_addr   <= '0;
    end else if (init_active) begin
      init_active <= !init_last;
      init_addr   <= init_addr + 7'd1;
    end
  end

  assign init_last = init_active && (init_addr == 7'(INIT_CYCLES - 1));

  // ------------------------------------------------------------------------
  // Sweep position
  // ------------------------------------------------------------------------

  assign sweep_last = core_ready && (position == POSITION_BITS'(SWEEP_CYCLES - 2));

  always_ff @(posedge clk) begin
    if (rst) begin
      position      <= '0;
      sweep_next    <= 1'b0;
      count_bank    <= 1'b0;
      core_ready    <= 1'b0;
      record_enable <= 1'b0;
    end else begin
      position   <= sweep_next ? '0 : position + 1'b1;
      sweep_next <= init_last || sweep_last;
      count_bank <= count_bank ^ sweep_last;

      if (sweep_next) begin
        core_ready <= 1'b1;
      end

      // Records sampled from S0 - 1 on are counted in interval 0.
      if (init_active && (init_addr == 7'(INIT_CYCLES - 2))) begin
        record_enable <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Sweep counter
  // ------------------------------------------------------------------------

  logic count_clk;

  cnm_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (sweep_next || rst),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  // Clocked only at a sweep start or in reset.
  always_ff @(posedge count_clk) begin
    if (rst) begin
      sweep_count <= '0;
    end else begin
      sweep_count <= sweep_count + 32'd1;
    end
  end

endmodule
