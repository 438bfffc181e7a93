// ============================================================================
// krosnova_cnm_tb.sv
// Self-checking testbench of the Krosnova-CNM block
// ============================================================================

`timescale 1ns/1ps

module krosnova_cnm_tb;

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

  // One conversion is 16 sensor periods plus three of sequencing. The model
  // samples its input when a conversion starts, so a new temperature reaches
  // the alarm at most two conversions plus one conversion time and the
  // alarm register after it changes.
  localparam real CONVERSION  = 19.0 * SENS_PERIOD;
  localparam real ALARM_LIMIT = (2.0 * 19.0 + 16.0 + 2.0) * SENS_PERIOD;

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
  real      first_edge_time;
  int       failures;
  bit       checking;
  bit       verbose;
  longint   marks_checked;
  longint   ce_checked;
  longint   events_checked;

  // Pause hold at the ports. XON is an error from the edge at which a core
  // reset took hold until xon_edge, and -1 leaves either bound open.
  longint   hold_edge = -1;
  longint   xon_edge = -1;
  int       xon_sweep[QUEUES];

  // Records
  bit [22:0] directed[longint];
  longint    offered;
  longint    offered_cycles;
  bit        count_offered;

  // Mark latency at the ports
  longint dep_edges0[$];
  longint dep_edges1[$];
  int     latency_max;
  int     latency_min;

  // APB
  real        apb_idle_at = -1.0;
  real        apb_started;
  real        apb_done;
  int         apb_waits;
  bit         apb_err;
  logic [31:0] apb_data;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string text);
    failures++;
    if (failures <= MAX_REPORTS)
      $display("MISMATCH %0.3f ns, clk edge %0d: %s", $realtime, model.edge_count, text);
  endfunction

  task automatic finish_run();
    checking = 0;
    foreach (model.stimulus_errors[i]) begin
      failures++;
      $display("STIMULUS %s", model.stimulus_errors[i]);
    end
    foreach (directed[key])
      if (key / 8 <= model.edge_count) begin
        failures++;
        $display("STIMULUS record for lane %0d at edge %0d was never driven", key % 8, key / 8);
      end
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
  // Model stepping and output checks
  // ==========================================================================

  always @(posedge clk) begin
    if (model != null) begin
      if (model.edge_count == 0)
        first_edge_time = $realtime;
      model.clk_edge($realtime, rst_n, arr_valid, arr_queue, arr_bytes, dep_valid, dep_queue,
                     dep_bytes);
      if (model.core_reset) begin
        dep_edges0.delete();
        dep_edges1.delete();
      end
      if (model.dep_accepted[0])
        dep_edges0.push_back(model.edge_count);
      if (model.dep_accepted[1])
        dep_edges1.push_back(model.edge_count);
    end
  end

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
      if (checking && model.edge_count >= 3)
        check_outputs();
      drive_records(model.edge_count + 1);
    end
  end

  function automatic void check_outputs();
    if (verbose)
      for (int k = 0; k < LANES; k++)
        if (model.exp_pfc_valid[k] && model.sweep_at(model.edge_count - OUT_OFFSET) > 0)
          $display("sweep %0d event queue %0d (port %0d class %0d) xoff %0d",
                   model.sweep_at(model.edge_count - OUT_OFFSET),
                   8 * model.exp_pfc_port[k] + model.exp_pfc_class[k], model.exp_pfc_port[k],
                   model.exp_pfc_class[k], model.exp_pfc_xoff[k]);
    for (int i = 0; i < DEP_LANES; i++) begin
      if (mark_valid[i] !== model.exp_mark_valid[i] || mark_ce[i] !== model.exp_mark_ce[i])
        fail($sformatf("mark lane %0d valid %b ce %b, expected %b %b (queue %0d, p %0d) [3.6]",
                       i, mark_valid[i], mark_ce[i], model.exp_mark_valid[i],
                       model.exp_mark_ce[i], model.exp_mark_queue[i], model.exp_mark_prob[i]));
      if (mark_valid[i] === 1'b1)
        note_mark(i);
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
      if (pfc_valid[k] === 1'b1 && pfc_xoff[k] === 1'b0)
        note_xon(k);
    end
  endfunction

  function automatic void note_xon(int slot);
    int queue = queue_of(int'(pfc_port[6 * slot +: 6]), int'(pfc_class[3 * slot +: 3]));
    if (hold_edge < 0)
      return;
    if (model.edge_count >= hold_edge && (xon_edge < 0 || model.edge_count < xon_edge))
      fail($sformatf("XON for queue %0d while the pause hold stands [3.5]", queue));
    xon_sweep[queue] = model.sweep_at(model.edge_count - OUT_OFFSET);
  endfunction

  // Latency is counted from the edge that samples the departure to the edge
  // at which the testbench samples its mark.
  function automatic void note_mark(int lane);
    longint sampled;
    int latency;
    if ((lane == 0 ? dep_edges0.size() : dep_edges1.size()) == 0) begin
      fail($sformatf("mark on lane %0d with no departure outstanding [3.6]", lane));
      return;
    end
    sampled = (lane == 0) ? dep_edges0.pop_front() : dep_edges1.pop_front();
    latency = int'(model.edge_count + 1 - sampled);
    if (latency > latency_max)
      latency_max = latency;
    if (latency < latency_min)
      latency_min = latency;
    mark_seen(lane, sampled, mark_ce[lane]);
  endfunction

  // ==========================================================================
  // Record stimulus
  // ==========================================================================

  function automatic int queue_of(int port, int cls);
    return port * 8 + cls;
  endfunction

  function automatic void add_record(longint at, int lane, int queue, int bytes);
    if (bytes < 0 || bytes > 16383)
      $fatal(1, "record of %0d bytes", bytes);
    if (directed.exists(at * 8 + lane))
      $fatal(1, "two records for lane %0d at edge %0d", lane, at);
    directed[at * 8 + lane] = {queue[8:0], bytes[13:0]};
  endfunction

  // Records of total bytes on one lane, one per edge from at
  function automatic longint add_burst(longint at, int lane, int queue, longint total, int chunk);
    while (total > 0) begin
      int bytes = (total > chunk) ? chunk : int'(total);
      add_record(at, lane, queue, bytes);
      total -= bytes;
      at++;
    end
    return at;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // Edge Sn of the running epoch, and the first edge of interval n
  function automatic longint sweep_edge(int n);
    return model.sweep_start(n);
  endfunction

  function automatic longint interval_edge(int n);
    return model.sweep_start(n) - 1;
  endfunction

  function automatic void drive_records(longint at);
    bit [3:0]  av = '0;
    bit [35:0] aq = '0;
    bit [55:0] ab = '0;
    bit [1:0]  dv = '0;
    bit [17:0] dq = '0;
    bit [27:0] db = '0;
    for (int lane = 0; lane < RECORD_LANES; lane++) begin
      bit valid = 0;
      int queue = 0;
      int bytes = 0;
      if (directed.exists(at * 8 + lane)) begin
        valid = 1;
        queue = directed[at * 8 + lane][22:14];
        bytes = directed[at * 8 + lane][13:0];
        directed.delete(at * 8 + lane);
      end else begin
        stimulus(at, lane, valid, queue, bytes);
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
      if (count_offered && valid)
        offered++;
    end
    if (count_offered)
      offered_cycles++;
    arr_valid = av;
    arr_queue = aq;
    arr_bytes = ab;
    dep_valid = dv;
    dep_queue = dq;
    dep_bytes = db;
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Drives one transfer, samples the slave just before each rising pclk and
  // checks the result against the model.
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
    if (verbose)
      $display("%0.3f ns APB %s %03h %08h err %0d waits %0d", apb_done, write ? "write" : "read ",
               addr, write ? wdata : apb_data, apb_err, apb_waits);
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

  task automatic write_class(int cls, int kp, int ki, int dref, int xoff, int xon, int fmax);
    apb_write(class_addr(cls, REG_GAIN), {16'h0, ki[7:0], kp[7:0]});
    apb_write(class_addr(cls, REG_DREF), {8'h0, dref[23:0]});
    apb_write(class_addr(cls, REG_XOFF), {8'h0, xoff[23:0]});
    apb_write(class_addr(cls, REG_XON), {8'h0, xon[23:0]});
    apb_write(class_addr(cls, REG_FMAX), {14'h0, fmax[17:0]});
  endtask

  // A core command starts in the first 20 cycles of a sweep. Even after
  // waiting for a transfer in flight it then completes well clear of the
  // next sweep start, so the sweep that takes it is known.
  task automatic commit_window();
    while (!model.epoch_valid || model.edge_count < model.s0 + 2 ||
           (model.edge_count - model.s0) % SWEEP > 20)
      @(negedge clk);
  endtask

  task automatic commit_core(bit release_hold);
    commit_window();
    apb_write(ADDR_COMMAND, release_hold ? CMD_RELEASE : CMD_COMMIT_CORE);
  endtask

  task automatic commit_sensor();
    apb_write(ADDR_COMMAND, CMD_COMMIT_SENSOR);
  endtask

  // First sweep that uses the last completed commit
  function automatic int commit_sweep();
    int n = 0;
    while (model.sweep_time(n) < apb_done + 8.0 * period_ns)
      n++;
    return n;
  endfunction

  task automatic wait_status(int bit_index, bit level, real limit_ns);
    real deadline = $realtime + limit_ns;
    forever begin
      apb_read(ADDR_STATUS);
      if (apb_data[bit_index] == level)
        break;
      if ($realtime > deadline) begin
        fail($sformatf("STATUS bit %0d not %0d after %0.0f ns [4.2]", bit_index, level, limit_ns));
        break;
      end
    end
  endtask

  // Polls a register of a domain that is leaving reset, so that the first
  // access that completes without apb_pslverr falls in the first pclk cycles
  // after its ready bit rises.
  task automatic poll_ready_access(bit [11:0] addr, real limit_ns);
    real deadline = $realtime + limit_ns;
    forever begin
      apb_read(addr);
      if (!apb_err)
        break;
      if ($realtime > deadline) begin
        fail($sformatf("register %03h still refused after %0.0f ns [4.1]", addr, limit_ns));
        break;
      end
    end
  endtask

  task automatic wait_edge(longint at);
    while (model.edge_count < at)
      @(negedge clk);
  endtask

  task automatic wait_sweep(int n);
    while (!model.epoch_valid || model.edge_count < model.sweep_start(n))
      @(negedge clk);
  endtask

  task automatic wait_ns(real duration);
    #(duration);
  endtask

  // ==========================================================================
  // Power-up
  // ==========================================================================

  // All three resets start low together and are released in the
  // background. An access started while the APB logic is in reset completes
  // once it leaves reset.
  task automatic power_up(int apb_edges = 6, int sens_edges = 3, int core_edges = RESET_EDGES);
    fork
      begin
        repeat (sens_edges) @(negedge sens_clk);
        sens_rst_n = 1;
      end
      begin
        wait_edge(core_edges);
        rst_n = 1;
      end
    join_none
    fork
      begin
        repeat (3) @(negedge pclk);
        apb_read(ADDR_ID);
        if (apb_waits == 0)
          fail("access during APB reset completed with no wait [4.1]");
      end
      begin
        repeat (apb_edges) @(negedge pclk);
        presetn = 1;
      end
    join
  endtask

  task automatic wait_epoch();
    while (!model.epoch_valid)
      @(negedge clk);
  endtask

  task automatic wait_core_ready();
    if (verbose)
      $display("E0 edge %0d, S0 edge %0d at %0.3f ns, first edge %0.3f ns", model.e0, model.s0,
               model.s0_time, first_edge_time);
    wait_status(ST_CORE_READY, 1, 2000.0);
  endtask

  // ==========================================================================
  // Per-run stimulus
  // ==========================================================================

  // Random traffic
  int rand_percent[RECORD_LANES];
  int rand_port_low[RECORD_LANES];
  int rand_port_high[RECORD_LANES];
  int rand_class_mask[RECORD_LANES];
  int rand_bytes_low[RECORD_LANES];
  int rand_bytes_high[RECORD_LANES];

  function automatic void set_random(int lane, int percent, int port_low, int port_high,
                                     int class_mask, int bytes_low, int bytes_high);
    rand_percent[lane] = percent;
    rand_port_low[lane] = port_low;
    rand_port_high[lane] = port_high;
    rand_class_mask[lane] = class_mask;
    rand_bytes_low[lane] = bytes_low;
    rand_bytes_high[lane] = bytes_high;
  endfunction

  function automatic void set_random_all(int percent, int bytes_high);
    for (int lane = 0; lane < RECORD_LANES; lane++)
      set_random(lane, percent, 0, 63, 8'hFF, 0, bytes_high);
  endfunction

  function automatic void random_record(int lane, output bit valid, output int queue,
                                        output int bytes);
    int cls;
    valid = 0;
    queue = 0;
    bytes = 0;
    if (rand_percent[lane] == 0 || rand_class_mask[lane] == 0)
      return;
    if (int'($urandom_range(99)) >= rand_percent[lane])
      return;
    do
      cls = int'($urandom_range(7));
    while (!rand_class_mask[lane][cls]);
    valid = 1;
    queue = queue_of(rand_range(rand_port_low[lane], rand_port_high[lane]), cls);
    bytes = rand_range(rand_bytes_low[lane], rand_bytes_high[lane]);
  endfunction

  function automatic void stimulus(longint at, int lane, output bit valid, output int queue,
                                   output int bytes);
    valid = 0;
    queue = 0;
    bytes = 0;
    if (test_name == "loop")
      loop_stimulus(at, lane, valid, queue, bytes);
    else if (test_name == "arith")
      arith_stimulus(at, lane, valid, queue, bytes);
    else
      random_record(lane, valid, queue, bytes);
  endfunction

  // Marks seen at the ports, after their check
  function automatic void mark_seen(int lane, longint sampled, bit ce);
    if (test_name == "loop")
      loop_mark(lane, sampled, ce);
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    int sweeps = 12;
    longint stop_edge;

    // Six valid records every cycle, arrivals to every queue, departures to
    // the lower half so that those depths wander across the thresholds.
    for (int lane = 0; lane < ARR_LANES; lane++)
      set_random(lane, 100, 0, 63, 8'hFF, 0, 16383);
    for (int lane = ARR_LANES; lane < RECORD_LANES; lane++)
      set_random(lane, 100, 0, 31, 8'hFF, 0, 16383);

    power_up();
    wait_epoch();
    wait_edge(model.s0 - 1);
    offered = 0;
    offered_cycles = 0;
    count_offered = 1;

    wait_core_ready();
    for (int c = 0; c < CLASSES; c++)
      write_class(c, 16 + 24 * c, 4 + 8 * c, 8000 + 4000 * c, 20000 + 3000 * c,
                  12000 + 2000 * c, 6000 + 2000 * c);
    commit_core(1);

    wait_sweep(sweeps);
    apb_read(ADDR_SWEEP_COUNT);
    apb_read(ADDR_STATUS);
    count_offered = 0;
    stop_edge = model.edge_count;
    set_random_all(0, 0);
    wait_edge(stop_edge + 8);

    $display("FIGURE records_per_cycle %0.3f", real'(offered) / real'(offered_cycles));
    $display("FIGURE mark_latency_cycles %0d", latency_max);
    $display("FIGURE mark_latency_spread_cycles %0d", latency_max - latency_min);
    if (offered != 6 * offered_cycles)
      fail($sformatf("%0d records offered in %0d cycles", offered, offered_cycles));
    if (latency_max != 4 || latency_min != 4)
      fail($sformatf("mark latency %0d to %0d cycles, 4 expected [3.6]", latency_min, latency_max));
  endtask

  // ==========================================================================
  // Run: counting
  // ==========================================================================

  // Queues of classes 1, 2, 5 and 6 use xoff = xon = 12,000, so each event
  // shows whether the depth is at least that value, to the byte. Random
  // traffic keeps the other four classes of the same words busy.
  localparam int EXACT = 12000;

  int exact_classes[4] = '{1, 2, 5, 6};

  task automatic test_counting();
    int r;
    longint base;
    longint swap;

    for (int lane = 0; lane < RECORD_LANES; lane++)
      set_random(lane, 50, 0, 63, 8'b1001_1001, 0, 4000);

    power_up();

    // Sweep 0 edges: S0 - 2 ignored, S0 - 1 and S0 counted in interval 0
    wait_epoch();
    add_record(model.s0 - 2, 0, queue_of(1, 1), EXACT);
    add_record(model.s0 - 1, 1, queue_of(1, 2), EXACT);
    add_record(model.s0, 2, queue_of(1, 5), EXACT);

    wait_core_ready();
    foreach (exact_classes[i])
      write_class(exact_classes[i], 64, 16, 65536, EXACT, EXACT, 12288);
    commit_core(1);
    r = commit_sweep();
    wait_sweep(r);

    // Same word on one lane one and two cycles apart
    base = interval_edge(r + 1) + 20;
    add_record(base, 0, queue_of(2, 1), 6000);
    add_record(base + 1, 0, queue_of(2, 2), 7000);
    add_record(base + 2, 0, queue_of(2, 1), 6000);
    add_record(base + 3, 0, queue_of(2, 2), 5000);
    add_record(base, 1, queue_of(3, 1), 4000);
    add_record(base + 1, 1, queue_of(3, 1), 4000);
    add_record(base + 2, 1, queue_of(3, 1), 4000);
    add_record(base, 2, queue_of(3, 2), 6000);
    add_record(base + 1, 2, queue_of(3, 0), 777);
    add_record(base + 2, 2, queue_of(3, 2), 6000);
    add_record(base, 3, queue_of(4, 5), 6000);
    add_record(base + 1, 3, queue_of(9, 4), 100);
    add_record(base + 2, 3, queue_of(4, 6), EXACT);
    add_record(base + 4, 3, queue_of(4, 5), 6000);

    // One queue on all four arrival lanes in one cycle
    for (int lane = 0; lane < ARR_LANES; lane++) begin
      add_record(base + 10, lane, queue_of(6, 1), 3000);
      add_record(base + 11, lane, queue_of(6, 2), 3000);
    end

    // Depths one or three bytes above the threshold for the departure cases
    add_record(base + 20, 0, queue_of(5, 1), EXACT + 3);
    add_record(base + 20, 1, queue_of(5, 2), EXACT + 3);
    for (int k = 0; k < 2; k++) begin
      add_record(base + 30, k, queue_of(14 + k, 1), EXACT + 1);
      add_record(base + 31, k, queue_of(14 + k, 2), EXACT + 1);
      add_record(base + 32, k, queue_of(14 + k, 5), EXACT + 1);
    end

    // Departures on one word, on both lanes in one cycle
    base = interval_edge(r + 2) + 20;
    add_record(base, 4, queue_of(5, 1), 1);
    add_record(base + 1, 4, queue_of(5, 1), 1);
    add_record(base + 1, 5, queue_of(5, 1), 1);
    add_record(base + 2, 4, queue_of(5, 1), 1);
    add_record(base + 3, 4, queue_of(5, 2), 1);
    add_record(base + 4, 4, queue_of(5, 2), 1);
    add_record(base + 5, 4, queue_of(5, 2), 1);
    add_record(base + 10, 5, queue_of(1, 2), 1);
    add_record(base + 11, 5, queue_of(1, 5), 1);

    // Swap edges Sk - 2, Sk - 1 and Sk on every lane
    swap = sweep_edge(r + 3);
    for (int lane = 0; lane < ARR_LANES; lane++) begin
      add_record(swap - 3, lane, queue_of(10 + lane, 6), 6000);
      add_record(swap - 2, lane, queue_of(10 + lane, 1), EXACT);
      add_record(swap - 1, lane, queue_of(10 + lane, 2), EXACT);
      add_record(swap, lane, queue_of(10 + lane, 5), EXACT);
      add_record(swap + 1, lane, queue_of(10 + lane, 6), 6000);
    end
    for (int k = 0; k < DEP_LANES; k++) begin
      add_record(swap - 2, ARR_LANES + k, queue_of(14 + k, 1), 2);
      add_record(swap - 1, ARR_LANES + k, queue_of(14 + k, 2), 2);
      add_record(swap, ARR_LANES + k, queue_of(14 + k, 5), 2);
    end

    // Zero arrival sums: empty arrival records, and departures alone
    base = interval_edge(r + 4) + 10;
    for (int k = 0; k < 40; k++) begin
      add_record(base + 2 * k, k % ARR_LANES, queue_of(20, 1), 0);
      add_record(base + k, 4, queue_of(20, 1), k % 3);
      add_record(base + k, 5, queue_of(21, 2), 5);
    end
    base = interval_edge(r + 5) + 10;
    for (int k = 0; k < 200; k++) begin
      add_record(base + k, 4, queue_of(20, 1), 1);
      add_record(base + k, 5, queue_of(21, 2), 1);
    end

    wait_sweep(r + 7);
    set_random_all(0, 0);
    wait_edge(model.edge_count + 8);
  endtask

  // ==========================================================================
  // Run: wrap
  // ==========================================================================

  // Pairs of classes with xoff = xon = S and S + 1 pin a lane sum to the
  // byte: the queue of the first sends XOFF, its twin of the second does not.
  task automatic test_wrap();
    int r;
    int thresholds[CLASSES] = '{327660, 327661, 589823, 589824, 327679, 327680, 16777215, 1};
    longint at;

    power_up();
    wait_core_ready();
    for (int c = 0; c < CLASSES; c++)
      write_class(c, 0, 0, 65536, thresholds[c], thresholds[c], 12288);
    commit_core(1);
    r = commit_sweep();
    wait_sweep(r);

    // Interval r: four carries; log full; a shared log; then the twins
    for (int k = 0; k < 2; k++) begin
      at = interval_edge(r + k) + 10;
      void'(add_burst(at, 0, queue_of(10 + k, k), 20 * 16383, 16383));
      void'(add_burst(at, 1, queue_of(12 + k, 2 + k), 40 * 16383, 16383));
      at = add_burst(at, 2, queue_of(14 + 2 * k, k), 20 * 16383, 16383);
      void'(add_burst(at, 2, queue_of(15 + 2 * k, 4 + k), 25 * 16383, 16383));
    end

    // Interval r + 2: a departure lane with a full log leaves depth 1
    at = interval_edge(r + 2) + 10;
    void'(add_burst(at, 2, queue_of(19, 7), 35 * 16383, 16383));
    void'(add_burst(at, 3, queue_of(19, 7), 16419, 16383));
    void'(add_burst(at, 4, queue_of(19, 7), 40 * 16383, 16383));

    // Depth clamp at zero, then one byte
    add_record(at + 100, 0, queue_of(20, 7), 100);
    add_record(at + 101, 5, queue_of(20, 7), 101);
    at = interval_edge(r + 3) + 10;
    add_record(at, 0, queue_of(20, 7), 1);
    add_record(at, 4, queue_of(19, 7), 1);

    // Incast of four lanes at 16,383 bytes drives the depth to 2^24 - 1
    for (int k = 4; k < 12; k++) begin
      at = interval_edge(r + k);
      for (int lane = 0; lane < ARR_LANES; lane++)
        for (int s = 0; s < SWEEP; s++)
          add_record(at + s, lane, queue_of(21, 6), 16383);
    end
    add_record(interval_edge(r + 12) + 10, 4, queue_of(21, 6), 1);

    // Empty departures, so that marks follow the incast queue's probability
    for (int k = 4; k < 14; k++) begin
      at = interval_edge(r + k);
      for (int s = 0; s < SWEEP; s += 2)
        if (!directed.exists((at + s) * 8 + 5))
          add_record(at + s, 5, queue_of(21, 6), 0);
    end

    // Departure carries up to the top bits of C. Queue 176 (slot 2) takes
    // eight carries on one departure lane against 720,852 bytes of
    // arrivals, and is left below its threshold only if all eight count.
    at = interval_edge(r + 14) + 10;
    void'(add_burst(at, 0, queue_of(22, 0), 22 * 16383, 16383));
    void'(add_burst(at, 1, queue_of(22, 0), 22 * 16383, 16383));
    void'(add_burst(at, 5, queue_of(22, 0), 33 * 16383, 16383));

    // Four carries on departure lane 0 in each bank, for queues of odd
    // ports. Each pair of sums leaves 321,489 bytes, 6,171 below the
    // threshold, so one lost carry sends XOFF.
    for (int k = 0; k < 2; k++) begin
      at = interval_edge(r + 14 + k) + 10;
      void'(add_burst(at, 2, queue_of(23 + 2 * k, 0), 300000, 16383));
      void'(add_burst(at, 3, queue_of(23 + 2 * k, 0), 300000, 16383));
      void'(add_burst(at, 4, queue_of(23 + 2 * k, 0), 17 * 16383, 16383));
    end

    wait_sweep(r + 18);
    if (model.corner["carry_log_full"] == 0 || model.corner["depth_high"] == 0 ||
        model.corner["depth_low"] == 0)
      fail("run did not reach a full carry log and both depth clamps");
  endtask

  // ==========================================================================
  // Run: arith
  // ==========================================================================

  // Ports 0 to 7 take heavy arrivals, 16 to 23 a few hundred bytes a sweep
  // so that p follows F' closely, 32 to 39 swing between filling and
  // draining on alternate sweeps, and 48 to 63 see departures alone.
  function automatic void arith_stimulus(longint at, int lane, output bit valid,
                                         output int queue, output int bytes);
    int odd;
    int pick;
    valid = 0;
    queue = 0;
    bytes = 0;
    if (!model.epoch_valid || at < model.s0)
      return;
    odd = model.sweep_at(at) % 2;
    pick = int'($urandom_range(99));
    valid = 1;
    if (lane < ARR_LANES) begin
      if (pick < 40) begin
        queue = queue_of(rand_range(0, 3), rand_range(0, 7));
        bytes = rand_range(8000, 16383);
      end else if (pick < 55) begin
        queue = queue_of(rand_range(16, 23), rand_range(0, 7));
        bytes = rand_range(1, 120);
      end else if (pick < 90) begin
        queue = queue_of(rand_range(32, 39), rand_range(0, 7));
        bytes = odd ? rand_range(0, 200) : rand_range(4000, 16383);
      end else begin
        queue = queue_of(rand_range(40, 47), rand_range(0, 7));
        bytes = rand_range(0, 3000);
      end
    end else begin
      if (pick < 30) begin
        queue = queue_of(rand_range(16, 23), rand_range(0, 7));
        bytes = rand_range(0, 40);
      end else if (pick < 55) begin
        queue = queue_of(rand_range(32, 39), rand_range(0, 7));
        bytes = odd ? rand_range(8000, 16383) : rand_range(0, 100);
      end else if (pick < 75) begin
        queue = queue_of(rand_range(0, 7), rand_range(0, 7));
        bytes = rand_range(0, 4000);
      end else begin
        queue = queue_of(rand_range(48, 63), rand_range(0, 7));
        bytes = rand_range(0, 1000);
      end
    end
  endfunction

  task automatic test_arith();
    int r;
    string corners[$] = '{"kp_zero", "ki_max", "integ_low", "integ_high", "integ_min",
                          "integ_max", "rate_zero", "rate_fmax", "arrival_zero",
                          "floor_shift", "prob_limit", "prob_nonzero"};

    power_up();
    wait_core_ready();
    write_class(0, 0, 16, 30000, 1000000, 500000, 20000);
    write_class(1, 64, 255, 30000, 1000000, 500000, 20000);
    write_class(2, 255, 255, 0, 200000, 100000, 50000);
    write_class(3, 255, 255, 16777215, 1000000, 500000, 50000);
    write_class(4, 64, 16, 65536, 1000000, 500000, 0);
    write_class(5, 1, 255, 20000, 40000, 30000, 30000);
    write_class(6, 3, 1, 10000, 30000, 20000, 5000);
    write_class(7, 255, 0, 10000, 1000000, 500000, 262143);
    commit_core(1);
    r = commit_sweep();
    wait_sweep(r + 16);

    foreach (corners[i])
      if (model.corner[corners[i]] == 0)
        fail($sformatf("arithmetic corner %s never reached", corners[i]));
  endtask

  // ==========================================================================
  // Run: loop
  // ==========================================================================

  // A sender for queue 0 that follows its marks. It sends a rate for each
  // interval and infers the fair rate from the marks of departures late
  // enough in the interval to use that sweep's probability.
  localparam int     LOOP_QUEUE   = 0;
  localparam int     LOOP_DREF    = 65536;
  localparam int     LOOP_BAND    = 16384;
  localparam int     LOOP_SWEEPS  = 96;
  localparam int     LOOP_BOUND   = 40;
  localparam int     LOOP_FIRST   = 40;
  localparam int     LOOP_DEPART  = 200;
  localparam int     LOOP_FMAX    = 2 * SWEEP * LOOP_DEPART;

  class loop_sender;
    longint s0;
    int     start;
    int     stop;
    longint sent[int];
    int     marks[int];
    int     counted[int];
    longint to_send;

    function new(longint first_sweep_edge, int first_interval, int last_interval);
      s0 = first_sweep_edge;
      start = first_interval;
      stop = last_interval;
    endfunction

    function int interval(longint at);
      return (at < s0 - 1) ? -1 : int'((at - (s0 - 1)) / SWEEP);
    endfunction

    function int offset(longint at);
      return int'((at - (s0 - 1)) % SWEEP);
    endfunction

    // With marks, the next rate is the unmarked share of the arrivals that
    // set those marks' probability, 1/32 above it so that marks keep coming.
    // Without marks the rate grows by 1/8.
    function void plan(int k);
      longint rate;
      if (k == start)
        rate = 20000;
      else if (marks.exists(k - 1) && marks[k - 1] > 0)
        rate = (sent[k - 2] * (counted[k - 1] - marks[k - 1]) / counted[k - 1]) * 33 / 32;
      else
        rate = sent[k - 1] + sent[k - 1] / 8;
      if (rate < 1000)
        rate = 1000;
      if (rate > 500000)
        rate = 500000;
      to_send = rate;
      sent[k] = rate;
    endfunction

    function bit arrival(longint at, output int bytes);
      int k = interval(at);
      bytes = 0;
      if (k < start || k > stop)
        return 0;
      if (offset(at) == 6)
        plan(k);
      if (offset(at) < 8 || to_send == 0)
        return 0;
      bytes = (to_send > 8000) ? 8000 : int'(to_send);
      to_send -= bytes;
      return 1;
    endfunction

    function bit departure(longint at);
      int k = interval(at);
      return k >= start && k <= stop;
    endfunction

    function void mark(longint sampled, bit ce);
      int k = interval(sampled);
      if (k >= start && offset(sampled) >= LOOP_FIRST) begin
        counted[k]++;
        marks[k] += ce;
      end
    endfunction
  endclass

  loop_sender sender;
  int         rate_queue[3] = '{9, 18, 27};
  int         rate_target[3] = '{1, 16, 128};
  longint     rate_departures[3];
  longint     rate_marks[3];

  // Lane 0 carries the loop, lanes 1 to 3 and departure lane 1 the three
  // fixed-probability queues of the mark-rate check.
  function automatic void loop_stimulus(longint at, int lane, output bit valid,
                                        output int queue, output int bytes);
    int k;
    int off;
    valid = 0;
    queue = 0;
    bytes = 0;
    if (sender == null)
      return;
    case (lane)
      0: begin
        valid = sender.arrival(at, bytes);
        queue = LOOP_QUEUE;
      end
      4: begin
        valid = sender.departure(at);
        queue = LOOP_QUEUE;
        bytes = LOOP_DEPART;
      end
      1, 2, 3: begin
        k = sender.interval(at);
        off = sender.offset(at);
        if (k >= sender.start - 1 && off >= 10 && off < 18) begin
          valid = 1;
          queue = rate_queue[lane - 1];
          bytes = 8192;
        end
      end
      default: begin
        k = sender.interval(at);
        off = sender.offset(at);
        if (k >= sender.start) begin
          valid = 1;
          queue = (off % 4 < 2) ? rate_queue[0] : (off % 4 == 2) ? rate_queue[1] : rate_queue[2];
          bytes = 100;
        end
      end
    endcase
  endfunction

  function automatic void loop_mark(int lane, longint sampled, bit ce);
    if (lane == 0) begin
      if (model.exp_mark_queue[0] == LOOP_QUEUE)
        sender.mark(sampled, ce);
    end else begin
      for (int i = 0; i < 3; i++)
        if (model.exp_mark_queue[1] == rate_queue[i] &&
            model.exp_mark_prob[1] == rate_target[i]) begin
          rate_departures[i]++;
          rate_marks[i] += ce;
        end
    end
  endfunction

  // Sweeps from the loop start until the depth stays within the band
  function automatic int settle_sweeps(cnm_model source, int first);
    int settled = -1;
    for (int n = first; n < source.watch_depth.size(); n++) begin
      longint error_value = source.watch_depth[n] - LOOP_DREF;
      if (error_value > LOOP_BAND || error_value < -LOOP_BAND)
        settled = -1;
      else if (settled < 0)
        settled = n;
    end
    return (settled < 0) ? -1 : settled - first;
  endfunction

  // The model alone runs the same loop, with its own marks fed back
  function automatic int predict_loop(int first, longint last_edge);
    cnm_model predictor = new(LANES, period_ns);
    loop_sender own = new(model.s0, first, first + LOOP_SWEEPS);
    predictor.watch_queue = LOOP_QUEUE;
    predictor.core_commits = model.core_commits;
    for (longint at = 1; at <= last_edge; at++) begin
      bit [3:0]  av = '0;
      bit [55:0] ab = '0;
      bit [1:0]  dv = '0;
      bit [27:0] db = '0;
      int bytes;
      av[0] = own.arrival(at, bytes);
      ab[13:0] = bytes[13:0];
      dv[0] = own.departure(at);
      db[13:0] = LOOP_DEPART;
      predictor.clk_edge(first_edge_time + real'(at - 1) * period_ns, at > RESET_EDGES,
                         av, '0, ab, dv, '0, db);
      if (predictor.exp_mark_valid[0])
        own.mark(at - 3, predictor.exp_mark_ce[0]);
    end
    return settle_sweeps(predictor, first);
  endfunction

  task automatic test_loop();
    int r;
    int first;
    int predicted;
    int settled;
    longint last_edge;

    model.watch_queue = LOOP_QUEUE;
    power_up();
    wait_core_ready();
    write_class(0, 64, 16, LOOP_DREF, LOOP_DREF + LOOP_BAND, LOOP_DREF - LOOP_BAND, LOOP_FMAX);
    // With both gains 0, F' = Fmax - J, and J keeps the 16,384 left by the
    // sweeps that ran on the reset values with an empty queue.
    write_class(1, 0, 0, 65536, 16777215, 16777215, 65280 + 16384);
    write_class(2, 0, 0, 65536, 16777215, 16777215, 61440 + 16384);
    write_class(3, 0, 0, 65536, 16777215, 16777215, 32768 + 16384);
    commit_core(1);
    r = commit_sweep();
    first = r + 1;
    last_edge = sweep_edge(first + LOOP_SWEEPS) + 8;

    predicted = predict_loop(first, last_edge);
    $display("loop prediction: depth within %0d of Dref after %0d sweeps", LOOP_BAND, predicted);
    if (predicted < 0 || predicted > LOOP_BOUND || predicted > LOOP_SWEEPS - 16)
      fail($sformatf("model predicts settling after %0d sweeps, bound %0d", predicted, LOOP_BOUND));

    sender = new(model.s0, first, first + LOOP_SWEEPS);
    wait_edge(last_edge);
    settled = settle_sweeps(model, first);
    $display("FIGURE loop_settle_sweeps %0d", settled);
    if (settled != predicted)
      fail($sformatf("loop settled after %0d sweeps, model predicted %0d", settled, predicted));

    // Mark rate within four standard deviations of p/256
    for (int i = 0; i < 3; i++) begin
      real mean = real'(rate_departures[i]) * rate_target[i] / 256.0;
      real limit = 4.0 * $sqrt(mean * (1.0 - rate_target[i] / 256.0)) + 1.0;
      $display("mark rate at p = %0d: %0d marks in %0d departures, %0.1f expected",
               rate_target[i], rate_marks[i], rate_departures[i], mean);
      if (rate_departures[i] < 3000 ||
          real'(rate_marks[i]) > mean + limit || real'(rate_marks[i]) < mean - limit)
        fail($sformatf("mark rate at p = %0d outside %0.1f +- %0.1f [3.6]",
                       rate_target[i], mean, limit));
    end
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================

  // A core reset of 2 edges ends before any RELEASE reaches the core, one of
  // 64 edges outlasts the CORE_READY lag.
  localparam int SHORT_RESET_EDGES = 2;
  localparam int LONG_RESET_EDGES  = 64;
  localparam int READY_LAG         = 3;
  localparam int LAST_OFFSET       = 60;

  // Depths of the first sweep after each core reset, against XON 50,000 and
  // XOFF 100,000 of classes 0 and 4
  localparam int BANDS    = 6;
  localparam int BAND_XON = 50000;

  int band_port[BANDS]  = '{44, 44, 45, 45, 46, 46};
  int band_class[BANDS] = '{0, 4, 0, 4, 0, 4};
  int band_depth[BANDS] = '{49999, 20000, 50000, 99999, 100000, 150000};

  task automatic band_bursts();
    wait_epoch();
    for (int i = 0; i < BANDS; i++)
      void'(add_burst(interval_edge(0) + 10 + 20 * (i / ARR_LANES), i % ARR_LANES,
                      queue_of(band_port[i], band_class[i]), band_depth[i], 16383));
  endtask

  // STATUS reads from eight pclk periods after the reset took hold. H may
  // clear at the load edge of its sweep rather than at Sn, as in the model.
  function automatic void check_hold_read(real hold_time, real release_time);
    bit hold = apb_data[ST_PAUSE_HOLD];
    if (apb_started < hold_time + 8.0 * PCLK_PERIOD)
      return;
    if ((release_time < 0.0 || apb_done < release_time) && !hold)
      fail("PAUSE_HOLD reads 0 after a core reset with no RELEASE in force [3.5, 6.4]");
    if (release_time >= 0.0 && hold &&
        apb_started > release_time + 64.0 * period_ns + 8.0 * PCLK_PERIOD)
      fail("PAUSE_HOLD reads 1 after the RELEASE took effect [3.5]");
  endfunction

  // The RELEASE has its setup phase at pclk edge offset, counted from the
  // first pclk edge after the reset took hold, between two STATUS reads.
  // CORE_READY falls once and rises once around it, so two equal reads give
  // the outcome. The first RELEASE accepted after CORE_READY fell is a real
  // one.
  task automatic window_release(int offset, int low_edges, output bit released);
    real    hold_time;
    real    first_edge;
    real    release_started;
    real    release_done;
    real    release_time = -1.0;
    bit     ready_before;
    bit     ready_after;
    bit     refused;
    bit     ready_seen = 0;
    int     release_sweep = -1;
    longint end_edge;
    int     failures_before = failures;
    string  outcome;

    @(negedge pclk);
    fork
      begin
        repeat (2) @(negedge pclk);
        @(negedge clk);
        rst_n = 0;
        repeat (low_edges) @(negedge clk);
        rst_n = 1;
      end
      begin
        while (!model.core_reset)
          @(negedge clk);
        hold_time = model.edge_time;
        hold_edge = model.edge_count;
        xon_edge = -1;
        foreach (xon_sweep[q])
          xon_sweep[q] = -1;
        band_bursts();
      end
      begin
        repeat (offset) @(negedge pclk);
        apb_idle_at = $realtime;
        apb_read(ADDR_STATUS);
        ready_before = apb_data[ST_CORE_READY];
        apb_write(ADDR_COMMAND, CMD_RELEASE);
        release_started = apb_started;
        release_done = apb_done;
        refused = apb_err;
        apb_read(ADDR_STATUS);
        ready_after = apb_data[ST_CORE_READY];
      end
    join

    first_edge = PCLK_PHASE + $ceil((hold_time - PCLK_PHASE) / PCLK_PERIOD) * PCLK_PERIOD;
    if (int'((release_started - first_edge) / PCLK_PERIOD) != offset)
      fail($sformatf("RELEASE set up at %0.3f ns, not at pclk edge %0d after the reset",
                     release_started, offset));

    // Outcome
    if (ready_before == ready_after && refused == ready_before)
      fail($sformatf("RELEASE at pclk edge %0d: apb_pslverr %0d, CORE_READY %0d around it [6.4]",
                     offset, refused, ready_before));
    released = !refused && (!ready_before || offset - 2 > READY_LAG);
    if (released) begin
      release_sweep = 0;
      while (model.sweep_time(release_sweep) < release_done + 8.0 * period_ns)
        release_sweep++;
      release_time = model.sweep_time(release_sweep);
      xon_edge = model.sweep_start(release_sweep) + OUT_OFFSET;
    end

    // Through the events of sweep 1, and of the sweep after a release
    wait_epoch();
    end_edge = model.sweep_start(released ? release_sweep + 2 : 2) + OUT_OFFSET + 2;
    while (model.edge_count < end_edge) begin
      apb_read(ADDR_STATUS);
      check_hold_read(hold_time, release_time);
      ready_seen |= apb_data[ST_CORE_READY];
      wait_ns(30.0);
    end
    if (!ready_seen)
      fail("CORE_READY never read 1 after a core reset [4.2]");

    // XON only on queues below their XON threshold
    if (released)
      for (int i = 0; i < BANDS; i++) begin
        int queue = queue_of(band_port[i], band_class[i]);
        if (band_depth[i] < BAND_XON && xon_sweep[queue] != release_sweep)
          fail($sformatf("queue %0d at depth %0d sent no XON in sweep %0d [3.5]", queue,
                         band_depth[i], release_sweep));
        if (band_depth[i] >= BAND_XON && xon_sweep[queue] >= 0)
          fail($sformatf("queue %0d at depth %0d sent XON in sweep %0d [3.3]", queue,
                         band_depth[i], xon_sweep[queue]));
      end

    if (refused)
      outcome = "refused";
    else
      outcome = released ? "released" : "dropped";
    if (verbose)
      $display("reset of %0d edges, RELEASE at edge %0d: CORE_READY %0d %0d, %s, %0d mismatches",
               low_edges, offset, ready_before, ready_after, outcome, failures - failures_before);
  endtask

  task automatic release_series(int low_edges);
    bit released = 0;
    for (int offset = 0; !released; offset++) begin
      if (offset > LAST_OFFSET) begin
        fail($sformatf("no RELEASE accepted within %0d pclk periods of a core reset [6.4]",
                       LAST_OFFSET));
        break;
      end
      window_release(offset, low_edges, released);
    end
  endtask

  task automatic test_core_reset();
    int r;
    longint at;
    int release_sweep;

    for (int lane = 0; lane < RECORD_LANES; lane++)
      set_random(lane, 60, 0, 31, 8'hFF, 0, 12000);
    power_up();
    wait_core_ready();
    for (int c = 0; c < CLASSES; c++)
      write_class(c, 64, 16, 65536, 100000, 50000, 8000 + 3000 * c);
    commit_core(1);
    r = commit_sweep();
    wait_sweep(r);

    // Hysteresis: 99,999 and 100,000, down to 50,000 and 49,999, then up
    at = interval_edge(r) + 10;
    void'(add_burst(at, 0, queue_of(40, 0), 99999, 16383));
    void'(add_burst(at, 1, queue_of(41, 1), 150000, 16383));
    void'(add_burst(at, 2, queue_of(42, 2), 70000, 16383));
    add_record(interval_edge(r + 1) + 10, 0, queue_of(40, 0), 1);
    void'(add_burst(interval_edge(r + 2) + 10, 4, queue_of(40, 0), 50000, 16383));
    add_record(interval_edge(r + 3) + 10, 4, queue_of(40, 0), 1);
    void'(add_burst(interval_edge(r + 4) + 10, 0, queue_of(40, 0), 50000, 16383));
    add_record(interval_edge(r + 5) + 10, 0, queue_of(40, 0), 1);
    wait_sweep(r + 6);

    // Class registers written but not committed
    apb_write(class_addr(0, REG_FMAX), 1000);
    apb_write(class_addr(1, REG_GAIN), 32'h0000_0101);
    apb_write(class_addr(2, REG_DREF), 5000);

    // Core reset alone in mid-sweep and mid-traffic
    wait_edge(sweep_edge(r + 6) + 100);
    rst_n = 0;
    wait_edge(model.edge_count + 20);
    rst_n = 1;
    repeat (3) @(negedge pclk);
    apb_read(ADDR_STATUS);
    poll_ready_access(ADDR_SWEEP_COUNT, 2000.0);
    apb_write(class_addr(3, REG_XON), 40000);
    apb_read(class_addr(3, REG_XON));

    // Hold stands through sweeps 1 to 3, also after a commit without
    // RELEASE, then RELEASE sends the XONs
    void'(add_burst(interval_edge(1) + 40, 0, queue_of(41, 1), 70000, 16383));
    void'(add_burst(interval_edge(2) + 40, 1, queue_of(42, 2), 120000, 16383));
    commit_core(0);
    wait_sweep(3);
    apb_read(ADDR_STATUS);
    if (!apb_data[ST_PAUSE_HOLD])
      fail("PAUSE_HOLD clear before RELEASE [3.5]");
    commit_core(1);
    release_sweep = commit_sweep();
    wait_sweep(release_sweep + 1);
    apb_read(ADDR_STATUS);
    wait_ns(100.0);
    apb_read(ADDR_STATUS);
    if (apb_data[ST_PAUSE_HOLD])
      fail("PAUSE_HOLD still set after RELEASE [3.5]");
    wait_sweep(release_sweep + 3);

    // RELEASE in each pclk period after a short and a long core reset
    release_series(SHORT_RESET_EDGES);
    release_series(LONG_RESET_EDGES);
    set_random_all(0, 0);
    wait_edge(model.edge_count + 8);
  endtask

  // ==========================================================================
  // Run: pin_reset
  // ==========================================================================

  // Test mode with scan_en at 0 and the clocks running. Each reset follows
  // its pin, so the core is in reset at every edge that samples rst_n low and
  // leaves it at the first edge that samples rst_n high (E0 = R). The
  // initialization, sweeps and pause hold then run as after a functional
  // reset.
  task automatic test_pin_reset();
    int r;
    longint release_edge;

    for (int lane = 0; lane < RECORD_LANES; lane++)
      set_random(lane, 60, 0, 63, 8'hFF, 0, 12000);
    power_up();
    wait_core_ready();
    for (int c = 0; c < CLASSES; c++)
      write_class(c, 64, 16, 65536, 100000, 50000, 8000 + 3000 * c);
    commit_core(1);
    r = commit_sweep();
    wait_sweep(r + 2);

    // rst_n low at a single edge in mid-sweep
    wait_edge(sweep_edge(r + 2) + 60);
    rst_n = 0;
    @(negedge clk);
    rst_n = 1;
    wait_ns(50.0);
    poll_ready_access(ADDR_SWEEP_COUNT, 2000.0);
    commit_core(1);
    r = commit_sweep();
    wait_sweep(r + 2);

    // rst_n low for 200 edges, with core register accesses refused meanwhile
    wait_edge(sweep_edge(r + 1) + 100);
    release_edge = model.edge_count + 200;
    rst_n = 0;
    wait_ns(60.0);
    apb_read(ADDR_SWEEP_COUNT);
    apb_write(class_addr(2, REG_GAIN), 32'h0000_2020);
    wait_edge(release_edge);
    rst_n = 1;
    poll_ready_access(ADDR_SWEEP_COUNT, 2000.0);
    apb_read(ADDR_STATUS);
    commit_core(1);
    r = commit_sweep();
    wait_sweep(r + 2);
    set_random_all(0, 0);
    wait_edge(model.edge_count + 8);
  endtask

  // ==========================================================================
  // Run: apb_reset
  // ==========================================================================

  task automatic write_set(int base_fmax);
    for (int c = 0; c < CLASSES; c++)
      write_class(c, 32 + 8 * c, 8 + c, 30000 + 1000 * c, 200000, 100000, base_fmax + 700 * c);
  endtask

  // Holds presetn low for some pclk periods, released at a falling pclk edge
  task automatic apb_reset_pulse(int low_edges);
    presetn = 0;
    repeat (low_edges) @(negedge pclk);
    presetn = 1;
  endtask

  task automatic test_apb_reset();
    int r;

    set_random_all(70, 16383);
    power_up();
    wait_core_ready();

    // One commit, then an APB reset alone in mid-traffic
    write_set(5000);
    commit_core(0);
    r = commit_sweep();
    wait_sweep(r + 1);
    wait_edge(model.edge_count + 60);
    @(negedge pclk);
    apb_reset_pulse(6);

    // Setup phase in the first cycle after the APB logic leaves reset
    @(negedge pclk);
    @(negedge pclk);
    apb_idle_at = $realtime;
    apb_read(ADDR_ID);
    if (apb_waits != 0 || apb_err)
      fail("first access after the APB reset did not complete normally [6.5]");
    wait_core_ready();
    for (int c = 0; c < CLASSES; c++)
      for (int i = 0; i <= REG_FMAX; i++)
        apb_read(class_addr(c, i));
    apb_read(ADDR_SENSOR_CTRL);
    apb_read(ADDR_THRESHOLD);
    wait_sweep(model.sweeps_started + 2);

    // Second commit, with the APB reset in the middle of its transfer
    write_set(9000);
    commit_core(0);
    r = commit_sweep();
    apb_reset_pulse(5);
    @(negedge pclk);
    apb_read(ADDR_STATUS);
    wait_core_ready();
    wait_sweep(r + 2);

    // A command waiting on a transfer is cancelled by the APB reset
    write_set(3000);
    commit_core(0);
    apb_write(class_addr(0, REG_FMAX), 20000);
    fork
      apb_write(ADDR_COMMAND, CMD_COMMIT_CORE);
      begin
        presetn = 0;
        repeat (4) @(negedge pclk);
        presetn = 1;
      end
    join
    wait_core_ready();
    apb_read(class_addr(0, REG_FMAX));
    wait_sweep(model.sweeps_started + 3);

    // APB resets that drop the new SWEEP_COUNT on its way, then reads until
    // after the next sweep start
    for (int k = 0; k < 3; k++)
      snapshot_reset(20 - 8 * k);
    set_random_all(0, 0);
    wait_edge(model.edge_count + 8);
  endtask

  // The APB reset starts some clk edges before the next sweep start
  task automatic snapshot_reset(int lead_edges);
    real stop;
    wait_sweep(model.sweeps_started + 1);
    wait_edge(model.sweep_start(model.sweeps_started) - lead_edges);
    apb_reset_pulse(4);
    stop = $realtime + 25.0 * PCLK_PERIOD;
    while ($realtime < stop)
      apb_read(ADDR_SWEEP_COUNT);
  endtask

  // ==========================================================================
  // Sensor checks
  // ==========================================================================

  function automatic bit [31:0] code_word(int value);
    return {1'b1, 19'h0, value[11:0]};
  endfunction

  // Polls a code register until it reads value, then expects that value from
  // the model in every later read
  task automatic expect_code(int channel, bit [31:0] value, real limit_ns);
    real deadline = $realtime + limit_ns;
    model.code_expect[channel] = -1;
    forever begin
      apb_read(ADDR_CODE0 + 12'(4 * channel));
      if (!apb_err && apb_data == value)
        break;
      if ($realtime > deadline) begin
        fail($sformatf("SENSOR_CODE%0d reads %08h, %08h expected within %0.0f ns [5]",
                       channel, apb_data, value, limit_ns));
        break;
      end
      wait_ns(50.0);
    end
    model.code_expect[channel] = value;
  endtask

  // Polls channel 0 and another channel until both hold valid codes, and
  // expects channel 0 first
  task automatic conversion_order(int channel, int code);
    real deadline = $realtime + 4.0 * CONVERSION;
    bit first_seen = 0;
    forever begin
      apb_read(ADDR_CODE0);
      first_seen = apb_data[31];
      apb_read(ADDR_CODE0 + 12'(4 * channel));
      if (apb_data[31] && !first_seen)
        fail($sformatf("channel %0d converted before channel 0 after ENABLE rose [5]", channel));
      if (apb_data[31]) begin
        if (apb_data != code_word(code))
          fail($sformatf("SENSOR_CODE%0d reads %08h, expected %08h [5]", channel, apb_data,
                         code_word(code)));
        break;
      end
      if ($realtime > deadline) begin
        fail($sformatf("no conversion on channel %0d within %0.0f ns [5]", channel,
                       4.0 * CONVERSION));
        break;
      end
    end
  endtask

  task automatic sensor_control(bit enable, int channel, int threshold);
    apb_write(ADDR_SENSOR_CTRL, {26'h0, channel[1:0], 3'h0, enable});
    apb_write(ADDR_THRESHOLD, {20'h0, threshold[11:0]});
    commit_sensor();
  endtask

  task automatic set_code(int channel, int value);
    tvsensor_pkg::code[channel] = value[11:0];
  endtask

  task automatic wait_alarm(bit level, real limit_ns, string what);
    real deadline = $realtime + limit_ns;
    while (temp_alarm !== level && $realtime < deadline)
      #(1.0);
    if (temp_alarm !== level)
      fail($sformatf("temp_alarm not %0d within %0.0f ns of %s [5]", level, limit_ns, what));
  endtask

  task automatic hold_alarm(bit level, real duration, string what);
    real deadline = $realtime + duration;
    while ($realtime < deadline) begin
      if (temp_alarm !== level) begin
        fail($sformatf("temp_alarm %b during %s [5]", temp_alarm, what));
        break;
      end
      #(SENS_PERIOD);
    end
  endtask

  // ==========================================================================
  // Run: sensor
  // ==========================================================================

  task automatic test_sensor();
    set_random_all(30, 8000);
    set_code(0, 12'h400);
    set_code(1, 12'h500);
    set_code(2, 12'h600);
    set_code(3, 12'h700);
    power_up();
    wait_core_ready();
    for (int i = 0; i < 4; i++)
      model.code_expect[i] = 0;

    // Disabled after reset: no conversions
    wait_ns(4.0 * CONVERSION);
    for (int i = 0; i < 4; i++)
      apb_read(ADDR_CODE0 + 12'(4 * i));

    // The first conversion after ENABLE rises is on channel 0, the second
    // on the selected channel
    sensor_control(1, 3, 12'hFFF);
    model.code_expect[0] = -1;
    model.code_expect[3] = -1;
    conversion_order(3, 12'h700);

    // Channel 0 only
    sensor_control(0, 3, 12'hFFF);
    wait_ns(2.0 * CONVERSION);
    model.code_expect[3] = code_word(12'h700);
    sensor_control(1, 0, 12'hFFF);
    expect_code(0, code_word(12'h400), 4.0 * CONVERSION);
    wait_ns(3.0 * CONVERSION);
    for (int i = 1; i < 4; i++)
      apb_read(ADDR_CODE0 + 12'(4 * i));

    // Voltage channels in turn, temperature in between. Channel 1 keeps its
    // last code once another channel is selected.
    sensor_control(1, 1, 12'hFFF);
    expect_code(1, code_word(12'h500), 4.0 * CONVERSION);
    sensor_control(1, 3, 12'hFFF);
    wait_ns(2.0 * CONVERSION);
    set_code(1, 12'h511);
    set_code(0, 12'h420);
    model.code_expect[0] = -1;
    expect_code(3, code_word(12'h700), 4.0 * CONVERSION);
    expect_code(0, code_word(12'h420), 4.0 * CONVERSION);
    wait_ns(3.0 * CONVERSION);
    apb_read(ADDR_CODE0 + 4);
    apb_read(ADDR_CODE0 + 8);
    sensor_control(1, 2, 12'hFFF);
    expect_code(2, code_word(12'h600), 4.0 * CONVERSION);
    apb_read(ADDR_CODE0 + 4);

    // Alarm with a voltage channel selected above the threshold
    set_code(1, 12'hFFF);
    set_code(0, 12'h7FF);
    sensor_control(1, 1, 12'h800);
    model.code_expect[0] = -1;
    model.code_expect[1] = -1;
    wait_ns(4.0 * CONVERSION);
    hold_alarm(0, 8.0 * CONVERSION, "temperature below the threshold, voltage code above it");
    apb_read(ADDR_STATUS);
    set_code(0, 12'h800);
    wait_alarm(1, ALARM_LIMIT, "temperature reaching the threshold");
    wait_ns(100.0);
    apb_read(ADDR_STATUS);
    hold_alarm(1, 4.0 * CONVERSION, "temperature at the threshold");
    set_code(0, 12'h7FE);
    wait_alarm(0, ALARM_LIMIT, "temperature falling below the threshold");
    hold_alarm(0, 4.0 * CONVERSION, "temperature below the threshold");

    // A new threshold takes effect without a new code
    sensor_control(1, 1, 12'h7F0);
    wait_alarm(1, ALARM_LIMIT + 4.0 * SENS_PERIOD + 3.0 * PCLK_PERIOD, "a lower threshold");

    // Disabled again: codes hold
    sensor_control(0, 1, 12'h7F0);
    wait_ns(2.0 * CONVERSION);
    expect_code(0, code_word(12'h7FE), 4.0 * CONVERSION);
    set_code(0, 12'h123);
    wait_ns(4.0 * CONVERSION);
    apb_read(ADDR_CODE0);

    // Refresh of SENSOR_CODE0 after each conversion
    code_refresh(10);
    set_random_all(0, 0);
  endtask

  // Channel 0 alone, with a code that crosses the threshold at every
  // conversion, so that temp_alarm marks the edge at which each code is
  // stored. Back-to-back reads of SENSOR_CODE0 must each give a code that
  // was current at some time in the last eight pclk periods.
  task automatic code_refresh(int conversions);
    bit [11:0] high_code = 12'hA5C;
    bit [11:0] low_code  = 12'h3A5;
    bit [11:0] first_code = 12'h123;
    bit        last_level = 0;
    int        level_changes = 0;
    real       stop;

    set_code(0, first_code);
    sensor_control(1, 0, 12'h800);
    model.code_expect[0] = -1;
    wait_alarm(0, ALARM_LIMIT, "the first code below the threshold");
    stop = $realtime + conversions * CONVERSION;

    // The sensor samples its input one sens_clk period after the store that
    // ends the previous conversion, so the code is changed half a period
    // after each store.
    fork
      for (int k = 0; k < conversions; k++) begin
        #(SENS_PERIOD / 2.0);
        set_code(0, temp_alarm ? low_code : high_code);
        #(CONVERSION - SENS_PERIOD / 2.0);
      end
      begin
        wait_ns(8.0 * PCLK_PERIOD);
        while ($realtime < stop) begin
          bit level;
          apb_read(ADDR_CODE0);
          level = (apb_data[11:0] == high_code);
          if (apb_err || (apb_data != code_word(high_code) && apb_data != code_word(low_code) &&
                          apb_data != code_word(first_code)))
            fail($sformatf("SENSOR_CODE0 reads %08h, none of the codes converted [5]", apb_data));
          else if (!model.alarm_trace.seen(apb_done - 8.0 * PCLK_PERIOD - 1.5, apb_done, level))
            fail($sformatf("SENSOR_CODE0 reads %08h, replaced over 8 pclk periods before [4.2]",
                           apb_data));
          if (level != last_level)
            level_changes++;
          last_level = level;
        end
      end
    join
    if (level_changes < conversions - 2)
      fail($sformatf("SENSOR_CODE0 changed %0d times in %0d conversions [5]", level_changes,
                     conversions));
  endtask

  // ==========================================================================
  // Run: sens_reset
  // ==========================================================================

  // Starts at a falling sens_clk edge
  task automatic sensor_reset_pulse(int low_edges);
    sens_rst_n = 0;
    repeat (low_edges) @(negedge sens_clk);
    sens_rst_n = 1;
  endtask

  task automatic sensor_reset_check(int channel, int code, int threshold, string label);
    // Alarm set before the reset
    set_code(0, threshold + 1);
    wait_alarm(1, ALARM_LIMIT, {label, ", temperature above the threshold"});
    for (int i = 0; i < 4; i++)
      model.code_expect[i] = -1;

    @(negedge sens_clk);
    fork
      sensor_reset_pulse(6);
      begin
        wait_alarm(0, 3.0 * SENS_PERIOD + 1.0, {label, ", sensor reset"});
        repeat (3) @(negedge pclk);
        apb_read(ADDR_STATUS);
      end
    join
    for (int i = 0; i < 4; i++)
      model.code_expect[i] = 0;
    poll_ready_access(ADDR_CODE0, 500.0);
    apb_read(ADDR_SENSOR_CTRL);

    // The committed set is back: conversions resume on its channel and its
    // threshold sets the alarm
    set_code(0, threshold - 1);
    expect_code(channel, code_word(code), 5.0 * CONVERSION);
    hold_alarm(0, 3.0 * CONVERSION, {label, ", temperature below the committed threshold"});
    set_code(0, threshold);
    wait_alarm(1, ALARM_LIMIT, {label, ", temperature at the committed threshold"});
  endtask

  task automatic test_sens_reset();
    set_random_all(60, 16383);
    set_code(1, 12'h111);
    set_code(2, 12'h222);
    set_code(3, 12'h333);
    power_up();
    wait_core_ready();
    write_set(6000);
    commit_core(0);

    // After one commit
    sensor_control(1, 2, 12'h900);
    sensor_reset_check(2, 12'h222, 12'h900, "one commit");

    // After two commits
    sensor_control(1, 3, 12'h700);
    sensor_reset_check(3, 12'h333, 12'h700, "two commits");
    set_random_all(0, 0);
    wait_edge(model.edge_count + 8);
  endtask

  // ==========================================================================
  // Run: reset_hold
  // ==========================================================================

  task automatic refused_traffic(bit core_side);
    for (int k = 0; k < 3; k++) begin
      apb_write(class_addr(k, REG_FMAX), 1111 * (k + 1));
      apb_read(class_addr(k, REG_FMAX));
      apb_read(ADDR_SWEEP_COUNT);
      // With rst_n low the core refuses its commands. Out of reset it takes
      // them, so they go through the commit window, as in the other runs.
      if (core_side) begin
        apb_write(ADDR_COMMAND, CMD_COMMIT_CORE);
        apb_write(ADDR_COMMAND, CMD_RELEASE);
      end else begin
        commit_core(0);
        commit_core(1);
      end
      apb_read(ADDR_STATUS);
      apb_read(ADDR_ID);
      apb_write(ADDR_SENSOR_CTRL, 32'h21);
      apb_read(ADDR_SENSOR_CTRL);
      apb_write(ADDR_THRESHOLD, 32'h955);
      apb_read(ADDR_CODE0 + 8);
      apb_write(ADDR_COMMAND, CMD_COMMIT_SENSOR);
      if (!core_side) begin
        wait_edge(model.edge_count + 4);
        commit_core(0);
      end
      // The traffic completes inside the reset that refuses it
      assert (core_side || sens_rst_n === 1'b0)
        else fail($sformatf("refused traffic pass %0d completed at %0.3f ns, after sens_rst_n rose", k, apb_done));
    end
  endtask

  task automatic test_reset_hold();
    set_random_all(60, 16383);
    set_code(2, 12'h2A2);
    power_up();
    wait_core_ready();
    write_set(4000);
    commit_core(0);
    sensor_control(1, 2, 12'h900);
    wait_sweep(model.sweeps_started + 1);

    // A commit in flight and one waiting when rst_n falls
    write_set(7000);
    commit_core(0);
    apb_write(class_addr(0, REG_FMAX), 2500);
    fork
      apb_write(ADDR_COMMAND, CMD_COMMIT_CORE);
      begin
        @(negedge clk);
        rst_n = 0;
      end
    join

    // rst_n held low through APB traffic and commits
    wait_ns(50.0);
    refused_traffic(1);
    wait_ns(200.0);
    @(negedge clk);
    rst_n = 1;
    poll_ready_access(ADDR_SWEEP_COUNT, 2000.0);
    apb_read(ADDR_STATUS);
    wait_sweep(4);

    // sens_rst_n held low in the same way
    set_code(0, 12'h100);
    @(negedge sens_clk);
    sens_rst_n = 0;
    wait_ns(50.0);
    refused_traffic(0);
    wait_ns(100.0);
    @(negedge sens_clk);
    sens_rst_n = 1;
    for (int i = 0; i < 4; i++)
      model.code_expect[i] = 0;
    poll_ready_access(ADDR_CODE0 + 8, 500.0);
    expect_code(2, code_word(12'h2A2), 5.0 * CONVERSION);
    apb_read(ADDR_SENSOR_CTRL);
    set_code(0, 12'h955);
    wait_alarm(1, ALARM_LIMIT, "the restored threshold");
    wait_sweep(model.sweeps_started + 2);
    set_random_all(0, 0);
    wait_edge(model.edge_count + 8);
  endtask

  // ==========================================================================
  // Run: apb_map
  // ==========================================================================

  task automatic test_apb_map();
    bit [11:0] unmapped[$] = '{12'h018, 12'h01C, 12'h030, 12'h034, 12'h0FC, 12'h114, 12'h118,
                               12'h11C, 12'h1F4, 12'h1FC, 12'h200, 12'h400, 12'hFFC};
    bit [11:0] read_only[$] = '{ADDR_ID, ADDR_STATUS, ADDR_SWEEP_COUNT, 12'h020, 12'h024,
                                12'h028, 12'h02C};

    set_random_all(50, 16383);

    // APB out of reset first, sensor next, core last
    power_up(6, 40, 1200);
    for (int i = 0; i < 4; i++)
      model.code_expect[i] = 0;
    wait_edge(1000);
    apb_read(ADDR_STATUS);
    apb_read(class_addr(0, REG_GAIN));
    apb_write(class_addr(0, REG_GAIN), 32'h1234);
    apb_read(ADDR_SWEEP_COUNT);
    apb_write(ADDR_COMMAND, CMD_COMMIT_CORE);
    apb_write(ADDR_COMMAND, 32'h0);
    apb_write(ADDR_COMMAND, 32'h8);
    apb_read(ADDR_SENSOR_CTRL);
    apb_read(ADDR_CODE0);
    apb_write(ADDR_COMMAND, CMD_COMMIT_SENSOR);
    poll_ready_access(ADDR_CODE0, 1000.0);
    wait_edge(1200);
    poll_ready_access(ADDR_SWEEP_COUNT, 2000.0);

    // Reset values
    apb_read(ADDR_ID);
    apb_read(ADDR_STATUS);
    apb_read(ADDR_COMMAND);
    apb_read(ADDR_SENSOR_CTRL);
    apb_read(ADDR_THRESHOLD);
    for (int i = 0; i < 4; i++)
      apb_read(ADDR_CODE0 + 12'(4 * i));
    for (int c = 0; c < CLASSES; c++)
      for (int i = 0; i <= REG_FMAX; i++)
        apb_read(class_addr(c, i));

    // Field widths, byte lanes of the address ignored
    for (int c = 0; c < CLASSES; c++)
      for (int i = 0; i <= REG_FMAX; i++) begin
        apb_write(class_addr(c, i), 32'hFFFF_FFFF);
        apb_read(class_addr(c, i));
        apb_write(class_addr(c, i) | 12'(c % 4), 32'h5A5A_5A5A ^ (32'h1111 * c));
        apb_read(class_addr(c, i) | 12'((c + 1) % 4));
      end
    apb_write(ADDR_SENSOR_CTRL, 32'hFFFF_FFFF);
    apb_read(ADDR_SENSOR_CTRL);
    apb_write(ADDR_THRESHOLD, 32'hFFFF_F123);
    apb_read(ADDR_THRESHOLD);
    apb_write(ADDR_SENSOR_CTRL, 32'h0000_0020);

    // Read-only and unmapped addresses
    foreach (read_only[i]) begin
      apb_write(read_only[i], 32'hFFFF_FFFF);
      apb_read(read_only[i]);
    end
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF);
      apb_read(unmapped[i]);
    end
    for (int c = 0; c < CLASSES; c++)
      for (int i = 0; i <= REG_FMAX; i++)
        apb_read(class_addr(c, i));
    apb_read(ADDR_SENSOR_CTRL);
    apb_read(ADDR_THRESHOLD);

    // Configuration that the traffic can see
    write_set(5000);
    commit_core(0);
    apb_read(ADDR_STATUS);
    if (!apb_data[ST_CORE_BUSY])
      fail("CORE_BUSY clear right after a commit [4.2]");

    // A write during the transfer lands at once but is not carried
    apb_write(class_addr(2, REG_FMAX), 777);
    apb_read(class_addr(2, REG_FMAX));
    wait_sweep(model.sweeps_started + 1);

    // A command waits on the transfer in flight
    commit_core(0);
    apb_write(ADDR_COMMAND, CMD_COMMIT_CORE);
    if (apb_waits == 0)
      fail("second commit did not wait for the transfer in flight [6.2]");
    wait_ns(20.0 * PCLK_PERIOD);
    apb_read(ADDR_STATUS);
    sensor_control(1, 1, 12'h800);
    apb_write(ADDR_COMMAND, CMD_COMMIT_SENSOR);
    if (apb_waits == 0)
      fail("second sensor commit did not wait for the transfer in flight [6.2]");
    wait_ns(20.0 * PCLK_PERIOD);
    apb_read(ADDR_STATUS);

    // Both domains in one command
    write_set(8000);
    wait_sweep(model.sweeps_started + 1);
    commit_window();
    apb_write(ADDR_COMMAND, CMD_COMMIT_CORE | CMD_COMMIT_SENSOR);
    for (int k = 0; k < 6; k++) begin
      wait_ns(150.0);
      apb_read(ADDR_SWEEP_COUNT);
    end
    wait_sweep(model.sweeps_started + 2);
    set_random_all(0, 0);
    wait_edge(model.edge_count + 8);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  function automatic real run_limit_ns();
    case (test_name)
      "loop":       return 90000.0;
      "sensor":     return 60000.0;
      "core_reset": return 60000.0;
      default:      return 40000.0;
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    clk_high = real'(int'(period_ns * 500.0)) / 1000.0;
    clk_low = period_ns - clk_high;
    latency_min = 1000;
    model = new(LANES, period_ns);
    test_mode = (test_name == "pin_reset");
    model.test_mode = test_mode;
    checking = 1;

    fork
      run_clk();
      run_pclk();
      run_sens_clk();
      begin
        #(run_limit_ns());
        $display("watchdog: run %s still going at %0.0f ns", test_name, $realtime);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload":   test_workload();
      "counting":   test_counting();
      "wrap":       test_wrap();
      "arith":      test_arith();
      "loop":       test_loop();
      "core_reset": test_core_reset();
      "apb_reset":  test_apb_reset();
      "sens_reset": test_sens_reset();
      "reset_hold": test_reset_hold();
      "apb_map":    test_apb_map();
      "pin_reset":  test_pin_reset();
      "sensor":     test_sensor();
      default:      fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
