// ============================================================================
// output_trace.sv
// Trace of every output port of the bench's instance, at each rising edge of
// the port's own clock
// ============================================================================
//
// A second top beside the locked testbench, which it leaves unchanged. It
// reads the instance dut of the bench top that the define BENCH_TOP names
// (krosnova_cnm_tb by default). Each line is written where a clock's group of
// outputs differs from the value at the group's previous edge:
//
//   <clock> <edge> <time in ps> <value in hex>
//
// so two traces at the same period are equal exactly when every output holds
// the same value at every edge. The last lines give each clock's count of
// edges, and the file ends with "end", so that a short or cut trace is seen.
// The clock of each port is the one of its output delay in the functional
// constraints: scan_out[13:0] on clk, scan_out[14] on pclk and scan_out[15]
// on sens_clk.

module krosnova_cnm_output_trace;

  int     fd;
  longint clk_edges;
  longint pclk_edges;
  longint sens_edges;
  string  clk_last;
  string  pclk_last;
  string  sens_last;

`ifndef BENCH_TOP
  `define BENCH_TOP krosnova_cnm_tb
`endif

  `define TB `BENCH_TOP.dut

  function automatic string clk_group();
    return $sformatf("%h_%h_%h_%h_%h_%h_%h", `TB.mark_valid, `TB.mark_ce, `TB.pfc_valid,
                     `TB.pfc_port, `TB.pfc_class, `TB.pfc_xoff, `TB.scan_out[13:0]);
  endfunction

  function automatic string pclk_group();
    return $sformatf("%h_%h_%h_%h", `TB.apb_prdata, `TB.apb_pready, `TB.apb_pslverr,
                     `TB.scan_out[14]);
  endfunction

  function automatic string sens_group();
    return $sformatf("%h_%h", `TB.temp_alarm, `TB.scan_out[15]);
  endfunction

  function automatic void note(string clock, longint count, string value, ref string last);
    if (count == 1 || value != last)
      $fdisplay(fd, "%s %0d %0d %s", clock, count, longint'($realtime * 1000.0), value);
    last = value;
  endfunction

  initial begin
    string path;
    if (!$value$plusargs("trace_file=%s", path))
      $fatal(1, "output_trace: no +trace_file");
    fd = $fopen(path, "w");
    if (fd == 0)
      $fatal(1, "output_trace: can't write %s", path);
  end

  // Values are read at the edge, before the registers behind the ports take
  // their next state.
  always @(posedge `TB.clk) begin
    clk_edges++;
    note("clk", clk_edges, clk_group(), clk_last);
  end

  always @(posedge `TB.pclk) begin
    pclk_edges++;
    note("pclk", pclk_edges, pclk_group(), pclk_last);
  end

  always @(posedge `TB.sens_clk) begin
    sens_edges++;
    note("sens_clk", sens_edges, sens_group(), sens_last);
  end

  final begin
    $fdisplay(fd, "edges clk %0d pclk %0d sens_clk %0d", clk_edges, pclk_edges, sens_edges);
    $fdisplay(fd, "end");
    $fclose(fd);
  end

  `undef TB

endmodule
