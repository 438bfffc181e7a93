// ============================================================================
// krosnova_cnm.sv
// Krosnova-CNM congestion notification block, top level
// ============================================================================

module krosnova_cnm
  import cnm_pkg::*;
#(
  parameter int RATE_LANES = 3
) (
  // Core clock and reset
  input  logic                    clk,
  input  logic                    rst_n,

  // Arrival records
  input  logic [3:0]              arr_valid,
  input  logic [35:0]             arr_queue,
  input  logic [55:0]             arr_bytes,

  // Departure records
  input  logic [1:0]              dep_valid,
  input  logic [17:0]             dep_queue,
  input  logic [27:0]             dep_bytes,

  // Marks
  output logic [1:0]              mark_valid,
  output logic [1:0]              mark_ce,

  // PFC events
  output logic [RATE_LANES-1:0]   pfc_valid,
  output logic [6*RATE_LANES-1:0] pfc_port,
  output logic [3*RATE_LANES-1:0] pfc_class,
  output logic [RATE_LANES-1:0]   pfc_xoff,

  // APB
  input  logic                    pclk,
  input  logic                    presetn,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  // Sensor
  input  logic                    sens_clk,
  input  logic                    sens_rst_n,
  output logic                    temp_alarm,

  // Test
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out
);

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  logic rst_core;
  logic rst_pclk;
  logic rst_sens;

  cnm_reset_sync u_reset_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  cnm_reset_sync u_reset_apb (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst       (rst_pclk)
  );

  cnm_reset_sync u_reset_sensor (
    .clk       (sens_clk),
    .rst_n     (sens_rst_n),
    .test_mode (test_mode),
    .rst       (rst_sens)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // ------------------------------------------------------------------------
  // Sequencing
  // ------------------------------------------------------------------------

  logic        init_active;
  logic [6:0]  init_addr;
  logic        record_enable;
  logic        sweep_next;
  logic        count_bank;
  logic        core_ready;
  logic [31:0] sweep_count;

  cnm_sweep_ctrl #(.RATE_LANES(RATE_LANES)) u_sweep (
    .clk           (clk),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .init_active   (init_active),
    .init_addr     (init_addr),
    .record_enable (record_enable),
    .sweep_next    (sweep_next),
    .count_bank    (count_bank),
    .core_ready    (core_ready),
    .sweep_count   (sweep_count)
  );

  // ------------------------------------------------------------------------
  // Record lanes
  // ------------------------------------------------------------------------

  logic                   drain_re;
  logic                   drain_rbank;
  logic [6:0]             drain_raddr;
  logic                   drain_we;
  logic                   drain_wbank;
  logic [6:0]             drain_waddr;
  logic [6*WORD_BITS-1:0] drain_word;
  logic [6*16-1:0]        drain_carries;
  logic [1:0]             dep_sampled_valid;
  logic [17:0]            dep_sampled_queue;

  cnm_lane u_arr0 (
    .clk           (clk),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .record_valid  (arr_valid[0]),
    .record_queue  (arr_queue[9*0 +: 9]),
    .record_bytes  (arr_bytes[14*0 +: 14]),
    .record_enable (record_enable),
    .sampled_valid (),
    .sampled_queue (),
    .init_active   (init_active),
    .init_addr     (init_addr),
    .sweep_next    (sweep_next),
    .count_bank    (count_bank),
    .drain_re      (drain_re),
    .drain_rbank   (drain_rbank),
    .drain_raddr   (drain_raddr),
    .drain_we      (drain_we),
    .drain_wbank   (drain_wbank),
    .drain_waddr   (drain_waddr),
    .drain_word    (drain_word[64*0 +: 64]),
    .drain_carries (drain_carries[16*0 +: 16])
  );

  cnm_lane u_arr1 (
    .clk           (clk),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .record_valid  (arr_valid[1]),
    .record_queue  (arr_queue[9*1 +: 9]),
    .record_bytes  (arr_bytes[14*1 +: 14]),
    .record_enable (record_enable),
    .sampled_valid (),
    .sampled_queue (),
    .init_active   (init_active),
    .init_addr     (init_addr),
    .sweep_next    (sweep_next),
    .count_bank    (count_bank),
    .drain_re      (drain_re),
    .drain_rbank   (drain_rbank),
    .drain_raddr   (drain_raddr),
    .drain_we      (drain_we),
    .drain_wbank   (drain_wbank),
    .drain_waddr   (drain_waddr),
    .drain_word    (drain_word[64*1 +: 64]),
    .drain_carries (drain_carries[16*1 +: 16])
  );

  cnm_lane u_arr2 (
    .clk           (clk),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .record_valid  (arr_valid[2]),
    .record_queue  (arr_queue[9*2 +: 9]),
    .record_bytes  (arr_bytes[14*2 +: 14]),
    .record_enable (record_enable),
    .sampled_valid (),
    .sampled_queue (),
    .init_active   (init_active),
    .init_addr     (init_addr),
    .sweep_next    (sweep_next),
    .count_bank    (count_bank),
    .drain_re      (drain_re),
    .drain_rbank   (drain_rbank),
    .drain_raddr   (drain_raddr),
    .drain_we      (drain_we),
    .drain_wbank   (drain_wbank),
    .drain_waddr   (drain_waddr),
    .drain_word    (drain_word[64*2 +: 64]),
    .drain_carries (drain_carries[16*2 +: 16])
  );

  cnm_lane u_arr3 (
    .clk           (clk),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .record_valid  (arr_valid[3]),
    .record_queue  (arr_queue[9*3 +: 9]),
    .record_bytes  (arr_bytes[14*3 +: 14]),
    .record_enable (record_enable),
    .sampled_valid (),
    .sampled_queue (),
    .init_active   (init_active),
    .init_addr     (init_addr),
    .sweep_next    (sweep_next),
    .count_bank    (count_bank),
    .drain_re      (drain_re),
    .drain_rbank   (drain_rbank),
    .drain_raddr   (drain_raddr),
    .drain_we      (drain_we),
    .drain_wbank   (drain_wbank),
    .drain_waddr   (drain_waddr),
    .drain_word    (drain_word[64*3 +: 64]),
    .drain_carries (drain_carries[16*3 +: 16])
  );

  cnm_lane u_dep0 (
    .clk           (clk),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .record_valid  (dep_valid[0]),
    .record_queue  (dep_queue[9*0 +: 9]),
    .record_bytes  (dep_bytes[14*0 +: 14]),
    .record_enable (record_enable),
    .sampled_valid (dep_sampled_valid[0]),
    .sampled_queue (dep_sampled_queue[9*0 +: 9]),
    .init_active   (init_active),
    .init_addr     (init_addr),
    .sweep_next    (sweep_next),
    .count_bank    (count_bank),
    .drain_re      (drain_re),
    .drain_rbank   (drain_rbank),
    .drain_raddr   (drain_raddr),
    .drain_we      (drain_we),
    .drain_wbank   (drain_wbank),
    .drain_waddr   (drain_waddr),
    .drain_word    (drain_word[64*4 +: 64]),
    .drain_carries (drain_carries[16*4 +: 16])
  );

  cnm_lane u_dep1 (
    .clk           (clk),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .record_valid  (dep_valid[1]),
    .record_queue  (dep_queue[9*1 +: 9]),
    .record_bytes  (dep_bytes[14*1 +: 14]),
    .record_enable (record_enable),
    .sampled_valid (dep_sampled_valid[1]),
    .sampled_queue (dep_sampled_queue[9*1 +: 9]),
    .init_active   (init_active),
    .init_addr     (init_addr),
    .sweep_next    (sweep_next),
    .count_bank    (count_bank),
    .drain_re      (drain_re),
    .drain_rbank   (drain_rbank),
    .drain_raddr   (drain_raddr),
    .drain_we      (drain_we),
    .drain_wbank   (drain_wbank),
    .drain_waddr   (drain_waddr),
    .drain_word    (drain_word[64*5 +: 64]),
    .drain_carries (drain_carries[16*5 +: 16])
  );

  // ------------------------------------------------------------------------
  // Drain
  // ------------------------------------------------------------------------

  logic                                step_valid;
  logic                                step_first;
  logic                                step_refresh;
  logic [RATE_LANES-1:0]               step_lane_valid;
  logic [QUEUE_BITS*RATE_LANES-1:0]    step_queue;
  logic [ARR_SUM_BITS*RATE_LANES-1:0]  step_arr;
  logic [DEP_SUM_BITS*RATE_LANES-1:0]  step_dep;

  cnm_drain #(.RATE_LANES(RATE_LANES)) u_drain (
    .clk             (clk),
    .rst             (rst_core),
    .sweep_next      (sweep_next),
    .core_ready      (core_ready),
    .count_bank      (count_bank),
    .drain_re        (drain_re),
    .drain_rbank     (drain_rbank),
    .drain_raddr     (drain_raddr),
    .drain_we        (drain_we),
    .drain_wbank     (drain_wbank),
    .drain_waddr     (drain_waddr),
    .drain_word      (drain_word),
    .drain_carries   (drain_carries),
    .step_valid      (step_valid),
    .step_first      (step_first),
    .step_refresh    (step_refresh),
    .step_lane_valid (step_lane_valid),
    .step_queue      (step_queue),
    .step_arr        (step_arr),
    .step_dep        (step_dep)
  );

  // ------------------------------------------------------------------------
  // Rate engine
  // ------------------------------------------------------------------------

  logic [CLASSES*GAIN_BITS-1:0]     cfg_kp;
  logic [CLASSES*GAIN_BITS-1:0]     cfg_ki;
  logic [CLASSES*DEPTH_BITS-1:0]    cfg_dref;
  logic [CLASSES*DEPTH_BITS-1:0]    cfg_xoff;
  logic [CLASSES*DEPTH_BITS-1:0]    cfg_xon;
  logic [CLASSES*RATE_BITS-1:0]     cfg_fmax;
  logic                             cfg_release;
  logic                             load_window;
  logic                             pause_hold;
  logic [RATE_LANES-1:0]            res_valid;
  logic [QUEUE_BITS*RATE_LANES-1:0] res_queue;
  logic [PROB_BITS*RATE_LANES-1:0]  res_prob;
  logic [RATE_LANES-1:0]            res_event;
  logic [RATE_LANES-1:0]            res_xoff;

  cnm_rate_engine #(.RATE_LANES(RATE_LANES)) u_engine (
    .clk             (clk),
    .rst             (rst_core),
    .init_active     (init_active),
    .init_addr       (init_addr),
    .step_valid      (step_valid),
    .step_first      (step_first),
    .step_refresh    (step_refresh),
    .step_lane_valid (step_lane_valid),
    .step_queue      (step_queue),
    .step_arr        (step_arr),
    .step_dep        (step_dep),
    .cfg_kp          (cfg_kp),
    .cfg_ki          (cfg_ki),
    .cfg_dref        (cfg_dref),
    .cfg_xoff        (cfg_xoff),
    .cfg_xon         (cfg_xon),
    .cfg_fmax        (cfg_fmax),
    .cfg_release     (cfg_release),
    .load_window     (load_window),
    .pause_hold      (pause_hold),
    .res_valid       (res_valid),
    .res_queue       (res_queue),
    .res_prob        (res_prob),
    .res_event       (res_event),
    .res_xoff        (res_xoff)
  );

  cnm_pfc #(.RATE_LANES(RATE_LANES)) u_pfc (
    .clk       (clk),
    .rst       (rst_core),
    .res_valid (res_valid),
    .res_queue (res_queue),
    .res_event (res_event),
    .res_xoff  (res_xoff),
    .pfc_valid (pfc_valid),
    .pfc_port  (pfc_port),
    .pfc_class (pfc_class),
    .pfc_xoff  (pfc_xoff)
  );

  // ------------------------------------------------------------------------
  // Probabilities and marks
  // ------------------------------------------------------------------------

  logic [1:0]   prob_re;
  logic [11:0]  prob_raddr;
  logic [127:0] prob_rdata;

  cnm_prob_store #(.RATE_LANES(RATE_LANES)) u_prob (
    .clk         (clk),
    .init_active (init_active),
    .init_addr   (init_addr),
    .res_valid   (res_valid),
    .res_queue   (res_queue),
    .res_prob    (res_prob),
    .mark_re     (prob_re),
    .mark_raddr  (prob_raddr),
    .mark_rdata  (prob_rdata)
  );

  cnm_marker #(.SEED(MARK_SEED0)) u_mark0 (
    .clk           (clk),
    .rst           (rst_core),
    .sampled_valid (dep_sampled_valid[0]),
    .sampled_queue (dep_sampled_queue[8:0]),
    .prob_re       (prob_re[0]),
    .prob_raddr    (prob_raddr[5:0]),
    .prob_rdata    (prob_rdata[63:0]),
    .mark_valid    (mark_valid[0]),
    .mark_ce       (mark_ce[0])
  );

  cnm_marker #(.SEED(MARK_SEED1)) u_mark1 (
    .clk           (clk),
    .rst           (rst_core),
    .sampled_valid (dep_sampled_valid[1]),
    .sampled_queue (dep_sampled_queue[17:9]),
    .prob_re       (prob_re[1]),
    .prob_raddr    (prob_raddr[11:6]),
    .prob_rdata    (prob_rdata[127:64]),
    .mark_valid    (mark_valid[1]),
    .mark_ce       (mark_ce[1])
  );

  // ------------------------------------------------------------------------
  // Configuration and APB
  // ------------------------------------------------------------------------

  logic [CLASSES*GAIN_BITS-1:0]  work_kp;
  logic [CLASSES*GAIN_BITS-1:0]  work_ki;
  logic [CLASSES*DEPTH_BITS-1:0] work_dref;
  logic [CLASSES*DEPTH_BITS-1:0] work_xoff;
  logic [CLASSES*DEPTH_BITS-1:0] work_xon;
  logic [CLASSES*RATE_BITS-1:0]  work_fmax;
  logic                          work_sens_enable;
  logic [1:0]                    work_sens_channel;
  logic [11:0]                   work_sens_threshold;
  logic                          command_core;
  logic                          command_sensor;
  logic                          commit_core;
  logic                          commit_sensor;
  logic                          commit_release;
  logic                          status_core_ready;
  logic                          status_sensor_ready;
  logic                          status_core_busy;
  logic                          status_sensor_busy;
  logic                          status_pause_hold;
  logic                          status_alarm;
  logic [31:0]                   status_sweep_count;
  logic [47:0]                   status_code;
  logic [3:0]                    status_code_valid;

  cnm_apb u_apb (
    .pclk                (pclk),
    .rst_pclk            (rst_pclk),
    .scan_en             (scan_en),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .work_kp             (work_kp),
    .work_ki             (work_ki),
    .work_dref           (work_dref),
    .work_xoff           (work_xoff),
    .work_xon            (work_xon),
    .work_fmax           (work_fmax),
    .work_sens_enable    (work_sens_enable),
    .work_sens_channel   (work_sens_channel),
    .work_sens_threshold (work_sens_threshold),
    .command_core        (command_core),
    .command_sensor      (command_sensor),
    .commit_core         (commit_core),
    .commit_sensor       (commit_sensor),
    .commit_release      (commit_release),
    .status_core_ready   (status_core_ready),
    .status_sensor_ready (status_sensor_ready),
    .status_core_busy    (status_core_busy),
    .status_sensor_busy  (status_sensor_busy),
    .status_pause_hold   (status_pause_hold),
    .status_alarm        (status_alarm),
    .status_sweep_count  (status_sweep_count),
    .status_code         (status_code),
    .status_code_valid   (status_code_valid)
  );

  logic        sens_enable;
  logic [1:0]  sens_channel;
  logic [11:0] sens_threshold;
  logic [47:0] sens_code;
  logic [3:0]  sens_code_valid;

  cnm_config_sync u_sync (
    .clk                 (clk),
    .rst_core            (rst_core),
    .pclk                (pclk),
    .rst_pclk            (rst_pclk),
    .sens_clk            (sens_clk),
    .rst_sens            (rst_sens),
    .scan_en             (scan_en),
    .load_window         (load_window),
    .core_ready          (core_ready),
    .pause_hold          (pause_hold),
    .sweep_count         (sweep_count),
    .cfg_kp              (cfg_kp),
    .cfg_ki              (cfg_ki),
    .cfg_dref            (cfg_dref),
    .cfg_xoff            (cfg_xoff),
    .cfg_xon             (cfg_xon),
    .cfg_fmax            (cfg_fmax),
    .cfg_release         (cfg_release),
    .sens_code           (sens_code),
    .sens_code_valid     (sens_code_valid),
    .sens_alarm          (temp_alarm),
    .sens_enable         (sens_enable),
    .sens_channel        (sens_channel),
    .sens_threshold      (sens_threshold),
    .work_kp             (work_kp),
    .work_ki             (work_ki),
    .work_dref           (work_dref),
    .work_xoff           (work_xoff),
    .work_xon            (work_xon),
    .work_fmax           (work_fmax),
    .work_sens_enable    (work_sens_enable),
    .work_sens_channel   (work_sens_channel),
    .work_sens_threshold (work_sens_threshold),
    .command_core        (command_core),
    .command_sensor      (command_sensor),
    .commit_core         (commit_core),
    .commit_sensor       (commit_sensor),
    .commit_release      (commit_release),
    .status_core_ready   (status_core_ready),
    .status_sensor_ready (status_sensor_ready),
    .status_core_busy    (status_core_busy),
    .status_sensor_busy  (status_sensor_busy),
    .status_pause_hold   (status_pause_hold),
    .status_alarm        (status_alarm),
    .status_sweep_count  (status_sweep_count),
    .status_code         (status_code),
    .status_code_valid   (status_code_valid)
  );

  // ------------------------------------------------------------------------
  // Sensor
  // ------------------------------------------------------------------------

  cnm_sensor_if u_sensor (
    .sens_clk   (sens_clk),
    .rst_sens   (rst_sens),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (sens_enable),
    .channel    (sens_channel),
    .threshold  (sens_threshold),
    .code       (sens_code),
    .code_valid (sens_code_valid),
    .temp_alarm (temp_alarm)
  );

endmodule
