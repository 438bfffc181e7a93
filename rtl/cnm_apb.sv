// ============================================================================
// cnm_apb.sv
// APB3 slave and working configuration registers
// ============================================================================

module cnm_apb
  import cnm_pkg::*;
(
  input  logic                          pclk,
  input  logic                          rst_pclk,
  input  logic                          scan_en,

  // APB3
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [11:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,

  // Working registers
  output logic [CLASSES*GAIN_BITS-1:0]  work_kp,
  output logic [CLASSES*GAIN_BITS-1:0]  work_ki,
  output logic [CLASSES*DEPTH_BITS-1:0] work_dref,
  output logic [CLASSES*DEPTH_BITS-1:0] work_xoff,
  output logic [CLASSES*DEPTH_BITS-1:0] work_xon,
  output logic [CLASSES*RATE_BITS-1:0]  work_fmax,
  output logic                          work_sens_enable,
  output logic [1:0]                    work_sens_channel,
  output logic [11:0]                   work_sens_threshold,

  // Commands
  output logic                          command_core,
  output logic                          command_sensor,
  output logic                          commit_core,
  output logic                          commit_sensor,
  output logic                          commit_release,

  // Status
  input  logic                          status_core_ready,
  input  logic                          status_sensor_ready,
  input  logic                          status_core_busy,
  input  logic                          status_sensor_busy,
  input  logic                          status_pause_hold,
  input  logic                          status_alarm,
  input  logic [31:0]                   status_sweep_count,
  input  logic [47:0]                   status_code,
  input  logic [3:0]                    status_code_valid
);

  localparam logic [31:0] BLOCK_ID = 32'h434E_4D01;

  localparam int REG_GAIN = 0;
  localparam int REG_DREF = 1;
  localparam int REG_XOFF = 2;
  localparam int REG_XON  = 3;
  localparam int REG_FMAX = 4;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic [9:0] word;
  logic [2:0] class_index;
  logic [2:0] class_reg;
  logic       sel_id;
  logic       sel_status;
  logic       sel_command;
  logic       sel_sweep;
  logic       sel_sens_ctrl;
  logic       sel_threshold;
  logic       sel_code;
  logic       sel_class;
  logic       mapped;
  logic       core_group;
  logic       sensor_group;

  assign word        = apb_paddr[11:2];
  assign class_index = apb_paddr[7:5];
  assign class_reg   = apb_paddr[4:2];

  assign sel_id        = word == 10'h000;
  assign sel_status    = word == 10'h001;
  assign sel_command   = word == 10'h002;
  assign sel_sweep     = word == 10'h003;
  assign sel_sens_ctrl = word == 10'h004;
  assign sel_threshold = word == 10'h005;
  assign sel_code      = word[9:2] == 8'h02;
  assign sel_class     = apb_paddr[11:8] == 4'h1 && class_reg <= 3'(REG_FMAX);

  assign mapped       = sel_id || sel_status || sel_command || sel_sweep || sel_sens_ctrl
                     || sel_threshold || sel_code || sel_class;
  assign core_group   = sel_class || sel_sweep;
  assign sensor_group = sel_sens_ctrl || sel_threshold || sel_code;

  // ==========================================================================
  // Commands
  // ==========================================================================

  logic command_write;
  logic command_refused;
  logic command_wait;

  // RELEASE commits the core set as well.
  assign command_write  = apb_psel && apb_pwrite && sel_command;
  assign command_core   = command_write && (apb_pwdata[0] || apb_pwdata[2]);
  assign command_sensor = command_write && apb_pwdata[1];

  assign command_refused = (command_core && !status_core_ready)
                        || (command_sensor && !status_sensor_ready);
  assign command_wait    = !command_refused
                        && ((command_core && status_core_busy)
                         || (command_sensor && status_sensor_busy));

  // ==========================================================================
  // Response
  // ==========================================================================

  logic        respond;
  logic        complete;
  logic        error;
  logic [31:0] read_data;

  // The response is decided in the setup phase, or again in each access
  // cycle while a command waits, and registered for the access phase.
  assign respond  = apb_psel && !(apb_penable && apb_pready);
  assign complete = apb_psel && apb_penable && apb_pready;

  assign error = !mapped
              || (core_group && !status_core_ready)
              || (sensor_group && !status_sensor_ready)
              || command_refused;

  always_ff @(posedge pclk) begin
    if (rst_pclk) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else if (respond) begin
      apb_pready  <= error || !command_wait;
      apb_pslverr <= error;
      apb_prdata  <= (error || apb_pwrite) ? '0 : read_data;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end
  end

  // A command takes effect at the edge that completes its access.
  assign commit_core    = complete && !apb_pslverr && command_core;
  assign commit_sensor  = complete && !apb_pslverr && command_sensor;
  assign commit_release = apb_pwdata[2];

  // ==========================================================================
  // Class registers
  // ==========================================================================

  logic write_ok;

  assign write_ok = complete && apb_pwrite && !apb_pslverr;

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    logic [4:0]            write_reg;
    logic [4:0]            reg_clk;
    logic [GAIN_BITS-1:0]  kp;
    logic [GAIN_BITS-1:0]  ki;
    logic [DEPTH_BITS-1:0] dref;
    logic [DEPTH_BITS-1:0] xoff;
    logic [DEPTH_BITS-1:0] xon;
    logic [RATE_BITS-1:0]  fmax;

    for (genvar r = 0; r <= REG_FMAX; r++) begin : g_reg
      assign write_reg[r] = write_ok && sel_class && class_index == 3'(c) && class_reg == 3'(r);

      cnm_clock_gate u_gate (
        .clk         (pclk),
        .enable      (write_reg[r] || rst_pclk),
        .test_enable (scan_en),
        .gclk        (reg_clk[r])
      );
    end

    always_ff @(posedge reg_clk[REG_GAIN]) begin
      if (rst_pclk) begin
        kp <= KP_RESET;
        ki <= KI_RESET;
      end else begin
        kp <= apb_pwdata[7:0];
        ki <= apb_pwdata[15:8];
      end
    end

    always_ff @(posedge reg_clk[REG_DREF]) begin
      dref <= rst_pclk ? DREF_RESET : apb_pwdata[23:0];
    end

    always_ff @(posedge reg_clk[REG_XOFF]) begin
      xoff <= rst_pclk ? XOFF_RESET : apb_pwdata[23:0];
    end

    always_ff @(posedge reg_clk[REG_XON]) begin
      xon <= rst_pclk ? XON_RESET : apb_pwdata[23:0];
    end

    always_ff @(posedge reg_clk[REG_FMAX]) begin
      fmax <= rst_pclk ? FMAX_RESET : apb_pwdata[17:0];
    end

    assign work_kp[GAIN_BITS*c +: GAIN_BITS]     = kp;
    assign work_ki[GAIN_BITS*c +: GAIN_BITS]     = ki;
    assign work_dref[DEPTH_BITS*c +: DEPTH_BITS] = dref;
    assign work_xoff[DEPTH_BITS*c +: DEPTH_BITS] = xoff;
    assign work_xon[DEPTH_BITS*c +: DEPTH_BITS]  = xon;
    assign work_fmax[RATE_BITS*c +: RATE_BITS]   = fmax;
  end

  // ==========================================================================
  // Sensor registers
  // ==========================================================================

  always_ff @(posedge pclk) begin
    if (rst_pclk) begin
      work_sens_enable    <= 1'b0;
      work_sens_channel   <= CHANNEL_RESET;
      work_sens_threshold <= THRESHOLD_RESET;
    end else if (write_ok) begin
      if (sel_sens_ctrl) begin
        work_sens_enable  <= apb_pwdata[0];
        work_sens_channel <= apb_pwdata[5:4];
      end
      if (sel_threshold) begin
        work_sens_threshold <= apb_pwdata[11:0];
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] class_data;
  logic [31:0] code_data;
  logic [1:0]  code_index;

  assign code_index = apb_paddr[3:2];

  always_comb begin
    case (class_reg)
      3'(REG_GAIN): class_data = {16'h0, work_ki[GAIN_BITS*class_index +: GAIN_BITS],
                                         work_kp[GAIN_BITS*class_index +: GAIN_BITS]};
      3'(REG_DREF): class_data = {8'h0, work_dref[DEPTH_BITS*class_index +: DEPTH_BITS]};
      3'(REG_XOFF): class_data = {8'h0, work_xoff[DEPTH_BITS*class_index +: DEPTH_BITS]};
      3'(REG_XON):  class_data = {8'h0, work_xon[DEPTH_BITS*class_index +: DEPTH_BITS]};
      default:      class_data = {14'h0, work_fmax[RATE_BITS*class_index +: RATE_BITS]};
    endcase
  end

  assign code_data = {status_code_valid[code_index], 19'h0, status_code[12*code_index +: 12]};

  always_comb begin
    read_data = '0;
    if (sel_id) begin
      read_data = BLOCK_ID;
    end
    if (sel_status) begin
      read_data = {26'h0, status_alarm, status_pause_hold, status_sensor_busy,
                   status_core_busy, status_sensor_ready, status_core_ready};
    end
    if (sel_sweep) begin
      read_data = status_sweep_count;
    end
    if (sel_sens_ctrl) begin
      read_data = {26'h0, work_sens_channel, 3'h0, work_sens_enable};
    end
    if (sel_threshold) begin
      read_data = {20'h0, work_sens_threshold};
    end
    if (sel_code) begin
      read_data = code_data;
    end
    if (sel_class) begin
      read_data = class_data;
    end
  end

endmodule
