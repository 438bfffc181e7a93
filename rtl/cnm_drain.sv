// ============================================================================
// cnm_drain.sv
// Counter bank drain and lane sums
// ============================================================================

module cnm_drain
  import cnm_pkg::*;
#(
  parameter int RATE_LANES = 2
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       sweep_next,
  input  logic                       core_ready,
  input  logic                       count_bank,

  // Lane ports, arrival lanes 0 to 3 then departure lanes 0 and 1
  output logic                       drain_re,
  output logic                       drain_rbank,
  output logic [6:0]                 drain_raddr,
  output logic                       drain_we,
  output logic                       drain_wbank,
  output logic [6:0]                 drain_waddr,
  input  logic [6*64-1:0]            drain_word,
  input  logic [6*16-1:0]            drain_carries,

  // Step stream
  output logic                       step_valid,
  output logic                       step_first,
  output logic                       step_refresh,
  output logic [RATE_LANES-1:0]      step_lane_valid,
  output logic [9*RATE_LANES-1:0]    step_queue,
  output logic [22*RATE_LANES-1:0]   step_arr,
  output logic [21*RATE_LANES-1:0]   step_dep
);

  localparam int L         = RATE_LANES;
  localparam int LANES     = ARR_LANES + DEP_LANES;
  localparam bit TWO_WORDS = (L == 3);
  localparam bit ALL_SLOTS = (L * sweep_cycles(L) == QUEUES);
  localparam int STEP_BITS = $clog2(sweep_cycles(L));

  // ------------------------------------------------------------------------
  // Read stage
  // ------------------------------------------------------------------------

  logic                 read_valid;
  logic                 read_first;
  logic                 read_refresh;
  logic [STEP_BITS-1:0] read_step;
  logic [9:0]           next_last;
  logic [6:0]           next_word;

  // Step s reads any new word at Sn + 1 + s and leaves at Sn + 4 + s. The
  // first read meets the last lane write into the bank, which the wrapper
  // forwards.
  assign next_last = (10'(read_step) + 10'd1) * 10'(L) + 10'(L - 1);
  assign next_word = (next_last > 10'd511) ? 7'd127 : next_last[8:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid   <= 1'b0;
      read_first   <= 1'b0;
      read_refresh <= 1'b0;
      drain_re     <= 1'b0;
    end else if (sweep_next) begin
      read_valid   <= 1'b1;
      read_first   <= 1'b1;
      read_refresh <= !core_ready;
      drain_re     <= 1'b1;
    end else begin
      read_first   <= 1'b0;
      drain_re     <= read_valid && (next_word != drain_raddr);
    end
  end

  // The drained bank is the one that the lanes left at this sweep start.
  always_ff @(posedge clk) begin
    if (sweep_next) begin
      read_step   <= '0;
      drain_raddr <= '0;
      drain_rbank <= !count_bank;
    end else begin
      read_step   <= read_step + 1'b1;
      drain_raddr <= next_word;
    end
  end

  // ------------------------------------------------------------------------
  // Fetch stage
  // ------------------------------------------------------------------------

  // The word read at the last edge is cleared now. The last clear can fall
  // on the next sweep start, where a lane read of that word gets the zero
  // through the wrapper.

  logic                 fetch_valid;
  logic                 fetch_first;
  logic                 fetch_refresh;
  logic [STEP_BITS-1:0] fetch_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid   <= 1'b0;
      fetch_first   <= 1'b0;
      fetch_refresh <= 1'b0;
      drain_we      <= 1'b0;
    end else begin
      fetch_valid   <= read_valid;
      fetch_first   <= read_first;
      fetch_refresh <= read_refresh;
      drain_we      <= drain_re;
    end
    fetch_step  <= read_step;
    drain_waddr <= drain_raddr;
    drain_wbank <= drain_rbank;
  end

  // ------------------------------------------------------------------------
  // Hold stage
  // ------------------------------------------------------------------------

  logic                 hold_valid;
  logic                 hold_first;
  logic                 hold_refresh;
  logic [STEP_BITS-1:0] hold_step;
  logic [63:0]          word_now       [LANES];
  logic [15:0]          carries_now    [LANES];
  logic [63:0]          word_before    [LANES];
  logic [15:0]          carries_before [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid   <= 1'b0;
      hold_first   <= 1'b0;
      hold_refresh <= 1'b0;
    end else begin
      hold_valid   <= fetch_valid;
      hold_first   <= fetch_first;
      hold_refresh <= fetch_refresh;
    end
    hold_step <= fetch_step;
  end

  // Each lane holds the carries of its drained word in its own register.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_hold
    assign carries_now[lane] = drain_carries[16*lane +: 16];

    always_ff @(posedge clk) begin
      if (drain_we) begin
        word_now[lane] <= drain_word[64*lane +: 64];
      end
    end

    // At three rate lanes one step can take fields from two words.
    if (TWO_WORDS) begin : g_before
      always_ff @(posedge clk) begin
        if (drain_we) begin
          word_before[lane]    <= word_now[lane];
          carries_before[lane] <= carries_now[lane];
        end
      end
    end else begin : g_one
      assign word_before[lane]    = '0;
      assign carries_before[lane] = '0;
    end
  end

  // ------------------------------------------------------------------------
  // Sum stage
  // ------------------------------------------------------------------------

  logic                 sum_valid;
  logic                 sum_first;
  logic                 sum_refresh;
  logic [STEP_BITS-1:0] sum_step;
  logic [16:0]          arr_low   [L][2];
  logic [5:0]           arr_carry [L];
  logic [16:0]          dep_low   [L];
  logic [4:0]           dep_carry [L];
  logic                 spans;
  logic [9:0]           hold_base;
  logic [9:0]           hold_last;

  // A step spans two words when its last queue lies in the word after its
  // first queue's word.
  assign hold_base = 10'(hold_step) * 10'(L);
  assign hold_last = hold_base + 10'(L - 1);
  assign spans     = TWO_WORDS
                  && (hold_last <= 10'd511)
                  && (hold_last[8:2] != hold_base[8:2]);

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid   <= 1'b0;
      sum_first   <= 1'b0;
      sum_refresh <= 1'b0;
    end else begin
      sum_valid   <= hold_valid;
      sum_first   <= hold_first;
      sum_refresh <= hold_refresh;
    end
    sum_step <= hold_step;
  end

  for (genvar slot = 0; slot < L; slot++) begin : g_sum
    logic [15:0] field [LANES];
    logic [3:0]  carry [LANES];
    logic [2:0]  index;

    // Window index over {word_now, word_before}, fields 4 to 7 in word_now
    assign index = 3'(hold_base[1:0]) + 3'(slot) + (spans ? 3'd0 : 3'd4);

    for (genvar lane = 0; lane < LANES; lane++) begin : g_field
      assign field[lane] = index[2] ? word_now[lane][16*index[1:0] +: 16]
                                    : word_before[lane][16*index[1:0] +: 16];
      assign carry[lane] = index[2] ? carries_now[lane][4*index[1:0] +: 4]
                                    : carries_before[lane][4*index[1:0] +: 4];
    end

    // The four arrival fields are added in pairs here and the pairs at the
    // step register, to keep the wide field select and the adders apart.
    always_ff @(posedge clk) begin
      arr_low[slot][0] <= 17'(field[0]) + 17'(field[1]);
      arr_low[slot][1] <= 17'(field[2]) + 17'(field[3]);
      arr_carry[slot]  <= 6'(carry[0]) + 6'(carry[1]) + 6'(carry[2]) + 6'(carry[3]);
      dep_low[slot]    <= 17'(field[4]) + 17'(field[5]);
      dep_carry[slot]  <= 5'(carry[4]) + 5'(carry[5]);
    end
  end

  // ------------------------------------------------------------------------
  // Step outputs
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid   <= 1'b0;
      step_first   <= 1'b0;
      step_refresh <= 1'b0;
    end else begin
      step_valid   <= sum_valid;
      step_first   <= sum_first;
      step_refresh <= sum_refresh;
    end
  end

  for (genvar slot = 0; slot < L; slot++) begin : g_step
    logic [9:0]  queue;
    logic        present;
    logic [21:0] arr;
    logic [20:0] dep;

    // Only at three rate lanes does the last step hold a missing queue,
    // whose sums are driven to zero.
    assign queue   = 10'(sum_step) * 10'(L) + 10'(slot);
    assign present = ALL_SLOTS || (queue <= 10'd511);
    assign arr     = 22'(arr_low[slot][0]) + 22'(arr_low[slot][1]) + {arr_carry[slot], 16'd0};
    assign dep     = {dep_carry[slot] + 5'(dep_low[slot][16]), dep_low[slot][15:0]};

    always_ff @(posedge clk) begin
      if (rst) begin
        step_lane_valid[slot] <= 1'b0;
      end else begin
        step_lane_valid[slot] <= sum_valid && present;
      end
      step_queue[9*slot +: 9] <= queue[8:0];
      step_arr[22*slot +: 22] <= present ? arr : 22'd0;
      step_dep[21*slot +: 21] <= present ? dep : 21'd0;
    end
  end

endmodule
