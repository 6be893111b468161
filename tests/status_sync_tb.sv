// STATUS busy and applied flags across the register-clock synchronizer

module status_sync_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int    PHASES = 300;
  localparam real   CLK_PERIOD = 0.909;
  localparam real   REG_PERIOD = 5.0;
  localparam real   WINDOW = 0.020;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        done;
  logic        busy;
  logic        applied;
  logic        cfg_hold;
  logic [46:0] cfg_table_base;
  logic [4:0]  cfg_bucket_bits;
  logic [7:0]  cfg_chain_limit;
  logic [5:0]  cfg_idle = '0;

  ptw_config dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .start             (start),
    .start_table_base  (47'h1000),
    .start_bucket_bits (5'd12),
    .start_chain_limit (8'd20),
    .done              (done),
    .busy              (busy),
    .applied           (applied),
    .cfg_hold          (cfg_hold),
    .cfg_table_base    (cfg_table_base),
    .cfg_bucket_bits   (cfg_bucket_bits),
    .cfg_chain_limit   (cfg_chain_limit),
    .cfg_idle          (cfg_idle)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Note when each flag last moved
  realtime busy_moved = -100.0;
  realtime applied_moved = -100.0;
  always @(busy) busy_moved = $realtime;
  always @(applied) applied_moved = $realtime;

  // One register clock for each phase across a register-clock period, in steps shorter than the window, and
  // for each way that the two first stages can
  // settle when their input moved within the window before the edge: 0 keeps the old value, 1 takes the new
  int unsigned bad_reads = 0;
  int unsigned windows = 0;
  bit          finished = 1'b0;

  for (genvar p = 0; p < PHASES; p++) begin : g_phase
    for (genvar s = 0; s < 4; s++) begin : g_settle
      logic reg_clk = 1'b0;
      logic busy_first = 1'b0;
      logic busy_seen = 1'b0;
      logic applied_first = 1'b0;
      logic applied_seen = 1'b0;
      bit   update_seen = 1'b0;

      initial begin
        #(5.0 + p * REG_PERIOD / PHASES);
        forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
      end

      always @(posedge reg_clk) begin
        logic b;
        logic a;
        b = busy;
        a = applied;
        if ($realtime - busy_moved < WINDOW) begin
          b = s[0] ? busy : busy_first;
          windows++;
        end
        if ($realtime - applied_moved < WINDOW) begin
          a = s[1] ? applied : applied_first;
          windows++;
        end
        busy_seen <= busy_first;
        applied_seen <= applied_first;
        busy_first <= b;
        applied_first <= a;
      end

      // A read that shows the update finished must show it applied
      always @(posedge reg_clk) begin
        if (busy_seen === 1'b1)
          update_seen = 1'b1;
        if (update_seen && !finished && busy_seen === 1'b0 && applied_seen !== 1'b1) begin
          bad_reads++;
          if (bad_reads <= 5)
            $display("STATUS_SYNC read at %0.3f ns (phase %0d, settling %0d): busy clear, applied %b", $realtime,
                     p, s, applied_seen);
        end
      end
    end
  end

  // Run one update after a core reset, with the slices idle a varying time
  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    wait (cfg_hold === 1'b1);
    repeat ($urandom_range(3, 40)) @(posedge clk);
    cfg_idle <= '1;
    wait (cfg_hold === 1'b0);
    repeat ($urandom_range(3, 40)) @(posedge clk);
    cfg_idle <= '0;
    wait (busy === 1'b0);
    repeat (40) @(posedge clk);
    finished = 1'b1;
    $display("STATUS_SYNC %0d register clocks, %0d first-stage samples inside the window", PHASES * 4, windows);
    $display("STATUS_SYNC bad_reads %0d", bad_reads);
    $display("STATUS_SYNC %s", (bad_reads == 0 && windows > 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
