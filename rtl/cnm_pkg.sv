// ============================================================================
// cnm_pkg.sv
// Krosnova-CNM shared sizes and timing offsets
// ============================================================================

package cnm_pkg;

  // Queues and records
  localparam int QUEUES        = 512;
  localparam int QUEUE_BITS    = 9;
  localparam int BYTE_BITS     = 14;
  localparam int ARR_LANES     = 4;
  localparam int DEP_LANES     = 2;
  localparam int CLASSES       = 8;

  // Counter banks
  localparam int COUNT_BITS    = 16;
  localparam int CARRY_ENTRIES = 8;
  localparam int LANE_SUM_BITS = 20;
  localparam int ARR_SUM_BITS  = 22;
  localparam int DEP_SUM_BITS  = 21;

  // Queue state
  localparam int DEPTH_BITS    = 24;
  localparam int RATE_BITS     = 18;
  localparam int INTEG_BITS    = 21;
  localparam int GAIN_BITS     = 8;
  localparam int GAIN_SHIFT    = 8;
  localparam int PROB_BITS     = 8;

  // Memories
  localparam int WORD_BITS     = 64;
  localparam int BANK_WORDS    = 128;
  localparam int PROB_WORDS    = 64;
  localparam int INIT_CYCLES   = 128;

  // Sweep timing: the drain registers step s at Sn + STEP_OFFSET + s, and
  // events and probability writes leave at Sn + OUT_OFFSET + s.
  localparam int STEP_OFFSET   = 4;
  localparam int OUT_OFFSET    = 32;

  // Marker random generators
  localparam logic [30:0] MARK_SEED0 = 31'h12345678;
  localparam logic [30:0] MARK_SEED1 = 31'h76543210;

  // Class register reset values
  localparam logic [7:0]  KP_RESET    = 8'h40;
  localparam logic [7:0]  KI_RESET    = 8'h10;
  localparam logic [23:0] DREF_RESET  = 24'h010000;
  localparam logic [23:0] XOFF_RESET  = 24'h100000;
  localparam logic [23:0] XON_RESET   = 24'h080000;
  localparam logic [17:0] FMAX_RESET  = 18'h03000;

  // Sensor register reset values
  localparam logic [1:0]  CHANNEL_RESET   = 2'd1;
  localparam logic [11:0] THRESHOLD_RESET = 12'hFFF;

  function automatic int sweep_cycles(input int rate_lanes);
    return (QUEUES + rate_lanes - 1) / rate_lanes;
  endfunction

endpackage
