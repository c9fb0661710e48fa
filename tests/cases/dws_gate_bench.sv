module dws_gate_bench;

  dws_tb bench ();

  // WINDOW SETTINGS
  // The window opens a fixed number of cycles after the first core cycle with in_ready high
  // (+window_after=ready) or with a fabric request (+window_after=request). With
  // +window_cycles=0 it stays open to the end of the run, and +vcd=none dumps nothing.
  string  window_after = "request";
  string  vcd_file = "activity.vcd";
  longint window_skip = 600;
  longint window_cycles = 2000;

  // Window times are printed in ps, the unit of the constraints.
  initial begin
    $timeformat(-12, 0, "", 0);
    void'($value$plusargs("window_after=%s", window_after));
    void'($value$plusargs("window_skip=%d", window_skip));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("vcd=%s", vcd_file));
    if (window_after != "ready" && window_after != "request") begin
      $error("WINDOW bad +window_after=%s", window_after);
      $finish;
    end
  end

  // ACTIVITY WINDOW
  longint cycle = 0;
  longint anchor = -1;
  longint opened = -1;
  realtime last_edge = 0;

  always @(posedge bench.clk_core) begin
    cycle++;
    last_edge = $realtime;
    if (anchor < 0) begin
      if (window_after == "ready" && bench.rst_core_n === 1'b1 && bench.in_ready === 1'b1) anchor = cycle;
      if (window_after == "request" && bench.fab_req_valid === 1'b1) anchor = cycle;
    end
    if (anchor >= 0 && opened < 0 && cycle == anchor + window_skip) begin
      opened = cycle;
      if (vcd_file != "none") begin
        $dumpfile(vcd_file);
        $dumpvars(0, bench.dut);
      end
      $display("WINDOW open cycle %0d time %0t", cycle, $realtime);
    end
    if (opened >= 0 && window_cycles > 0 && cycle == opened + window_cycles) begin
      if (vcd_file != "none") $dumpflush;
      $display("WINDOW close cycle %0d time %0t cycles %0d", cycle, $realtime, window_cycles);
      $finish;
    end
  end

  // RUN END
  // The bench ends the run itself when the window stays open to the end.
  final begin
    if (opened < 0) begin
      $display("WINDOW never opened, anchor %0d, last cycle %0d", anchor, cycle);
    end
    else if (window_cycles == 0) begin
      if (vcd_file != "none") $dumpflush;
      $display("WINDOW close cycle %0d time %0t cycles %0d", cycle, last_edge, cycle - opened);
    end
  end

endmodule
