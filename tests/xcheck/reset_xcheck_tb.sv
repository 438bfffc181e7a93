// ============================================================================
// reset_xcheck_tb.sv
// Control outputs known after reset, from an unknown start
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD  = 0.941;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE  = 3.217;
  localparam real SENS_PERIOD = 20.0;
  localparam real SENS_PHASE  = 7.593;

  // The three resets are held together, as at power-up, for eight edges of
  // the slowest clock. Each domain's two synchronizer stages take two edges
  // and its registers are cleared at the third, so its outputs are checked
  // from the falling edge after that.
  localparam int  RESET_EDGES = 8;
  localparam int  ACTED_EDGES = 3;
  localparam int  RUN_CYCLES  = 2200;
  localparam real READY_LIMIT = 1500.0;
  localparam int  MAX_REPORTS = 20;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------

  logic clk      = 1'b0;
  logic pclk     = 1'b0;
  logic sens_clk = 1'b0;

  initial begin
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  initial begin
    #(SENS_PHASE);
    forever #(SENS_PERIOD / 2) sens_clk = ~sens_clk;
  end

  logic        rst_n       = 1'b0;
  logic        presetn     = 1'b0;
  logic        sens_rst_n  = 1'b0;
  logic        scan_en     = 1'b0;
  logic        test_mode   = 1'b0;
  logic [15:0] scan_in     = '0;
  logic [3:0]  arr_valid   = '0;
  logic [35:0] arr_queue   = '0;
  logic [55:0] arr_bytes   = '0;
  logic [1:0]  dep_valid   = '0;
  logic [17:0] dep_queue   = '0;
  logic [27:0] dep_bytes   = '0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;

  wire  [1:0]  mark_valid;
  wire  [1:0]  mark_ce;
  wire  [2:0]  pfc_valid;
  wire  [17:0] pfc_port;
  wire  [8:0]  pfc_class;
  wire  [2:0]  pfc_xoff;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         temp_alarm;
  wire  [15:0] scan_out;

  krosnova_cnm dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .arr_valid   (arr_valid),
    .arr_queue   (arr_queue),
    .arr_bytes   (arr_bytes),
    .dep_valid   (dep_valid),
    .dep_queue   (dep_queue),
    .dep_bytes   (dep_bytes),
    .mark_valid  (mark_valid),
    .mark_ce     (mark_ce),
    .pfc_valid   (pfc_valid),
    .pfc_port    (pfc_port),
    .pfc_class   (pfc_class),
    .pfc_xoff    (pfc_xoff),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .sens_clk    (sens_clk),
    .sens_rst_n  (sens_rst_n),
    .temp_alarm  (temp_alarm),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  logic core_checked   = 1'b0;
  logic apb_checked    = 1'b0;
  logic sensor_checked = 1'b0;
  int   unknowns       = 0;
  int   samples        = 0;

  task automatic check(input string name, input logic unknown, input string bits);
    samples++;
    if (unknown) begin
      unknowns++;
      if (unknowns <= MAX_REPORTS) begin
        $display("xcheck: %s is %s at %0.3f ns", name, bits, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      check("mark_valid", $isunknown(mark_valid), $sformatf("%b", mark_valid));
      check("mark_ce", $isunknown(mark_ce), $sformatf("%b", mark_ce));
      check("pfc_valid", $isunknown(pfc_valid), $sformatf("%b", pfc_valid));
      check("pfc_xoff", $isunknown(pfc_xoff), $sformatf("%b", pfc_xoff));
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      check("apb_pready", $isunknown(apb_pready), $sformatf("%b", apb_pready));
      check("apb_pslverr", $isunknown(apb_pslverr), $sformatf("%b", apb_pslverr));
    end
  end

  always @(negedge sens_clk) begin
    if (sensor_checked) begin
      check("temp_alarm", $isunknown(temp_alarm), $sformatf("%b", temp_alarm));
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  initial begin
    repeat (ACTED_EDGES) @(posedge clk);
    core_checked = 1'b1;
  end

  initial begin
    repeat (ACTED_EDGES) @(posedge pclk);
    apb_checked = 1'b1;
  end

  initial begin
    repeat (ACTED_EDGES) @(posedge sens_clk);
    sensor_checked = 1'b1;
  end

  initial begin
    repeat (RESET_EDGES) @(posedge sens_clk);
    #(SENS_PERIOD / 4);
    rst_n      = 1'b1;
    presetn    = 1'b1;
    sens_rst_n = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  // Known random records on every lane once the core is out of reset
  initial begin
    wait (rst_n);
    forever begin
      @(negedge clk);
      arr_valid = 4'($urandom);
      arr_queue = {$urandom, $urandom};
      arr_bytes = {$urandom, $urandom};
      dep_valid = 2'($urandom);
      dep_queue = 18'($urandom);
      dep_bytes = 28'($urandom);
    end
  end

  // --------------------------------------------------------------------------
  // APB
  // --------------------------------------------------------------------------

  task automatic apb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] data, output logic [31:0] read_data);
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  logic [31:0] read_data;

  // The sensor converts a temperature above the threshold, so the alarm
  // sets during the run.
  initial begin
    tvsensor_pkg::code[0] = 12'hA00;
    wait (presetn);
    apb_access(1'b0, 12'h000, '0, read_data);
    do begin
      apb_access(1'b0, 12'h004, '0, read_data);
    end while (read_data[1:0] !== 2'b11 && $realtime < READY_LIMIT);
    apb_access(1'b1, 12'h014, 32'h0000_0800, read_data);
    apb_access(1'b1, 12'h010, 32'h0000_0001, read_data);
    apb_access(1'b1, 12'h008, 32'h0000_0002, read_data);
    apb_access(1'b1, 12'h100, 32'h0000_2080, read_data);
    apb_access(1'b1, 12'h008, 32'h0000_0001, read_data);
    forever begin
      apb_access(1'b0, 12'h020, '0, read_data);
      apb_access(1'b0, 12'h00C, '0, read_data);
    end
  end

  // --------------------------------------------------------------------------
  // End
  // --------------------------------------------------------------------------

  initial begin
    wait (rst_n);
    repeat (RUN_CYCLES) @(posedge clk);
    if (unknowns > 0) begin
      $fatal(1, "xcheck: FAIL, %0d of %0d samples of control outputs unknown after reset", unknowns, samples);
    end
    if (temp_alarm !== 1'b1) begin
      $fatal(1, "xcheck: FAIL, the alarm never set, so the sensor path ran no conversion");
    end
    $display("xcheck: PASS, %0d samples of control outputs, none unknown after reset", samples);
    $finish;
  end

endmodule
