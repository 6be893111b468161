// Four-state check of the top's control outputs

`timescale 1ns/1ps

module xcheck_tb;
`include "top_harness.svh"

  // Reset at the minimum lengths, 8 core and 4 register cycles
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REGISTER_RESET_CYCLES = 4;

  int cycles = 600;
  int core_cycle = 0;
  int register_cycle = 0;
  int core_reset_fall = 0;
  int register_reset_fall = 0;
  bit core_checks = 1'b0;
  bit register_checks = 1'b0;
  int unknown = 0;
  int checked = 0;
  int requests = 0;
  int reads = 0;
  int acks = 0;
  int seed = 1;

  always @(posedge clk)
    core_cycle++;

  always @(posedge reg_clk)
    register_cycle++;

  // Check the core-clock outputs in the middle of each cycle once the reset has reached every flop
  always @(negedge clk) begin
    if (core_checks) begin
      checked++;
      for (int p = 0; p < 6; p++) begin
        if ($isunknown(req_ready[p]))
          report($sformatf("rp%0d_req_ready", p), req_ready[p]);
        if ($isunknown(cpl_valid[p]))
          report($sformatf("rp%0d_cpl_valid", p), cpl_valid[p]);
      end
      if ($isunknown(axi_arvalid))
        report("axi_arvalid", axi_arvalid);
      if ($isunknown(axi_rready))
        report("axi_rready", axi_rready);
    end
    if (!core_checks && !rst_n && core_cycle - core_reset_fall >= CORE_RESET_CYCLES)
      core_checks = 1'b1;
  end

  always @(negedge reg_clk) begin
    if (register_checks && $isunknown(reg_ack))
      report("reg_ack", reg_ack);
    if (!register_checks && !reg_rst_n && register_cycle - register_reset_fall >= REGISTER_RESET_CYCLES)
      register_checks = 1'b1;
  end

  function automatic void report(string name, logic value);
    unknown++;
    if (unknown <= 20)
      $display("XCHECK unknown %s = %b at core cycle %0d, register cycle %0d", name, value, core_cycle,
               register_cycle);
  endfunction

  // Offer random requests on every root port, holding each until it is taken
  always @(negedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 6; p++) begin
        if (req_valid[p] && req_ready[p] === 1'b1) begin
          req_valid[p] = 1'b0;
          requests++;
        end
        if (!req_valid[p] && $urandom_range(99) < 30) begin
          req_valid[p] = 1'b1;
          req_domain[p] = 16'($urandom_range(3));
          req_page[p] = {20'($urandom), 32'($urandom)};
          req_tag[p] = 10'($urandom);
          req_perm[p] = 3'($urandom);
        end
      end
    end
  end

  // Answer reads in order a few cycles later with random entries
  logic [7:0] read_ids [$];
  int         read_due [$];

  always @(negedge clk) begin
    axi_arready = rst_n;
    if (axi_rvalid && axi_rready === 1'b1)
      axi_rvalid = 1'b0;
    if (axi_arvalid === 1'b1 && axi_arready) begin
      read_ids.push_back(axi_arid);
      read_due.push_back(core_cycle + 4 + $urandom_range(12));
      reads++;
    end
    if (!axi_rvalid && read_ids.size() > 0 && read_due[0] <= core_cycle) begin
      axi_rvalid = 1'b1;
      axi_rid = read_ids.pop_front();
      void'(read_due.pop_front());
      for (int w = 0; w < 8; w++)
        axi_rdata[32 * w +: 32] = $urandom;
      axi_rresp = ($urandom_range(15) == 0) ? 2'd2 : 2'd0;
      axi_rlast = 1'b1;
    end
    if (!rst_n) begin
      read_ids.delete();
      read_due.delete();
      axi_rvalid = 1'b0;
    end
  end

  task automatic register_access(bit write, logic [15:0] address, logic [31:0] data);
    int waited = 0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 400);
    if (reg_ack === 1'b1)
      acks++;
    reg_req = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("XCHECK reset for %0d core and %0d register cycles, then %0d cycles", CORE_RESET_CYCLES,
             REGISTER_RESET_CYCLES, cycles);

    // Hold both resets a little past their minimum, so the checks start while reset is still applied
    core_reset_fall = core_cycle;
    register_reset_fall = register_cycle;
    fork
      begin
        repeat (CORE_RESET_CYCLES + 4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (REGISTER_RESET_CYCLES + 2) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    $display("XCHECK out of reset at core cycle %0d", core_cycle);

    // Registers while the traffic runs
    fork
      begin
        register_access(1'b0, 16'h0000, 32'h0);
        register_access(1'b0, 16'h0004, 32'h0);
        register_access(1'b1, 16'h0014, 32'd4);
        register_access(1'b1, 16'h0018, 32'h1);
        register_access(1'b1, 16'h002C, 32'h1);
        register_access(1'b0, 16'h0104, 32'h0);
        register_access(1'b0, 16'h0200, 32'h0);
      end
      repeat (cycles) @(posedge clk);
    join

    $display("XCHECK %0d cycles checked, %0d requests taken, %0d reads, %0d register acks", checked, requests,
             reads, acks);
    $display("XCHECK unknown_samples %0d", unknown);
    if (unknown == 0 && checked > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end
endmodule
