// ============================================================================
// cnm_rate_engine.sv
// Rate lanes, state banks and sweep configuration timing
// ============================================================================

module cnm_rate_engine
  import cnm_pkg::*;
#(
  parameter int RATE_LANES = 2
) (
  input  logic                                clk,
  input  logic                                rst,

  // Initialization
  input  logic                                init_active,
  input  logic [6:0]                          init_addr,

  // Steps from the drain
  input  logic                                step_valid,
  input  logic                                step_first,
  input  logic                                step_refresh,
  input  logic [RATE_LANES-1:0]               step_lane_valid,
  input  logic [QUEUE_BITS*RATE_LANES-1:0]    step_queue,
  input  logic [ARR_SUM_BITS*RATE_LANES-1:0]  step_arr,
  input  logic [DEP_SUM_BITS*RATE_LANES-1:0]  step_dep,

  // Active configuration
  input  logic [CLASSES*GAIN_BITS-1:0]        cfg_kp,
  input  logic [CLASSES*GAIN_BITS-1:0]        cfg_ki,
  input  logic [CLASSES*DEPTH_BITS-1:0]       cfg_dref,
  input  logic [CLASSES*DEPTH_BITS-1:0]       cfg_xoff,
  input  logic [CLASSES*DEPTH_BITS-1:0]       cfg_xon,
  input  logic [CLASSES*RATE_BITS-1:0]        cfg_fmax,
  input  logic                                cfg_release,
  output logic                                load_window,
  output logic                                pause_hold,

  // Results, registered two edges before the output edge
  output logic [RATE_LANES-1:0]               res_valid,
  output logic [QUEUE_BITS*RATE_LANES-1:0]    res_queue,
  output logic [PROB_BITS*RATE_LANES-1:0]     res_prob,
  output logic [RATE_LANES-1:0]               res_event,
  output logic [RATE_LANES-1:0]               res_xoff
);

  // --------------------------------------------------------------------------
  // Sizes and stages
  // --------------------------------------------------------------------------

  localparam int L            = RATE_LANES;
  localparam int BANKS        = 4;
  localparam int WORD_ADDR    = $clog2(BANK_WORDS);
  localparam int SWEEP        = sweep_cycles(L);
  localparam int STEP_BITS    = $clog2(SWEEP);

  localparam int CLASS_STAGE  = 3;
  localparam int WRITE_STAGE  = 7;
  localparam int RESULT_STAGE = OUT_OFFSET - STEP_OFFSET - 2;

  // Lane i always holds queue base + i, with the base taken from lane 0. At
  // two lanes the base is even, and carrying it without bit 0 lets the bank
  // multiplexers reduce to two banks a lane.
  localparam int ALIGN_BITS   = (L == 2) ? 1 : 0;
  localparam int BASE_BITS    = QUEUE_BITS - ALIGN_BITS;

  function automatic logic [QUEUE_BITS:0] lane_queue(input logic [BASE_BITS-1:0] base, input int lane);
    return ((QUEUE_BITS+1)'(base) << ALIGN_BITS) + (QUEUE_BITS+1)'(lane);
  endfunction

  // --------------------------------------------------------------------------
  // Step control pipeline
  // --------------------------------------------------------------------------

  logic [RESULT_STAGE:1]   valid_s;
  logic [RESULT_STAGE-1:1] first_s;
  logic [CLASS_STAGE:1]    refresh_s;
  logic [BASE_BITS-1:0]    base_s [1:WRITE_STAGE];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s <= '0;
    end else begin
      valid_s <= {valid_s[RESULT_STAGE-1:1], step_valid};
    end
  end

  always_ff @(posedge clk) begin
    first_s   <= {first_s[RESULT_STAGE-2:1], step_first};
    refresh_s <= {refresh_s[CLASS_STAGE-1:1], step_refresh};
    base_s[1] <= step_queue[QUEUE_BITS-1:ALIGN_BITS];
    for (int k = 2; k <= WRITE_STAGE; k++) begin
      base_s[k] <= base_s[k-1];
    end
  end

  // --------------------------------------------------------------------------
  // Configuration window and pause hold
  // --------------------------------------------------------------------------

  // The lanes sample the class configuration at stage 4. A new set must
  // appear at the edge that takes step 0 of the sweep into stage 3, which is
  // Sn + 7, so load_window is registered one edge earlier, with step 0 in
  // stage 2. cfg_release arrives with the set and clears the hold for step 0.

  logic hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_window <= 1'b0;
    end else begin
      load_window <= valid_s[1] && first_s[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pause_hold <= 1'b1;
    end else if (cfg_release) begin
      pause_hold <= 1'b0;
    end
  end

  assign hold = pause_hold && !cfg_release;

  // --------------------------------------------------------------------------
  // State banks
  // --------------------------------------------------------------------------

  // A queue's state is read at stage 1 and written back at stage 8, and its
  // word is next read a whole sweep later. A bank therefore never reads and
  // writes one word on the same edge, so the banks need no forwarding and
  // their wrappers leave out the collision bypass.

  logic [BANKS-1:0]                     bank_re;
  logic [WORD_ADDR-1:0]                 bank_raddr [BANKS];
  logic [WORD_BITS-1:0]                 bank_rdata [BANKS];
  logic [BANKS-1:0]                     bank_we;
  logic [WORD_ADDR-1:0]                 bank_waddr [BANKS];
  logic [WORD_BITS-1:0]                 bank_wdata [BANKS];

  logic [QUEUE_BITS:0]                  read_queue [L];
  logic [QUEUE_BITS:0]                  held_queue [L];
  logic [QUEUE_BITS:0]                  write_queue [L];
  logic [L-1:0]                         lane_we;
  logic [WORD_BITS-1:0]                 lane_wdata [L];
  logic [WORD_BITS-1:0]                 lane_rdata [L];

  always_comb begin
    for (int i = 0; i < L; i++) begin
      read_queue[i]  = lane_queue(step_queue[QUEUE_BITS-1:ALIGN_BITS], i);
      held_queue[i]  = lane_queue(base_s[1], i);
      write_queue[i] = lane_queue(base_s[WRITE_STAGE], i);
    end
  end

  // Read at stage 1
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_re[b]    = 1'b0;
      bank_raddr[b] = read_queue[b % L][QUEUE_BITS-1:2];
      for (int i = 0; i < L; i++) begin
        if (read_queue[i][1:0] == 2'(b)) begin
          bank_re[b]    = step_valid && step_lane_valid[i];
          bank_raddr[b] = read_queue[i][QUEUE_BITS-1:2];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < L; i++) begin
      lane_rdata[i] = bank_rdata[held_queue[i][1:0]];
    end
  end

  // Write-back at stage 8, zero fill during initialization
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_we[b]    = init_active;
      bank_waddr[b] = init_addr;
      bank_wdata[b] = '0;
      if (!init_active) begin
        bank_waddr[b] = write_queue[b % L][QUEUE_BITS-1:2];
        bank_wdata[b] = lane_wdata[b % L];
        for (int i = 0; i < L; i++) begin
          if (write_queue[i][1:0] == 2'(b)) begin
            bank_we[b]    = lane_we[i];
            bank_waddr[b] = write_queue[i][QUEUE_BITS-1:2];
            bank_wdata[b] = lane_wdata[i];
          end
        end
      end
    end
  end

  cnm_ram_1r1w #(.DEPTH(BANK_WORDS), .WRITE_FIRST(1'b0)) u_state0 (
    .clk   (clk),
    .re    (bank_re[0]),
    .raddr (bank_raddr[0]),
    .rdata (bank_rdata[0]),
    .we    (bank_we[0]),
    .waddr (bank_waddr[0]),
    .wdata (bank_wdata[0])
  );

  cnm_ram_1r1w #(.DEPTH(BANK_WORDS), .WRITE_FIRST(1'b0)) u_state1 (
    .clk   (clk),
    .re    (bank_re[1]),
    .raddr (bank_raddr[1]),
    .rdata (bank_rdata[1]),
    .we    (bank_we[1]),
    .waddr (bank_waddr[1]),
    .wdata (bank_wdata[1])
  );

  cnm_ram_1r1w #(.DEPTH(BANK_WORDS), .WRITE_FIRST(1'b0)) u_state2 (
    .clk   (clk),
    .re    (bank_re[2]),
    .raddr (bank_raddr[2]),
    .rdata (bank_rdata[2]),
    .we    (bank_we[2]),
    .waddr (bank_waddr[2]),
    .wdata (bank_wdata[2])
  );

  cnm_ram_1r1w #(.DEPTH(BANK_WORDS), .WRITE_FIRST(1'b0)) u_state3 (
    .clk   (clk),
    .re    (bank_re[3]),
    .raddr (bank_raddr[3]),
    .rdata (bank_rdata[3]),
    .we    (bank_we[3]),
    .waddr (bank_waddr[3]),
    .wdata (bank_wdata[3])
  );

  // --------------------------------------------------------------------------
  // Rate lanes
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < L; i++) begin : g_lane

    logic [QUEUE_BITS:0] class_queue;

    assign class_queue = lane_queue(base_s[CLASS_STAGE], i);

    cnm_rate_lane u_lane (
      .clk          (clk),
      .rst          (rst),
      .step_valid   (step_valid && step_lane_valid[i]),
      .step_arr     (step_arr[ARR_SUM_BITS*i +: ARR_SUM_BITS]),
      .step_dep     (step_dep[DEP_SUM_BITS*i +: DEP_SUM_BITS]),
      .state_rdata  (lane_rdata[i]),
      .queue_class  (class_queue[2:0]),
      .refresh      (refresh_s[CLASS_STAGE]),
      .hold         (hold),
      .cfg_kp       (cfg_kp),
      .cfg_ki       (cfg_ki),
      .cfg_dref     (cfg_dref),
      .cfg_xoff     (cfg_xoff),
      .cfg_xon      (cfg_xon),
      .cfg_fmax     (cfg_fmax),
      .state_we     (lane_we[i]),
      .state_wdata  (lane_wdata[i]),
      .res_prob     (res_prob[PROB_BITS*i +: PROB_BITS]),
      .res_event    (res_event[i]),
      .res_xoff     (res_xoff[i])
    );

  end

  // --------------------------------------------------------------------------
  // Result queue numbers
  // --------------------------------------------------------------------------

  logic [STEP_BITS-1:0] result_step;

  always_ff @(posedge clk) begin
    if (valid_s[RESULT_STAGE-1]) begin
      result_step <= first_s[RESULT_STAGE-1] ? '0 : result_step + 1'b1;
    end
  end

  for (genvar i = 0; i < L; i++) begin : g_result

    logic [QUEUE_BITS:0] queue;

    assign queue = (QUEUE_BITS+1)'(result_step) * (QUEUE_BITS+1)'(L) + (QUEUE_BITS+1)'(i);

    assign res_valid[i] = valid_s[RESULT_STAGE] && !queue[QUEUE_BITS];
    assign res_queue[QUEUE_BITS*i +: QUEUE_BITS] = queue[QUEUE_BITS-1:0];

  end

endmodule
