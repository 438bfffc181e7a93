// ============================================================================
// krosnova_cnm_crossing_tb.sv
// Commit staging, pause release and snapshots across clock domains
// ============================================================================

`timescale 1ns/1ps

module krosnova_cnm_crossing_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  QUEUES       = 512;
  localparam int  CLASSES      = 8;
  localparam int  PORTS        = 64;
  localparam int  LANES        = 3;
  localparam int  SWEEP        = (QUEUES + LANES - 1) / LANES;
  localparam int  INIT_EDGES   = 128;
  localparam int  EVENT_DELAY  = 32;
  localparam real CLK_PHASE    = 1.0;
  localparam real PCLK_PERIOD  = 10.0;
  localparam real PCLK_PHASE   = 3.217;
  localparam real SENS_PHASE   = 7.593;
  localparam int  RESET_EDGES  = 30;

  // Commit lead of the interface specification, section 6.3, in clk periods
  localparam int  COMMIT_LEAD  = 8;

  // Snapshot bounds of the interface specification, sections 4.2 and 6.4,
  // in pclk periods: a refresh within 8 of a change, and a value stored
  // before an APB reset ends read within 12 of its end
  localparam int  SNAPSHOT_REFRESH = 8;
  localparam int  RESET_REFRESH    = 12;

  // pclk periods of SENSOR_CODE0 reads after an APB reset before a trial
  // gives up
  localparam int  READ_LIMIT   = 320;

  // Channel 0 code of the sensor model. Any code sets the alarm at the
  // threshold of 0, so the alarm marks the edge that stores the first code.
  localparam bit [11:0] TEMPERATURE = 12'h5A3;

  // Register map
  localparam bit [11:0] ADDR_STATUS      = 12'h004;
  localparam bit [11:0] ADDR_COMMAND     = 12'h008;
  localparam bit [11:0] ADDR_SWEEP_COUNT = 12'h00C;
  localparam bit [11:0] ADDR_SENSOR_CTRL = 12'h010;
  localparam bit [11:0] ADDR_THRESHOLD   = 12'h014;
  localparam bit [11:0] ADDR_CODE0       = 12'h020;
  localparam bit [11:0] ADDR_CLASS       = 12'h100;
  localparam bit [11:0] REG_XOFF         = 12'h008;

  localparam bit [31:0] CMD_COMMIT_CORE   = 32'h1;
  localparam bit [31:0] CMD_COMMIT_SENSOR = 32'h2;
  localparam bit [31:0] CMD_RELEASE       = 32'h4;

  localparam int  ST_CORE_READY   = 0;
  localparam int  ST_SENSOR_READY = 1;
  localparam int  ST_CORE_BUSY    = 2;
  localparam int  ST_PAUSE_HOLD   = 4;

  localparam bit [23:0] XOFF_RESET = 24'h100000;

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

  string  test_name;
  real    period_ns;
  real    clk_high;
  real    clk_low;
  int     failures = 0;
  int     trials = 0;
  bit     verbose;

  // Clock shaping. A stretch lengthens the next low phase once, so that a
  // later edge lands at a chosen time.
  real    pclk_stretch = 0.0;
  real    sens_period = 20.0;

  // Core timeline
  longint edge_count = 0;
  longint s0_edge = -1;
  bit     core_low = 1;

  // PFC events at the ports
  longint event_edge[$];
  int     event_queue[$];
  bit     event_xoff[$];
  int     event_slot[$];

  // Committed XOFF threshold of each class
  bit [23:0] xoff_committed[CLASSES];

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
    $display("MISS %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic string verdict(bit ok);
    if (ok)
      return "ok";
    return "MISS";
  endfunction

  // BENCH FAIL goes ahead of $error too, because some simulators stop at
  // $error and the line would never be printed
  task automatic finish_run();
    $display("%0d trials, %0d misses", trials, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("run %s: %0d misses", test_name, failures);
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
      #(PCLK_PERIOD / 2.0 + pclk_stretch);
      pclk_stretch = 0.0;
    end
  endtask

  task automatic run_sens_clk();
    #(SENS_PHASE);
    forever begin
      sens_clk = 1;
      #(sens_period / 2.0);
      sens_clk = 0;
      #(sens_period / 2.0);
    end
  endtask

  // A pclk edge at target, reached by stretching one low phase. It must be
  // called at least min_edges pclk periods ahead.
  task automatic place_pclk_edge(real target, int min_edges);
    real rise;
    int  edges;
    @(posedge pclk);
    rise = $realtime;
    edges = int'($floor((target - rise) / PCLK_PERIOD));
    if (edges < min_edges) begin
      fail($sformatf("pclk edge for %0.3f ns placed too late", target));
      return;
    end
    pclk_stretch = target - rise - edges * PCLK_PERIOD;
  endtask

  // ==========================================================================
  // Core timeline
  // ==========================================================================

  // Edge R is the first edge that samples rst_n high. The core leaves reset
  // at R + 2 and sweep 0 starts after initialization.
  always @(posedge clk) begin
    edge_count++;
    if (rst_n !== 1'b1) begin
      core_low = 1;
    end else if (core_low) begin
      core_low = 0;
      s0_edge = edge_count + 2 + INIT_EDGES;
    end
  end

  function automatic real edge_time(longint at);
    return CLK_PHASE + real'(at - 1) * period_ns;
  endfunction

  function automatic longint sweep_start(int n);
    return s0_edge + longint'(n) * SWEEP;
  endfunction

  function automatic real sweep_time(int n);
    return edge_time(sweep_start(n));
  endfunction

  // Sweeps started by time at, which SWEEP_COUNT reports
  function automatic int sweeps_by(real at);
    int n = 0;
    if (s0_edge < 0 || core_low)
      return 0;
    while (sweep_time(n) <= at)
      n++;
    return n;
  endfunction

  // First sweep that starts after at
  function automatic int sweep_after(real at);
    int n = 0;
    while (sweep_time(n) <= at)
      n++;
    return n;
  endfunction

  function automatic int event_sweep(longint at);
    longint since = at - s0_edge - EVENT_DELAY;
    if (since < 0)
      return -1;
    return int'(since / SWEEP);
  endfunction

  task automatic wait_edge(longint at);
    while (edge_count < at)
      @(negedge clk);
  endtask

  // ==========================================================================
  // PFC events
  // ==========================================================================

  // An event registered at edge e is sampled before edge e + 1
  always @(negedge clk)
    for (int k = 0; k < LANES; k++)
      if (pfc_valid[k] === 1'b1) begin
        event_edge.push_back(edge_count);
        event_queue.push_back(8 * int'(pfc_port[6 * k +: 6]) + int'(pfc_class[3 * k +: 3]));
        event_xoff.push_back(pfc_xoff[k] === 1'b1);
        event_slot.push_back(k);
      end

  function automatic void clear_events();
    event_edge.delete();
    event_queue.delete();
    event_xoff.delete();
    event_slot.delete();
  endfunction

  // Events of one class in sweep n, of one kind (xoff 0 or 1) or any (-1)
  function automatic int class_events(int cls, int n, int xoff = -1);
    int count = 0;
    foreach (event_edge[i])
      if (event_queue[i] % CLASSES == cls && event_sweep(event_edge[i]) == n &&
          (xoff < 0 || int'(event_xoff[i]) == xoff))
        count++;
    return count;
  endfunction

  // Sweep of the first event of a class from sweep n on, -1 if none
  function automatic int first_event_sweep(int cls, int n);
    int first = -1;
    foreach (event_edge[i])
      if (event_queue[i] % CLASSES == cls && event_sweep(event_edge[i]) >= n &&
          (first < 0 || event_sweep(event_edge[i]) < first))
        first = event_sweep(event_edge[i]);
    return first;
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  // One transfer, with the slave sampled just before each rising pclk
  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] wdata, int max_waits = 200);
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
    if (apb_waits > max_waits)
      fail($sformatf("APB %s %03h never completed", write ? "write" : "read", addr));
    else if (verbose)
      $display("%0.3f ns APB %s %03h %08h err %0d waits %0d", apb_done, write ? "write" : "read ",
               addr, write ? wdata : apb_data, apb_err, apb_waits);
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] wdata);
    apb_access(1, addr, wdata);
  endtask

  task automatic apb_read(bit [11:0] addr);
    apb_access(0, addr, 32'h0);
  endtask

  // A write whose access completes at the pclk edge at done_time. The pclk
  // edges there must already be placed, with no stretch left before it.
  task automatic apb_write_at(bit [11:0] addr, bit [31:0] wdata, real done_time, string what);
    #(done_time - 1.5 * PCLK_PERIOD - $realtime);
    apb_idle_at = $realtime;
    apb_write(addr, wdata);
    if (apb_err || apb_waits != 0 || apb_done < done_time - 0.002 || apb_done > done_time + 0.002)
      fail($sformatf("%s completed at %0.3f ns after %0d waits (err %0d), planned %0.3f ns", what,
                     apb_done, apb_waits, apb_err, done_time));
  endtask

  task automatic wait_status(int bit_index, real limit_ns);
    real deadline = $realtime + limit_ns;
    forever begin
      apb_read(ADDR_STATUS);
      if (!apb_err && apb_data[bit_index])
        break;
      if ($realtime > deadline) begin
        fail($sformatf("STATUS bit %0d still 0 after %0.0f ns", bit_index, limit_ns));
        break;
      end
    end
  endtask

  function automatic string signed_value(real value);
    return $sformatf("%s%0.3f", (value < 0.0) ? "-" : "+", (value < 0.0) ? -value : value);
  endfunction

  function automatic string sweep_label(int k, int n);
    if (k < 0)
      return "none";
    return $sformatf("n%s%0d", (k < n) ? "-" : "+", (k < n) ? n - k : k - n);
  endfunction

  function automatic bit [11:0] xoff_addr(int cls);
    return ADDR_CLASS + 12'(32 * cls) + REG_XOFF;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_up();
    fork
      begin
        repeat (3) @(negedge sens_clk);
        sens_rst_n = 1;
      end
      begin
        wait_edge(RESET_EDGES);
        @(negedge clk);
        rst_n = 1;
      end
      begin
        repeat (6) @(negedge pclk);
        presetn = 1;
      end
    join
    for (int c = 0; c < CLASSES; c++)
      xoff_committed[c] = XOFF_RESET;
    wait_status(ST_CORE_READY, 2000.0);
    wait_status(ST_SENSOR_READY, 2000.0);
    check_sweep_count();
  endtask

  task automatic core_reset(int low_edges);
    @(negedge clk);
    rst_n = 0;
    repeat (low_edges) @(negedge clk);
    rst_n = 1;
    wait_status(ST_CORE_READY, 2000.0);
    check_sweep_count();
  endtask

  // SWEEP_COUNT read in mid-sweep must match the timeline of this bench
  task automatic check_sweep_count();
    forever begin
      int n = sweeps_by($realtime);
      if (n > 0 && $realtime - sweep_time(n - 1) >= (SNAPSHOT_REFRESH + 0.5) * PCLK_PERIOD &&
          sweep_time(n) - $realtime >= 3.5 * PCLK_PERIOD)
        break;
      @(negedge pclk);
    end
    apb_idle_at = $realtime;
    apb_read(ADDR_SWEEP_COUNT);
    if (apb_err || apb_data != sweeps_by(apb_started))
      fail($sformatf("SWEEP_COUNT reads %0d (err %0d), %0d sweeps started by the edge count",
                     apb_data, apb_err, sweeps_by(apb_started)));
  endtask

  // ==========================================================================
  // Run: staged_commit
  // ==========================================================================

  localparam int CLASS_FIRST  = 3;
  localparam int CLASS_SECOND = 6;

  // Second commit completes at these offsets from Sn, in clk periods
  real second_offsets[] = '{-2.5, -2.25, -2.0, -1.75, -1.5, -1.25, -1.0, -0.75, -0.5};

  // APB logic leaves reset at these times before Sn, in ns
  real leave_offsets[] = '{10.6, 11.0, 11.25, 11.5, 11.75, 12.0, 12.4};

  // Second command after a RELEASE, in clk periods from Sn
  real release_offsets[] = '{-2.0, -1.75, -1.5, -1.25, -1.0};

  function automatic bit [23:0] toggled(bit [23:0] level);
    return (level == 0) ? XOFF_RESET : 24'h0;
  endfunction

  // Idle queues have depth 0, so XOFF = 0 puts a class in XOFF and the reset
  // value takes it out again.
  function automatic int xoff_of(bit [23:0] level);
    return (level == 0) ? 1 : 0;
  endfunction

  function automatic string event_name(bit [23:0] level);
    if (level == 0)
      return "XOFF";
    return "XON";
  endfunction

  task automatic write_xoff(int cls, bit [23:0] level);
    apb_write(xoff_addr(cls), {8'h0, level});
  endtask

  // Sweep n at least lead_ns after now
  function automatic int target_sweep(real lead_ns);
    return sweep_after($realtime + lead_ns);
  endfunction

  // Two commits, the second offset clk periods from Sn and the first 10 pclk
  // periods ahead of it
  task automatic staged_pair(real offset);
    bit [23:0] first_level  = toggled(xoff_committed[CLASS_FIRST]);
    bit [23:0] second_level = toggled(xoff_committed[CLASS_SECOND]);
    int        n;
    real       second;
    real       first;
    int        first_sweep;
    int        second_sweep;
    int        first_events;
    int        second_events;
    int        other_events;
    bit        ok;

    write_xoff(CLASS_FIRST, first_level);
    write_xoff(CLASS_SECOND, xoff_committed[CLASS_SECOND]);

    // The second command needs the first transfer to be over when its setup
    // phase ends, so that it completes with no wait state. The core side
    // takes at most 9 pclk periods, so the two are 10 pclk periods apart.
    n = target_sweep(200.0);
    second = sweep_time(n) + offset * period_ns;
    first = second - 10.0 * PCLK_PERIOD;
    place_pclk_edge(first, 3);
    clear_events();
    apb_write_at(ADDR_COMMAND, CMD_COMMIT_CORE, first, "first COMMIT_CORE");
    xoff_committed[CLASS_FIRST] = first_level;
    write_xoff(CLASS_SECOND, second_level);
    apb_write_at(ADDR_COMMAND, CMD_COMMIT_CORE, second, "second COMMIT_CORE");
    xoff_committed[CLASS_SECOND] = second_level;
    wait_edge(sweep_start(n + 2) + EVENT_DELAY + 2);

    first_sweep = first_event_sweep(CLASS_FIRST, n - 1);
    second_sweep = first_event_sweep(CLASS_SECOND, n - 1);
    first_events = class_events(CLASS_FIRST, n, xoff_of(first_level));
    other_events = class_events(CLASS_FIRST, n - 1) + class_events(CLASS_FIRST, n + 1);
    if (second_sweep == n)
      second_events = class_events(CLASS_SECOND, n, xoff_of(second_level));
    else
      second_events = class_events(CLASS_SECOND, n + 1, xoff_of(second_level));
    other_events += class_events(CLASS_SECOND, n - 1) +
                    class_events(CLASS_SECOND, (second_sweep == n) ? n + 1 : n);
    for (int c = 0; c < CLASSES; c++)
      if (c != CLASS_FIRST && c != CLASS_SECOND)
        for (int k = n - 1; k <= n + 1; k++)
          other_events += class_events(c, k);

    ok = first_sweep == n && first_events == PORTS && second_events == PORTS && other_events == 0;
    trials++;
    $display("staged_commit pair: first at Sn%s ns, second at Sn%s clk (Sn%s ns), class %0d %s from sweep %s (%0d of %0d in n), class %0d from sweep %s (%0d), %0d other events, %s",
             signed_value(first - sweep_time(n)), signed_value(offset),
             signed_value(second - sweep_time(n)), CLASS_FIRST,
             event_name(first_level), sweep_label(first_sweep, n),
             first_events, PORTS, CLASS_SECOND, sweep_label(second_sweep, n), second_events,
             other_events, verdict(ok));
    if (!ok)
      fail($sformatf("set committed %0.2f ns before sweep %0d not in force in it [6.3]",
                     sweep_time(n) - first, n));
  endtask

  // One commit about 120 clk periods before Sn, then an APB reset from which
  // the APB logic leaves leave_ns before Sn
  task automatic staged_apb_reset(real leave_ns);
    bit [23:0] first_level = toggled(xoff_committed[CLASS_FIRST]);
    int        n;
    int        lead;
    real       leave;
    real       first;
    int        first_sweep;
    int        first_events;
    int        other_events;
    bit        ok;

    write_xoff(CLASS_FIRST, first_level);
    write_xoff(CLASS_SECOND, xoff_committed[CLASS_SECOND]);

    n = target_sweep(250.0);
    leave = sweep_time(n) - leave_ns;
    // Whole pclk periods between the commit and the end of the reset
    lead = int'((120.0 * period_ns - 11.5) / PCLK_PERIOD);
    first = leave - lead * PCLK_PERIOD;
    place_pclk_edge(first, 3);
    clear_events();
    apb_write_at(ADDR_COMMAND, CMD_COMMIT_CORE, first, "COMMIT_CORE");
    xoff_committed[CLASS_FIRST] = first_level;

    // Three edges sample presetn low, the next one high, and the APB logic
    // leaves reset two edges later.
    #(leave - 5.5 * PCLK_PERIOD - $realtime);
    presetn = 0;
    #(3.0 * PCLK_PERIOD);
    presetn = 1;
    wait_edge(sweep_start(n + 2) + EVENT_DELAY + 2);

    first_sweep = first_event_sweep(CLASS_FIRST, n - 1);
    first_events = class_events(CLASS_FIRST, n, xoff_of(first_level));
    other_events = class_events(CLASS_FIRST, n - 1) + class_events(CLASS_FIRST, n + 1);
    for (int c = 0; c < CLASSES; c++)
      if (c != CLASS_FIRST)
        for (int k = n - 1; k <= n + 1; k++)
          other_events += class_events(c, k);

    ok = first_sweep == n && first_events == PORTS && other_events == 0;
    trials++;
    $display("staged_commit apb_reset: commit at Sn%s ns (%0.1f clk), 3 reset edges, APB out of reset at Sn-%0.3f ns, class %0d %s from sweep %s (%0d of %0d in n), %0d other events, %s",
             signed_value(first - sweep_time(n)), (sweep_time(n) - first) / period_ns, leave_ns,
             CLASS_FIRST, event_name(first_level),
             sweep_label(first_sweep, n), first_events, PORTS, other_events, verdict(ok));
    if (!ok)
      fail($sformatf("set committed %0.2f ns before sweep %0d lost across an APB reset [6.3, 6.4]",
                     sweep_time(n) - first, n));
    wait_status(ST_CORE_READY, 500.0);
  endtask

  // RELEASE about 100 clk periods before Sn after a core reset, and a commit
  // offset clk periods from Sn
  task automatic staged_release(real offset);
    int  n;
    real second;
    real first;
    int  release_sweep;
    int  xon_events;
    int  held_events;
    int  second_now;
    int  second_next;
    bit  second_ok;
    bit  ok;

    core_reset(8);
    for (int c = 0; c < CLASSES; c++)
      if (xoff_committed[c] != XOFF_RESET) begin
        write_xoff(c, XOFF_RESET);
        xoff_committed[c] = XOFF_RESET;
      end
    write_xoff(CLASS_SECOND, XOFF_RESET);

    n = target_sweep(200.0);
    if (n < 2)
      n = 2;
    second = sweep_time(n) + offset * period_ns;
    first = second - 10.0 * PCLK_PERIOD;
    place_pclk_edge(first, 3);
    clear_events();
    apb_write_at(ADDR_COMMAND, CMD_RELEASE, first, "RELEASE");
    write_xoff(CLASS_SECOND, 24'h0);
    apb_write_at(ADDR_COMMAND, CMD_COMMIT_CORE, second, "COMMIT_CORE after RELEASE");
    xoff_committed[CLASS_SECOND] = 24'h0;
    wait_edge(sweep_start(n + 2) + EVENT_DELAY + 2);

    // Every class but the second sends XON in sweep n. The second sends
    // nothing if its new XOFF is in force in sweep n, or XON in sweep n and
    // XOFF in sweep n + 1 if it is taken one sweep later.
    release_sweep = -1;
    for (int c = 0; c < CLASSES; c++)
      if (c != CLASS_SECOND) begin
        int k = first_event_sweep(c, n - 1);
        if (release_sweep < 0 || (k >= 0 && k < release_sweep))
          release_sweep = k;
      end
    xon_events = 0;
    held_events = 0;
    for (int c = 0; c < CLASSES; c++)
      if (c != CLASS_SECOND) begin
        xon_events += class_events(c, n, 0);
        held_events += class_events(c, n - 1) + class_events(c, n + 1) + class_events(c, n, 1);
      end
    held_events += class_events(CLASS_SECOND, n - 1);
    second_now = class_events(CLASS_SECOND, n);
    second_next = class_events(CLASS_SECOND, n + 1);
    second_ok = (second_now == 0 && second_next == 0) ||
                (class_events(CLASS_SECOND, n, 0) == PORTS &&
                 class_events(CLASS_SECOND, n + 1, 1) == PORTS && second_next == PORTS);

    ok = release_sweep == n && xon_events == (CLASSES - 1) * PORTS && held_events == 0 && second_ok;
    trials++;
    $display("staged_commit release: RELEASE at Sn%s ns, COMMIT_CORE at Sn%s clk (Sn%s ns), XON from sweep %s (%0d of %0d in n), class %0d events %0d in n and %0d in n+1, %0d other events, %s",
             signed_value(first - sweep_time(n)), signed_value(offset),
             signed_value(second - sweep_time(n)), sweep_label(release_sweep, n), xon_events,
             (CLASSES - 1) * PORTS, CLASS_SECOND, second_now, second_next, held_events,
             verdict(ok));
    if (!ok)
      fail($sformatf("RELEASE %0.2f ns before sweep %0d not in force in it [3.5, 6.3]",
                     sweep_time(n) - first, n));
  endtask

  task automatic test_staged_commit();
    power_up();

    // Pause hold released, idle queues in XON
    while ((edge_count - s0_edge) % SWEEP > 20)
      @(negedge clk);
    apb_write(ADDR_COMMAND, CMD_RELEASE);
    wait_edge(sweep_start(sweep_after(apb_done + COMMIT_LEAD * period_ns) + 1) + EVENT_DELAY);

    foreach (second_offsets[i])
      staged_pair(second_offsets[i]);
    foreach (leave_offsets[i])
      staged_apb_reset(leave_offsets[i]);
    foreach (release_offsets[i])
      staged_release(release_offsets[i]);
  endtask

  // ==========================================================================
  // Runs: snapshot_short_reset and snapshot_refresh
  // ==========================================================================

  // One placement of the APB reset. Edge t is the first pclk edge that
  // samples presetn low, and edge t + 2 falls offset_ns after sens_clk edge
  // s + sens_edges, where s stores the first channel 0 code after a sensor
  // reset. Every reset length starts at the same edge t.
  typedef struct {
    real period;
    int  sens_edges;
    real offset_ns;
  } placement_t;

  placement_t placements[$];

  function automatic void add_placement(real period, int sens_edges, real offset_ns);
    placement_t p;
    p.period = period;
    p.sens_edges = sens_edges;
    p.offset_ns = offset_ns;
    placements.push_back(p);
  endfunction

  function automatic void plan_placements();
    // Edge t + 2 just after s + 2
    for (int k = 0; k <= 4; k++)
      add_placement(20.1, 2, 0.025 * k);

    // Other placements
    add_placement(20.1, 2, -0.1);
    add_placement(20.1, 2, 0.2);
    add_placement(20.1, 2, 1.0);
    add_placement(20.1, 2, -2.0);
    add_placement(20.1, 2, 5.0);
    add_placement(20.1, 3, 0.05);
    add_placement(20.1, 4, 0.05);

    // Nominal sens_clk
    for (int k = 0; k <= 2; k++)
      add_placement(20.0, 2, 0.05 * k);
    add_placement(20.0, 2, 2.5);
    add_placement(20.0, 2, -2.5);
    add_placement(20.0, 3, 0.05);
  endfunction

  task automatic snapshot_trial(placement_t p, int low_edges, bit read_count);
    real       alarm_time;
    real       first_low;
    real       leave;
    int        edges = 0;
    int        first_valid = -1;
    int        late_reads = 0;
    int        count_misses = 0;
    int        counts[$];
    string     range[$];
    string     figures;
    bit        ok;
    bit [31:0] late_data = 0;

    // Sensor back to reset, alarm cleared
    @(negedge sens_clk);
    sens_period = p.period;
    sens_rst_n = 0;
    repeat (20) @(negedge sens_clk);
    sens_rst_n = 1;

    // First code after the sensor reset
    fork
      begin
        fork
          begin
            @(posedge temp_alarm);
            alarm_time = $realtime;
          end
          begin
            #(2000.0);
            alarm_time = -1.0;
          end
        join_any
        disable fork;
      end
    join
    if (alarm_time < 0.0) begin
      fail("no channel 0 code within 2 us of the sensor reset");
      return;
    end

    // Edges t to t + low_edges - 1 sample presetn low, and the APB logic
    // leaves reset two edges after the first that samples it high.
    first_low = alarm_time + p.sens_edges * p.period + p.offset_ns - 2.0 * PCLK_PERIOD;
    leave = first_low + (low_edges + 2) * PCLK_PERIOD;
    place_pclk_edge(first_low, 1);
    #(first_low - 2.0 - $realtime);
    presetn = 0;
    #(2.0 + (low_edges - 1) * PCLK_PERIOD + 2.0);
    presetn = 1;

    // Reads back to back, the first with its setup phase ending at the edge
    // at which the APB logic leaves reset. Every read decided from twelve
    // pclk periods after that edge on must return the stored code.
    #(leave - 0.5 * PCLK_PERIOD - $realtime);
    apb_idle_at = $realtime;
    while (edges < READ_LIMIT) begin
      bit valid;
      apb_read(ADDR_CODE0);
      edges = int'((apb_done - PCLK_PERIOD - leave) / PCLK_PERIOD);
      valid = !apb_err && apb_data == {1'b1, 19'h0, TEMPERATURE};
      if (valid && first_valid < 0)
        first_valid = edges;
      if (!valid && edges >= RESET_REFRESH) begin
        late_reads++;
        late_data = apb_data;
      end

      // SWEEP_COUNT twice once the bound has passed
      if (read_count && edges >= RESET_REFRESH && counts.size() == 0)
        for (int k = 0; k < 2; k++) begin
          real decided;
          int  low;
          int  high;
          apb_read(ADDR_SWEEP_COUNT);
          decided = apb_done - PCLK_PERIOD;
          low = sweeps_by(decided - SNAPSHOT_REFRESH * PCLK_PERIOD - 2.0 * period_ns);
          high = sweeps_by(decided);
          counts.push_back(apb_err ? -1 : int'(apb_data));
          range.push_back((low == high) ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high));
          if (apb_err || apb_data < low || apb_data > high)
            count_misses++;
        end
      if (first_valid >= 0 && edges >= RESET_REFRESH)
        break;
    end

    ok = first_valid >= 0 && first_valid <= RESET_REFRESH && late_reads == 0 && count_misses == 0;
    trials++;
    figures = $sformatf("sens_clk %0.3f ns, edge t+2 at s+%0d%s ns, reset edges %0d, pclk periods to VALID %s",
                        p.period, p.sens_edges, signed_value(first_low + 2.0 * PCLK_PERIOD -
                        (alarm_time + p.sens_edges * p.period)), low_edges,
                        (first_valid < 0) ? $sformatf("none in %0d", edges) :
                                            $sformatf("%0d", first_valid));
    if (read_count)
      figures = {figures, $sformatf(", SWEEP_COUNT %0d and %0d (%s and %s)", counts[0], counts[1],
                                    range[0], range[1])};
    $display("%s: %s, %s", test_name, figures, verdict(ok));
    if (late_reads > 0)
      fail($sformatf("SENSOR_CODE0 read %08h %0d times from %0d pclk periods after the APB reset [6.4]",
                     late_data, late_reads, RESET_REFRESH));
    if (count_misses > 0)
      fail($sformatf("SWEEP_COUNT read %0d and %0d, %s and %s expected [4.2, 6.4]", counts[0],
                     counts[1], range[0], range[1]));

    wait_status(ST_SENSOR_READY, 500.0);
  endtask

  task automatic test_snapshot(int min_edges, int max_edges, bit read_count);
    tvsensor_pkg::code[0] = TEMPERATURE;
    power_up();
    apb_write(ADDR_SENSOR_CTRL, 32'h1);
    apb_write(ADDR_THRESHOLD, 32'h0);
    apb_write(ADDR_COMMAND, CMD_COMMIT_SENSOR);
    if (apb_err)
      fail("sensor commit refused");
    plan_placements();
    for (int low_edges = min_edges; low_edges <= max_edges; low_edges++)
      foreach (placements[i])
        snapshot_trial(placements[i], low_edges, read_count);
  endtask

  // ==========================================================================
  // Run: snapshot_core_reset
  // ==========================================================================

  // Sweeps started before the first core reset. The count read then must be
  // above every count the core reaches again before the reads.
  localparam int COUNT_BEFORE = 3;

  // clk edges that sample rst_n low in each reset, enough to place a pclk
  // edge after the core leaves the first
  localparam int RESET_LOW    = 48;

  // SWEEP_COUNT or STATUS reads, decided on pclk edges, before a trial gives
  // up on CORE_READY
  localparam int POLL_LIMIT   = 16;

  // Second reset takes hold these times after the core leaves the first, in ns
  real second_delays[] = '{2.0, 4.0, 6.0, 8.0, 10.0, 13.0, 16.0, 20.0, 25.0};

  // First pclk edge after the core leaves the first reset, in ns after it
  real leave_phases[] = '{2.0, 5.5, 9.0};

  // Reads after the second reset. A pclk edge is placed at S0 + phase clk
  // periods, and reads are decided on every other edge, in step with that
  // edge (parity 0) or with the next (parity 1). SWEEP_COUNT is read at once
  // or once STATUS shows CORE_READY.
  typedef struct {
    real phase;
    int  parity;
    bit  status_first;
  } poll_t;

  poll_t polls[$];

  function automatic void add_poll(real phase, int parity, bit status_first);
    poll_t p;
    p.phase = phase;
    p.parity = parity;
    p.status_first = status_first;
    polls.push_back(p);
  endfunction

  function automatic void plan_polls();
    for (int parity = 0; parity < 2; parity++) begin
      add_poll(0.3, parity, 0);
      add_poll(0.7, parity, 0);
    end
    add_poll(0.5, 1, 1);
  endfunction

  task automatic core_reset_trial(real delay_ns, real leave_phase, poll_t poll);
    longint first_low;
    longint first_high;
    longint second_low;
    longint second_high;
    int     high_edges;
    int     count_before;
    int     reads = 0;
    int     values[$];
    int     highs[$];
    real    decided[$];
    int     early_reads = 0;
    int     refused_reads = 0;
    int     error_data = 0;
    int     count_misses = 0;
    int     miss = -1;
    real    leave;
    real    s0;
    real    start;
    string  poll_name;
    bit     ok;

    // Count N in the APB domain, read in mid-sweep so that the first reset
    // takes hold with no snapshot in flight
    while (sweeps_by($realtime) < COUNT_BEFORE)
      @(negedge pclk);
    check_sweep_count();
    count_before = apb_err ? -1 : int'(apb_data);
    if (count_before < 2)
      fail($sformatf("SWEEP_COUNT reads %0d before the first core reset, 2 or more needed",
                     count_before));

    // First reset, with the pclk edge after the core leaves it placed
    @(negedge clk);
    rst_n = 0;
    first_low = edge_count + 1;
    first_high = first_low + RESET_LOW;
    leave = edge_time(first_high + 2);
    place_pclk_edge(leave + leave_phase, 2);
    wait_edge(first_high - 1);
    rst_n = 1;

    // Second reset, taking hold high_edges clk periods after the core leaves
    // the first. At the shorter delays the snapshot of the count 0 is still
    // in flight then.
    high_edges = int'(delay_ns / period_ns);
    if (high_edges < 1)
      high_edges = 1;
    second_low = first_high + high_edges;
    second_high = second_low + RESET_LOW;
    wait_edge(second_low - 1);
    rst_n = 0;
    wait_edge(second_high - 1);
    rst_n = 1;

    // pclk edge placed after S0
    s0 = edge_time(second_high + 2 + INIT_EDGES);
    start = s0 + poll.phase * period_ns;
    place_pclk_edge(start, 3);

    // Reads back to back from four pclk periods before that edge until
    // SWEEP_COUNT is readable. A refused access must read 0.
    #(start + (poll.parity - 4.5) * PCLK_PERIOD - $realtime);
    apb_idle_at = $realtime;
    while (values.size() == 0 && reads < POLL_LIMIT) begin
      reads++;
      if (poll.status_first) begin
        apb_read(ADDR_STATUS);
        if (apb_err || !apb_data[ST_CORE_READY])
          continue;
        if (apb_started < s0)
          early_reads++;
        apb_read(ADDR_SWEEP_COUNT);
        if (apb_err)
          refused_reads++;
      end else begin
        apb_read(ADDR_SWEEP_COUNT);
        if (apb_err && apb_data != 0)
          error_data++;
      end
      if (apb_err)
        continue;
      values.push_back(int'(apb_data));
      decided.push_back(apb_started);
    end

    // Next read, two pclk periods later
    if (values.size() > 0) begin
      apb_read(ADDR_SWEEP_COUNT);
      if (apb_err)
        refused_reads++;
      else begin
        values.push_back(int'(apb_data));
        decided.push_back(apb_started);
      end
    end

    // Every count read must be one that the core has reached since the
    // second reset.
    foreach (values[k]) begin
      highs.push_back(sweeps_by(decided[k]));
      if (decided[k] < s0)
        early_reads++;
      if (values[k] > highs[k]) begin
        count_misses++;
        if (miss < 0)
          miss = k;
      end
    end

    ok = values.size() > 0 && early_reads == 0 && refused_reads == 0 && error_data == 0 &&
         count_misses == 0;
    trials++;
    poll_name = poll.status_first ? "STATUS then SWEEP_COUNT" : "SWEEP_COUNT";
    if (values.size() == 0)
      $display("%s: second reset at E0+%0.3f ns (%0d clk), pclk edge at E0+%0.3f ns, S0 at %0.3f ns, %s from S0+%0.1f clk parity %0d, not readable in %0d reads, count before %0d, %s",
               test_name, high_edges * period_ns, high_edges, leave_phase, s0, poll_name,
               poll.phase, poll.parity, reads, count_before, verdict(ok));
    else
      $display("%s: second reset at E0+%0.3f ns (%0d clk), pclk edge at E0+%0.3f ns, S0 at %0.3f ns, %s from S0+%0.1f clk parity %0d, first readable at S0%s ns reads %0d (0 to %0d) then %0d, count before %0d, %s",
               test_name, high_edges * period_ns, high_edges, leave_phase, s0, poll_name,
               poll.phase, poll.parity, signed_value(decided[0] - s0), values[0], highs[0],
               (values.size() > 1) ? values[1] : -1, count_before, verdict(ok));
    if (values.size() == 0)
      fail($sformatf("CORE_READY still 0 after %0d reads from S0%s ns [4.2]", reads,
                     signed_value(start + (poll.parity - 4.0) * PCLK_PERIOD - s0)));
    if (early_reads > 0)
      fail($sformatf("SWEEP_COUNT readable %0d times before S0 at %0.3f ns [3.1, 4.1]", early_reads,
                     s0));
    if (refused_reads > 0)
      fail($sformatf("SWEEP_COUNT refused %0d times after CORE_READY read 1 [4.1]", refused_reads));
    if (error_data > 0)
      fail($sformatf("refused SWEEP_COUNT read returned data %0d times [4.1]", error_data));
    if (count_misses > 0)
      fail($sformatf("SWEEP_COUNT read %0d at S0%s ns after two core resets, 0 to %0d expected, %0d before them [6.1, 9]",
                     values[miss], signed_value(decided[miss] - s0), highs[miss], count_before));
  endtask

  task automatic test_snapshot_core_reset();
    power_up();
    plan_polls();
    foreach (second_delays[i])
      foreach (leave_phases[j])
        foreach (polls[k])
          core_reset_trial(second_delays[i], leave_phases[j], polls[k]);
  endtask

  // ==========================================================================
  // Run: release_apb_reset
  // ==========================================================================

  // Re-transfer bound after an APB reset, in pclk periods
  localparam int RETRANSFER_BOUND = 13;

  // A design that keeps the hold still shows it this many sweeps after the
  // APB logic leaves reset
  localparam int HOLD_SWEEPS = 4;

  // One trial. Edge T is the first pclk edge that samples presetn low and
  // the command completes at edge T + done_edge. The APB logic leaves reset
  // at edge L, and the bounding sweep starts slack_clk clk periods after the
  // re-transfer bound. A follow-up COMMIT_CORE ends its setup phase at edge
  // L + follow_setup, and a released trial first takes the hold off and
  // resets the core again.
  typedef struct {
    string     kind;
    bit [31:0] command;
    bit        apb_reset;
    int        done_edge;
    int        low_edges;
    real       fall_ns;
    real       slack_clk;
    bit        follow;
    int        follow_setup;
    bit        released;
  } release_t;

  release_t releases[$];

  real release_falls[]  = '{0.5, 5.0, 9.5};
  real release_slacks[] = '{1.5, 45.0, 90.0, 135.0};
  int  follow_setups[]  = '{-1, 4};

  function automatic void add_release(string kind, bit [31:0] command, bit apb_reset,
                                      int done_edge, int low_edges, real fall_ns, real slack_clk,
                                      bit follow, int follow_setup, bit released);
    release_t r;
    r.kind = kind;
    r.command = command;
    r.apb_reset = apb_reset;
    r.done_edge = done_edge;
    r.low_edges = low_edges;
    r.fall_ns = fall_ns;
    r.slack_clk = slack_clk;
    r.follow = follow;
    r.follow_setup = follow_setup;
    r.released = released;
    releases.push_back(r);
  endfunction

  function automatic void plan_releases();
    // RELEASE completing at the edge at which the reset takes hold
    for (int low = 2; low <= 4; low++)
      foreach (release_slacks[j])
        foreach (release_falls[k])
          add_release("a", CMD_RELEASE, 1, 2, low, release_falls[k], release_slacks[j], 0, 0, 0);

    // RELEASE completing one and two edges earlier
    for (int done = 1; done >= 0; done--)
      for (int low = 2; low <= 4; low++) begin
        add_release("b", CMD_RELEASE, 1, done, low, 5.0, 1.5, 0, 0, 0);
        add_release("b", CMD_RELEASE, 1, done, low, 5.0, 90.0, 0, 0, 0);
      end

    // COMMIT_CORE behind the RELEASE, opened in the reset. CORE_READY can
    // read 0 for three pclk periods after the reset, which refuses that
    // commit, so a second one ends its setup phase at L + 4 and is taken
    // while the set is transferred again.
    for (int low = 2; low <= 4; low++)
      foreach (follow_setups[k]) begin
        add_release("c", CMD_RELEASE, 1, 2, low, 5.0, 1.5, 1, follow_setups[k], 0);
        add_release("c", CMD_RELEASE, 1, 2, low, 5.0, 90.0, 1, follow_setups[k], 0);
      end

    // COMMIT_CORE alone in place of the RELEASE
    for (int low = 2; low <= 4; low++)
      add_release("d", CMD_COMMIT_CORE, 1, 2, low, 5.0, 45.0, 0, 0, 0);

    // COMMIT_CORE after a release and a core reset
    add_release("e", CMD_COMMIT_CORE, 0, 0, 0, 0.0, 0.0, 0, 0, 1);
    add_release("e", CMD_COMMIT_CORE, 1, 2, 3, 5.0, 45.0, 0, 0, 1);
  endfunction

  task automatic wait_until(real at);
    if (at > $realtime)
      #(at - $realtime);
  endtask

  // PAUSE_HOLD, or -1 if STATUS is refused
  task automatic read_hold(output int hold);
    apb_idle_at = -1.0;
    apb_read(ADDR_STATUS);
    hold = apb_err ? -1 : int'(apb_data[ST_PAUSE_HOLD]);
  endtask

  // Sweep 0 sends XOFF for every queue and the committed set is reloaded
  // from S0, so a trial starts once both are over.
  task automatic settle_hold(output int hold);
    int reads = 0;
    bit idle;
    wait_edge(sweep_start(1) + EVENT_DELAY + SWEEP);
    do begin
      apb_idle_at = -1.0;
      apb_read(ADDR_STATUS);
      idle = !apb_err && apb_data[ST_CORE_READY] && !apb_data[ST_CORE_BUSY];
      reads++;
    end while (!idle && reads < 20);
    hold = apb_err ? -1 : int'(apb_data[ST_PAUSE_HOLD]);
    if (!idle)
      fail($sformatf("bench error: STATUS %08h after a core reset, core not ready or still busy",
                     apb_data));
  endtask

  // Every queue must send XON once, in one sweep, at its own edge and slot.
  // Returns the first sweep with an event, -1 if none.
  function automatic int tally_xon(output int xon, output int other);
    bit seen[QUEUES];
    int sweep = -1;
    xon = 0;
    other = 0;
    foreach (event_edge[i])
      if (sweep < 0 || event_sweep(event_edge[i]) < sweep)
        sweep = event_sweep(event_edge[i]);
    foreach (event_edge[i]) begin
      int q = event_queue[i];
      if (!event_xoff[i] && !seen[q] && event_slot[i] == q % LANES &&
          event_edge[i] == sweep_start(sweep) + EVENT_DELAY + q / LANES) begin
        seen[q] = 1;
        xon++;
      end else
        other++;
    end
    return sweep;
  endfunction

  // Plain RELEASE, in force by the bound of section 6.3
  task automatic release_first(output string figures, output bit ok);
    int earliest;
    int bound;
    int sweep;
    int xon;
    int other;
    int hold;
    clear_events();
    apb_idle_at = -1.0;
    apb_write(ADDR_COMMAND, CMD_RELEASE);
    ok = !apb_err;
    earliest = sweep_after(apb_done);
    bound = sweep_after(apb_done + COMMIT_LEAD * period_ns - 0.001);
    wait_edge(sweep_start(bound) + EVENT_DELAY + SWEEP);
    sweep = tally_xon(xon, other);
    read_hold(hold);
    ok = ok && sweep >= earliest && sweep <= bound && xon == QUEUES && other == 0 && hold == 0;
    figures = $sformatf("first RELEASE XON in sweep %s (%0d, %0d other) PAUSE_HOLD %0d, ",
                        sweep_label(sweep, bound), xon, other, hold);
  endtask

  task automatic release_trial(release_t r);
    bit    expect_release = r.command[2];
    bit    hit = 1;
    bit    prior_ok = 1;
    bit    follow_ok = 1;
    bit    follow_err = 0;
    bit    done_err = 0;
    bit    ok;
    real   first_low = 0.0;
    real   leave;
    real   done;
    int    done_edge = 0;
    int    done_waits = 0;
    int    follow_edge = 0;
    int    start_hold;
    int    earliest;
    int    bound;
    int    last;
    int    sweep;
    int    xon;
    int    other;
    int    hold_bound;
    int    hold_last;
    string prior = "";
    string place;

    // Core reset, with the hold taken off and set again first if asked
    core_reset(8);
    if (r.released) begin
      settle_hold(start_hold);
      release_first(prior, prior_ok);
      core_reset(8);
    end
    settle_hold(start_hold);
    clear_events();

    // Command met by the APB reset
    if (r.apb_reset) begin
      bound = sweep_after($realtime + (RETRANSFER_BOUND + r.low_edges + 8) * PCLK_PERIOD +
                          r.slack_clk * period_ns);
      first_low = sweep_time(bound) - r.slack_clk * period_ns -
                  (RETRANSFER_BOUND + r.low_edges + 2) * PCLK_PERIOD;
      leave = first_low + (r.low_edges + 2) * PCLK_PERIOD;
      place_pclk_edge(first_low, 3);
      fork
        begin
          wait_until(first_low - r.fall_ns);
          presetn = 0;
          wait_until(first_low + (r.low_edges - 0.5) * PCLK_PERIOD);
          presetn = 1;
        end
        begin
          wait_until(first_low + (r.done_edge - 1.5) * PCLK_PERIOD);
          apb_idle_at = $realtime;
          apb_access(1, ADDR_COMMAND, r.command, 20);
          done = apb_done;
          done_err = apb_err;
          done_waits = apb_waits;
          done_edge = int'($floor((done - first_low) / PCLK_PERIOD + 0.5));
          hit = !apb_err && apb_waits == 0 && done_edge == r.done_edge;

          // The follow-up commit must not complete before L + 1, and the
          // late one must be taken.
          if (r.follow) begin
            wait_until(leave + (r.follow_setup - 0.5) * PCLK_PERIOD);
            apb_idle_at = $realtime;
            apb_access(1, ADDR_COMMAND, CMD_COMMIT_CORE, 12);
            follow_err = apb_err;
            follow_edge = int'($floor((apb_done - leave) / PCLK_PERIOD + 0.5));
            follow_ok = apb_waits <= 12 && follow_edge >= 1 && (r.follow_setup < 0 || !apb_err);
          end
        end
      join
      bound = sweep_after(leave + RETRANSFER_BOUND * PCLK_PERIOD);
    end else begin
      apb_idle_at = -1.0;
      apb_write(ADDR_COMMAND, r.command);
      done = apb_done;
      done_err = apb_err;
      done_waits = apb_waits;
      hit = !apb_err && apb_waits == 0;
      leave = done;
      bound = sweep_after(done + COMMIT_LEAD * period_ns - 0.001);
    end

    // PAUSE_HOLD once the bounding sweep has started and the status has
    // had its refresh time, and again after the last sweep watched
    earliest = sweep_after(done);
    last = sweep_after(leave) + HOLD_SWEEPS - 1;
    wait_until(sweep_time(bound) + COMMIT_LEAD * period_ns + SNAPSHOT_REFRESH * PCLK_PERIOD);
    read_hold(hold_bound);
    wait_edge(sweep_start(last) + EVENT_DELAY + SWEEP);
    read_hold(hold_last);
    sweep = tally_xon(xon, other);

    if (expect_release)
      ok = sweep >= earliest && sweep <= bound && xon == QUEUES && other == 0 &&
           hold_bound == 0 && hold_last == 0;
    else
      ok = event_edge.size() == 0 && hold_bound == 1 && hold_last == 1;
    ok = ok && hit && prior_ok && follow_ok && start_hold == 1;
    trials++;

    if (r.apb_reset)
      place = $sformatf("done T+%0d err %0d, %0d edges low, presetn fall T-%0.1f ns, T at %0.1f clk into sweep %0d, bound sweep n at +%0.1f clk",
                        done_edge, done_err, r.low_edges, r.fall_ns,
                        (first_low - sweep_time(sweep_after(first_low) - 1)) / period_ns,
                        sweep_after(first_low) - 1, r.slack_clk);
    else
      place = $sformatf("no APB reset, done %0.1f clk before sweep n", (sweep_time(bound) - done) /
                        period_ns);
    if (r.follow)
      place = {place, $sformatf(", COMMIT_CORE setup to L%s done L+%0d err %0d",
                                (r.follow_setup < 0) ? "-1" : $sformatf("+%0d", r.follow_setup),
                                follow_edge, follow_err)};
    $display("%s %s: %s%s %s, XON in sweep %s (%0d of %0d, %0d other), PAUSE_HOLD %0d then %0d, %s",
             test_name, r.kind, prior, expect_release ? "RELEASE" : "COMMIT_CORE", place,
             sweep_label(sweep, bound), xon, QUEUES, other, hold_bound, hold_last, verdict(ok));

    if (!hit && r.apb_reset)
      fail($sformatf("bench error: command completed at T+%0d with %0d waits (err %0d), planned T+%0d",
                     done_edge, done_waits, done_err, r.done_edge));
    if (!hit && !r.apb_reset)
      fail($sformatf("bench error: command completed with %0d waits (err %0d)", done_waits, done_err));
    if (!prior_ok)
      fail("RELEASE before the core reset not in force by its sweep [3.5, 6.3]");
    if (start_hold != 1)
      fail($sformatf("PAUSE_HOLD reads %0d after a core reset [3.5, 6.4]", start_hold));
    if (!follow_ok)
      fail($sformatf("COMMIT_CORE behind the RELEASE completed at L+%0d (err %0d) [4.1, 6.2, 6.4]",
                     follow_edge, follow_err));
    if (expect_release && !(sweep >= earliest && sweep <= bound && xon == QUEUES && other == 0 &&
                            hold_bound == 0 && hold_last == 0))
      fail($sformatf("RELEASE met by an APB reset not in force by sweep %0d, the first to start %0d pclk periods after the APB logic left reset [3.5, 6.2, 6.4]",
                     bound, RETRANSFER_BOUND));
    if (!expect_release && !(event_edge.size() == 0 && hold_bound == 1 && hold_last == 1))
      fail("COMMIT_CORE without RELEASE took the pause hold off [3.5, 6.2]");
  endtask

  task automatic test_release_apb_reset();
    power_up();
    plan_releases();
    foreach (releases[i])
      release_trial(releases[i]);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "staged_commit";
    verbose = $test$plusargs("verbose");
    clk_high = real'(int'(period_ns * 500.0)) / 1000.0;
    clk_low = period_ns - clk_high;

    fork
      run_clk();
      run_pclk();
      run_sens_clk();
      begin
        #(200000.0);
        $display("watchdog: run %s still going at %0.0f ns", test_name, $realtime);
        $display("BENCH FAIL");
        $error("watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "staged_commit":        test_staged_commit();
      "snapshot_short_reset": test_snapshot(2, 2, 0);
      "snapshot_refresh":     test_snapshot(3, 6, 1);
      "snapshot_core_reset":  test_snapshot_core_reset();
      "release_apb_reset":    test_release_apb_reset();
      default:                fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
