// ============================================================================
// scan_shift_tb.sv
// Shift test of every scan chain in a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS  = 16;
  localparam int  PATTERN = 64;
  localparam int  MARGIN  = 16;
  localparam time PERIOD  = 10ns;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------

  logic clk      = 1'b0;
  logic pclk     = 1'b0;
  logic sens_clk = 1'b0;

  always #(PERIOD / 2) begin
    clk      = ~clk;
    pclk     = ~pclk;
    sens_clk = ~sens_clk;
  end

  logic                rst_n       = 1'b1;
  logic                presetn     = 1'b1;
  logic                sens_rst_n  = 1'b1;
  logic                scan_en     = 1'b1;
  logic                test_mode   = 1'b1;
  logic [CHAINS-1:0]   scan_in     = '0;
  logic [CHAINS-1:0]   scan_out;

  logic [3:0]          arr_valid   = '0;
  logic [35:0]         arr_queue   = '0;
  logic [55:0]         arr_bytes   = '0;
  logic [1:0]          dep_valid   = '0;
  logic [17:0]         dep_queue   = '0;
  logic [27:0]         dep_bytes   = '0;
  logic                apb_psel    = 1'b0;
  logic                apb_penable = 1'b0;
  logic                apb_pwrite  = 1'b0;
  logic [11:0]         apb_paddr   = '0;
  logic [31:0]         apb_pwdata  = '0;

  wire  [1:0]          mark_valid;
  wire  [1:0]          mark_ce;
  wire  [2:0]          pfc_valid;
  wire  [17:0]         pfc_port;
  wire  [8:0]          pfc_class;
  wire  [2:0]          pfc_xoff;
  wire  [31:0]         apb_prdata;
  wire                 apb_pready;
  wire                 apb_pslverr;
  wire                 temp_alarm;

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
  // Chain report
  // --------------------------------------------------------------------------

  int    expected [CHAINS];
  string domain   [CHAINS];
  int    longest;

  task automatic read_report(input string path);
    int    file;
    int    index;
    int    length;
    int    found;
    int    listed_chains;
    int    listed_registers;
    int    total;
    string clock_name;
    string word;
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_check: cannot open the chain report %s", path);
    end
    foreach (expected[chain]) begin
      expected[chain] = -1;
    end
    found            = 0;
    total            = 0;
    longest          = 0;
    listed_chains    = -1;
    listed_registers = -1;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %s %d", index, clock_name, length) == 3) begin
        if (index < 0 || index >= CHAINS || expected[index] >= 0 || length <= 0) begin
          $fatal(1, "scan_check: bad chain line in the report: %s", line);
        end
        expected[index] = length;
        domain[index]   = clock_name;
        longest         = (length > longest) ? length : longest;
        total          += length;
        found++;
      end else if ($sscanf(line, "%s", word) != 1 || word == "chain" || word == "synchronizer") begin
        continue;
      end else if ($sscanf(line, "chains %d", listed_chains) == 1) begin
        continue;
      end else if ($sscanf(line, "scan registers %d", listed_registers) == 1) begin
        continue;
      end else begin
        $fatal(1, "scan_check: unparsed line in the report: %s", line);
      end
    end
    $fclose(file);

    if (found != CHAINS || listed_chains != CHAINS) begin
      $fatal(1, "scan_check: the report lists %0d chains and %0d rows, not %0d", listed_chains, found, CHAINS);
    end
    if (listed_registers != total) begin
      $fatal(1, "scan_check: the report counts %0d scan registers, its rows %0d", listed_registers, total);
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Each chain gets its own pattern, so a chain that ends on another
  // chain's output is caught. The first bit is 1 to mark the arrival.
  logic [PATTERN-1:0] pattern [CHAINS];

  task automatic make_patterns();
    logic [31:0] state;
    foreach (pattern[chain]) begin
      state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][bit_index] = state[0];
      end
      pattern[chain][0] = 1'b1;
    end
  endtask

  // One shift cycle: the output is read at the falling edge, the input
  // changes right after it and is captured at the next rising edge.
  task automatic shift(input logic [CHAINS-1:0] data, output logic [CHAINS-1:0] observed);
    @(negedge clk);
    observed = scan_out;
    scan_in  = data;
  endtask

  logic [CHAINS-1:0] polarity;
  logic [CHAINS-1:0] observed;
  logic [CHAINS-1:0] data;
  int                arrival   [CHAINS];
  int                mismatch  [CHAINS];
  int                unknown   [CHAINS];
  int                cycles;
  int                failures;
  int                registers;
  string             report_path;

  initial begin
    if (!$value$plusargs("chain_report=%s", report_path)) begin
      $fatal(1, "scan_check: no +chain_report=FILE given");
    end
    read_report(report_path);
    make_patterns();

    // Flush of zeros
    repeat (4) @(negedge clk);
    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      shift('0, observed);
    end
    shift('0, polarity);

    // Pattern
    foreach (arrival[chain]) begin
      arrival[chain]  = -1;
      mismatch[chain] = 0;
      unknown[chain]  = 0;
    end
    cycles = longest + PATTERN + MARGIN;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      foreach (data[chain]) begin
        data[chain] = (cycle < PATTERN) ? pattern[chain][cycle] : 1'b0;
      end
      shift(data, observed);
      foreach (observed[chain]) begin
        if ($isunknown(observed[chain])) begin
          unknown[chain]++;
        end else if (arrival[chain] < 0) begin
          if (observed[chain] !== polarity[chain]) begin
            arrival[chain] = cycle;
          end
        end else if (cycle - arrival[chain] < PATTERN) begin
          if ((observed[chain] ^ polarity[chain]) !== pattern[chain][cycle - arrival[chain]]) begin
            mismatch[chain]++;
          end
        end else if (observed[chain] !== polarity[chain]) begin
          mismatch[chain]++;
        end
      end
    end

    // Results
    failures  = 0;
    registers = 0;
    $display("scan_check: %5s %9s %9s %9s %10s  %s", "chain", "clock", "expected", "measured", "inverting", "result");
    foreach (expected[chain]) begin
      string result;
      if ($isunknown(polarity[chain])) begin
        result = "unknown after flush";
      end else if (unknown[chain] > 0) begin
        result = $sformatf("%0d unknown bits", unknown[chain]);
      end else if (arrival[chain] < 0) begin
        result = "pattern never arrived";
      end else if (arrival[chain] != expected[chain]) begin
        result = "wrong length";
      end else if (mismatch[chain] > 0) begin
        result = $sformatf("%0d bits wrong", mismatch[chain]);
      end else begin
        result = "pass";
      end
      $display("scan_check: %5d %9s %9d %9s %10s  %s", chain, domain[chain], expected[chain],
               (arrival[chain] < 0) ? "none" : $sformatf("%0d", arrival[chain]),
               $isunknown(polarity[chain]) ? "unknown" : polarity[chain] ? "yes" : "no", result);
      if (result != "pass") begin
        $error("scan_check: chain %0d fails: %s", chain, result);
        failures++;
      end
      registers += expected[chain];
    end

    if (failures > 0) begin
      $fatal(1, "scan_check: FAIL, %0d of %0d chains broken", failures, CHAINS);
    end
    $display("scan_check: PASS, %0d chains, %0d scan registers", CHAINS, registers);
    $finish;
  end

endmodule
