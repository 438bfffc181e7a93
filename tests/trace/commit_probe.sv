// ============================================================================
// commit_probe.sv
// Where each core command that the block takes lands in its sweep
// ============================================================================
//
// A second top beside the locked testbench. For each APB write of COMMAND
// with COMMIT_CORE or RELEASE set that completes without PSLVERR, it writes
// to the file of +probe_file, from the reference model's epoch:
//
//   commit <done in ns> <data> <sweep> <after its start> <before the next>
//
// with the two distances in clk periods from the start of the sweep in
// progress and to the start of the next one, which takes the command
// (interface 6.3). A command before the first sweep start after a core reset
// is written as "early <done in ns> <data>". The file ends with "end".

module krosnova_cnm_commit_probe;

  `define TB krosnova_cnm_tb
  `define MODEL krosnova_cnm_tb.model

  int fd;

  initial begin
    string path;
    if (!$value$plusargs("probe_file=%s", path))
      $fatal(1, "commit_probe: no +probe_file");
    fd = $fopen(path, "w");
    if (fd == 0)
      $fatal(1, "commit_probe: can't write %s", path);
  end

  always @(posedge `TB.pclk)
    if (`TB.apb_psel && `TB.apb_penable && `TB.apb_pready && `TB.apb_pwrite && !`TB.apb_pslverr &&
        `TB.apb_paddr == 12'h008 && (`TB.apb_pwdata & 32'h5) != 0 && `MODEL != null) begin
      real done;
      real length;
      int  n;
      done = $realtime;
      length = `MODEL.sweep_len * `MODEL.period;
      if (!`MODEL.epoch_valid || done < `MODEL.s0_time) begin
        $fdisplay(fd, "early %0.3f %08h", done, `TB.apb_pwdata);
      end else begin
        n = int'($floor((done - `MODEL.s0_time) / length)) + 1;
        $fdisplay(fd, "commit %0.3f %08h %0d %0.1f %0.1f", done, `TB.apb_pwdata, n,
                  (done - `MODEL.sweep_time(n - 1)) / `MODEL.period,
                  (`MODEL.sweep_time(n) - done) / `MODEL.period);
      end
    end

  final begin
    $fdisplay(fd, "end");
    $fclose(fd);
  end

  `undef MODEL
  `undef TB

endmodule
