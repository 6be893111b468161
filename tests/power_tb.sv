// Activity of the workload, one busy slice and an idle top

`timescale 1ns/1ps

module power_harness;
  chitral_ptw_tb bench ();

  // Scenarios: full (the workload unchanged), one_busy (only root port busy_port keeps
  // offering requests once full load starts) and idle (no port does)
  string  scenario = "full";
  int     busy_port = 0;
  longint window_start_ns = 0;
  longint window_end_ns = 0;
  string  activity = "activity.saif";
  bit     loaded = 1'b0;

  // Stop the idle ports at the edge where the workload turns to full load, which is its first
  // generated traffic that offers misses as well as hits, or that keeps misses outstanding
  always @(negedge bench.clk) begin
    if (!loaded && ptw_tb_pkg::ports[0] != null && ptw_tb_pkg::ports[0].generate_on
        && (ptw_tb_pkg::ports[0].hit_percent < 100 || ptw_tb_pkg::ports[0].miss_floor > 0)) begin
      loaded = 1'b1;
      for (int p = 0; p < 6; p++)
        if (scenario == "idle" || (scenario == "one_busy" && p != busy_port))
          ptw_tb_pkg::ports[p].generate_on = 1'b0;
      $display("POWER full load starts at %0d ns (scenario %s, busy port %0d)", longint'($realtime), scenario,
               busy_port);
    end
  end

  // Stopped ports have no request queued or outstanding, and an idle top no read either
  function automatic bit drained();
    for (int p = 0; p < 6; p++) begin
      if (scenario == "one_busy" && p == busy_port)
        continue;
      if (ptw_tb_pkg::ports[p].pending() != 0 || ptw_tb_pkg::ports[p].holding)
        return 1'b0;
      if (ptw_tb_pkg::board.count_port(p) != 0)
        return 1'b0;
    end
    return scenario == "one_busy" || ptw_tb_pkg::reads_outstanding == 0;
  endfunction

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("busy_port=%d", busy_port));
    void'($value$plusargs("activity=%s", activity));

    // A probe run records nothing and lets the workload print its own load window
    if ($test$plusargs("probe")) begin
      scenario = "full";
      $display("POWER probe run, no activity recorded");
    end else if (!$value$plusargs("window_start_ns=%d", window_start_ns)
        || !$value$plusargs("window_end_ns=%d", window_end_ns) || window_end_ns <= window_start_ns) begin
      $display("POWER ERROR no window given");
      $finish;
    end
    if (scenario != "full" && scenario != "one_busy" && scenario != "idle") begin
      $display("POWER ERROR unknown scenario %s", scenario);
      $finish;
    end
    if (!$test$plusargs("probe"))
      record();
  end

  task automatic record();
    for (longint now = 0; now + 1000 < window_start_ns; now += 1000) begin
      #1000;
      $display("POWER PROGRESS %0d ns", longint'($realtime));
    end
    #(window_start_ns - longint'($realtime));
    if (!loaded) begin
      $display("POWER ERROR the window starts before full load");
      $finish;
    end

    // Start the idle window once the stopped ports have nothing in flight, and end it with the
    // workload's, because the bench finishes soon after that when no port is busy
    if (scenario != "full") begin
      while (!drained())
        @(negedge bench.clk);
      repeat (100)
        @(negedge bench.clk);
      if (longint'($realtime) > window_start_ns)
        window_start_ns = longint'($realtime);
      if (window_end_ns - window_start_ns < 1000) begin
        $display("POWER ERROR the stopped ports drained too late, at %0d ns", window_start_ns);
        $finish;
      end
    end

    // Record the window only
    $display("POWER window %0d to %0d ns", window_start_ns, window_end_ns);
    $dumpfile(activity);
    $dumpvars(0, bench.dut);
    #(window_end_ns - window_start_ns);
    $dumpflush;
    $display("POWER window done at %0d ns", longint'($realtime));
    $finish;
  endtask
endmodule
