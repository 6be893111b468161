// SRAM enables of an idle top

`timescale 1ns/1ps

module sram_idle_tb;
`include "top_harness.svh"

  int idle_cycles = 3000;
  int clear_limit = 4000;
  int core_cycle = 0;
  bit idle = 1'b0;
  int checked = 0;
  int enabled = 0;
  int unknown = 0;
  int per_macro [string];

  always @(posedge clk)
    core_cycle++;

  // Sample every SRAM's chip enable just before the edge that would capture it
  function automatic void sample(string name, logic enable);
    if (enable === 1'b0)
      return;
    if (enable === 1'b1)
      enabled++;
    else
      unknown++;
    if (!per_macro.exists(name))
      per_macro[name] = 0;
    per_macro[name]++;
    if (enabled + unknown <= 20)
      $display("SRAM_IDLE enable %s = %b at idle cycle %0d", name, enable, checked);
  endfunction

`define PTW_SLICE_SRAMS(i) \
      sample(`"u_slice``i``.tlb_way0`", dut.u_slice``i``.u_lookup.g_way[0].u_sram.u_macro.ce_in); \
      sample(`"u_slice``i``.tlb_way1`", dut.u_slice``i``.u_lookup.g_way[1].u_sram.u_macro.ce_in); \
      sample(`"u_slice``i``.tlb_way2`", dut.u_slice``i``.u_lookup.g_way[2].u_sram.u_macro.ce_in); \
      sample(`"u_slice``i``.tlb_way3`", dut.u_slice``i``.u_lookup.g_way[3].u_sram.u_macro.ce_in); \
      sample(`"u_slice``i``.walk_cache_way0`", dut.u_slice``i``.u_walk_cache.g_way[0].u_sram.u_macro.ce_in); \
      sample(`"u_slice``i``.walk_cache_way1`", dut.u_slice``i``.u_walk_cache.g_way[1].u_sram.u_macro.ce_in);

  always @(negedge clk) begin
    if (idle) begin
      checked++;
      `PTW_SLICE_SRAMS(0)
      `PTW_SLICE_SRAMS(1)
      `PTW_SLICE_SRAMS(2)
      `PTW_SLICE_SRAMS(3)
      `PTW_SLICE_SRAMS(4)
      `PTW_SLICE_SRAMS(5)
    end
  end

`undef PTW_SLICE_SRAMS

  initial begin
    int waited;
    bit ready;
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    $display("SRAM_IDLE resets for 16 core and 8 register cycles");
    fork
      begin
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join

    // The slices raise their request ready only once the post-reset clear has ended
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      ready = 1'b1;
      for (int p = 0; p < 6; p++)
        ready &= (req_ready[p] === 1'b1);
    end while (!ready && waited < clear_limit);
    if (!ready) begin
      $display("SRAM_IDLE root ports not ready %0d cycles after reset", clear_limit);
      $display("SRAM_IDLE FAIL");
      $finish;
    end
    $display("SRAM_IDLE post-reset clear ended at core cycle %0d, %0d cycles after reset", core_cycle, waited);

    // Idle: no request, no read return, no register access
    @(posedge clk);
    idle = 1'b1;
    for (int step = 0; step < idle_cycles; step += 1000) begin
      repeat ((idle_cycles - step < 1000) ? idle_cycles - step : 1000) @(posedge clk);
      $display("SRAM_IDLE PROGRESS %0d idle cycles checked, %0d enabled", checked, enabled + unknown);
    end
    @(negedge clk);
    idle = 1'b0;

    foreach (per_macro[name])
      $display("SRAM_IDLE macro %s enabled in %0d idle cycles", name, per_macro[name]);
    $display("SRAM_IDLE %0d idle cycles checked on 36 SRAMs", checked);
    $display("SRAM_IDLE enabled_samples %0d", enabled + unknown);
    if (enabled + unknown == 0 && checked >= idle_cycles)
      $display("SRAM_IDLE PASS");
    else
      $display("SRAM_IDLE FAIL");
    $finish;
  end
endmodule
