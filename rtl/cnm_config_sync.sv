// ============================================================================
// cnm_config_sync.sv
// Configuration and status transfer between clock domains
// ============================================================================

module cnm_config_sync
  import cnm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_core,
  input  logic                          pclk,
  input  logic                          rst_pclk,
  input  logic                          sens_clk,
  input  logic                          rst_sens,
  input  logic                          scan_en,

  // Core side
  input  logic                          load_window,
  input  logic                          core_ready,
  input  logic                          pause_hold,
  input  logic [31:0]                   sweep_count,
  output logic [CLASSES*GAIN_BITS-1:0]  cfg_kp,
  output logic [CLASSES*GAIN_BITS-1:0]  cfg_ki,
  output logic [CLASSES*DEPTH_BITS-1:0] cfg_dref,
  output logic [CLASSES*DEPTH_BITS-1:0] cfg_xoff,
  output logic [CLASSES*DEPTH_BITS-1:0] cfg_xon,
  output logic [CLASSES*RATE_BITS-1:0]  cfg_fmax,
  output logic                          cfg_release,

  // Sensor side
  input  logic [47:0]                   sens_code,
  input  logic [3:0]                    sens_code_valid,
  input  logic                          sens_alarm,
  output logic                          sens_enable,
  output logic [1:0]                    sens_channel,
  output logic [11:0]                   sens_threshold,

  // Working registers and commands from the APB slave
  input  logic [CLASSES*GAIN_BITS-1:0]  work_kp,
  input  logic [CLASSES*GAIN_BITS-1:0]  work_ki,
  input  logic [CLASSES*DEPTH_BITS-1:0] work_dref,
  input  logic [CLASSES*DEPTH_BITS-1:0] work_xoff,
  input  logic [CLASSES*DEPTH_BITS-1:0] work_xon,
  input  logic [CLASSES*RATE_BITS-1:0]  work_fmax,
  input  logic                          work_sens_enable,
  input  logic [1:0]                    work_sens_channel,
  input  logic [11:0]                   work_sens_threshold,
  input  logic                          command_core,
  input  logic                          command_sensor,
  input  logic                          commit_core,
  input  logic                          commit_sensor,
  input  logic                          commit_release,

  // Status to the APB slave
  output logic                          status_core_ready,
  output logic                          status_sensor_ready,
  output logic                          status_core_busy,
  output logic                          status_sensor_busy,
  output logic                          status_pause_hold,
  output logic                          status_alarm,
  output logic [31:0]                   status_sweep_count,
  output logic [47:0]                   status_code,
  output logic [3:0]                    status_code_valid
);

  localparam int CORE_SET_BITS   = CLASSES * (2 * GAIN_BITS + 3 * DEPTH_BITS + RATE_BITS);
  localparam int SENSOR_SET_BITS = 15;

  localparam logic [CORE_SET_BITS-1:0] CORE_RESET = {
    {CLASSES{KP_RESET}},
    {CLASSES{KI_RESET}},
    {CLASSES{DREF_RESET}},
    {CLASSES{XOFF_RESET}},
    {CLASSES{XON_RESET}},
    {CLASSES{FMAX_RESET}}
  };

  localparam logic [SENSOR_SET_BITS-1:0] SENSOR_RESET = {1'b0, CHANNEL_RESET, THRESHOLD_RESET};

  // ==========================================================================
  // Domain flags
  // ==========================================================================

  logic core_resetting;
  logic sens_ready;
  logic pclk_resetting;
  logic core_ready_flag;
  logic core_ready_sync;
  logic core_reset_sync;
  logic pause_hold_sync;
  logic sens_ready_sync;
  logic alarm_sync;
  logic core_snapshot_ready;

  // Reset states, registered for their synchronizers
  always_ff @(posedge clk) begin
    core_resetting <= rst_core;
  end

  always_ff @(posedge sens_clk) begin
    sens_ready <= !rst_sens;
  end

  always_ff @(posedge pclk) begin
    pclk_resetting <= rst_pclk;
  end

  cnm_sync #(.WIDTH(3)) u_core_flag_sync (
    .clk (pclk),
    .d   ({core_ready, core_resetting, pause_hold}),
    .q   ({core_ready_sync, core_reset_sync, pause_hold_sync})
  );

  cnm_sync #(.WIDTH(2)) u_sensor_flag_sync (
    .clk (pclk),
    .d   ({sens_ready, sens_alarm}),
    .q   ({sens_ready_sync, alarm_sync})
  );

  always_ff @(posedge pclk) begin
    if (rst_pclk) begin
      core_ready_flag     <= 1'b0;
      status_sensor_ready <= 1'b0;
      status_pause_hold   <= 1'b0;
      status_alarm        <= 1'b0;
    end else begin
      core_ready_flag     <= core_ready_sync;
      status_sensor_ready <= sens_ready_sync;
      status_pause_hold   <= pause_hold_sync;
      status_alarm        <= alarm_sync;
    end
  end

  // CORE_READY also waits for a status snapshot taken with the core ready,
  // so that SWEEP_COUNT is current in the first cycle in which it reads 1.
  assign status_core_ready = core_ready_flag && core_snapshot_ready;

  // ==========================================================================
  // Core configuration, APB side
  // ==========================================================================

  logic [CORE_SET_BITS-1:0] committed_core;
  logic                     committed_core_clk;
  logic                     committed_core_reset;
  logic                     release_held;
  logic                     core_reload;
  logic                     core_send;
  logic                     core_idle;
  logic                     core_req;
  logic                     core_ack;

  // The committed set survives an APB reset alone, so that a transfer in
  // flight completes with the data it started with. With the core in reset
  // as well it takes the working registers, which hold their reset values
  // from the second edge of the APB reset on.
  assign committed_core_reset = rst_pclk && pclk_resetting && core_reset_sync;

  cnm_clock_gate u_committed_core_gate (
    .clk         (pclk),
    .enable      (commit_core || committed_core_reset),
    .test_enable (scan_en),
    .gclk        (committed_core_clk)
  );

  always_ff @(posedge committed_core_clk) begin
    committed_core <= {work_kp, work_ki, work_dref, work_xoff, work_xon, work_fmax};
  end

  // Reload whenever the core has been seen not ready, and after an APB reset.
  assign core_send = commit_core
                  || (core_reload && status_core_ready && !command_core && core_idle);

  always_ff @(posedge pclk) begin
    if (rst_pclk || !status_core_ready) begin
      core_reload <= 1'b1;
    end else if (core_send) begin
      core_reload <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (committed_core_reset) begin
      release_held <= 1'b0;
    end else if (core_send) begin
      release_held <= commit_core && commit_release;
    end
  end

  cnm_handshake_tx u_core_tx (
    .clk    (pclk),
    .rst    (rst_pclk),
    .start  (core_send),
    .cancel (!status_core_ready),
    .ack    (core_ack),
    .req    (core_req),
    .idle   (core_idle)
  );

  assign status_core_busy = !core_idle;

  // ==========================================================================
  // Core configuration, core side
  // ==========================================================================

  logic [CORE_SET_BITS-1:0] staged_core;
  logic [CORE_SET_BITS-1:0] active_core;
  logic                     staged_clk;
  logic                     active_clk;
  logic                     core_capture;
  logic                     staged_valid;
  logic                     staged_due;
  logic                     staged_release;
  logic                     sweep_parity;
  logic                     sweep_start;
  logic                     apply;

  // A staged set waits for the first sweep that starts after it arrived, so
  // a commit never reaches a sweep that began before it. A newer set is
  // held off while an older one waits for its load window.
  //
  // CORE_READY lags a core reset, so a command can still be sent just after
  // the reset takes hold. The receiver stays in reset until the core leaves
  // initialization, which drops that transfer and its release. The reload
  // from S0 then brings the committed set with the pause hold kept.
  logic core_rx_reset;

  assign core_rx_reset = rst_core || !core_ready;

  cnm_handshake_rx u_core_rx (
    .clk     (clk),
    .rst     (core_rx_reset),
    .req     (core_req),
    .hold    (staged_valid && staged_due),
    .capture (core_capture),
    .ack     (core_ack)
  );

  cnm_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (core_capture),
    .test_enable (scan_en),
    .gclk        (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_core <= committed_core;
  end

  assign sweep_start = sweep_count[0] != sweep_parity;
  assign apply       = load_window && staged_valid && staged_due;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      sweep_parity   <= 1'b0;
      staged_valid   <= 1'b0;
      staged_due     <= 1'b0;
      staged_release <= 1'b0;
      cfg_release    <= 1'b0;
    end else begin
      sweep_parity <= sweep_count[0];
      cfg_release  <= apply && staged_release;

      if (core_capture) begin
        staged_valid   <= 1'b1;
        staged_due     <= 1'b0;
        staged_release <= release_held || (staged_valid && staged_release);
      end else begin
        if (apply) begin
          staged_valid <= 1'b0;
        end
        if (sweep_start) begin
          staged_due <= 1'b1;
        end
      end
    end
  end

  cnm_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (apply || rst_core),
    .test_enable (scan_en),
    .gclk        (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst_core) begin
      active_core <= CORE_RESET;
    end else begin
      active_core <= staged_core;
    end
  end

  assign {cfg_kp, cfg_ki, cfg_dref, cfg_xoff, cfg_xon, cfg_fmax} = active_core;

  // ==========================================================================
  // Sensor configuration
  // ==========================================================================

  logic [SENSOR_SET_BITS-1:0] committed_sensor;
  logic [SENSOR_SET_BITS-1:0] active_sensor;
  logic                       sensor_reload;
  logic                       sensor_send;
  logic                       sensor_idle;
  logic                       sensor_req;
  logic                       sensor_ack;
  logic                       sensor_capture;

  always_ff @(posedge pclk) begin
    if (commit_sensor || (rst_pclk && pclk_resetting && !sens_ready_sync)) begin
      committed_sensor <= {work_sens_enable, work_sens_channel, work_sens_threshold};
    end
  end

  assign sensor_send = commit_sensor
                    || (sensor_reload && status_sensor_ready && !command_sensor && sensor_idle);

  always_ff @(posedge pclk) begin
    if (rst_pclk || !status_sensor_ready) begin
      sensor_reload <= 1'b1;
    end else if (sensor_send) begin
      sensor_reload <= 1'b0;
    end
  end

  cnm_handshake_tx u_sensor_tx (
    .clk    (pclk),
    .rst    (rst_pclk),
    .start  (sensor_send),
    .cancel (!status_sensor_ready),
    .ack    (sensor_ack),
    .req    (sensor_req),
    .idle   (sensor_idle)
  );

  assign status_sensor_busy = !sensor_idle;

  cnm_handshake_rx u_sensor_rx (
    .clk     (sens_clk),
    .rst     (rst_sens),
    .req     (sensor_req),
    .hold    (1'b0),
    .capture (sensor_capture),
    .ack     (sensor_ack)
  );

  always_ff @(posedge sens_clk) begin
    if (rst_sens) begin
      active_sensor <= SENSOR_RESET;
    end else if (sensor_capture) begin
      active_sensor <= committed_sensor;
    end
  end

  assign {sens_enable, sens_channel, sens_threshold} = active_sensor;

  // ==========================================================================
  // Status snapshots
  // ==========================================================================

  cnm_status_link #(.WIDTH(33)) u_core_status (
    .src_clk       (clk),
    .src_rst       (rst_core),
    .src_data      ({core_ready, sweep_count}),
    .dst_clk       (pclk),
    .dst_rst       (rst_pclk),
    .dst_resetting (pclk_resetting),
    .dst_clear     (1'b0),
    .scan_en       (scan_en),
    .dst_data      ({core_snapshot_ready, status_sweep_count})
  );

  // The codes are cleared while the sensor domain is in reset, as they are
  // in that domain, so no code from before the reset is read after it.
  cnm_status_link #(.WIDTH(52)) u_sensor_status (
    .src_clk       (sens_clk),
    .src_rst       (rst_sens),
    .src_data      ({sens_code_valid, sens_code}),
    .dst_clk       (pclk),
    .dst_rst       (rst_pclk),
    .dst_resetting (pclk_resetting),
    .dst_clear     (!sens_ready_sync),
    .scan_en       (scan_en),
    .dst_data      ({status_code_valid, status_code})
  );

endmodule
