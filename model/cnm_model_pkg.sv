// ============================================================================
// cnm_model_pkg.sv
// Krosnova-CNM cycle reference model
// ============================================================================

package cnm_model_pkg;

  // ==========================================================================
  // Sizes, offsets and reset values
  // ==========================================================================

  localparam int QUEUES        = 512;
  localparam int CLASSES       = 8;
  localparam int ARR_LANES     = 4;
  localparam int DEP_LANES     = 2;
  localparam int RECORD_LANES  = 6;
  localparam int MAX_RATE      = 3;
  localparam int INIT_CYCLES   = 128;
  localparam int OUT_OFFSET    = 32;
  localparam int CARRY_ENTRIES = 8;

  // pclk periods after an APB reset until the snapshots are current again
  localparam real SNAPSHOT_RESYNC = 12.0;

  localparam longint DEPTH_MAX = 64'd16777215;
  localparam longint INTEG_MIN = -64'sd1048576;
  localparam longint INTEG_MAX = 64'sd1048575;

  localparam bit [30:0] MARK_SEED0 = 31'h12345678;
  localparam bit [30:0] MARK_SEED1 = 31'h76543210;

  localparam bit [31:0] ID_VALUE        = 32'h434E4D01;
  localparam bit [15:0] GAIN_RESET      = 16'h1040;
  localparam bit [23:0] DREF_RESET      = 24'h010000;
  localparam bit [23:0] XOFF_RESET      = 24'h100000;
  localparam bit [23:0] XON_RESET       = 24'h080000;
  localparam bit [17:0] FMAX_RESET      = 18'h03000;
  localparam bit [1:0]  CHANNEL_RESET   = 2'd1;
  localparam bit [11:0] THRESHOLD_RESET = 12'hFFF;

  // Register offsets
  localparam bit [11:0] ADDR_ID          = 12'h000;
  localparam bit [11:0] ADDR_STATUS      = 12'h004;
  localparam bit [11:0] ADDR_COMMAND     = 12'h008;
  localparam bit [11:0] ADDR_SWEEP_COUNT = 12'h00C;
  localparam bit [11:0] ADDR_SENSOR_CTRL = 12'h010;
  localparam bit [11:0] ADDR_THRESHOLD   = 12'h014;
  localparam bit [11:0] ADDR_CODE0       = 12'h020;
  localparam bit [11:0] ADDR_CLASS       = 12'h100;

  localparam int REG_GAIN = 0;
  localparam int REG_DREF = 1;
  localparam int REG_XOFF = 2;
  localparam int REG_XON  = 3;
  localparam int REG_FMAX = 4;

  localparam bit [31:0] CMD_COMMIT_CORE   = 32'h1;
  localparam bit [31:0] CMD_COMMIT_SENSOR = 32'h2;
  localparam bit [31:0] CMD_RELEASE       = 32'h4;

  // Status bits
  localparam int ST_CORE_READY   = 0;
  localparam int ST_SENSOR_READY = 1;
  localparam int ST_CORE_BUSY    = 2;
  localparam int ST_SENSOR_BUSY  = 3;
  localparam int ST_PAUSE_HOLD   = 4;
  localparam int ST_ALARM        = 5;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    bit [7:0]  kp;
    bit [7:0]  ki;
    bit [23:0] dref;
    bit [23:0] xoff;
    bit [23:0] xon;
    bit [17:0] fmax;
  } class_cfg_t;

  typedef struct packed {
    bit [63:0] at;
    bit [5:0]  word;
    bit [63:0] value;
  } prob_write_t;

  typedef struct packed {
    bit [63:0]              at;
    bit [MAX_RATE-1:0]      valid;
    bit [MAX_RATE-1:0][5:0] port;
    bit [MAX_RATE-1:0][2:0] cls;
    bit [MAX_RATE-1:0]      xoff;
  } pfc_slot_t;

  function automatic class_cfg_t reset_class_cfg();
    class_cfg_t cfg;
    cfg.kp   = GAIN_RESET[7:0];
    cfg.ki   = GAIN_RESET[15:8];
    cfg.dref = DREF_RESET;
    cfg.xoff = XOFF_RESET;
    cfg.xon  = XON_RESET;
    cfg.fmax = FMAX_RESET;
    return cfg;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Eight steps of x^31 + x^28 + 1
  function automatic bit [30:0] lfsr_advance(bit [30:0] state);
    for (int i = 0; i < 8; i++)
      state = {state[29:0], state[30] ^ state[27]};
    return state;
  endfunction

  // ==========================================================================
  // Value history of one signal
  // ==========================================================================

  class cnm_trace;
    real    times[$];
    longint values[$];

    function new(longint initial_value);
      times.push_back(-1.0e12);
      values.push_back(initial_value);
    endfunction

    function void set(real when, longint value);
      if (values[$] == value)
        return;
      times.push_back(when);
      values.push_back(value);
      if (times.size() > 512) begin
        void'(times.pop_front());
        void'(values.pop_front());
      end
    endfunction

    function longint at(real when);
      longint result = values[0];
      foreach (times[i])
        if (times[i] <= when)
          result = values[i];
      return result;
    endfunction

    // True when the signal held value at some time in [from, to]
    function bit seen(real from, real to, longint value);
      for (int i = 0; i < times.size(); i++) begin
        real stop = (i + 1 < times.size()) ? times[i + 1] : 1.0e18;
        if (values[i] == value && times[i] <= to && stop > from)
          return 1;
      end
      return 0;
    endfunction

    // 0 or 1 when the signal held only that value over [from, to], else 2
    function int state(real from, real to);
      bit zero = seen(from, to, 0);
      bit one = seen(from, to, 1);
      if (zero && !one)
        return 0;
      if (one && !zero)
        return 1;
      return 2;
    endfunction

    function real last_change();
      return times[$];
    endfunction
  endclass

  // ==========================================================================
  // Committed sets
  // ==========================================================================

  class cnm_core_commit;
    real        done;
    bit         release_hold;
    class_cfg_t cfg[CLASSES];
  endclass

  class cnm_sensor_commit;
    real       done;
    bit        enable;
    bit [1:0]  channel;
    bit [11:0] threshold;
  endclass

  // ==========================================================================
  // Block model
  // ==========================================================================

  class cnm_model;

    // ------------------------------------------------------------------------
    // Timing
    // ------------------------------------------------------------------------

    int  rate_lanes;
    int  sweep_len;
    real period;
    real pclk_period;
    real sens_period;

    // ------------------------------------------------------------------------
    // Core domain
    // ------------------------------------------------------------------------

    longint edge_count;
    real    edge_time;
    bit     test_mode;
    bit [2:0] rst_history;
    bit     core_reset;
    bit     epoch_valid;
    longint e0;
    longint s0;
    real    s0_time;
    int     sweeps_started;

    longint depth[QUEUES];
    longint rate[QUEUES];
    longint integ[QUEUES];
    bit     xoff_state[QUEUES];
    int     prob[QUEUES];
    bit     hold;
    bit     sweep_hold;

    int count16[RECORD_LANES][QUEUES];
    int carries[RECORD_LANES][QUEUES];
    int log_used[RECORD_LANES];

    bit [30:0] lfsr[DEP_LANES];
    bit        dep_valid1[DEP_LANES];
    bit        dep_valid2[DEP_LANES];
    int        dep_queue1[DEP_LANES];
    int        dep_queue2[DEP_LANES];
    bit        next_mark_valid[DEP_LANES];
    bit        next_mark_ce[DEP_LANES];
    int        next_mark_queue[DEP_LANES];
    int        next_mark_prob[DEP_LANES];

    prob_write_t prob_writes[$];
    pfc_slot_t   pfc_slots[$];

    // Outputs expected at the last edge
    bit exp_mark_valid[DEP_LANES];
    bit exp_mark_ce[DEP_LANES];
    int exp_mark_queue[DEP_LANES];
    int exp_mark_prob[DEP_LANES];
    bit exp_pfc_valid[MAX_RATE];
    int exp_pfc_port[MAX_RATE];
    int exp_pfc_class[MAX_RATE];
    bit exp_pfc_xoff[MAX_RATE];
    bit dep_accepted[DEP_LANES];
    int records_accepted;

    // Sweep results kept for the testbench
    int     watch_queue;
    longint watch_depth[$];
    class_cfg_t sweep_cfg[CLASSES];
    int     corner[string];

    // ------------------------------------------------------------------------
    // APB domain
    // ------------------------------------------------------------------------

    bit [2:0] presetn_history;
    bit       apb_reset;
    real      apb_reset_start;
    real      apb_reset_end = -1.0e12;
    bit [2:0] sens_history;
    bit       sens_reset;
    bit       core_overlap;
    bit       sens_overlap;

    bit [15:0] work_gain[CLASSES];
    bit [23:0] work_dref[CLASSES];
    bit [23:0] work_xoff[CLASSES];
    bit [23:0] work_xon[CLASSES];
    bit [17:0] work_fmax[CLASSES];
    bit        work_enable;
    bit [1:0]  work_channel;
    bit [11:0] work_threshold;

    cnm_core_commit   core_commits[$];
    cnm_sensor_commit sensor_commits[$];
    real last_core_command = -1.0e12;
    real last_sensor_command = -1.0e12;

    cnm_trace apb_reset_trace;
    cnm_trace core_view_trace;
    cnm_trace sens_view_trace;
    cnm_trace hold_trace;
    cnm_trace sweep_trace;
    cnm_trace alarm_trace;

    longint code_expect[4];
    string  stimulus_errors[$];

    // ------------------------------------------------------------------------
    // Construction
    // ------------------------------------------------------------------------

    function new(int lanes, real clk_period);
      rate_lanes  = lanes;
      sweep_len   = (QUEUES + lanes - 1) / lanes;
      period      = clk_period;
      pclk_period = 10.0;
      sens_period = 20.0;
      watch_queue = -1;
      apb_reset_trace  = new(1);
      core_view_trace  = new(0);
      sens_view_trace  = new(0);
      hold_trace       = new(1);
      sweep_trace      = new(0);
      alarm_trace      = new(0);
      core_reset = 1;
      apb_reset  = 1;
      sens_reset = 1;
      core_overlap = 1;
      sens_overlap = 1;
      foreach (code_expect[i])
        code_expect[i] = -1;
      clear_core(0.0);
      reset_working();
      add_core_commit(-1.0e12, 0, 1);
      add_sensor_commit(-1.0e12, 1);
    endfunction

    // ------------------------------------------------------------------------
    // Core reset and sweep timeline
    // ------------------------------------------------------------------------

    function void clear_core(real now);
      foreach (depth[q]) begin
        depth[q] = 0;
        rate[q] = 0;
        integ[q] = 0;
        xoff_state[q] = 0;
        prob[q] = 0;
      end
      clear_counters();
      for (int i = 0; i < DEP_LANES; i++) begin
        dep_valid1[i] = 0;
        dep_valid2[i] = 0;
        next_mark_valid[i] = 0;
        next_mark_ce[i] = 0;
        exp_mark_valid[i] = 0;
        exp_mark_ce[i] = 0;
        dep_accepted[i] = 0;
      end
      lfsr[0] = MARK_SEED0;
      lfsr[1] = MARK_SEED1;
      for (int i = 0; i < MAX_RATE; i++)
        exp_pfc_valid[i] = 0;
      prob_writes.delete();
      pfc_slots.delete();
      hold = 1;
      sweep_hold = 1;
      epoch_valid = 0;
      sweeps_started = 0;
      records_accepted = 0;
      hold_trace.set(now, 1);
      sweep_trace.set(now, 0);
    endfunction

    function void clear_counters();
      for (int lane = 0; lane < RECORD_LANES; lane++) begin
        log_used[lane] = 0;
        for (int q = 0; q < QUEUES; q++) begin
          count16[lane][q] = 0;
          carries[lane][q] = 0;
        end
      end
    endfunction

    function longint sweep_start(int n);
      return s0 + longint'(n) * sweep_len;
    endfunction

    function real sweep_time(int n);
      return s0_time + n * sweep_len * period;
    endfunction

    // Sweep in progress at edge, or -1 before S0
    function int sweep_at(longint at);
      if (!epoch_valid || at < s0)
        return -1;
      return int'((at - s0) / sweep_len);
    endfunction

    // ------------------------------------------------------------------------
    // Record counting
    // ------------------------------------------------------------------------

    // A wrap takes a carry log entry, or holds at 65,535 once the log is full
    function void count_record(int lane, int queue, int bytes);
      int total = count16[lane][queue] + bytes;
      if (total > 65535) begin
        if (log_used[lane] < CARRY_ENTRIES) begin
          log_used[lane]++;
          carries[lane][queue]++;
          count16[lane][queue] = total - 65536;
          corner["carry"]++;
        end else begin
          count16[lane][queue] = 65535;
          corner["carry_log_full"]++;
        end
      end else begin
        count16[lane][queue] = total;
      end
    endfunction

    function longint lane_sum(int lane, int queue);
      return longint'(count16[lane][queue]) + 65536 * longint'(carries[lane][queue]);
    endfunction

    // ------------------------------------------------------------------------
    // Configuration in force
    // ------------------------------------------------------------------------

    function void add_core_commit(real done, bit release_hold, bit reset_values);
      cnm_core_commit entry = new();
      entry.done = done;
      entry.release_hold = release_hold;
      for (int c = 0; c < CLASSES; c++) begin
        if (reset_values) begin
          entry.cfg[c] = reset_class_cfg();
        end else begin
          entry.cfg[c].kp   = work_gain[c][7:0];
          entry.cfg[c].ki   = work_gain[c][15:8];
          entry.cfg[c].dref = work_dref[c];
          entry.cfg[c].xoff = work_xoff[c];
          entry.cfg[c].xon  = work_xon[c];
          entry.cfg[c].fmax = work_fmax[c];
        end
      end
      core_commits.push_back(entry);
      if (!reset_values)
        check_commit_timing(done);
    endfunction

    function void add_sensor_commit(real done, bit reset_values);
      cnm_sensor_commit entry = new();
      entry.done = done;
      entry.enable = reset_values ? 1'b0 : work_enable;
      entry.channel = reset_values ? CHANNEL_RESET : work_channel;
      entry.threshold = reset_values ? THRESHOLD_RESET : work_threshold;
      sensor_commits.push_back(entry);
    endfunction

    // The sweep that takes a commit is known only when its start is more
    // than 8 clk periods after the commit, so the testbench keeps clear of
    // that window and the model reports a commit that falls inside it.
    function void check_commit_timing(real done);
      int n;
      real start;
      if (!epoch_valid)
        return;
      if (done < s0_time)
        return;
      n = int'($floor((done - s0_time) / (sweep_len * period))) + 1;
      start = sweep_time(n);
      if (start - done < 9.0 * period)
        stimulus_errors.push_back($sformatf(
          "commit at %0.3f ns lands %0.3f ns before sweep %0d", done, start - done, n));
    endfunction

    function cnm_core_commit commit_in_force(real start);
      cnm_core_commit chosen = core_commits[0];
      foreach (core_commits[i])
        if (core_commits[i].done + 8.0 * period <= start)
          chosen = core_commits[i];
      return chosen;
    endfunction

    function bit release_in_force(real start);
      foreach (core_commits[i])
        if (core_commits[i].release_hold && core_commits[i].done > s0_time &&
            core_commits[i].done + 8.0 * period <= start)
          return 1;
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Fair-rate update of one sweep
    // ------------------------------------------------------------------------

    function void compute_sweep(int n);
      real start_time = edge_time + 2.0 * period;
      longint start = sweep_start(n);
      int new_prob[QUEUES];
      bit new_event[QUEUES];
      cnm_core_commit active;

      if (n == 0) begin
        for (int c = 0; c < CLASSES; c++)
          sweep_cfg[c] = reset_class_cfg();
      end else begin
        active = commit_in_force(start_time);
        sweep_cfg = active.cfg;
        if (release_in_force(start_time))
          hold = 0;
      end
      sweep_hold = (n == 0) ? 1'b1 : hold;

      for (int q = 0; q < QUEUES; q++) begin
        class_cfg_t cfg = sweep_cfg[q % CLASSES];
        longint arrivals = 0;
        longint departures = 0;
        longint new_depth, error_value, prop, integral, integ1, new_integ, new_rate;
        bit new_x;

        if (n > 0) begin
          for (int lane = 0; lane < ARR_LANES; lane++)
            arrivals += lane_sum(lane, q);
          for (int lane = ARR_LANES; lane < RECORD_LANES; lane++)
            departures += lane_sum(lane, q);
        end

        new_depth = clamp(depth[q] + arrivals - departures, 0, DEPTH_MAX);
        error_value = new_depth - longint'(cfg.dref);
        prop = (longint'(cfg.kp) * error_value) >>> 8;
        integral = (longint'(cfg.ki) * error_value) >>> 8;
        integ1 = clamp(integ[q] + integral, -prop, longint'(cfg.fmax) - prop);
        new_integ = clamp(integ1, INTEG_MIN, INTEG_MAX);
        new_rate = clamp(longint'(cfg.fmax) - prop - new_integ, 0, longint'(cfg.fmax));

        if (arrivals > new_rate) begin
          longint quotient = (256 * (arrivals - new_rate)) / arrivals;
          if (quotient > 255) begin
            quotient = 255;
            corner["prob_limit"]++;
          end
          new_prob[q] = int'(quotient);
        end else begin
          new_prob[q] = 0;
        end

        if (n == 0 || sweep_hold || new_depth >= longint'(cfg.xoff))
          new_x = 1;
        else if (new_depth < longint'(cfg.xon))
          new_x = 0;
        else
          new_x = xoff_state[q];
        new_event[q] = (n == 0) || (new_x != xoff_state[q]);

        if (n > 0) begin
          if (depth[q] + arrivals - departures < 0) corner["depth_low"]++;
          if (depth[q] + arrivals - departures > DEPTH_MAX) corner["depth_high"]++;
          if (arrivals == 0) corner["arrival_zero"]++;
          if (integ[q] + integral < -prop) corner["integ_low"]++;
          if (integ[q] + integral > longint'(cfg.fmax) - prop) corner["integ_high"]++;
          if (integ1 < INTEG_MIN) corner["integ_min"]++;
          if (integ1 > INTEG_MAX) corner["integ_max"]++;
          if (longint'(cfg.fmax) - prop - new_integ < 0) corner["rate_zero"]++;
          if (longint'(cfg.fmax) - prop - new_integ > longint'(cfg.fmax)) corner["rate_fmax"]++;
          if (error_value < 0 && (longint'(cfg.kp) * error_value) % 256 != 0)
            corner["floor_shift"]++;
          if (cfg.kp == 0) corner["kp_zero"]++;
          if (cfg.ki == 255) corner["ki_max"]++;
          if (new_prob[q] > 0) corner["prob_nonzero"]++;
        end

        depth[q] = new_depth;
        integ[q] = new_integ;
        rate[q] = new_rate;
        xoff_state[q] = new_x;
      end

      if (watch_queue >= 0)
        watch_depth.push_back(depth[watch_queue]);

      // PFC events, one slot per rate lane
      for (int s = 0; s < sweep_len; s++) begin
        pfc_slot_t slot = '0;
        slot.at = start + OUT_OFFSET + s;
        for (int k = 0; k < rate_lanes; k++) begin
          int q = s * rate_lanes + k;
          if (q < QUEUES && new_event[q]) begin
            slot.valid[k] = 1;
            slot.port[k] = q[8:3];
            slot.cls[k] = q[2:0];
            slot.xoff[k] = xoff_state[q];
          end
        end
        if (slot.valid != 0)
          pfc_slots.push_back(slot);
      end

      // Whole probability words to both copies
      for (int w = 0; w < QUEUES / 8; w++) begin
        prob_write_t write;
        write.at = start + OUT_OFFSET + (8 * w + 7) / rate_lanes;
        write.word = w;
        for (int b = 0; b < 8; b++)
          write.value[8 * b +: 8] = new_prob[8 * w + b];
        prob_writes.push_back(write);
      end

      clear_counters();
    endfunction

    // ------------------------------------------------------------------------
    // One clk edge
    // ------------------------------------------------------------------------

    // Called for every rising clk edge with the inputs sampled there
    function void clk_edge(real now, bit rst_n, bit [3:0] arr_valid, bit [35:0] arr_queue,
                           bit [55:0] arr_bytes, bit [1:0] dep_valid, bit [17:0] dep_queue,
                           bit [27:0] dep_bytes);
      bit accept;
      edge_count++;
      edge_time = now;
      rst_history = {rst_history[1:0], rst_n};

      if (!reset_released(rst_history)) begin
        if (!core_reset) begin
          core_reset = 1;
          update_views(now);
        end
        clear_core(now);
        return;
      end

      if (core_reset) begin
        core_reset = 0;
        epoch_valid = 1;
        e0 = edge_count;
        s0 = e0 + INIT_CYCLES;
        s0_time = now + INIT_CYCLES * period;
        update_views(now);
      end

      for (int i = 0; i < DEP_LANES; i++)
        lfsr[i] = lfsr_advance(lfsr[i]);

      while (prob_writes.size() > 0 && longint'(prob_writes[0].at) == edge_count) begin
        prob_write_t write = prob_writes.pop_front();
        for (int b = 0; b < 8; b++)
          prob[8 * write.word + b] = write.value[8 * b +: 8];
      end

      // Marks registered at this edge, and those for the next one
      for (int i = 0; i < DEP_LANES; i++) begin
        exp_mark_valid[i] = next_mark_valid[i];
        exp_mark_ce[i] = next_mark_ce[i];
        exp_mark_queue[i] = next_mark_queue[i];
        exp_mark_prob[i] = next_mark_prob[i];
        next_mark_valid[i] = dep_valid2[i];
        next_mark_queue[i] = dep_queue2[i];
        next_mark_prob[i] = dep_valid2[i] ? prob[dep_queue2[i]] : 0;
        next_mark_ce[i] = dep_valid2[i] && (int'(lfsr[i][7:0]) < next_mark_prob[i]);
      end

      // PFC slots registered at this edge
      for (int k = 0; k < MAX_RATE; k++)
        exp_pfc_valid[k] = 0;
      if (pfc_slots.size() > 0 && longint'(pfc_slots[0].at) == edge_count) begin
        pfc_slot_t slot = pfc_slots.pop_front();
        for (int k = 0; k < MAX_RATE; k++) begin
          exp_pfc_valid[k] = slot.valid[k];
          exp_pfc_port[k] = slot.port[k];
          exp_pfc_class[k] = slot.cls[k];
          exp_pfc_xoff[k] = slot.xoff[k];
        end
      end

      // Sweep starts
      if (edge_count >= s0 && (edge_count - s0) % sweep_len == 0) begin
        sweeps_started++;
        sweep_trace.set(now, sweeps_started);
        hold_trace.set(now, sweep_hold);
        if (sweeps_started == 1)
          update_views(now);
      end

      // Records sampled at this edge
      accept = (edge_count >= s0 - 1);
      for (int lane = 0; lane < ARR_LANES; lane++)
        if (accept && arr_valid[lane]) begin
          count_record(lane, int'(arr_queue[9 * lane +: 9]), int'(arr_bytes[14 * lane +: 14]));
          records_accepted++;
        end
      for (int i = 0; i < DEP_LANES; i++) begin
        if (accept && dep_valid[i]) begin
          count_record(ARR_LANES + i, int'(dep_queue[9 * i +: 9]), int'(dep_bytes[14 * i +: 14]));
          records_accepted++;
        end
        dep_accepted[i] = accept && dep_valid[i];
        dep_valid2[i] = dep_valid1[i];
        dep_queue2[i] = dep_queue1[i];
        dep_valid1[i] = dep_accepted[i];
        dep_queue1[i] = int'(dep_queue[9 * i +: 9]);
      end

      // Interval n - 1 closes at Sn - 2
      if (edge_count >= s0 - 2 && (edge_count - (s0 - 2)) % sweep_len == 0)
        compute_sweep(int'((edge_count - (s0 - 2)) / sweep_len));
    endfunction

    // ------------------------------------------------------------------------
    // APB and sensor domain resets
    // ------------------------------------------------------------------------

    function void reset_working();
      for (int c = 0; c < CLASSES; c++) begin
        work_gain[c] = GAIN_RESET;
        work_dref[c] = DREF_RESET;
        work_xoff[c] = XOFF_RESET;
        work_xon[c]  = XON_RESET;
        work_fmax[c] = FMAX_RESET;
      end
      work_enable = 0;
      work_channel = CHANNEL_RESET;
      work_threshold = THRESHOLD_RESET;
    endfunction

    function void update_views(real now);
      core_view_trace.set(now, !core_reset && sweeps_started > 0 && !apb_reset);
      sens_view_trace.set(now, !sens_reset && !apb_reset);

      // The committed sets return to reset values only when both sides reset
      if (apb_reset && core_reset && !core_overlap)
        add_core_commit(now, 0, 1);
      if (apb_reset && sens_reset && !sens_overlap)
        add_sensor_commit(now, 1);
      core_overlap = apb_reset && core_reset;
      sens_overlap = apb_reset && sens_reset;
    endfunction

    // Registers see a reset pin two edges after it is sampled, and at the
    // edge that samples it in test mode, where the pin bypasses its
    // synchronizer
    function bit reset_released(bit [2:0] history);
      return test_mode ? history[0] : history[2];
    endfunction

    function void pclk_edge(real now, bit presetn);
      presetn_history = {presetn_history[1:0], presetn};
      if (!reset_released(presetn_history) && !apb_reset) begin
        apb_reset = 1;
        apb_reset_start = now;
        reset_working();
        apb_reset_trace.set(now, 1);
        update_views(now);
      end else if (reset_released(presetn_history) && apb_reset) begin
        apb_reset = 0;
        apb_reset_end = now;
        apb_reset_trace.set(now, 0);
        update_views(now);
      end
    endfunction

    function void sens_edge(real now, bit sens_rst_n);
      sens_history = {sens_history[1:0], sens_rst_n};
      if (!reset_released(sens_history) && !sens_reset) begin
        sens_reset = 1;
        update_views(now);
      end else if (reset_released(sens_history) && sens_reset) begin
        sens_reset = 0;
        update_views(now);
      end
    endfunction

    // ------------------------------------------------------------------------
    // APB accesses
    // ------------------------------------------------------------------------

    // Ready as seen in pclk: 0 or 1 when settled over the lag, else 2. An
    // access can take the ready bit at its setup edge, one pclk period
    // before it completes, so the lag of three periods counts from there.
    function int ready_state(cnm_trace view, real done, real source_period);
      return view.state(done - 4.0 * pclk_period - 2.0 * source_period, done);
    endfunction

    // Longest transfer to a domain that stays out of reset. The core's is
    // the specification's eight pclk periods. Four handshake phases through
    // two-stage synchronizers cannot pass the 50 MHz sensor domain in that
    // time, so the sensor's is taken as eight sens_clk periods.
    function real transfer_limit(bit sensor);
      return sensor ? 8.0 * sens_period : 8.0 * pclk_period;
    endfunction

    // Latest completion of a command access to one domain: a transfer in
    // flight, a reload after the domain's ready rises, or a command dropped
    // when it falls
    function real command_limit(bit sensor, real started, real done);
      cnm_trace view = sensor ? sens_view_trace : core_view_trace;
      real source = sensor ? sens_period : 2.0 * period;
      real last = sensor ? last_sensor_command : last_core_command;
      real limit = last + transfer_limit(sensor) + pclk_period;
      foreach (view.times[i]) begin
        real after_change = view.times[i] + 4.0 * pclk_period + 2.0 * source +
                            transfer_limit(sensor);
        if (view.times[i] > started - 40.0 * pclk_period && view.times[i] <= done &&
            after_change > limit)
          limit = after_change;
      end
      return limit;
    endfunction

    function int busy_state(bit sensor, real done);
      if (done > command_limit(sensor, done, done))
        return 0;
      return 2;
    endfunction

    // Checks one completed access against the register map and applies it.
    // started is the edge that sampled the setup phase, done the edge that
    // completed it, waits the access cycles with apb_pready low.
    function string apb_check(real started, real done, int waits, bit write, bit [11:0] addr,
                              bit [31:0] wdata, bit [31:0] rdata, bit err);
      bit [11:0] word_addr = {addr[11:2], 2'b00};
      int kind;          // 0 unmapped, 1 global, 2 class, 3 sensor, 4 command, 5 sweep count
      int cls = 0;
      int reg_index = 0;
      int core_ready, sens_ready;
      int err_expect;
      real latest;
      bit core_cmd = write && (wdata[0] || wdata[2]);
      bit sens_cmd = write && wdata[1];
      string msg = "";

      // Decode
      if (word_addr >= ADDR_CLASS && word_addr < ADDR_CLASS + 12'h100) begin
        cls = (word_addr - ADDR_CLASS) >> 5;
        reg_index = word_addr[4:2];
        kind = (reg_index <= REG_FMAX) ? 2 : 0;
      end else begin
        case (word_addr)
          ADDR_ID, ADDR_STATUS:              kind = 1;
          ADDR_COMMAND:                      kind = 4;
          ADDR_SWEEP_COUNT:                  kind = 5;
          ADDR_SENSOR_CTRL, ADDR_THRESHOLD,
          12'h020, 12'h024, 12'h028, 12'h02C: kind = 3;
          default:                           kind = 0;
        endcase
      end

      // Expected error
      core_ready = ready_state(core_view_trace, done, 2.0 * period);
      sens_ready = ready_state(sens_view_trace, done, sens_period);
      case (kind)
        0: err_expect = 1;
        1: err_expect = 0;
        2, 5: err_expect = (core_ready == 2) ? 2 : !core_ready;
        3: err_expect = (sens_ready == 2) ? 2 : !sens_ready;
        default: begin
          err_expect = 0;
          if ((core_cmd && core_ready == 0) || (sens_cmd && sens_ready == 0))
            err_expect = 1;
          else if ((core_cmd && core_ready == 2) || (sens_cmd && sens_ready == 2))
            err_expect = 2;
        end
      endcase
      if (err_expect != 2 && err != err_expect)
        msg = {msg, $sformatf(" apb_pslverr %0d expected %0d [4.1, 6.2];", err, err_expect)};

      // No completion after two edges of APB reset
      if (apb_reset_trace.at(done - 1.5 * pclk_period) == 1 &&
          apb_reset_trace.at(done - 0.5 * pclk_period) == 1)
        msg = {msg, " completed while the APB logic was in reset [4.1];"};

      // Wait states
      latest = started + pclk_period;
      if (apb_reset_trace.seen(started - 3.0 * pclk_period, done, 1))
        latest = done;
      if (core_cmd && command_limit(0, started, done) > latest)
        latest = command_limit(0, started, done);
      if (sens_cmd && command_limit(1, started, done) > latest)
        latest = command_limit(1, started, done);
      if (done > latest + 0.5)
        msg = {msg, $sformatf(" completed %0.1f ns late after %0d wait cycles [4.1, 6.2];",
                              done - latest, waits)};

      // Read data
      if (!write) begin
        if (err) begin
          if (rdata != 0)
            msg = {msg, $sformatf(" read data %08h with apb_pslverr, expected 0 [4.1];", rdata)};
        end else begin
          msg = {msg, check_read(kind, word_addr, cls, reg_index, rdata, done)};
        end
      end

      // Effects. A command that was waiting when the APB logic reset is
      // cancelled, although the access itself completes after the reset.
      if (kind == 4 && apb_reset_trace.seen(started, done, 1))
        return msg;
      if (write && !err && err_expect != 1)
        apply_write(kind, word_addr, cls, reg_index, wdata, done);
      return msg;
    endfunction

    function string check_read(int kind, bit [11:0] word_addr, int cls, int reg_index,
                               bit [31:0] rdata, real done);
      bit [31:0] expect_value;
      string msg = "";
      if (kind == 5) begin
        // A snapshot in flight when the APB logic resets is dropped and sent
        // again after the reset, so a value from before the reset may stand
        // for a while after it. The bound covers the acknowledge of the
        // dropped request and the repeated transfer.
        real from = done - 8.0 * pclk_period - 2.0 * period;
        if (apb_reset || apb_reset_end > done - SNAPSHOT_RESYNC * pclk_period)
          from = apb_reset_start - 8.0 * pclk_period - 2.0 * period;
        if (!sweep_trace.seen(from, done, rdata))
          msg = $sformatf(" SWEEP_COUNT %0d, not held in the last 8 pclk periods (now %0d) [4.2];",
                          rdata, sweeps_started);
        return msg;
      end
      case (kind)
        2: begin
          case (reg_index)
            REG_GAIN: expect_value = {16'h0, work_gain[cls]};
            REG_DREF: expect_value = {8'h0, work_dref[cls]};
            REG_XOFF: expect_value = {8'h0, work_xoff[cls]};
            REG_XON:  expect_value = {8'h0, work_xon[cls]};
            default:  expect_value = {14'h0, work_fmax[cls]};
          endcase
          if (rdata != expect_value)
            msg = $sformatf(" class %0d register %0d reads %08h, expected %08h [4.3];",
                            cls, reg_index, rdata, expect_value);
        end
        3: begin
          if (word_addr == ADDR_SENSOR_CTRL) begin
            expect_value = {26'h0, work_channel, 3'h0, work_enable};
            if (rdata != expect_value)
              msg = $sformatf(" SENSOR_CTRL reads %08h, expected %08h [4.2];", rdata, expect_value);
          end else if (word_addr == ADDR_THRESHOLD) begin
            expect_value = {20'h0, work_threshold};
            if (rdata != expect_value)
              msg = $sformatf(" ALARM_THRESHOLD reads %08h, expected %08h [4.2];",
                              rdata, expect_value);
          end else begin
            int channel = (word_addr - ADDR_CODE0) >> 2;
            if (code_expect[channel] >= 0 && rdata != 32'(code_expect[channel]))
              msg = $sformatf(" SENSOR_CODE%0d reads %08h, expected %08h [4.2, 5];",
                              channel, rdata, 32'(code_expect[channel]));
          end
        end
        4: begin
          if (rdata != 0)
            msg = $sformatf(" COMMAND reads %08h, expected 0 [4.1];", rdata);
        end
        default: begin
          if (word_addr == ADDR_ID) begin
            if (rdata != ID_VALUE)
              msg = $sformatf(" ID reads %08h, expected %08h [4.2];", rdata, ID_VALUE);
          end else begin
            msg = check_status(rdata, done);
          end
        end
      endcase
      return msg;
    endfunction

    function string check_status(bit [31:0] rdata, real done);
      int expect_bit[6];
      string msg = "";
      expect_bit[ST_CORE_READY]   = ready_state(core_view_trace, done, 2.0 * period);
      expect_bit[ST_SENSOR_READY] = ready_state(sens_view_trace, done, sens_period);
      expect_bit[ST_CORE_BUSY]    = busy_state(0, done);
      expect_bit[ST_SENSOR_BUSY]  = busy_state(1, done);
      // H may move at the sweep's load edge rather than exactly at Sn
      expect_bit[ST_PAUSE_HOLD]   = hold_trace.state(done - 8.0 * pclk_period - 64.0 * period,
                                                     done + 64.0 * period);
      expect_bit[ST_ALARM]        = alarm_trace.state(done - 8.0 * pclk_period - 1.0, done);
      if (apb_reset_trace.seen(done - 8.0 * pclk_period - 1.0, done, 1)) begin
        expect_bit[ST_PAUSE_HOLD] = 2;
        expect_bit[ST_ALARM] = 2;
      end
      for (int b = 0; b < 6; b++)
        if (expect_bit[b] != 2 && rdata[b] != expect_bit[b][0])
          msg = {msg, $sformatf(" STATUS bit %0d is %0d, expected %0d;",
                                b, rdata[b], expect_bit[b])};
      if (expect_bit[ST_CORE_READY] != 2 && rdata[ST_CORE_READY] != expect_bit[ST_CORE_READY][0])
        msg = {msg, $sformatf(" core ready changed %0.1f ns before;",
                              done - core_view_trace.last_change())};
      if (expect_bit[ST_SENSOR_READY] != 2 &&
          rdata[ST_SENSOR_READY] != expect_bit[ST_SENSOR_READY][0])
        msg = {msg, $sformatf(" sensor ready changed %0.1f ns before;",
                              done - sens_view_trace.last_change())};
      if (rdata[31:6] != 0)
        msg = {msg, $sformatf(" STATUS reads %08h, undefined bits set;", rdata)};
      if (msg != "")
        msg = {msg, " [4.2]"};
      return msg;
    endfunction

    function void apply_write(int kind, bit [11:0] word_addr, int cls, int reg_index,
                              bit [31:0] wdata, real done);
      case (kind)
        2: begin
          case (reg_index)
            REG_GAIN: work_gain[cls] = wdata[15:0];
            REG_DREF: work_dref[cls] = wdata[23:0];
            REG_XOFF: work_xoff[cls] = wdata[23:0];
            REG_XON:  work_xon[cls]  = wdata[23:0];
            REG_FMAX: work_fmax[cls] = wdata[17:0];
            default: ;
          endcase
        end
        3: begin
          if (word_addr == ADDR_SENSOR_CTRL) begin
            work_enable = wdata[0];
            work_channel = wdata[5:4];
          end else if (word_addr == ADDR_THRESHOLD) begin
            work_threshold = wdata[11:0];
          end
        end
        4: begin
          if (wdata[0] || wdata[2]) begin
            add_core_commit(done, wdata[2], 0);
            last_core_command = done;
          end
          if (wdata[1]) begin
            add_sensor_commit(done, 0);
            last_sensor_command = done;
          end
        end
        default: ;
      endcase
    endfunction

  endclass

endpackage
