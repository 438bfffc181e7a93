// ============================================================================
// cnm_lane.sv
// Record lane with per-queue byte counters
// ============================================================================

module cnm_lane
  import cnm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Records
  input  logic        record_valid,
  input  logic [8:0]  record_queue,
  input  logic [13:0] record_bytes,
  input  logic        record_enable,
  output logic        sampled_valid,
  output logic [8:0]  sampled_queue,

  // Sequencing
  input  logic        init_active,
  input  logic [6:0]  init_addr,
  input  logic        sweep_next,
  input  logic        count_bank,

  // Drain port
  input  logic        drain_re,
  input  logic        drain_rbank,
  input  logic [6:0]  drain_raddr,
  input  logic        drain_we,
  input  logic        drain_wbank,
  input  logic [6:0]  drain_waddr,
  output logic [63:0] drain_word,
  output logic [15:0] drain_carries
);

  // ------------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------------

  logic        in_valid;
  logic [8:0]  in_queue;
  logic [13:0] in_bytes;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= record_valid && record_enable;
    end
    in_queue <= record_queue;
    in_bytes <= record_bytes;
  end

  assign sampled_valid = in_valid;
  assign sampled_queue = in_queue;

  // ------------------------------------------------------------------------
  // Read stage
  // ------------------------------------------------------------------------

  // The counter word is read at the edge that loads this stage.

  logic        read_valid;
  logic [8:0]  read_queue;
  logic [13:0] read_bytes;
  logic        read_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= in_valid;
    end
    read_queue <= in_queue;
    read_bytes <= in_bytes;
    read_bank  <= count_bank;
  end

  // ------------------------------------------------------------------------
  // Update stage
  // ------------------------------------------------------------------------

  logic        update_valid;
  logic [8:0]  update_queue;
  logic [13:0] update_bytes;
  logic        update_bank;
  logic [63:0] update_word;
  logic [63:0] write_word;
  logic [63:0] read_word;
  logic [63:0] rdata_a;
  logic [63:0] rdata_b;
  logic        forward;

  assign read_word = read_bank ? rdata_b : rdata_a;

  // The record one cycle ahead writes this word at the next edge, after the
  // macro was read, so its write data replaces the read data.
  assign forward = update_valid
                && (update_bank == read_bank)
                && (update_queue[8:2] == read_queue[8:2]);

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= read_valid;
    end
    update_queue <= read_queue;
    update_bytes <= read_bytes;
    update_bank  <= read_bank;
    update_word  <= forward ? write_word : read_word;
  end

  // ------------------------------------------------------------------------
  // Counter update
  // ------------------------------------------------------------------------

  logic [3:0]  carry_count [2];
  logic [15:0] old_field;
  logic [16:0] new_sum;
  logic        wrap;
  logic        log_room;
  logic [15:0] new_field;
  logic [1:0]  append;

  assign old_field = update_word[16*update_queue[1:0] +: 16];
  assign new_sum   = {1'b0, old_field} + {3'b000, update_bytes};
  assign wrap      = new_sum[16];
  assign log_room  = !carry_count[update_bank][3];

  // A wrap with a full carry log holds the field at its largest value.
  assign new_field = (wrap && !log_room) ? 16'hFFFF : new_sum[15:0];

  // The field is replaced by constant selects, because the variable
  // part-select write is lowered to an out-of-range read that Verilator
  // simulates wrongly in the netlist form.
  always_comb begin
    write_word = update_word;
    for (int field = 0; field < 4; field++) begin
      if (update_queue[1:0] == 2'(field)) begin
        write_word[16*field +: 16] = new_field;
      end
    end
  end

  assign append[0] = update_valid && wrap && log_room && !update_bank;
  assign append[1] = update_valid && wrap && log_room && update_bank;

  // ------------------------------------------------------------------------
  // Carry logs
  // ------------------------------------------------------------------------

  logic [CARRY_ENTRIES-1:0][8:0] carry_queue [2];
  logic [CARRY_ENTRIES-1:0]      carry_hit   [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_log
    logic                          log_clk;
    logic [CARRY_ENTRIES-1:0][8:0] entries;
    logic [3:0]                    count_next;
    logic                          clearing;
    logic                          queue_match;

    // A bank's log is emptied when the lanes start counting into the bank
    // again, after the drain has compared its last word.
    assign clearing   = sweep_next && (count_bank == 1'(bank));
    assign count_next = clearing ? 4'd0 : carry_count[bank] + 4'(append[bank]);

    always_ff @(posedge clk) begin
      if (rst) begin
        carry_count[bank] <= '0;
      end else begin
        carry_count[bank] <= count_next;
      end
    end

    cnm_clock_gate u_gate (
      .clk         (clk),
      .enable      (append[bank] || rst),
      .test_enable (scan_en),
      .gclk        (log_clk)
    );

    // Entries at and above the count are unused, so the write that the
    // reset clocks in is harmless.
    always_ff @(posedge log_clk) begin
      entries[carry_count[bank][2:0]] <= update_queue;
    end

    assign carry_queue[bank] = entries;

    // Entries on the word that the drain reads at this edge, found a cycle
    // ahead of the field count. An entry appended at the same edge is
    // matched from the update stage, with the late append signal last.
    assign queue_match = (update_queue[8:2] == drain_raddr);

    always_ff @(posedge clk) begin
      for (int entry = 0; entry < CARRY_ENTRIES; entry++) begin
        carry_hit[bank][entry] <= !clearing
                               && (((entry < carry_count[bank]) && (entries[entry][8:2] == drain_raddr))
                                   || (append[bank] && (carry_count[bank][2:0] == 3'(entry)) && queue_match));
      end
    end
  end

  // ------------------------------------------------------------------------
  // Counter banks
  // ------------------------------------------------------------------------

  // Counting uses the bank that count_bank names and the drain uses the
  // other one, so a port never serves both at one edge. Initialization ends
  // before either starts.
  logic       lane_we_a;
  logic       lane_we_b;
  logic [6:0] clear_addr;

  assign lane_we_a  = update_valid && !update_bank;
  assign lane_we_b  = update_valid && update_bank;
  assign clear_addr = init_active ? init_addr : drain_waddr;

  cnm_ram_1r1w #(.DEPTH(BANK_WORDS)) u_bank_a (
    .clk   (clk),
    .re    (count_bank ? (drain_re && !drain_rbank) : in_valid),
    .raddr (count_bank ? drain_raddr : in_queue[8:2]),
    .rdata (rdata_a),
    .we    (lane_we_a || init_active || (drain_we && !drain_wbank)),
    .waddr (lane_we_a ? update_queue[8:2] : clear_addr),
    .wdata (lane_we_a ? write_word : 64'd0)
  );

  cnm_ram_1r1w #(.DEPTH(BANK_WORDS)) u_bank_b (
    .clk   (clk),
    .re    (count_bank ? in_valid : (drain_re && drain_rbank)),
    .raddr (count_bank ? in_queue[8:2] : drain_raddr),
    .rdata (rdata_b),
    .we    (lane_we_b || init_active || (drain_we && drain_wbank)),
    .waddr (lane_we_b ? update_queue[8:2] : clear_addr),
    .wdata (lane_we_b ? write_word : 64'd0)
  );

  // ------------------------------------------------------------------------
  // Drained word and its carries
  // ------------------------------------------------------------------------

  logic [15:0] carries_found [2];

  assign drain_word = drain_wbank ? rdata_b : rdata_a;

  // Both logs are counted and the drained one is picked last, to keep the
  // bank select off the count.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int field = 0; field < 4; field++) begin
        carries_found[bank][4*field +: 4] = '0;
        for (int entry = 0; entry < CARRY_ENTRIES; entry++) begin
          if (carry_hit[bank][entry] && (carry_queue[bank][entry][1:0] == 2'(field))) begin
            carries_found[bank][4*field +: 4] = carries_found[bank][4*field +: 4] + 4'd1;
          end
        end
      end
    end
  end

  // Registered here, beside the logs, and held with the drained word
  always_ff @(posedge clk) begin
    if (drain_we) begin
      drain_carries <= carries_found[drain_wbank];
    end
  end

endmodule
