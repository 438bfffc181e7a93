// ============================================================================
// krosnova_cnm_grade_tb.sv
// Rate update corners, state words, commit edges and snapshots
// ============================================================================

`timescale 1ns/1ps

module krosnova_cnm_grade_tb;

  import cnm_model_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  LANES       = 3;
  localparam int  SWEEP       = (QUEUES + LANES - 1) / LANES;
  localparam real CLK_PHASE   = 1.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE  = 3.217;
  localparam real SENS_PERIOD = 20.0;
  localparam real SENS_PHASE  = 7.593;
  localparam int  RESET_EDGES = 30;
  localparam int  MAX_REPORTS = 30;
  localparam int  LAST_STEP   = SWEEP - 1;

  // Records of one interval are placed from this offset on, clear of the
  // swap edges
  localparam int  FIRST_OFFSET = 4;

  // Arrivals of a queue whose fair rate is read through its probability.
  // With Fmax below 256, p = 256 - F' to the byte.
  localparam int  OBSERVE = 256;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic               clk = 0;
  logic               rst_n = 0;
  logic [3:0]         arr_valid = '0;
  logic [35:0]        arr_queue = '0;
  logic [55:0]        arr_bytes = '0;
  logic [1:0]         dep_valid = '0;
  logic [17:0]        dep_queue = '0;
  logic [27:0]        dep_bytes = '0;
  logic [1:0]         mark_valid;
  logic [1:0]         mark_ce;
  logic [LANES-1:0]   pfc_valid;
  logic [6*LANES-1:0] pfc_port;
  logic [3*LANES-1:0] pfc_class;
  logic [LANES-1:0]   pfc_xoff;
  logic               pclk = 0;
  logic               presetn = 0;
  logic               apb_psel = 0;
  logic               apb_penable = 0;
  logic               apb_pwrite = 0;
  logic [11:0]        apb_paddr = '0;
  logic [31:0]        apb_pwdata = '0;
  logic [31:0]        apb_prdata;
  logic               apb_pready;
  logic               apb_pslverr;
  logic               sens_clk = 0;
  logic               sens_rst_n = 0;
  logic               temp_alarm;
  logic               scan_en = 0;
  logic               test_mode = 0;
  logic [15:0]        scan_in = '0;
  logic [15:0]        scan_out;

  krosnova_cnm dut (.*);

  // ==========================================================================
  // Bench state
  // ==========================================================================

  cnm_model model;
  string    test_name;
  real      period_ns;
  real      clk_high;
  real      clk_low;
  int       failures;
  bit       checking;
  bit       verbose;
  longint   marks_checked;
  longint   ce_checked;
  longint   events_checked;

  // Directed records, keyed by edge * 8 + lane
  bit [22:0] directed[longint];

  // Bytes of one queue on one lane in one interval, and the carries of each
  // lane and interval, which must stay within the carry log
  longint lane_bytes[longint];
  int     lane_carries[longint];

  // Zero-byte departures fill the free departure slots, to read the
  // probabilities of these queues, or of any queue when probe_any is set.
  int     probe_queues[$];
  bit     probe_any;
  int     sharp_queue[$];
  longint sharp_edge[$];
  bit     sharp_marks[$];
  int     probe_byte[int];
  bit     probed_nonzero[int];

  // Results at the ports
  int     marks_of[int];
  int     ce_of[int];
  int     event_queue[$];
  int     event_sweep[$];
  bit     event_xoff[$];

  // Model state of the watched queues after each sweep, keyed by
  // queue * 4096 + sweep
  typedef struct packed {
    longint    depth;
    longint    integ;
    longint    rate;
    bit        x;
    bit        hold;
    bit [7:0]  prob;
  } queue_state_t;

  int           watch[$];
  queue_state_t history[longint];
  int           last_sweep = -1;

  // APB
  real         apb_idle_at = -1.0;
  real         apb_started;
  real         apb_done;
  int          apb_waits;
  bit          apb_err;
  logic [31:0] apb_data;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string text);
    failures++;
    if (failures <= MAX_REPORTS)
      $display("MISMATCH %0.3f ns, clk edge %0d: %s", $realtime, model.edge_count, text);
  endfunction

  // A case that did not reach what it is there to show
  function automatic void stimulus_fail(string text);
    failures++;
    $display("STIMULUS %s", text);
  endfunction

  task automatic finish_run();
    checking = 0;
    foreach (model.stimulus_errors[i])
      stimulus_fail(model.stimulus_errors[i]);
    foreach (directed[key])
      if (key / 8 <= model.edge_count)
        stimulus_fail($sformatf("record for lane %0d at edge %0d was never driven", key % 8,
                                key / 8));
    $display("%0d clk edges, %0d records counted, %0d marks (%0d CE) and %0d events checked",
             model.edge_count, model.records_accepted, marks_checked, ce_checked, events_checked);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic run_clk();
    #(CLK_PHASE);
    forever begin
      clk = 1;
      #(clk_high);
      clk = 0;
      #(clk_low);
    end
  endtask

  task automatic run_pclk();
    #(PCLK_PHASE);
    forever begin
      pclk = 1;
      #(PCLK_PERIOD / 2.0);
      pclk = 0;
      #(PCLK_PERIOD / 2.0);
    end
  endtask

  task automatic run_sens_clk();
    #(SENS_PHASE);
    forever begin
      sens_clk = 1;
      #(SENS_PERIOD / 2.0);
      sens_clk = 0;
      #(SENS_PERIOD / 2.0);
    end
  endtask

  // ==========================================================================
  // Model stepping
  // ==========================================================================

  always @(posedge clk)
    if (model != null)
      model.clk_edge($realtime, rst_n, arr_valid, arr_queue, arr_bytes, dep_valid, dep_queue,
                     dep_bytes);

  always @(posedge pclk)
    if (model != null)
      model.pclk_edge($realtime, presetn);

  always @(posedge sens_clk)
    if (model != null)
      model.sens_edge($realtime, sens_rst_n);

  always @(temp_alarm)
    if (model != null)
      model.alarm_trace.set($realtime, temp_alarm === 1'b1);

  // Outputs are judged from the third edge, the first at which the reset
  // synchronizer has reset the core registers.
  always @(negedge clk) begin
    if (model != null) begin
      take_history();
      if (checking && model.edge_count >= 3)
        check_outputs();
      drive_records(model.edge_count + 1);
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  function automatic void check_outputs();
    for (int i = 0; i < DEP_LANES; i++) begin
      if (mark_valid[i] !== model.exp_mark_valid[i] || mark_ce[i] !== model.exp_mark_ce[i])
        fail($sformatf("mark lane %0d valid %b ce %b, expected %b %b (queue %0d, p %0d) [3.6]",
                       i, mark_valid[i], mark_ce[i], model.exp_mark_valid[i],
                       model.exp_mark_ce[i], model.exp_mark_queue[i], model.exp_mark_prob[i]));
      if (model.exp_mark_valid[i]) begin
        marks_of[model.exp_mark_queue[i]]++;
        ce_of[model.exp_mark_queue[i]] += (mark_ce[i] === 1'b1);
      end
      marks_checked += model.exp_mark_valid[i];
      ce_checked += model.exp_mark_ce[i];
    end

    for (int k = 0; k < LANES; k++) begin
      if (pfc_valid[k] !== model.exp_pfc_valid[k]) begin
        fail($sformatf("pfc slot %0d valid %b, expected %b (port %0d class %0d xoff %0d) [3.4]",
                       k, pfc_valid[k], model.exp_pfc_valid[k], model.exp_pfc_port[k],
                       model.exp_pfc_class[k], model.exp_pfc_xoff[k]));
      end else if (pfc_valid[k] === 1'b1) begin
        events_checked++;
        if (pfc_port[6 * k +: 6] !== 6'(model.exp_pfc_port[k]) ||
            pfc_class[3 * k +: 3] !== 3'(model.exp_pfc_class[k]) ||
            pfc_xoff[k] !== model.exp_pfc_xoff[k])
          fail($sformatf("pfc slot %0d port %0d class %0d xoff %b, expected %0d %0d %0d [3.4]",
                         k, pfc_port[6 * k +: 6], pfc_class[3 * k +: 3], pfc_xoff[k],
                         model.exp_pfc_port[k], model.exp_pfc_class[k], model.exp_pfc_xoff[k]));
      end
      if (pfc_valid[k] === 1'b1) begin
        event_queue.push_back(8 * int'(pfc_port[6 * k +: 6]) + int'(pfc_class[3 * k +: 3]));
        event_sweep.push_back(model.sweep_at(model.edge_count - OUT_OFFSET));
        event_xoff.push_back(pfc_xoff[k] === 1'b1);
      end
    end
  endfunction

  // ==========================================================================
  // Sweep history
  // ==========================================================================

  function automatic longint history_key(int queue, int sweep);
    return longint'(queue) * 4096 + sweep;
  endfunction

  // The model updates every queue at Sn - 2, and its last 64 probability
  // writes are then those of sweep n.
  function automatic void take_history();
    longint since;
    int n;
    int base;
    if (!model.epoch_valid || model.core_reset)
      return;
    since = model.edge_count - (model.s0 - 2);
    if (since < 0 || since % SWEEP != 0)
      return;
    n = int'(since / SWEEP);
    if (n == last_sweep)
      return;
    last_sweep = n;
    base = model.prob_writes.size() - QUEUES / 8;
    foreach (watch[i]) begin
      int q = watch[i];
      queue_state_t entry;
      entry.depth = model.depth[q];
      entry.integ = model.integ[q];
      entry.rate = model.rate[q];
      entry.x = model.xoff_state[q];
      entry.hold = model.sweep_hold;
      entry.prob = model.prob_writes[base + q / 8].value[8 * (q % 8) +: 8];
      history[history_key(q, n)] = entry;
    end
  endfunction

  function automatic queue_state_t state_of(int queue, int sweep);
    queue_state_t none = '0;
    if (!history.exists(history_key(queue, sweep))) begin
      stimulus_fail($sformatf("no model state of queue %0d in sweep %0d", queue, sweep));
      return none;
    end
    return history[history_key(queue, sweep)];
  endfunction

  function automatic int events_of(int queue, int from_sweep, int to_sweep, int xoff = -1);
    int count = 0;
    foreach (event_queue[i])
      if (event_queue[i] == queue && event_sweep[i] >= from_sweep && event_sweep[i] <= to_sweep &&
          (xoff < 0 || int'(event_xoff[i]) == xoff))
        count++;
    return count;
  endfunction

  // ==========================================================================
  // Records
  // ==========================================================================

  function automatic int queue_of(int port, int cls);
    return port * 8 + cls;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // First edge of interval n, which sweep n + 1 sums
  function automatic longint interval_edge(int n);
    return model.sweep_start(n) - 1;
  endfunction

  function automatic int interval_of(longint at);
    return int'((at + 1 - model.s0) / SWEEP);
  endfunction

  function automatic void add_record(longint at, int lane, int queue, int bytes);
    longint slot = longint'(interval_of(at)) * 8 + lane;
    longint key = slot * QUEUES + queue;
    longint earlier;
    if (bytes < 0 || bytes > 16383)
      $fatal(1, "record of %0d bytes", bytes);
    if (directed.exists(at * 8 + lane))
      $fatal(1, "two records for lane %0d at edge %0d", lane, at);
    directed[at * 8 + lane] = {queue[8:0], bytes[13:0]};
    earlier = lane_bytes.exists(key) ? lane_bytes[key] : 0;
    lane_bytes[key] = earlier + bytes;
    lane_carries[slot] += int'((earlier + bytes) / 65536 - earlier / 65536);
  endfunction

  function automatic longint free_edge(longint from, int lane);
    while (directed.exists(from * 8 + lane))
      from++;
    return from;
  endfunction

  // Bytes of one queue on one lane, in records of at most 16,383 bytes on
  // the free edges of interval n
  function automatic void place(int n, int lane, int queue, longint total);
    longint at = interval_edge(n) + FIRST_OFFSET;
    longint last = interval_edge(n + 1) - FIRST_OFFSET;
    while (total > 0) begin
      int bytes = (total > 16383) ? 16383 : int'(total);
      at = free_edge(at, lane);
      if (at > last) begin
        stimulus_fail($sformatf("interval %0d has no room on lane %0d for queue %0d", n, lane,
                                queue));
        return;
      end
      add_record(at, lane, queue, bytes);
      total -= bytes;
    end
    if (lane_carries[longint'(n) * 8 + lane] > CARRY_ENTRIES)
      stimulus_fail($sformatf("interval %0d needs %0d carries on lane %0d", n,
                              lane_carries[longint'(n) * 8 + lane], lane));
  endfunction

  // Arrivals and departures of one queue in interval n. A small amount
  // stays on one lane, a large one is shared by the lanes of its kind.
  function automatic void traffic(int n, int queue, longint arrivals, longint departures);
    if (arrivals > 16383) begin
      for (int lane = 0; lane < ARR_LANES; lane++)
        place(n, lane, queue, arrivals / ARR_LANES + ((lane == 0) ? arrivals % ARR_LANES : 0));
    end else if (arrivals > 0) begin
      place(n, queue % ARR_LANES, queue, arrivals);
    end
    if (departures > 16383) begin
      place(n, ARR_LANES, queue, departures / 2 + departures % 2);
      place(n, ARR_LANES + 1, queue, departures / 2);
    end else if (departures > 0) begin
      place(n, ARR_LANES + queue % DEP_LANES, queue, departures);
    end
  endfunction

  // ==========================================================================
  // Probability probes
  // ==========================================================================

  // The byte of each probed queue that a departure sampled at the next edge
  // t reads, as it stands after the writes up to t + 2
  function automatic void probe_bytes(longint at);
    bit [63:0] word_at[int];
    probe_byte.delete();
    foreach (model.prob_writes[i]) begin
      if (longint'(model.prob_writes[i].at) > at + 2)
        break;
      word_at[int'(model.prob_writes[i].word)] = model.prob_writes[i].value;
    end
    foreach (probe_queues[i]) begin
      int q = probe_queues[i];
      probe_byte[q] = word_at.exists(q / 8) ? int'(word_at[q / 8][8 * (q % 8) +: 8]) : model.prob[q];
      if (probe_byte[q] != 0)
        probed_nonzero[q] = 1;
    end
  endfunction

  // A probe whose random byte r sits next to p pins p from one side: r =
  // p - 1 must mark and r = p must not. Such a queue is taken first, else
  // any probed queue.
  function automatic int probe_queue(int lane, longint at);
    bit [30:0] state = model.lfsr[lane];
    int r;
    int sharp[$];
    if (probe_queues.size() == 0 && !probe_any)
      return -1;
    for (longint k = model.edge_count; k < at + 2; k++)
      state = lfsr_advance(state);
    r = int'(state[7:0]);
    foreach (probe_queues[i]) begin
      int q = probe_queues[i];
      if (r == probe_byte[q] || r + 1 == probe_byte[q])
        sharp.push_back(q);
    end
    if (sharp.size() > 0) begin
      int q = sharp[$urandom_range(sharp.size() - 1)];
      sharp_queue.push_back(q);
      sharp_edge.push_back(at);
      sharp_marks.push_back(r + 1 == probe_byte[q]);
      return q;
    end
    if (probe_any && (probe_queues.size() == 0 || $urandom_range(1) == 1))
      return int'($urandom_range(QUEUES - 1));
    return probe_queues[$urandom_range(probe_queues.size() - 1)];
  endfunction

  function automatic void drive_records(longint at);
    bit [3:0]  av = '0;
    bit [35:0] aq = '0;
    bit [55:0] ab = '0;
    bit [1:0]  dv = '0;
    bit [17:0] dq = '0;
    bit [27:0] db = '0;
    bit        probing = model.epoch_valid && !model.core_reset && at >= model.s0 - 1;
    if (probing)
      probe_bytes(at);
    for (int lane = 0; lane < RECORD_LANES; lane++) begin
      bit valid = 0;
      int queue = 0;
      int bytes = 0;
      if (directed.exists(at * 8 + lane)) begin
        valid = 1;
        queue = directed[at * 8 + lane][22:14];
        bytes = directed[at * 8 + lane][13:0];
        directed.delete(at * 8 + lane);
      end else if (lane >= ARR_LANES && probing) begin
        queue = probe_queue(lane - ARR_LANES, at);
        valid = (queue >= 0);
      end
      if (lane < ARR_LANES) begin
        av[lane] = valid;
        aq[9 * lane +: 9] = queue[8:0];
        ab[14 * lane +: 14] = bytes[13:0];
      end else begin
        dv[lane - ARR_LANES] = valid;
        dq[9 * (lane - ARR_LANES) +: 9] = queue[8:0];
        db[14 * (lane - ARR_LANES) +: 14] = bytes[13:0];
      end
    end
    arr_valid = av;
    arr_queue = aq;
    arr_bytes = ab;
    dep_valid = dv;
    dep_queue = dq;
    dep_bytes = db;
  endfunction

  // Each probed queue must have been pinned from both sides
  function automatic void check_probes(int queues[$]);
    foreach (queues[i]) begin
      int q = queues[i];
      int marking = sharp_count(q, 0, 1);
      int clear = sharp_count(q, 0, 0);
      if (verbose)
        $display("queue %0d: %0d marks, %0d CE, sharp probes %0d marking and %0d clear", q,
                 marks_of[q], ce_of[q], marking, clear);
      if (clear == 0 || (marking == 0 && probed_nonzero.exists(q)))
        stimulus_fail($sformatf("probability of queue %0d not probed from both sides", q));
    end
  endfunction

  // Sharp probes of one queue from edge from on, that must mark or not
  function automatic int sharp_count(int queue, longint from, bit marks);
    int count = 0;
    foreach (sharp_queue[i])
      if (sharp_queue[i] == queue && sharp_edge[i] >= from && sharp_marks[i] == marks)
        count++;
    return count;
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  // One transfer, with the slave sampled just before each rising pclk and
  // the result checked against the model
  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] wdata, int max_waits = 40);
    string msg;
    if ($realtime != apb_idle_at)
      @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    apb_started = $realtime;
    @(negedge pclk);
    apb_penable = 1;
    apb_waits = 0;
    forever begin
      #(PCLK_PERIOD / 2.0 - 0.5);
      if (apb_pready === 1'b1)
        break;
      apb_waits++;
      if (apb_waits > max_waits)
        break;
      @(negedge pclk);
    end
    apb_data = apb_prdata;
    apb_err = (apb_pslverr === 1'b1);
    @(posedge pclk);
    apb_done = $realtime;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_idle_at = $realtime;
    if (apb_waits > max_waits) begin
      fail($sformatf("APB %s %03h never completed [4.1]", write ? "write" : "read", addr));
      return;
    end
    msg = model.apb_check(apb_started, apb_done, apb_waits, write, addr, wdata, apb_data, apb_err);
    if (msg != "")
      fail($sformatf("APB %s %03h data %08h:%s", write ? "write" : "read", addr,
                     write ? wdata : apb_data, msg));
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] wdata);
    apb_access(1, addr, wdata);
  endtask

  task automatic apb_read(bit [11:0] addr);
    apb_access(0, addr, 32'h0);
  endtask

  function automatic bit [11:0] class_addr(int cls, int index);
    return ADDR_CLASS + 12'(32 * cls + 4 * index);
  endfunction

  // Writes only the registers that change
  task automatic write_class(int cls, int kp, int ki, int dref, int xoff, int xon, int fmax);
    bit [15:0] gain = {ki[7:0], kp[7:0]};
    if (model.work_gain[cls] != gain)
      apb_write(class_addr(cls, REG_GAIN), {16'h0, gain});
    if (model.work_dref[cls] != dref[23:0])
      apb_write(class_addr(cls, REG_DREF), {8'h0, dref[23:0]});
    if (model.work_xoff[cls] != xoff[23:0])
      apb_write(class_addr(cls, REG_XOFF), {8'h0, xoff[23:0]});
    if (model.work_xon[cls] != xon[23:0])
      apb_write(class_addr(cls, REG_XON), {8'h0, xon[23:0]});
    if (model.work_fmax[cls] != fmax[17:0])
      apb_write(class_addr(cls, REG_FMAX), {14'h0, fmax[17:0]});
  endtask

  // First sweep that uses the commit that completed last
  function automatic int commit_sweep();
    int n = 0;
    while (model.sweep_time(n) < apb_done + 8.0 * period_ns)
      n++;
    return n;
  endfunction

  // A command started in the first 20 cycles of a sweep completes far from
  // the next sweep start.
  task automatic commit_clear(bit [31:0] command, output int sweep);
    while (model.edge_count < model.s0 + 2 || (model.edge_count - model.s0) % SWEEP > 20)
      @(negedge clk);
    apb_write(ADDR_COMMAND, command);
    sweep = commit_sweep();
  endtask

  // A command whose access completes at the pclk edge in [from, from + 10)
  // ns. It is set up at the negative pclk edge 15 ns before, with no
  // transfer in flight, so that it needs no wait state.
  task automatic commit_at(bit [31:0] command, real from, output int sweep);
    if ($realtime > from - 2.5 * PCLK_PERIOD) begin
      stimulus_fail($sformatf("commit window at %0.3f ns already passed", from));
      sweep = -1;
      return;
    end
    forever begin
      @(negedge pclk);
      if ($realtime + 1.5 * PCLK_PERIOD >= from)
        break;
    end
    apb_idle_at = $realtime;
    apb_write(ADDR_COMMAND, command);
    if (apb_waits != 0 || apb_done < from || apb_done >= from + PCLK_PERIOD)
      stimulus_fail($sformatf("commit completed at %0.3f ns after %0d waits, window %0.3f ns",
                              apb_done, apb_waits, from));
    sweep = commit_sweep();
    if (verbose)
      $display("command %0h completed %0.2f clk periods from the start of sweep %0d", command,
               (apb_done - model.sweep_time(sweep)) / period_ns, sweep);
  endtask

  // ==========================================================================
  // Power-up
  // ==========================================================================

  task automatic wait_edge(longint at);
    while (model.edge_count < at)
      @(negedge clk);
  endtask

  task automatic wait_epoch();
    while (!model.epoch_valid)
      @(negedge clk);
  endtask

  task automatic wait_sweep(int n);
    while (!model.epoch_valid || model.edge_count < model.sweep_start(n))
      @(negedge clk);
  endtask

  task automatic power_up();
    fork
      begin
        repeat (3) @(negedge sens_clk);
        sens_rst_n = 1;
      end
      begin
        wait_edge(RESET_EDGES);
        rst_n = 1;
      end
      begin
        repeat (6) @(negedge pclk);
        presetn = 1;
      end
    join
  endtask

  // Core registers are first accessed eight pclk periods after S0, once
  // CORE_READY has settled. Its lag is judged by the main testbench.
  task automatic wait_core_ready();
    wait_epoch();
    while ($realtime < model.s0_time + 8.0 * PCLK_PERIOD)
      @(negedge clk);
    apb_read(ADDR_STATUS);
    if (apb_err || !apb_data[ST_CORE_READY])
      fail("CORE_READY still 0 eight pclk periods after S0 [4.2]");
  endtask

  // Interval plans, one interval ahead of the sweep that is running
  task automatic plan_intervals();
    wait_epoch();
    plan(0);
    for (int n = 0; ; n++) begin
      wait_sweep(n);
      plan(n + 1);
    end
  endtask

  function automatic void plan(int n);
    case (test_name)
      "rate_limits":   plan_limits(n);
      "state_address": plan_address(n);
      "sweep_edge":    plan_edge(n);
      "commit_edge":   plan_commit(n);
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Run: rate_limits
  // ==========================================================================

  // One queue of port 8 a class, each held at a limit of the update. Depth
  // stays 0 where OBSERVE bytes arrive and leave each interval. Queue 65
  // fills to 2^24 - 1 in eight intervals, eight carries a lane.
  localparam int LIMIT_PORT = 8;
  localparam int FULL_QUEUE = LIMIT_PORT * 8 + 1;
  localparam int FILL_LANE  = 8 * 65536 + 60000;

  int limit_queues[6] = '{64, 65, 66, 67, 68, 70};
  int exact_queues[6] = '{77, 85, 93, 79, 87, 95};
  int planned_depth[int];

  // Set B reads the integral left at its 21-bit limits through F', so each
  // of these must come out exactly.
  int set_b_queue[5] = '{64, 65, 67, 68, 70};
  int set_b_rate[5]  = '{155, 155, 100, 89800, 55};

  function automatic void plan_limits(int n);
    foreach (limit_queues[i]) begin
      int q = limit_queues[i];
      if (q == FULL_QUEUE && n < 8)
        traffic(n, q, ARR_LANES * FILL_LANE, 0);
      else if (q == 66)
        traffic(n, q, 1000, 1000);
      else if (q == 68)
        traffic(n, q, 100000, 100000);
      else
        traffic(n, q, OBSERVE, OBSERVE);
    end

    // Depth wanders between 0 and 600 around Dref = 300, at most 256 up
    // and 300 down an interval
    foreach (exact_queues[i]) begin
      int q = exact_queues[i];
      int depth = planned_depth.exists(q) ? planned_depth[q] : 0;
      int low = (depth > 300) ? depth - 300 : 0;
      int high = (depth + OBSERVE < 600) ? depth + OBSERVE : 600;
      int next = rand_range(low, high);
      traffic(n, q, OBSERVE, depth + OBSERVE - next);
      planned_depth[q] = next;
    end
  endfunction

  task automatic test_rate_limits();
    int ra;
    int rb;
    int interior = 0;
    bit reached[string];

    watch = '{64, 65, 66, 67, 68, 70, 77, 85, 93, 79, 87, 95};
    probe_queues = watch;
    probe_any = 1;
    power_up();
    wait_core_ready();

    // Set A: the limits
    write_class(0, 255, 255, 16777215, 16777215, 1, 255);
    write_class(1, 255, 255, 0, 16777215, 16777215, 255);
    write_class(2, 0, 0, 65536, 1048576, 524288, 0);
    write_class(3, 255, 255, 16777215, 16777215, 1, 0);
    write_class(4, 0, 0, 0, 1048576, 524288, 200);
    write_class(5, 255, 0, 300, 400, 200, 255);
    write_class(6, 255, 0, 16777215, 16777215, 1, 255);
    write_class(7, 0, 255, 300, 400, 200, 255);
    commit_clear(CMD_RELEASE, ra);
    wait_sweep(ra + 6);

    // Set B: Dref puts P where the integral of the last set shows in F'
    write_class(0, 255, 0, 1052586, 16777215, 1, 255);
    write_class(1, 255, 0, 15724426, 16777215, 16777215, 255);
    write_class(2, 0, 0, 65536, 1048576, 524288, 255);
    write_class(3, 255, 0, 1052531, 16777215, 1, 255);
    write_class(4, 0, 0, 0, 1048576, 524288, 90000);
    write_class(6, 255, 0, 1052486, 16777215, 1, 255);
    commit_clear(CMD_COMMIT_CORE, rb);
    wait_sweep(rb + 8);
    wait_edge(model.edge_count + 8);

    // Limits reached in set A
    for (int n = ra; n < rb; n++) begin
      queue_state_t full = state_of(FULL_QUEUE, n);
      if (state_of(64, n).integ == INTEG_MAX && state_of(64, n).rate == 255)
        reached["J upper, F' = Fmax, e = -(2^24 - 1)"] = 1;
      if (full.depth == DEPTH_MAX && full.integ == INTEG_MIN && full.rate == 0)
        reached["J lower, F' = 0, e = 2^24 - 1"] = 1;
      if (state_of(66, n).rate == 0)
        reached["Fmax = 0 at zero gains"] = 1;
      if (state_of(67, n).integ == INTEG_MAX && state_of(67, n).rate == 0)
        reached["Fmax = 0 with J at its upper limit"] = 1;
      if (state_of(70, n).integ == INTEG_MAX && state_of(70, n).rate == 255)
        reached["J upper from P alone"] = 1;
    end
    if (reached.size() != 5)
      stimulus_fail($sformatf("set A reached %0d of its 5 limit cases", reached.size()));

    foreach (set_b_queue[i])
      if (sharp_count(set_b_queue[i], model.sweep_start(rb) + OUT_OFFSET + SWEEP, 0) == 0 ||
          sharp_count(set_b_queue[i], model.sweep_start(rb) + OUT_OFFSET + SWEEP, 1) == 0)
        stimulus_fail($sformatf("queue %0d: p of set B not probed from both sides",
                                set_b_queue[i]));
    for (int n = rb; n <= rb + 6; n++)
      foreach (set_b_queue[i])
        if (state_of(set_b_queue[i], n).rate != set_b_rate[i])
          stimulus_fail($sformatf("queue %0d: F' %0d in sweep %0d, %0d derived by hand",
                                  set_b_queue[i], state_of(set_b_queue[i], n).rate, n,
                                  set_b_rate[i]));

    // Exact rounding of P and I, read where F' is inside its range
    for (int n = ra; n <= rb + 6; n++)
      foreach (exact_queues[i]) begin
        queue_state_t entry = state_of(exact_queues[i], n);
        if (entry.rate > 0 && entry.rate < 255)
          interior++;
      end
    if (interior < 20 || model.corner["floor_shift"] == 0)
      stimulus_fail($sformatf("F' inside its range only %0d times in the rounding cases",
                              interior));
    check_probes(watch);
  endtask

  // ==========================================================================
  // Run: state_address
  // ==========================================================================

  // Queue 5 alone carries bytes. Its neighbours 1, 2 and 9 (q - 4, q - 3
  // and q + 4) and those of the same word are read by zero-byte departures
  // and must stay as idle queues: one XON at the release and p = 0.
  localparam int ADDRESS_QUEUE = 5;

  int address_neighbours[7] = '{1, 2, 9, 4, 6, 8, 3};
  int address_probed[$] = '{ADDRESS_QUEUE};
  int address_depth;

  function automatic void plan_address(int n);
    int next;
    int arrivals = rand_range(6000, 16000);
    if ((n / 4) % 2 == 0)
      next = address_depth + rand_range(7000, 12000);
    else
      next = (address_depth > 12000) ? address_depth - rand_range(7000, 12000) : 0;
    if (next - address_depth > arrivals)
      arrivals = next - address_depth;
    traffic(n, ADDRESS_QUEUE, arrivals, address_depth + arrivals - next);
    address_depth = next;
  endfunction

  task automatic test_state_address();
    int r;
    int last;

    watch = '{5, 1, 2, 9, 4, 6, 8, 3};
    probe_queues = watch;
    power_up();
    wait_core_ready();
    write_class(0, 12, 2, 40000, 50000, 30000, 9000);
    write_class(1, 200, 60, 4000, 8000, 2000, 3000);
    write_class(2, 7, 1, 100000, 150000, 90000, 60000);
    write_class(3, 90, 30, 15000, 25000, 5000, 14000);
    write_class(4, 150, 9, 2500, 6000, 1000, 40000);
    write_class(5, 40, 6, 20000, 30000, 12000, 20000);
    write_class(6, 3, 40, 70000, 80000, 60000, 1000);
    write_class(7, 120, 20, 9000, 11000, 7000, 7000);
    commit_clear(CMD_RELEASE, r);
    last = r + 18;
    wait_sweep(last + 1);
    wait_edge(model.sweep_start(last + 1) + OUT_OFFSET + SWEEP);

    if (events_of(ADDRESS_QUEUE, r + 1, last, 1) < 2 || events_of(ADDRESS_QUEUE, r + 1, last, 0) < 2)
      stimulus_fail("queue 5 did not cross both thresholds twice");
    foreach (address_neighbours[i]) begin
      int q = address_neighbours[i];
      if (events_of(q, r, r, 0) != 1 || events_of(q, r + 1, last) != 0 || ce_of[q] != 0)
        fail($sformatf("queue %0d: %0d XON at the release, %0d events after it, %0d CE marks",
                       q, events_of(q, r, r, 0), events_of(q, r + 1, last), ce_of[q]));
      if (marks_of[q] < 50)
        stimulus_fail($sformatf("queue %0d read by %0d departures only", q, marks_of[q]));
    end
    if (ce_of[ADDRESS_QUEUE] == 0 || ce_of[ADDRESS_QUEUE] == marks_of[ADDRESS_QUEUE])
      stimulus_fail("queue 5 was never marked, or always");
    check_probes(address_probed);
  endtask

  // ==========================================================================
  // Run: sweep_edge
  // ==========================================================================

  // Queues 510 and 511 (step 170), 507 to 509 (step 169) and 0 to 2 (step 0)
  // carry bytes in every interval, each in its own class, so that the last
  // steps' write-back in the next sweep meets the first steps' reads.
  int edge_queues[$] = '{0, 1, 2, 507, 508, 509, 510, 511};
  int edge_depth[int];

  function automatic int edge_dref(int cls);
    return 6000 + 1000 * cls;
  endfunction

  function automatic void plan_edge(int n);
    foreach (edge_queues[i]) begin
      int q = edge_queues[i];
      int depth = edge_depth.exists(q) ? edge_depth[q] : 0;
      int high = edge_dref(q % 8) + 12000;
      int step = rand_range(4000, 8000);
      int next = ((n / 5) % 2 == 0) ? depth + step : depth - step;
      int arrivals = rand_range(4000, 16000);
      if (next < 0)
        next = 0;
      if (next > high)
        next = high;
      if (next - depth > arrivals)
        arrivals = next - depth;
      traffic(n, q, arrivals, depth + arrivals - next);
      edge_depth[q] = next;
    end
  endfunction

  task automatic test_sweep_edge();
    int r;
    int last;

    watch = '{0, 1, 2, 507, 508, 509, 510, 511, 3, 504, 505, 506};
    probe_queues = watch;
    probe_any = 1;
    power_up();
    wait_core_ready();
    for (int c = 0; c < CLASSES; c++)
      write_class(c, 20 + 30 * c, 2 + 5 * c, edge_dref(c), edge_dref(c) + 6000,
                  edge_dref(c) - 4000, 3000 + 1000 * c);
    commit_clear(CMD_RELEASE, r);
    last = r + 16;
    wait_sweep(last + 1);
    wait_edge(model.sweep_start(last + 1) + OUT_OFFSET + SWEEP);

    foreach (edge_queues[i]) begin
      int q = edge_queues[i];
      int interior = 0;
      for (int n = r; n <= last; n++)
        if (state_of(q, n).prob > 0 && state_of(q, n).prob < 255)
          interior++;
      if (events_of(q, r + 1, last) < 2 || interior < 3)
        stimulus_fail($sformatf("queue %0d: %0d events and %0d sweeps with 0 < p < 255", q,
                                events_of(q, r + 1, last), interior));
    end
    check_probes(edge_queues);
  endtask

  // ==========================================================================
  // Run: commit_edge
  // ==========================================================================

  // Queues 0 to 2 (step 0) and 510, 511 (step 170) hold depth 1,000 + 100 *
  // class. Kp = 255 and Dref = 2^24 - 1 put F' at Fmax whatever the
  // integral, so p = 256 - Fmax. The two sets differ in Fmax and in XOFF
  // and XON, one above the depth and one at it, so every change of set
  // moves both the probability and the event of each queue.
  int commit_queues[5]  = '{0, 1, 2, 510, 511};
  int commit_classes[5] = '{0, 1, 2, 6, 7};

  function automatic int commit_depth(int cls);
    return 1000 + 100 * cls;
  endfunction

  function automatic void plan_commit(int n);
    foreach (commit_queues[i]) begin
      int q = commit_queues[i];
      traffic(n, q, OBSERVE + ((n == 0) ? commit_depth(q % 8) : 0), OBSERVE);
    end
  endfunction

  task automatic write_commit_set(bit second);
    foreach (commit_classes[i]) begin
      int c = commit_classes[i];
      int level = commit_depth(c) + (second ? 0 : 1);
      write_class(c, 255, 0, 16777215, level, level, second ? 220 - 20 * i : 40 + 20 * i);
    end
  endtask

  // The last step of sweep n - 1 keeps the old set and step 0 of sweep n
  // takes the new one: queues 510 and 511 change from sweep n, queues 0 to
  // 2 do too, and neither changes a sweep early.
  function automatic void check_change(int n, string what);
    foreach (commit_queues[i]) begin
      int q = commit_queues[i];
      queue_state_t settled = state_of(q, n - 2);
      queue_state_t old_set = state_of(q, n - 1);
      queue_state_t new_set = state_of(q, n);
      if (old_set.x != settled.x || old_set.prob != settled.prob || old_set.hold != settled.hold)
        stimulus_fail($sformatf("queue %0d changed in sweep %0d, before the %s", q, n - 1, what));
      if (new_set.x == old_set.x || new_set.prob == old_set.prob)
        stimulus_fail($sformatf("queue %0d unchanged in sweep %0d by the %s", q, n, what));
      if (events_of(q, n - 1, n - 1) != 0 || events_of(q, n, n) != 1)
        fail($sformatf("queue %0d: %0d events in sweep %0d and %0d in sweep %0d around the %s",
                       q, events_of(q, n - 1, n - 1), n - 1, events_of(q, n, n), n, what));
    end
  endfunction

  task automatic test_commit_edge();
    int n;
    int r;
    real lead = 9.5 * period_ns + PCLK_PERIOD;
    real lag = 0.5 * period_ns;

    watch = '{0, 1, 2, 510, 511};
    probe_queues = watch;
    power_up();
    wait_core_ready();

    // RELEASE just before a sweep start: the pause hold ends at step 0
    write_commit_set(0);
    n = model.sweeps_started + 2;
    commit_at(CMD_RELEASE, model.sweep_time(n) - lead, r);
    if (r != n)
      stimulus_fail($sformatf("RELEASE before sweep %0d is taken by sweep %0d", n, r));
    wait_sweep(n + 2);
    check_change(n, "RELEASE");

    // Commits just before three sweep starts, at other phases of pclk
    for (int k = 0; k < 3; k++) begin
      write_commit_set(k % 2 == 0);
      n = model.sweeps_started + 2;
      commit_at(CMD_COMMIT_CORE, model.sweep_time(n) - lead, r);
      if (r != n)
        stimulus_fail($sformatf("commit before sweep %0d is taken by sweep %0d", n, r));
      wait_sweep(n + 2);
      check_change(n, "commit");
    end

    // A commit just after a sweep start waits for the next one
    write_commit_set(0);
    n = model.sweeps_started + 2;
    commit_at(CMD_COMMIT_CORE, model.sweep_time(n) + lag, r);
    if (r != n + 1)
      stimulus_fail($sformatf("commit after the start of sweep %0d is taken by sweep %0d", n, r));
    wait_sweep(n + 3);
    check_change(n + 1, "late commit");
    wait_edge(model.sweep_start(n + 2) + OUT_OFFSET + SWEEP);
    check_probes(watch);
  endtask

  // ==========================================================================
  // Run: snapshot_resend
  // ==========================================================================

  // presetn falls at these offsets in ns from a sweep start, so that the APB
  // reset meets the new SWEEP_COUNT on its way. It is released at the falling
  // pclk edge after it is first sampled, so that the read at the end of the
  // resync window still comes before the next sweep's snapshot, which would
  // hide a lost one.
  real resend_offsets[6] = '{0.4, -1.2, -2.8, -4.4, -6.0, -7.6};

  task automatic resync_read(int n);
    real target;
    longint old_count = model.sweep_trace.at(model.sweep_time(n) - period_ns);

    // Setup phase so that the read completes as the resync window closes
    target = model.apb_reset_end + SNAPSHOT_RESYNC * PCLK_PERIOD;
    forever begin
      @(negedge pclk);
      if ($realtime + 1.5 * PCLK_PERIOD >= target - 1.0)
        break;
    end
    apb_idle_at = $realtime;
    apb_read(ADDR_SWEEP_COUNT);

    if (apb_err)
      fail($sformatf("SWEEP_COUNT read with apb_pslverr %0.1f ns after the APB reset [4.1, 6.4]",
                     apb_done - model.apb_reset_end));
    else if (verbose)
      $display("sweep %0d: SWEEP_COUNT %0d, reset from %0.1f to %0.1f ns from its start", n,
               apb_data, model.apb_reset_start - model.sweep_time(n),
               model.apb_reset_end - model.sweep_time(n));
    if (model.apb_reset_end > apb_done - SNAPSHOT_RESYNC * PCLK_PERIOD ||
        model.sweep_trace.seen(apb_done - 8.0 * PCLK_PERIOD - 2.0 * period_ns, apb_done, old_count))
      stimulus_fail($sformatf("read at %0.3f ns still accepts the count %0d of sweep %0d", apb_done,
                              old_count, n - 1));

    // The count of sweep n + 1 needs two pclk edges to cross, and a read
    // sampled later could show it even with the repeated snapshot lost.
    if (apb_started > model.sweep_time(n + 1) + 2.0 * PCLK_PERIOD)
      stimulus_fail($sformatf("read sampled %0.3f ns after the start of sweep %0d",
                              apb_started - model.sweep_time(n + 1), n + 1));
  endtask

  task automatic test_snapshot_resend();
    power_up();
    wait_core_ready();

    foreach (resend_offsets[i]) begin
      int n = model.sweeps_started + 2;
      real fall = model.sweep_time(n) + resend_offsets[i];

      // Steady count in the sweep before
      wait_edge(model.sweep_start(n - 1) + SWEEP / 2);
      apb_read(ADDR_SWEEP_COUNT);

      // APB reset alone around the start of sweep n
      if ($realtime >= fall)
        stimulus_fail($sformatf("APB reset for sweep %0d already late", n));
      else
        #(fall - $realtime);
      presetn = 0;
      @(posedge pclk);
      @(negedge pclk);
      presetn = 1;
      while (model.apb_reset || model.apb_reset_end < fall)
        @(negedge pclk);

      resync_read(n);
    end
    wait_edge(model.edge_count + 8);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "rate_limits";
    verbose = $test$plusargs("verbose");
    clk_high = real'(int'(period_ns * 500.0)) / 1000.0;
    clk_low = period_ns - clk_high;
    model = new(LANES, period_ns);
    checking = 1;

    fork
      run_clk();
      run_pclk();
      run_sens_clk();
      plan_intervals();
      begin
        #(20000.0);
        $display("watchdog: run %s still going at %0.0f ns", test_name, $realtime);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "rate_limits":     test_rate_limits();
      "state_address":   test_state_address();
      "sweep_edge":      test_sweep_edge();
      "commit_edge":     test_commit_edge();
      "snapshot_resend": test_snapshot_resend();
      default:           fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
