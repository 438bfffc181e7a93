// ============================================================================
// loop_probe.sv
// The closed-loop run's start, random draws and per-sweep figures
// ============================================================================
//
// A second top beside the locked testbench, for its run loop. It writes to
// the file of +probe_file:
//
//   release <time in ns> <clk edge>      end of each APB write of COMMAND
//   draw <clk edge> <random byte> <probability> <ce>
//                                        each mark decision of marker 0
//                                        (departure lane 0, the loop's queue)
//   sweep <n> <depth> <sent> <counted> <marks>
//                                        at the end of the run, for each
//                                        sweep n of the loop's sender
//   loop s0 <edge> start <sweep> stop <sweep>
//   end
//
// The draws are the marker's own: its random byte at the edge at which it
// compares the byte with the queue's probability.

module krosnova_cnm_loop_probe;

  `define TB krosnova_cnm_tb
  `define MARKER krosnova_cnm_tb.dut.u_mark0

  int     fd;
  longint edges;

  initial begin
    string path;
    if (!$value$plusargs("probe_file=%s", path))
      $fatal(1, "loop_probe: no +probe_file");
    fd = $fopen(path, "w");
    if (fd == 0)
      $fatal(1, "loop_probe: can't write %s", path);
  end

  always @(posedge `TB.clk) begin
    edges++;
    if (`MARKER.read_valid === 1'b1)
      $fdisplay(fd, "draw %0d %0d %0d %0d", edges, `MARKER.random[7:0], `MARKER.probability,
                `MARKER.random[7:0] < `MARKER.probability);
  end

  // A COMMAND write ends at the pclk edge at which PREADY is high
  always @(posedge `TB.pclk)
    if (`TB.apb_psel && `TB.apb_penable && `TB.apb_pready && `TB.apb_pwrite && `TB.apb_paddr == 12'h008)
      $fdisplay(fd, "release %0.3f %0d %08h", $realtime, edges, `TB.apb_pwdata);

  final begin
    if (`TB.sender != null) begin
      $fdisplay(fd, "loop s0 %0d start %0d stop %0d", `TB.sender.s0, `TB.sender.start, `TB.sender.stop);
      for (int n = 0; n < `TB.model.watch_depth.size(); n++)
        $fdisplay(fd, "sweep %0d %0d %0d %0d %0d", n, `TB.model.watch_depth[n],
                  `TB.sender.sent.exists(n) ? `TB.sender.sent[n] : -1,
                  `TB.sender.counted.exists(n) ? `TB.sender.counted[n] : 0,
                  `TB.sender.marks.exists(n) ? `TB.sender.marks[n] : 0);
    end
    $fdisplay(fd, "end");
    $fclose(fd);
  end

  `undef MARKER
  `undef TB

endmodule
