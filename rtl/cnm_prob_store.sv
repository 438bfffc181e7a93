// ============================================================================
// cnm_prob_store.sv
// Marking probabilities, packed by port, two copies
// ============================================================================

module cnm_prob_store
  import cnm_pkg::*;
#(
  parameter int RATE_LANES = 2
) (
  input  logic                                clk,

  // Initialization
  input  logic                                init_active,
  input  logic [6:0]                          init_addr,

  // Results from the rate lanes, two edges before the write edge
  input  logic [RATE_LANES-1:0]               res_valid,
  input  logic [QUEUE_BITS*RATE_LANES-1:0]    res_queue,
  input  logic [PROB_BITS*RATE_LANES-1:0]     res_prob,

  // Marker read ports
  input  logic [1:0]                          mark_re,
  input  logic [11:0]                         mark_raddr,
  output logic [127:0]                        mark_rdata
);

  localparam int L         = RATE_LANES;
  localparam int WORD_ADDR = $clog2(PROB_WORDS);
  localparam int BYTES     = WORD_BITS / PROB_BITS;

  // --------------------------------------------------------------------------
  // Word assembly
  // --------------------------------------------------------------------------

  // A word is written at the step that brings its class 7 byte. The bytes of
  // earlier steps wait in the packing register, and the bytes of this step
  // that belong to the same word are merged in. The whole word is registered
  // here, beside the copies, and written at the next edge.

  logic [BYTES-1:0][PROB_BITS-1:0] packed_bytes;
  logic [BYTES-1:0][PROB_BITS-1:0] word_bytes;
  logic                            word_done;
  logic [WORD_ADDR-1:0]            word_addr;

  logic [QUEUE_BITS-1:0]           lane_queue [L];
  logic [PROB_BITS-1:0]            lane_prob  [L];

  always_comb begin
    for (int i = 0; i < L; i++) begin
      lane_queue[i] = res_queue[QUEUE_BITS*i +: QUEUE_BITS];
      lane_prob[i]  = res_prob[PROB_BITS*i +: PROB_BITS];
    end
  end

  // The lanes carry consecutive queues, so every lane up to the one that
  // brings byte 7 belongs to the word being completed.

  logic [L-1:0]                    last_byte;
  logic [L-1:0]                    in_word;

  always_comb begin
    for (int i = 0; i < L; i++) begin
      last_byte[i] = res_valid[i] && lane_queue[i][2:0] == 3'd7;
    end

    for (int i = 0; i < L; i++) begin
      in_word[i] = |(last_byte >> i);
    end

    word_done = |last_byte;
    word_addr = lane_queue[L-1][QUEUE_BITS-1:3];
    for (int i = 0; i < L; i++) begin
      if (last_byte[i]) begin
        word_addr = lane_queue[i][QUEUE_BITS-1:3];
      end
    end

    word_bytes = packed_bytes;
    for (int i = 0; i < L; i++) begin
      if (res_valid[i] && in_word[i]) begin
        word_bytes[lane_queue[i][2:0]] = lane_prob[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < L; i++) begin
      if (res_valid[i]) begin
        packed_bytes[lane_queue[i][2:0]] <= lane_prob[i];
      end
    end
  end

  logic                            write_valid;
  logic [WORD_ADDR-1:0]            write_addr;
  logic [WORD_BITS-1:0]            write_data;

  // write_valid follows res_valid, which is reset in the engine, so it
  // needs no reset of its own.
  always_ff @(posedge clk) begin
    write_valid <= word_done;
    write_addr  <= word_addr;
    write_data  <= word_bytes;
  end

  // --------------------------------------------------------------------------
  // Copies
  // --------------------------------------------------------------------------

  logic                            copy_we;
  logic [WORD_ADDR-1:0]            copy_waddr;
  logic [WORD_BITS-1:0]            copy_wdata;

  always_comb begin
    if (init_active) begin
      copy_we    = !init_addr[WORD_ADDR];
      copy_waddr = init_addr[WORD_ADDR-1:0];
      copy_wdata = '0;
    end else begin
      copy_we    = write_valid;
      copy_waddr = write_addr;
      copy_wdata = write_data;
    end
  end

  cnm_ram_1r1w #(.DEPTH(PROB_WORDS)) u_copy0 (
    .clk   (clk),
    .re    (mark_re[0]),
    .raddr (mark_raddr[0 +: WORD_ADDR]),
    .rdata (mark_rdata[0 +: WORD_BITS]),
    .we    (copy_we),
    .waddr (copy_waddr),
    .wdata (copy_wdata)
  );

  cnm_ram_1r1w #(.DEPTH(PROB_WORDS)) u_copy1 (
    .clk   (clk),
    .re    (mark_re[1]),
    .raddr (mark_raddr[WORD_ADDR +: WORD_ADDR]),
    .rdata (mark_rdata[WORD_BITS +: WORD_BITS]),
    .we    (copy_we),
    .waddr (copy_waddr),
    .wdata (copy_wdata)
  );

endmodule
