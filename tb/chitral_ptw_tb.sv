// Chitral-PTW top-level testbench
module chitral_ptw_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ptw_tb_model::*;
  import ptw_tb_pkg::*;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int APPLY_MARGIN = 60;
  localparam int WALKERS = 32;

  // clocks and resets
  logic    clk = 1'b0;
  logic    reg_clk = 1'b0;
  logic    rst_n = 1'b0;
  logic    reg_rst_n = 1'b0;
  realtime clk_period = 0.909;
  realtime reg_period = 5.0;
  logic    scan_en = 1'b0;
  logic    test_mode = 1'b0;
  logic [51:0] scan_in = '0;
  wire  [51:0] scan_out;

  // root ports
  logic        req_valid [PORTS];
  logic        req_ready [PORTS];
  logic [15:0] req_domain [PORTS];
  logic [51:0] req_page [PORTS];
  logic [9:0]  req_tag [PORTS];
  logic [2:0]  req_perm [PORTS];
  logic        cpl_valid [PORTS];
  logic [39:0] cpl_page [PORTS];
  logic [9:0]  cpl_tag [PORTS];
  logic [1:0]  cpl_status [PORTS];

  // AXI4 read master
  logic         axi_arvalid;
  logic         axi_arready;
  logic [51:0]  axi_araddr;
  logic [7:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [7:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  // register port
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = 16'h0;
  logic [31:0] reg_wdata = 32'h0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  chitral_ptw dut (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rp0_req_valid  (req_valid[0]),
    .rp0_req_ready  (req_ready[0]),
    .rp0_req_domain (req_domain[0]),
    .rp0_req_page   (req_page[0]),
    .rp0_req_tag    (req_tag[0]),
    .rp0_req_perm   (req_perm[0]),
    .rp0_cpl_valid  (cpl_valid[0]),
    .rp0_cpl_page   (cpl_page[0]),
    .rp0_cpl_tag    (cpl_tag[0]),
    .rp0_cpl_status (cpl_status[0]),
    .rp1_req_valid  (req_valid[1]),
    .rp1_req_ready  (req_ready[1]),
    .rp1_req_domain (req_domain[1]),
    .rp1_req_page   (req_page[1]),
    .rp1_req_tag    (req_tag[1]),
    .rp1_req_perm   (req_perm[1]),
    .rp1_cpl_valid  (cpl_valid[1]),
    .rp1_cpl_page   (cpl_page[1]),
    .rp1_cpl_tag    (cpl_tag[1]),
    .rp1_cpl_status (cpl_status[1]),
    .rp2_req_valid  (req_valid[2]),
    .rp2_req_ready  (req_ready[2]),
    .rp2_req_domain (req_domain[2]),
    .rp2_req_page   (req_page[2]),
    .rp2_req_tag    (req_tag[2]),
    .rp2_req_perm   (req_perm[2]),
    .rp2_cpl_valid  (cpl_valid[2]),
    .rp2_cpl_page   (cpl_page[2]),
    .rp2_cpl_tag    (cpl_tag[2]),
    .rp2_cpl_status (cpl_status[2]),
    .rp3_req_valid  (req_valid[3]),
    .rp3_req_ready  (req_ready[3]),
    .rp3_req_domain (req_domain[3]),
    .rp3_req_page   (req_page[3]),
    .rp3_req_tag    (req_tag[3]),
    .rp3_req_perm   (req_perm[3]),
    .rp3_cpl_valid  (cpl_valid[3]),
    .rp3_cpl_page   (cpl_page[3]),
    .rp3_cpl_tag    (cpl_tag[3]),
    .rp3_cpl_status (cpl_status[3]),
    .rp4_req_valid  (req_valid[4]),
    .rp4_req_ready  (req_ready[4]),
    .rp4_req_domain (req_domain[4]),
    .rp4_req_page   (req_page[4]),
    .rp4_req_tag    (req_tag[4]),
    .rp4_req_perm   (req_perm[4]),
    .rp4_cpl_valid  (cpl_valid[4]),
    .rp4_cpl_page   (cpl_page[4]),
    .rp4_cpl_tag    (cpl_tag[4]),
    .rp4_cpl_status (cpl_status[4]),
    .rp5_req_valid  (req_valid[5]),
    .rp5_req_ready  (req_ready[5]),
    .rp5_req_domain (req_domain[5]),
    .rp5_req_page   (req_page[5]),
    .rp5_req_tag    (req_tag[5]),
    .rp5_req_perm   (req_perm[5]),
    .rp5_cpl_valid  (cpl_valid[5]),
    .rp5_cpl_page   (cpl_page[5]),
    .rp5_cpl_tag    (cpl_tag[5]),
    .rp5_cpl_status (cpl_status[5]),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rid        (axi_rid),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  // agents
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    ptw_tb_root_port #(.PORT(p)) u_port (
      .clk        (clk),
      .req_valid  (req_valid[p]),
      .req_ready  (req_ready[p]),
      .req_domain (req_domain[p]),
      .req_page   (req_page[p]),
      .req_tag    (req_tag[p]),
      .req_perm   (req_perm[p]),
      .cpl_valid  (cpl_valid[p]),
      .cpl_page   (cpl_page[p]),
      .cpl_tag    (cpl_tag[p]),
      .cpl_status (cpl_status[p])
    );
  end

  ptw_tb_read_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arid    (axi_arid),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rid     (axi_rid),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  // ---------------------------------------------------------------------------------------------
  // clocks, cycle counts and reset tracking

  initial begin
    realtime high;
    void'($value$plusargs("period_ns=%f", clk_period));
    high = real'(longint'(clk_period * 500.0)) / 1000.0;
    forever begin
      #(clk_period - high);
      clk = 1'b1;
      #(high);
      clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(reg_period / 2.0);
      reg_clk = 1'b1;
      #(reg_period / 2.0);
      reg_clk = 1'b0;
    end
  end

  // Start checking for unknown values once the first reset has reached every flop, and write the log out
  // as the run goes, so that a run stopped from outside leaves its progress
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle == 10)
      x_checks = 1'b1;
    if (cycle % 1024 == 0)
      $fflush();
  end

  always @(posedge reg_clk)
    register_cycle = register_cycle + 1;

  // Every reset pulse lasts at least the minimum low time of the Specification, section Resets, so that
  // the slices' reset spans several edges of every flop it reaches
  localparam real CORE_RESET_MIN_CYCLES = 8.0;
  localparam real REGISTER_RESET_MIN_CYCLES = 4.0;
  realtime register_fall_time = 0.0;

  always @(rst_n) begin
    if (rst_n === 1'b0 && core_pin) begin
      core_pin = 1'b0;
      core_fall_cycle = cycle;
      core_fall_time = $realtime;
      core_flushed = 1'b0;
    end else if (rst_n === 1'b1 && !core_pin) begin
      core_pin = 1'b1;
      core_rise_cycle = cycle;
      if ($realtime - core_fall_time < CORE_RESET_MIN_CYCLES * clk_period - 0.001)
        fail($sformatf("rst_n low for %0.3f ns, shorter than %0.0f clk cycles", $realtime - core_fall_time,
                       CORE_RESET_MIN_CYCLES));
    end
  end

  always @(reg_rst_n) begin
    if (reg_rst_n === 1'b0 && register_pin) begin
      register_pin = 1'b0;
      register_fall_cycle = register_cycle;
      register_fall_time = $realtime;
    end else if (reg_rst_n === 1'b1 && !register_pin) begin
      register_pin = 1'b1;
      register_rise_cycle = register_cycle;
      if ($realtime - register_fall_time < REGISTER_RESET_MIN_CYCLES * reg_period - 0.001)
        fail($sformatf("reg_rst_n low for %0.3f ns, shorter than %0.0f reg_clk cycles",
                       $realtime - register_fall_time, REGISTER_RESET_MIN_CYCLES));
    end
  end

  bit register_x_checks = 1'b0;

  always @(posedge reg_clk)
    if (register_cycle == 4)
      register_x_checks = 1'b1;

  // Stop a run that no longer makes progress
  longint watchdog_cycles = 400000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Every root port must be ready within 300 cycles of the end of a core reset. A configuration update that
  // the core carries out after the reset keeps the ports low through its own drain and clear as well, so
  // the sweep of a core reset over an update widens the bound by the length of one update.
  bit ready_seen[PORTS];
  int ready_bound = 300;

  always @(negedge clk) begin
    if (!core_pin) begin
      foreach (ready_seen[p])
        ready_seen[p] = 1'b0;
    end else begin
      foreach (ready_seen[p])
        if (req_ready[p] === 1'b1)
          ready_seen[p] = 1'b1;
      if (cycle == core_rise_cycle + ready_bound)
        foreach (ready_seen[p])
          if (!ready_seen[p])
            fail($sformatf("port %0d not ready %0d cycles after the core reset ended", p, ready_bound));
    end
  end

  // Count the cycles in which a root port is not ready
  bit ready_watch = 1'b0;
  int ready_low[PORTS];

  always @(negedge clk)
    if (ready_watch)
      foreach (ready_low[p])
        if (req_ready[p] !== 1'b1)
          ready_low[p]++;

  // Flag requests that have waited too long
  always @(negedge clk) begin
    if (cycle % 64 == 0 && board != null) begin
      foreach (board.outstanding[index]) begin
        if (!board.outstanding[index].late_reported
            && cycle - board.outstanding[index].accept_edge > longint'(board.completion_limit)) begin
          board.outstanding[index].late_reported = 1'b1;
          fail($sformatf("port %0d tag %0d key %s accepted at edge %0d has not completed after %0d cycles",
                         index[12:10], index[9:0], key_text(board.outstanding[index].key),
                         board.outstanding[index].accept_edge, board.completion_limit));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // register port

  bit register_chain = 1'b0;
  bit request_at_edge = 1'b0;
  bit ack_before = 1'b0;
  realtime ack_time = 0.0;

  function automatic bit needs_core(bit write, bit [15:0] address);
    if (write)
      return address == REG_CONFIG_APPLY || address == REG_INV_COMMAND || address == REG_COUNTER_CLEAR;
    return address >= REG_EVENT_COUNT && address < REG_EVENT_COUNT + 16'h00C0;
  endfunction

  always @(posedge reg_clk)
    request_at_edge = reg_req;

  always @(negedge reg_clk) begin
    if (register_x_checks && $isunknown(reg_ack))
      fail("unknown value on reg_ack");
    if (reg_ack === 1'b1 && !shift_window) begin
      if (ack_before)
        fail("reg_ack high for two cycles");
      // a requester drops its access when the register reset falls, before the logic sees the reset
      if (!request_at_edge && register_pin && register_cycle - register_fall_cycle > 3)
        fail($sformatf("reg_ack without a request (register cycle %0d, reset fell at %0d and rose at %0d)",
                       register_cycle, register_fall_cycle, register_rise_cycle));
      if (register_in_reset())
        fail($sformatf("reg_ack while the register logic is in reset (register cycle %0d, reset fell at %0d and rose at %0d)",
                       register_cycle, register_fall_cycle, register_rise_cycle));
      if (needs_core(reg_write, reg_addr) && !core_pin && $realtime - core_fall_time > 4.0 * reg_period)
        fail($sformatf("reg_ack for address %04h while the core is in reset", reg_addr));
      if (register_x_checks && !reg_write && $isunknown(reg_rdata))
        fail($sformatf("unknown reg_rdata for address %04h", reg_addr));
    end
    ack_before = reg_ack === 1'b1;
  end

  // One access; done is 0 when a register reset cut it short. With keep set the request stays high for
  // an access that the caller starts at once.
  task automatic register_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                                 output bit [31:0] read_data, output bit done, input bit keep = 1'b0,
                                 input int limit = 20000);
    int waited;
    done = 1'b0;
    read_data = 32'h0;
    if (!register_chain)
      @(negedge reg_clk);
    register_chain = 1'b0;
    while (reg_rst_n !== 1'b1)
      @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) begin
        ack_time = $realtime;
        break;
      end
      waited++;
      if (waited == 5 && !needs_core(write, address))
        fail($sformatf("%s of address %04h not acknowledged within four cycles", write ? "write" : "read", address));
      if (waited > limit) begin
        fail($sformatf("no reg_ack for %s of address %04h after %0d cycles", write ? "write" : "read", address,
                       limit));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    done = 1'b1;
    // the requester sees the acknowledge at the next edge
    @(negedge reg_clk);
    if (keep && reg_rst_n === 1'b1) begin
      register_chain = 1'b1;
    end else begin
      reg_req = 1'b0;
      reg_write = 1'b0;
      reg_addr = 16'(rng.next());
      reg_wdata = 32'(rng.next());
    end
  endtask

  task automatic reg_write_word(bit [15:0] address, bit [31:0] data, bit keep = 1'b0);
    bit [31:0] unused;
    bit done;
    register_access(1'b1, address, data, unused, done, keep);
    if (!done)
      fail($sformatf("write of %04h did not complete", address));
  endtask

  task automatic reg_read_word(bit [15:0] address, output bit [31:0] data, input bit keep = 1'b0);
    bit done;
    register_access(1'b0, address, 32'h0, data, done, keep);
    if (!done)
      fail($sformatf("read of %04h did not complete", address));
  endtask

  task automatic reg_expect(bit [15:0] address, bit [31:0] mask, bit [31:0] value, bit keep = 1'b0);
    bit [31:0] data;
    reg_read_word(address, data, keep);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %04h reads %08h, expected %08h under mask %08h", address, data, value, mask));
  endtask

  task automatic read_counter(int slice, int event_index, output bit [31:0] value);
    reg_read_word(16'(REG_EVENT_COUNT + 16'h20 * slice + 16'h4 * event_index), value);
  endtask

  // Clear the event counters with no traffic running
  task automatic clear_counters();
    reg_write_word(REG_COUNTER_CLEAR, 32'h1);
    foreach (board.fault_completions[p])
      board.fault_completions[p] = 0;
  endtask

  task automatic check_fault_counters();
    bit [31:0] value;
    for (int p = 0; p < PORTS; p++) begin
      read_counter(p, EVENT_FAULT, value);
      if (longint'(value) != board.fault_completions[p])
        fail($sformatf("slice %0d fault counter reads %0d, %0d fault completions were seen", p, value,
                       board.fault_completions[p]));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // invalidation and configuration through the registers

  int command_count = 0;

  task automatic invalidate_prepare(key_t scope);
    reg_write_word(REG_INV_DOMAIN, {16'h0, scope[67:52]});
    reg_write_word(REG_INV_PAGE_LO, scope[31:0]);
    reg_write_word(REG_INV_PAGE_HI, {12'h0, scope[51:32]});
  endtask

  task automatic invalidate(int kind, key_t scope, output bit done);
    invalidate_prepare(scope);
    invalidate_command(kind, scope, done);
  endtask

  task automatic invalidate_command(int kind, key_t scope, output bit done);
    int command;
    int version;
    bit [31:0] unused;
    retirement_t record;
    command_count++;
    command = command_count;
    version = model.latest();
    if (kind != 0) begin
      record.kind = kind;
      record.key = scope;
      record.version = version;
      board.add_pending(record);
      board.clear_covered(kind, scope);
      model.retire(command, kind, scope, version, cycle + APPLY_MARGIN, NEVER);
    end
    if (trace)
      $display("trace cycle %0d: invalidation %0d kind %0d of %s written, table version %0d", cycle, command, kind,
               key_text(scope), version);
    register_access(1'b1, REG_INV_COMMAND, 32'(kind), unused, done, 1'b0, 40000);
    if (trace)
      $display("trace cycle %0d: invalidation %0d %s", cycle, command, done ? "acknowledged" : "cut short");
    if (done) begin
      model.complete_from(command, cycle);
      board.clear_pending();
    end else begin
      model.withdraw(command);
    end
  endtask

  task automatic invalidate_checked(int kind, key_t scope);
    bit done;
    invalidate(kind, scope, done);
    if (!done)
      fail($sformatf("invalidation kind %0d of %s was not acknowledged", kind, key_text(scope)));
  endtask

  task automatic config_prepare(bit [51:0] base, int bits, int limit);
    reg_write_word(REG_TABLE_BASE_LO, base[31:0]);
    reg_write_word(REG_TABLE_BASE_HI, {12'h0, base[51:32]});
    reg_write_word(REG_BUCKET_BITS, 32'(bits));
    reg_write_word(REG_CHAIN_LIMIT, 32'(limit));
  endtask

  task automatic apply_config(bit [51:0] base, int bits, int limit, output bit done);
    config_prepare(base, bits, limit);
    config_command(base, bits, limit, done);
  endtask

  task automatic config_command(bit [51:0] base, int bits, int limit, output bit done);
    ptw_tb_table table_version;
    int command;
    bit [31:0] unused;
    table_version = model.change();
    table_version.base = base[51:5];
    table_version.bucket_bits = bits;
    table_version.chain_limit = limit;
    command_count++;
    command = command_count;
    model.retire(command, INVALIDATE_ALL, '0, model.latest(), cycle + APPLY_MARGIN, NEVER);
    board.config_pending = 1'b1;
    board.clear_all();
    register_access(1'b1, REG_CONFIG_APPLY, 32'h1, unused, done, 1'b0, 40000);
    board.config_pending = 1'b0;
    if (done) begin
      model.complete_from(command, cycle);
      board.clear_pending();
    end else begin
      model.withdraw(command);
    end
  endtask

  task automatic apply_config_checked(bit [51:0] base, int bits, int limit);
    bit done;
    apply_config(base, bits, limit, done);
    if (!done)
      fail("configuration update was not acknowledged");
    else
      $display("cycle %0d: configuration base %013h bucket bits %0d chain limit %0d applied", cycle, base, bits,
               limit);
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets

  task automatic core_reset(int cycles);
    @(negedge clk);
    #(clk_period * (0.05 + 0.4 * real'(rng.below(100)) / 100.0));
    rst_n = 1'b0;
    #(clk_period * cycles);
    rst_n = 1'b1;
  endtask

  task automatic register_reset(int cycles);
    @(negedge reg_clk);
    #(reg_period * (0.05 + 0.4 * real'(rng.below(100)) / 100.0));
    reg_rst_n = 1'b0;
    #(reg_period * cycles);
    reg_rst_n = 1'b1;
  endtask

  // Place the last acknowledge against the last core reset: 0 before rst_n fell, 1 within the four reg_clk
  // cycles after, in which an access may still return its result from before the reset, 2 later. The
  // acknowledge is timed at the falling reg_clk edge of its cycle, as the reg_ack check does.
  function automatic int ack_against_reset();
    if (ack_time < core_fall_time)
      return 0;
    if (ack_time - core_fall_time <= 4.0 * reg_period)
      return 1;
    return 2;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // traffic

  bit [15:0] domains[4];
  bit        used_key[key_t];

  function automatic key_t fresh_key(int set, bit [15:0] domain);
    key_t key;
    forever begin
      key = make_key(domain, 52'(rng.next()));
      if (set >= 0)
        key[7:0] = 8'(set);
      if (!used_key.exists(key))
        break;
    end
    used_key[key] = 1'b1;
    return key;
  endfunction

  // Another key of the same domain and hash, in a different TLB set
  function automatic key_t bucket_mate(key_t key);
    key_t mate;
    bit [19:0] step;
    forever begin
      step = 20'(rng.next());
      mate = key ^ {16'h0, 12'h0, step, step};
      if (step[7:0] != 0 && !used_key.exists(mate))
        break;
    end
    used_key[mate] = 1'b1;
    return mate;
  endfunction

  // A key whose bucket is still empty in a table
  function automatic key_t lonely_key(ptw_tb_table table_version, int set, bit [15:0] domain);
    key_t key;
    for (int tries = 0; tries < 20000; tries++) begin
      key = fresh_key(set, domain);
      if (table_version.head(table_version.bucket(key)) == 0)
        return key;
    end
    fail("no empty bucket left in the table");
    return key;
  endfunction

  function automatic bit [39:0] fresh_physical();
    return 40'(rng.next()) | 40'h1;
  endfunction

  function automatic bit [2:0] fresh_perm();
    bit [2:0] choices[6] = '{3'b111, 3'b011, 3'b001, 3'b101, 3'b111, 3'b011};
    return choices[rng.below(6)];
  endfunction

  function automatic void add_key(ptw_tb_table table_version, key_t key, int position = -1);
    void'(model.add_entry(table_version, key, fresh_physical(), fresh_perm(), position));
  endfunction

  // Hit keys in TLB sets 0 up, one a set, and miss keys in sets 128 to 255
  function automatic void build_table(int hits, int misses, int absent_percent);
    ptw_tb_table table_version;
    bit [70:0] candidates[$];
    key_t key;
    table_version = model.current();
    for (int d = 0; d < 4; d++)
      domains[d] = 16'(rng.next());
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < hits; i++) begin
        key = fresh_key(i, domains[p % 4]);
        add_key(table_version, key);
        candidates.push_back({3'(p), key});
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < misses; i++) begin
        key = fresh_key(128 + int'(rng.below(128)), domains[rng.below(4)]);
        if (!rng.chance(absent_percent))
          add_key(table_version, key);
        ports[p].add_miss(key);
      end
    end

    // keep the hit keys that a walk finds within the chain limit
    foreach (candidates[i])
      if (model.now(candidates[i][67:0]).kind == WALK_FOUND)
        ports[candidates[i][70:68]].add_hit(candidates[i][67:0]);
  endfunction

  // A key of another domain with the same hash
  function automatic key_t domain_mate(key_t key);
    key_t mate;
    bit [15:0] domain;
    bit [15:0] other;
    bit [19:0] fold;
    domain = key[67:52];
    forever begin
      other = 16'(rng.next());
      fold = {domain, 4'h0} ^ {4'h0, domain} ^ {other, 4'h0} ^ {4'h0, other};
      mate = {other, key[51:20], key[19:0] ^ fold};
      if (other != domain && hash(mate) == hash(key) && !used_key.exists(mate))
        break;
    end
    used_key[mate] = 1'b1;
    return mate;
  endfunction

  task automatic send(int port, key_t key, bit [2:0] perm);
    request_t request;
    request.key = key;
    request.perm = perm;
    request.tag = 10'h0;
    ports[port].add_request(request);
  endtask

  task automatic send_good(int port, key_t key);
    send(port, key, ports[port].pick_perm(key, model, rng));
  endtask

  task automatic send_hits(int port, int count);
    key_t key;
    for (int i = 0; i < count; i++) begin
      key = ports[port].hit(int'(rng.below(ports[port].hits())));
      send(port, key, ports[port].pick_perm(key, model, rng));
    end
  endtask

  task automatic warm(int port);
    for (int i = 0; i < ports[port].hits(); i++)
      send(port, ports[port].hit(i), 3'b000);
  endtask

  task automatic traffic(int port, int rate, int hit_percent, int merge_percent = 0);
    ports[port].rate = rate;
    ports[port].hit_percent = hit_percent;
    ports[port].merge_percent = merge_percent;
    ports[port].generate_on = 1'b1;
  endtask

  task automatic stop_traffic();
    foreach (ports[p]) begin
      ports[p].generate_on = 1'b0;
      ports[p].keep_misses(0);
    end
  endtask

  function automatic bit quiet();
    if (board.count() != 0 || reads_outstanding != 0)
      return 1'b0;
    foreach (ports[p])
      if (ports[p].pending() != 0 || ports[p].holding || ports[p].generate_on)
        return 1'b0;
    return 1'b1;
  endfunction

  // The test steps a quarter cycle after the falling edge, once the agents have acted on that edge, so that
  // the order in which the simulator runs them changes nothing that the test sees or does
  task automatic tick();
    @(negedge clk);
    #(clk_period / 4.0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      tick();
  endtask

  task automatic drain(int limit = 40000);
    int waited;
    int shown;
    waited = 0;
    while (!quiet()) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d requests and %0d reads still outstanding after %0d cycles", board.count(),
                       reads_outstanding, limit));
        shown = 0;
        foreach (board.outstanding[index]) begin
          if (shown < 6)
            $display("  port %0d tag %0d key %s accepted at edge %0d", index[12:10], index[9:0],
                     key_text(board.outstanding[index].key), board.outstanding[index].accept_edge);
          shown++;
        end
        board.clear_outstanding();
        break;
      end
    end
  endtask

  task automatic wait_ready(int limit = 4000);
    bit seen[PORTS];
    int waited;
    bit all;
    foreach (seen[p])
      seen[p] = 1'b0;
    waited = 0;
    forever begin
      tick();
      all = 1'b1;
      foreach (seen[p]) begin
        if (req_ready[p] === 1'b1)
          seen[p] = 1'b1;
        all &= seen[p];
      end
      if (all)
        break;
      waited++;
      if (waited > limit) begin
        fail($sformatf("root ports not ready %0d cycles after reset", limit));
        break;
      end
    end
  endtask

  task automatic set_latency(int low, int high);
    latency_min = low;
    latency_max = high;
  endtask

  // Wait until the memory has taken a read of a line a given number of times
  task automatic wait_read(bit [46:0] line, int count, int limit = 20000);
    int waited;
    waited = 0;
    while (!ar_count.exists(line) || ar_count[line] < count) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("no read of line %012h after %0d cycles", line, limit));
        break;
      end
    end
  endtask

  // Wait until the memory holds a given number of reads
  task automatic wait_outstanding(int count, int limit = 4000);
    int waited;
    waited = 0;
    while (reads_outstanding != count) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d reads outstanding after %0d cycles, expected %0d", reads_outstanding, limit, count));
        break;
      end
    end
  endtask

  function automatic int reads_of(bit [46:0] line);
    return ar_count.exists(line) ? ar_count[line] : 0;
  endfunction

  function automatic bit [46:0] entry_line(ptw_tb_table table_version, key_t key);
    bit [51:0] entries[$];
    bit [255:0] data;
    table_version.chain(table_version.bucket(key), entries);
    foreach (entries[i]) begin
      data = table_version.read(entries[i][51:5]);
      if (data[31:16] == key[67:52] && data[83:32] == key[51:0])
        return entries[i][51:5];
    end
    return '0;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // run control

  string test_name = "workload";
  int    seed = 1;
  int    sweep_step = 1;

  task automatic start(int core_cycles = 24, int register_cycles = 6);
    realtime core_release = clk_period * core_cycles;

    // Keep rst_n low until reg_rst_n has been low for its minimum length. Before that the register side's
    // request level is random, and a core out of reset would take it as a command.
    if (core_release < REGISTER_RESET_MIN_CYCLES * reg_period)
      core_release = REGISTER_RESET_MIN_CYCLES * reg_period;

    fork
      begin
        #(core_release);
        rst_n = 1'b1;
      end
      begin
        #(reg_period * register_cycles);
        reg_rst_n = 1'b1;
      end
    join
    wait_ready();
    $display("cycle %0d: out of reset", cycle);
  endtask

  task automatic finish();
    int slices_seen;
    u_memory.close_gaps();
    $display("FIGURE hit_latency_max_cycles %0d", board.hit_latency_max);
    $display("FIGURE chain_read_gap_max_cycles %0d", chain_gap_max);
    $display("FIGURE cycles %0d", cycle);
    $display("summary: %0d completions (ok %0d, translation fault %0d, permission fault %0d, read error %0d)",
             board.completions, board.status_count[0], board.status_count[1], board.status_count[2],
             board.status_count[3]);
    $display("summary: %0d hits timed, %0d chain gaps timed, %0d gaps skipped for AR back-pressure, %0d reads",
             board.hits_checked, chain_gaps_checked, chain_gaps_stalled, reads_total);
    $display("summary: longest completion %0d cycles, highest walker index %0d", board.completion_latency_max,
             walker_max);
    if (board.completions == 0)
      fail("no completion was checked");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    longint seed_value;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sweep_step=%d", sweep_step));
    void'($value$plusargs("error_limit=%d", error_limit));
    trace = $test$plusargs("trace");
    seed_value = longint'(seed);
    rng = new(64'(seed_value) * 64'h2545_F491_4F6C_DD1D + 64'h1);
    foreach (port_rng[p])
      port_rng[p] = new(64'(seed_value) * 64'hBF58_476D_1CE4_E5B9 + 64'(p + 2));
    memory_rng = new(64'(seed_value) * 64'h94D0_49BB_1331_11EB + 64'h9);
    model = new(rng);
    board = new(model);
    foreach (ports[p])
      ports[p] = new();
    $display("test %s seed %0d clock %0.3f ns", test_name, seed, clk_period);
    case (test_name)
      "workload":   test_workload();
      "resets":     test_resets();
      "review":     test_review();
      "corners":    test_corners();
      "faults":     test_faults();
      "invalidate": test_invalidate();
      "config":     test_config();
      "random":     test_random();
      "sets":       test_sets();
      "entries":    test_entries();
      "modes":      test_modes();
      "walkers":    test_walkers();
      "lru":        test_lru();
      "overlap":    test_overlap();
      "victim":     test_victim();
      "applied":    test_applied();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    run_also();
    finish();
  end

  // ---------------------------------------------------------------------------------------------
  // sustained workload

  localparam int RAMP_LIMIT = 8000;
  localparam int STARVED_PERCENT = 5;

  // Count the walkers of each slice that have read since the walker set was cleared
  function automatic int fewest_walkers(output int walkers[PORTS]);
    int fewest;
    foreach (walkers[p])
      walkers[p] = 0;
    foreach (walker_seen[id])
      if (int'(id[7:5]) < PORTS)
        walkers[id[7:5]]++;
    fewest = WALKERS;
    foreach (walkers[p])
      if (walkers[p] < fewest)
        fewest = walkers[p];
    return fewest;
  endfunction

  function automatic longint fewest_walks_closed();
    longint fewest;
    fewest = ports[0].misses_closed;
    foreach (ports[p])
      if (ports[p].misses_closed < fewest)
        fewest = ports[p].misses_closed;
    return fewest;
  endfunction

  task automatic test_workload();
    longint accepted_before[PORTS];
    longint reads_held[PORTS];
    longint walks_before[PORTS];
    int starved[PORTS];
    longint lowest;
    longint reads_before;
    int window;
    int ramp;
    int walkers[PORTS];
    build_table(64, 500, 8);
    start();
    set_latency(20, 40);
    $display("cycle %0d: warming the TLBs", cycle);
    foreach (ports[p])
      warm(p);
    drain();
    clear_counters();

    // hits only, no walk in flight
    $display("cycle %0d: hit window", cycle);
    foreach (ports[p])
      traffic(p, 100, 100);
    wait_cycles(32);
    foreach (ports[p])
      accepted_before[p] = ports[p].accepted;
    reads_before = reads_total;
    window = 2000;
    wait_cycles(window);
    lowest = longint'(window) * 2;
    foreach (ports[p])
      if (ports[p].accepted - accepted_before[p] < lowest)
        lowest = ports[p].accepted - accepted_before[p];
    $display("FIGURE hit_lookups_per_kcycle %0d", lowest * 1000 / window);
    if (reads_total != reads_before)
      fail($sformatf("%0d table reads during the hit window", reads_total - reads_before));

    // every slice offered a request every cycle, with a new missing key as soon as a walk ends and hits
    // in every other cycle
    $display("cycle %0d: full load", cycle);
    set_latency(300, 400);
    walker_seen.delete();
    foreach (ports[p]) begin
      ports[p].keep_misses(WALKERS);
      traffic(p, 100, 100);
    end

    // open the window once every walker has read and every slice has finished a walk per walker
    ramp = 0;
    while (fewest_walkers(walkers) < WALKERS || fewest_walks_closed() < WALKERS) begin
      tick();
      ramp++;
      if (ramp >= RAMP_LIMIT) begin
        foreach (walkers[p])
          if (walkers[p] < WALKERS)
            fail($sformatf("slice %0d used %0d of %0d walkers in the %0d cycles after full load began", p, walkers[p],
                           WALKERS, RAMP_LIMIT));
        if (fewest_walks_closed() < WALKERS)
          fail($sformatf("a slice finished %0d walks in the %0d cycles after full load began", fewest_walks_closed(),
                         RAMP_LIMIT));
        break;
      end
    end
    if (ramp < RAMP_LIMIT)
      $display("cycle %0d: every walker in use, %0d cycles after full load began", cycle, ramp);

    $display("FIGURE load_start_ns %0d", longint'($realtime));
    foreach (ports[p]) begin
      accepted_before[p] = ports[p].accepted;
      walks_before[p] = ports[p].misses_closed;
      reads_held[p] = 0;
      starved[p] = 0;
      ready_low[p] = 0;
    end
    walker_seen.delete();
    window = 3000;
    ready_watch = 1'b1;
    repeat (window) begin
      tick();
      foreach (ports[p]) begin
        reads_held[p] += slice_reads[p];
        if (ports[p].misses_open() < WALKERS)
          starved[p]++;
      end
    end
    ready_watch = 1'b0;
    $display("FIGURE load_end_ns %0d", longint'($realtime));
    lowest = longint'(window) * 2;
    foreach (ports[p])
      if (ports[p].accepted - accepted_before[p] < lowest)
        lowest = ports[p].accepted - accepted_before[p];
    $display("FIGURE load_lookups_per_kcycle %0d", lowest * 1000 / window);

    // share of walker cycles with a table read outstanding, in the slice with the fewest
    lowest = reads_held[0];
    foreach (reads_held[p])
      if (reads_held[p] < lowest)
        lowest = reads_held[p];
    $display("FIGURE load_walker_occupancy_percent %0d", lowest * 100 / (longint'(window) * WALKERS));
    $display("walks finished per slice in the load window: %0d %0d %0d %0d %0d %0d", ports[0].misses_closed - walks_before[0],
             ports[1].misses_closed - walks_before[1], ports[2].misses_closed - walks_before[2],
             ports[3].misses_closed - walks_before[3], ports[4].misses_closed - walks_before[4],
             ports[5].misses_closed - walks_before[5]);
    $display("cycles not ready per port in the load window: %0d %0d %0d %0d %0d %0d", ready_low[0], ready_low[1],
             ready_low[2], ready_low[3], ready_low[4], ready_low[5]);
    void'(fewest_walkers(walkers));
    $display("walkers reading in the load window: %0d %0d %0d %0d %0d %0d (highest walker index %0d)", walkers[0],
             walkers[1], walkers[2], walkers[3], walkers[4], walkers[5], walker_max);
    $display("mean reads in flight per slice in the load window: %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f",
             real'(reads_held[0]) / window, real'(reads_held[1]) / window, real'(reads_held[2]) / window,
             real'(reads_held[3]) / window, real'(reads_held[4]) / window, real'(reads_held[5]) / window);
    $display("cycles with fewer than %0d missing keys outstanding: %0d %0d %0d %0d %0d %0d", WALKERS, starved[0],
             starved[1], starved[2], starved[3], starved[4], starved[5]);
    foreach (walkers[p])
      if (walkers[p] != WALKERS)
        fail($sformatf("slice %0d used %0d walkers in the load window, %0d exist", p, walkers[p], WALKERS));
    foreach (starved[p])
      if (starved[p] * 100 > window * STARVED_PERCENT)
        fail($sformatf("port %0d offered fewer than %0d missing keys in %0d of %0d load cycles", p, WALKERS,
                       starved[p], window));

    stop_traffic();
    drain(60000);
    check_fault_counters();
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets

  task automatic recovery_check(int port);
    key_t key;
    key = ports[port].random_miss(rng);
    send_good(port, key);
    send_good(port, key);
    drain();
  endtask

  // Step through a configuration update in two cycles over its first cycles and over the 32 cycles before
  // its acknowledge, where the window of four reg_clk cycles lies, and in 64 in between. Each step costs a
  // whole update and often its second run after the reset, so steps of one cycle would not fit the run.
  function automatic int config_offset(int offset, int length);
    if (offset < 4 || offset >= length - 32)
      return offset + 2 * sweep_step;
    return offset + 64 < length - 32 ? offset + 64 : length - 32;
  endfunction

  task automatic test_resets();
    key_t first;
    key_t second;
    ptw_tb_table table_version;
    bit [31:0] value;
    bit [31:0] count_before;
    bit [51:0] other_base;
    bit done;
    bit applied;
    longint begin_cycle;
    longint length;
    int waited;
    int recovered;
    int when;
    int timing[3];
    int early;
    int status_reads;
    longint ready_worst;
    real ack_delay;

    build_table(32, 300, 8);
    $display("cycle %0d: both resets at their minimum lengths from the start state, rst_n held until reg_rst_n has been low for %0.0f reg_clk cycles",
             cycle, REGISTER_RESET_MIN_CYCLES);
    start(8, 4);
    foreach (ports[p])
      warm(p);
    drain();

    // core reset alone, reads outstanding, then new walks for the same walkers
    $display("cycle %0d: core reset in mid-traffic", cycle);
    set_latency(80, 120);
    foreach (ports[p])
      traffic(p, 100, 70, 10);
    waited = 0;
    while (reads_outstanding < 24 && waited < 3000) begin
      tick();
      waited++;
    end
    $display("cycle %0d: core reset with %0d reads outstanding", cycle, reads_outstanding);
    fork
      core_reset(8 + int'(rng.below(8)));
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        reg_expect(REG_STATUS, 32'h8, 32'h0);
        read_counter(0, EVENT_MISS, value);
      end
    join
    wait_cycles(1500);
    stop_traffic();
    drain();
    check_fault_counters();

    // register reset alone in mid-traffic
    $display("cycle %0d: register reset in mid-traffic", cycle);
    set_latency(20, 40);
    foreach (ports[p])
      traffic(p, 100, 80, 10);
    wait_cycles(300);
    fork
      register_reset(4 + int'(rng.below(3)));
      begin
        wait (reg_rst_n === 1'b0);
        wait (reg_rst_n === 1'b1);
        reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
        reg_expect(REG_BUCKET_BITS, 32'h1F, 32'd10);
        reg_expect(REG_CHAIN_LIMIT, 32'hFF, 32'd16);
        reg_expect(REG_TABLE_BASE_LO, 32'hFFFF_FFE0, 32'h0);
      end
    join
    first = ports[0].hit(1);
    table_version = model.change();
    model.rewrite_key(table_version, first, fresh_physical(), 3'b111);
    invalidate_checked(INVALIDATE_PAGE, first);
    send_good(0, first);
    wait_cycles(300);
    stop_traffic();
    drain();

    // both resets together at their minimum length
    $display("cycle %0d: both resets together in mid-traffic", cycle);
    foreach (ports[p])
      traffic(p, 100, 80, 10);
    wait_cycles(200);
    fork
      core_reset(8);
      register_reset(4);
    join
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    invalidate_checked(INVALIDATE_ALL, '0);
    wait_cycles(600);
    stop_traffic();
    drain();
    foreach (ports[p])
      recovery_check(p);

    // core reset started in each cycle of a counter read's crossing. The miss counter of the slice that
    // the last recovery check used is read first, so that a count from before the reset differs from one
    // after it.
    set_latency(10, 20);
    begin_cycle = cycle;
    read_counter(0, EVENT_MISS, value);
    length = cycle - begin_cycle;
    $display("cycle %0d: core reset swept over a %0d-cycle counter read", cycle, length);
    recovered = 0;
    foreach (timing[i])
      timing[i] = 0;
    early = 0;
    for (int offset = 0; offset <= int'(length) + 2; offset += sweep_step) begin
      read_counter(recovered, EVENT_MISS, count_before);
      if (count_before == 0)
        fail($sformatf("slice %0d counted no miss before the swept counter read", recovered));
      fork
        read_counter(recovered, EVENT_MISS, value);
        begin
          wait (reg_req === 1'b1);
          wait_cycles(offset);
          core_reset(8);
        end
      join
      when = ack_against_reset();
      timing[when]++;
      early += int'(when == 1 && value == count_before);
      if ((when == 0 && value != count_before) || (when == 1 && value != count_before && value != 0)
          || (when == 2 && value != 0))
        fail($sformatf("counter read at offset %0d acknowledged %0.2f reg_clk cycles after rst_n fell returned %0d, %0d before the reset",
                       offset, (ack_time - core_fall_time) / reg_period, value, count_before));
      wait_ready();
      recovered = offset % PORTS;
      recovery_check(recovered);
    end
    $display("cycle %0d: counter reads acknowledged before the reset %0d, within four reg_clk cycles after it %0d (%0d with the count from before), later %0d",
             cycle, timing[0], timing[1], early, timing[2]);

    // core reset started in each cycle of an invalidation's crossing
    begin_cycle = cycle;
    invalidate_checked(INVALIDATE_ALL, '0);
    length = cycle - begin_cycle;
    $display("cycle %0d: core reset swept over a %0d-cycle invalidation", cycle, length);
    for (int offset = 0; offset <= int'(length) + 2; offset += (offset < 12 || offset > int'(length) - 16) ? sweep_step : 64) begin
      invalidate_prepare('0);
      fork
        begin
          invalidate_command(INVALIDATE_ALL, '0, done);
          if (!done)
            fail("invalidation was lost in a core reset");
        end
        begin
          wait (reg_req === 1'b1 && reg_addr === REG_INV_COMMAND);
          wait_cycles(offset);
          core_reset(8);
        end
      join
      wait_ready();
      recovery_check(offset % PORTS);
    end

    // core reset started over a configuration update's crossing. Walks then show which configuration the
    // core holds.
    other_base = 52'h0_0456_7800_0000;
    stage_table(other_base, 12, 8);
    config_prepare(other_base, 12, 8);
    fork
      config_command(other_base, 12, 8, done);
      begin
        wait (reg_req === 1'b1 && reg_addr === REG_CONFIG_APPLY);
        begin_cycle = cycle;
      end
    join
    length = cycle - begin_cycle;
    if (!done)
      fail("configuration update before the sweep not acknowledged");
    $display("cycle %0d: core reset swept over a %0d-cycle configuration update", cycle, length);
    foreach (timing[i])
      timing[i] = 0;
    early = 0;
    applied = 1'b1;
    ready_bound = 300 + int'(length);
    ready_worst = 0;
    for (int offset = 0; offset <= int'(length) + 2; offset = config_offset(offset, int'(length))) begin
      fork
        config_command(other_base, 12, 8, done);
        begin
          wait (reg_req === 1'b1 && reg_addr === REG_CONFIG_APPLY);
          wait_cycles(offset);
          core_reset(8);
        end
      join
      if (!done)
        fail("configuration update was lost in a core reset");
      when = ack_against_reset();
      ack_delay = (ack_time - core_fall_time) / reg_period;
      timing[when]++;
      wait_ready();
      if (cycle - core_rise_cycle > ready_worst)
        ready_worst = cycle - core_rise_cycle;

      // wait out an update that the core carries out again after the reset
      wait_cycles(24);
      status_reads = 0;
      do begin
        reg_read_word(REG_STATUS, value);
        status_reads++;
      end while (value[1] && status_reads < 100);
      applied = value[3];
      early += int'(when == 1 && !applied);
      if (value[1] || (when == 0 && applied) || (when == 2 && !applied))
        fail($sformatf("configuration update at offset %0d acknowledged %0.2f reg_clk cycles after rst_n fell: STATUS %08h",
                       offset, ack_delay, value));
      if (applied) begin
        table_version = model.change();
        table_version.base = other_base[51:5];
        table_version.bucket_bits = 12;
        table_version.chain_limit = 8;
        model.retire_all(model.latest());
      end
      send_good(offset % PORTS, ports[offset % PORTS].hit(offset % ports[offset % PORTS].hits()));
      drain();
    end
    $display("cycle %0d: configuration updates acknowledged before the reset %0d, within four reg_clk cycles after it %0d (%0d not carried out again), later %0d",
             cycle, timing[0], timing[1], early, timing[2]);
    $display("cycle %0d: every port ready at most %0d cycles after the end of a reset in the sweep (bound %0d)", cycle,
             ready_worst, ready_bound);
    ready_bound = 300;
    if (applied)
      apply_config_checked(52'h0, 10, 16);

    // register reset started in each cycle of an invalidation's crossing
    first = ports[1].hit(0);
    second = ports[1].hit(1);
    send_good(1, first);
    send_good(1, second);
    drain();
    invalidate_prepare(first);
    begin_cycle = register_cycle;
    invalidate_command(INVALIDATE_PAGE, first, done);
    length = register_cycle - begin_cycle;
    $display("cycle %0d: register reset swept over a %0d-cycle invalidation", cycle, length);
    for (int offset = 0; offset <= int'(length) + 1; offset += sweep_step) begin
      send_good(1, second);
      drain();
      table_version = model.change();
      model.rewrite_key(table_version, second, fresh_physical(), 3'b111);
      invalidate_prepare(first);
      fork
        invalidate_command(INVALIDATE_PAGE, first, done);
        begin
          wait (reg_req === 1'b1 && reg_addr === REG_INV_COMMAND);
          repeat (offset)
            @(negedge reg_clk);
          $display("register cycle %0d: register reset at offset %0d", register_cycle, offset);
          register_reset(4);
        end
      join
      invalidate_checked(INVALIDATE_PAGE, second);
      send_good(1, second);
      send_good(1, first);
      drain();
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // serious and minor review findings

  task automatic review_r1();
    ptw_tb_table table_version;
    key_t key;
    $display("cycle %0d: R1 four requests to one new page, then hits", cycle);
    set_latency(60, 80);
    table_version = model.change();
    key = fresh_key(200, domains[0]);
    add_key(table_version, key);
    send(0, key, 3'b001);
    send(0, key, 3'b010);
    send(0, key, 3'b100);
    send(0, key, 3'b000);
    send_hits(0, 300);
    drain();

    $display("cycle %0d: R1 every walker busy, misses and hits mixed", cycle);
    set_latency(150, 200);
    table_version = model.change();
    for (int i = 0; i < 48; i++) begin
      key = fresh_key(128 + int'(rng.below(128)), domains[0]);
      add_key(table_version, key);
      send_good(0, key);
      send_hits(0, 1);
      key = fresh_key(128 + int'(rng.below(128)), domains[3]);
      add_key(table_version, key);
      send_good(3, key);
      send_hits(3, 1);
    end
    send_hits(0, 400);
    send_hits(3, 400);
    drain();
  endtask

  // Every completion of a walk that ended alone with the queue empty reaches the pins within 40 cycles of its
  // last beat. A completion is at the pins from the edge before the one that samples it.
  function automatic void check_walk_completions(string what, bit [46:0] line, int requests);
    longint delay;
    longint worst;
    string delays;
    board.watch_on = 1'b0;
    if (board.watch_edges.size() != requests || !r_edge.exists(line)) begin
      fail($sformatf("%s: %0d completions of the walk, expected %0d", what, board.watch_edges.size(), requests));
      return;
    end
    worst = 0;
    delays = "";
    foreach (board.watch_edges[i]) begin
      delay = board.watch_edges[i] - 1 - r_edge[line];
      delays = {delays, $sformatf(" %0d", delay)};
      if (delay > worst)
        worst = delay;
    end
    $display("%s: walk completions at the pins%s cycles after the last beat", what, delays);
    if (worst > WALK_COMPLETION_LIMIT)
      fail($sformatf("%s: walk completion reached the pins %0d cycles after the last beat (limit %0d)", what, worst,
                     WALK_COMPLETION_LIMIT));
  endfunction

  task automatic review_r2();
    ptw_tb_table table_version;
    key_t key;
    bit [46:0] line;
    $display("cycle %0d: R2 one walk with two merges, then 2000 cycles of hits", cycle);
    set_latency(40, 40);
    table_version = model.change();
    key = fresh_key(201, domains[1]);
    add_key(table_version, key);
    line = entry_line(table_version, key);
    board.watch(key);
    send(1, key, 3'b000);
    send(1, key, 3'b000);
    send(1, key, 3'b000);
    send_hits(1, 2000);
    drain();
    check_walk_completions("R2", line, 3);
  endtask

  // A walk at a short read latency, with a hit on one of 30 resident keys offered behind it in every cycle.
  // A key that is found brings the slot of its fill for one completion, and one that faults brings none.
  task automatic review_queue_wait(int port, bit found, int requests);
    ptw_tb_table table_version;
    key_t key;
    bit [46:0] line;
    string what;
    int reads;
    int waited;
    what = found ? "found" : "faulting";
    what = $sformatf("completion queue, %s key with %0d requests", what, requests);
    $display("cycle %0d: %s under hits in every cycle", cycle, what);
    set_latency(8, 8);
    table_version = model.change();
    key = lonely_key(table_version, found ? 202 : 203, domains[port % 4]);
    if (found) begin
      add_key(table_version, key, 0);
      line = entry_line(table_version, key);
    end else begin
      line = table_version.head_line(table_version.bucket(key));
    end
    reads = reads_of(line);
    board.watch(key);
    repeat (requests)
      send(port, key, 3'b000);
    for (int i = 0; i < 400; i++)
      send_good(port, ports[port].hit(i % 30));

    // wait for the walk's completions
    waited = 0;
    while (board.watch_edges.size() < requests && waited < 1000) begin
      tick();
      waited++;
    end
    if (ports[port].pending() == 0)
      fail($sformatf("%s: hits ran out before the last completion of the walk", what));
    drain();

    // check one walk took the requests on consecutive edges
    if (reads_of(line) != reads + 1)
      fail($sformatf("%s: line %012h read %0d times, expected one walk", what, line, reads_of(line) - reads));
    if (board.watch_accepts.size() != requests)
      fail($sformatf("%s: %0d requests accepted, expected %0d", what, board.watch_accepts.size(), requests));
    foreach (board.watch_accepts[i])
      if (board.watch_accepts[i] != board.watch_accepts[0] + i)
        fail($sformatf("%s: request %0d accepted at edge %0d, %0d edges after the first", what, i,
                       board.watch_accepts[i], board.watch_accepts[i] - board.watch_accepts[0]));
    check_walk_completions(what, line, requests);
  endtask

  task automatic review_r4(int kind);
    ptw_tb_table table_version;
    key_t first;
    key_t second;
    bit [46:0] head;
    int reads;
    bit done;
    $display("cycle %0d: R4 invalidation kind %0d between a head read and its return", cycle, kind);
    table_version = model.change();
    first = lonely_key(table_version, 210, domains[2]);
    second = kind == INVALIDATE_PAGE ? bucket_mate(first) : domain_mate(first);
    add_key(table_version, first, 0);
    add_key(table_version, second, -1);
    invalidate_checked(INVALIDATE_ALL, '0);
    set_latency(300, 300);
    head = table_version.head_line(table_version.bucket(first));
    reads = reads_of(head);
    send_good(2, second);
    wait_read(head, reads + 1);
    table_version = model.change();
    model.remove_key(table_version, first);
    invalidate(kind, kind == INVALIDATE_PAGE ? first : {first[67:52], 52'h0}, done);
    if (!done)
      fail("R4: invalidation not acknowledged");
    set_latency(20, 40);
    send(2, first, 3'b000);
    send_good(2, second);
    drain();
  endtask

  task automatic review_r5();
    ptw_tb_table table_version;
    key_t key;
    bit [31:0] merges_before;
    bit [31:0] merges_after;
    bit [46:0] line;
    $display("cycle %0d: R5 read and write requests to a read-only page on one walk", cycle);
    table_version = model.change();
    key = fresh_key(220, domains[3]);
    void'(model.add_entry(table_version, key, fresh_physical(), 3'b001, -1));
    line = entry_line(table_version, key);
    read_counter(3, EVENT_MERGE, merges_before);
    set_latency(80, 80);
    send(3, key, 3'b001);
    send(3, key, 3'b010);
    send(3, key, 3'b011);
    drain();
    read_counter(3, EVENT_MERGE, merges_after);
    if (merges_after - merges_before != 2)
      fail($sformatf("R5: merge counter rose by %0d, expected 2", merges_after - merges_before));
    if (reads_of(line) != 1)
      fail($sformatf("R5: entry read %0d times, expected one walk", reads_of(line)));
  endtask

  task automatic review_m1();
    ptw_tb_table table_version;
    key_t key;
    bit [46:0] line;
    $display("cycle %0d: M1 a request for a key around its fill", cycle);
    set_latency(30, 30);
    for (int offset = 0; offset <= 12; offset++) begin
      table_version = model.change();
      key = fresh_key(230 + offset % 8, domains[0]);
      add_key(table_version, key);
      line = entry_line(table_version, key);
      hold_line[line] = 1'b1;
      send_good(4, key);
      wait_read(line, 1);
      wait_cycles(32);
      hold_line.delete(line);
      while (!r_edge.exists(line))
        tick();
      wait_cycles(offset);
      send_good(4, key);
      drain();
      if (reads_of(line) != 1)
        fail($sformatf("M1: request %0d cycles after the entry arrived started a second walk", offset));
    end
  endtask

  task automatic review_m2();
    key_t key;
    bit [31:0] parity_before;
    bit [31:0] parity_after;
    bit [46:0] line;
    int reads;
    for (int p = 0; p < PORTS; p++) begin
      $display("cycle %0d: M2 parity error in a TLB way of slice %0d, then two lookups", cycle, p);
      key = ports[p].hit(0);
      send_good(p, key);
      drain();
      read_counter(p, EVENT_PARITY, parity_before);
      line = entry_line(model.current(), key);
      reads = reads_of(line);
      ptw_tb_fault_pkg::tlb_fault_address = key[7:0];
      ptw_tb_fault_pkg::tlb_fault_select = 128'h1;
      ptw_tb_fault_pkg::tlb_fault_mask = 128'h1 << 70;
      ptw_tb_fault_pkg::tlb_fault_applied = 0;
      ptw_tb_fault_pkg::tlb_fault_remaining = 1;
      board.forget(p, key);
      send_good(p, key);
      drain();
      ptw_tb_fault_pkg::tlb_fault_remaining = 0;
      if (ptw_tb_fault_pkg::tlb_fault_applied != 1)
        fail($sformatf("M2: the TLB SRAM model applied %0d parity faults in slice %0d, expected 1 (fault hook missing?)",
                       ptw_tb_fault_pkg::tlb_fault_applied, p));
      send_good(p, key);
      drain();
      send_good(p, key);
      drain();
      read_counter(p, EVENT_PARITY, parity_after);
      if (parity_after - parity_before != 1)
        fail($sformatf("M2: slice %0d parity counter rose by %0d, expected 1", p, parity_after - parity_before));
      if (reads_of(line) != reads + 1)
        fail($sformatf("M2: slice %0d entry read %0d times, expected once", p, reads_of(line) - reads));
    end
  endtask

  task automatic review_fills();
    ptw_tb_table table_version;
    key_t keys[$];
    key_t key;
    $display("cycle %0d: two walks filling one set", cycle);
    set_latency(30, 50);
    table_version = model.change();
    for (int set = 100; set < 108; set++) begin
      for (int i = 0; i < 2; i++) begin
        key = fresh_key(set, domains[i]);
        add_key(table_version, key);
        keys.push_back(key);
      end
    end
    foreach (keys[i])
      send_good(4, keys[i]);
    drain();
    foreach (keys[i])
      send_good(4, keys[i]);
    drain();
  endtask

  task automatic test_review();
    build_table(48, 100, 8);
    start();
    foreach (ports[p])
      warm(p);
    drain();
    review_r1();
    review_r2();
    review_queue_wait(0, 1'b1, 3);
    review_queue_wait(0, 1'b0, 2);
    review_r5();
    review_m1();
    review_m2();
    review_fills();
    review_r4(INVALIDATE_PAGE);
    review_r4(INVALIDATE_DOMAIN);

    // refill the hit keys that R4's invalidation removed, then fault a walk of three requests
    warm(0);
    drain();
    review_queue_wait(0, 1'b0, 3);
  endtask

  // ---------------------------------------------------------------------------------------------
  // second review cases

  task automatic corner_relink();
    ptw_tb_table table_version;
    key_t first;
    key_t second;
    bit [46:0] head;
    int reads;
    $display("cycle %0d: an entry linked at a bucket head without invalidation", cycle);
    set_latency(20, 30);
    table_version = model.change();
    first = lonely_key(table_version, 240, domains[0]);
    add_key(table_version, first, 0);
    send_good(0, first);
    drain();
    head = table_version.head_line(table_version.bucket(first));
    reads = reads_of(head);
    table_version = model.change();
    second = bucket_mate(first);
    add_key(table_version, second, 0);
    // the new key was never walked, so only the new table can answer it
    command_count++;
    model.retire(command_count, INVALIDATE_PAGE, second, model.latest(), 0, 0);
    send_good(0, second);
    drain();
    if (reads_of(head) != reads + 1)
      fail($sformatf("bucket head read %0d times for the new key, expected once", reads_of(head) - reads));
    send_good(0, first);
    drain();
  endtask

  task automatic corner_continuation();
    ptw_tb_table table_version;
    key_t first;
    key_t key;
    longint gaps;
    $display("cycle %0d: a long chain while every slice floods first reads", cycle);
    table_version = model.change();
    first = lonely_key(table_version, 241, domains[1]);
    for (int i = 0; i < 11; i++)
      add_key(table_version, bucket_mate(first), -1);
    add_key(table_version, first, -1);
    set_latency(30, 30);
    foreach (ports[p])
      traffic(p, 100, 0);
    wait_cycles(300);
    gaps = chain_gaps_checked;
    send_good(1, first);
    wait_cycles(1200);
    stop_traffic();
    drain();
    if (chain_gaps_checked - gaps < 11)
      fail($sformatf("only %0d chain gaps timed during the long walk", chain_gaps_checked - gaps));
  endtask

  task automatic corner_starvation();
    ptw_tb_table table_version;
    key_t key;
    $display("cycle %0d: buffered misses under a stream of new misses", cycle);
    table_version = model.change();
    ports[2].clear_misses();
    for (int i = 0; i < 700; i++) begin
      key = fresh_key(128 + int'(rng.below(128)), domains[2]);
      add_key(table_version, key);
      ports[2].add_miss(key);
    end
    set_latency(100, 120);
    board.completion_limit = 3000;
    traffic(2, 100, 0);
    wait_cycles(5000);
    stop_traffic();
    drain();
    board.completion_limit = 20000;
  endtask

  task automatic corner_queued_completions();
    ptw_tb_table table_version;
    key_t key;
    bit [46:0] line;
    bit done;
    $display("cycle %0d: invalidation done against queued walk completions", cycle);
    set_latency(40, 40);
    for (int step = 0; step < 8; step++) begin
      table_version = model.change();
      key = fresh_key(250, domains[3]);
      add_key(table_version, key);
      line = entry_line(table_version, key);
      hold_line[line] = 1'b1;
      send(3, key, 3'b000);
      send(3, key, 3'b000);
      send(3, key, 3'b000);
      traffic(3, 100, 100);
      wait_read(line, 1);
      wait_cycles(45);
      table_version = model.change();
      model.rewrite_key(table_version, key, fresh_physical(), 3'b111);
      invalidate_prepare(key);
      fork
        invalidate_command(INVALIDATE_PAGE, key, done);
        begin
          wait_cycles(step * 3);
          hold_line.delete(line);
        end
      join
      if (!done)
        fail("invalidation not acknowledged");
      send(3, key, 3'b000);
      wait_cycles(100);
      stop_traffic();
      drain();
    end
  endtask

  // Every walker of every slice walks a chain of three new entries in a bucket of its own. The beats of the
  // first and of the second entry are each released while the AR channel is held, so that nearly every
  // walker's continuation has to wait in its walker and is sent later, lowest walker first.
  task automatic corner_queued_continuations();
    ptw_tb_table table_version;
    key_t keys[$];
    key_t key;
    key_t middle;
    key_t front;
    bit taken[bit [19:0]];
    bit [46:0] lines[2][$];
    $display("cycle %0d: continuations of every walker queued behind a held AR channel", cycle);
    set_latency(10, 20);
    table_version = model.change();
    for (int i = 0; i < PORTS * WALKERS; i++) begin
      do
        key = fresh_key(128 + int'(rng.below(128)), domains[(i / WALKERS) % 4]);
      while (taken.exists(table_version.bucket(key)));
      taken[table_version.bucket(key)] = 1'b1;
      middle = bucket_mate(key);
      front = bucket_mate(key);
      add_key(table_version, key, 0);
      add_key(table_version, middle, 0);
      add_key(table_version, front, 0);
      keys.push_back(key);
      lines[0].push_back(entry_line(table_version, front));
      lines[1].push_back(entry_line(table_version, middle));
    end

    // The keys were never walked, so only the new table can answer them. Clear the walk cache as well,
    // because a fault after a cached head is walked again from memory and would hide a wrong read.
    command_count++;
    foreach (keys[i])
      model.retire(command_count, INVALIDATE_PAGE, keys[i], model.latest(), 0, 0);
    invalidate_checked(INVALIDATE_PAGE, fresh_key(0, 16'hFFFF ^ domains[0]));

    foreach (lines[step])
      foreach (lines[step][i])
        hold_line[lines[step][i]] = 1'b1;
    foreach (keys[i])
      send_good(i / WALKERS, keys[i]);

    // release each held entry while no read address is taken
    for (int step = 0; step < 2; step++) begin
      foreach (lines[step][i])
        wait_read(lines[step][i], 1);
      ar_block = 1'b1;
      foreach (lines[step][i])
        hold_line.delete(lines[step][i]);
      wait_outstanding(0);
      wait_cycles(10);
      ar_block = 1'b0;
    end
    drain();
  endtask

  // Copy every key into a table at another base with new pages
  function automatic void stage_table(bit [51:0] base, int bits, int limit);
    ptw_tb_table scratch;
    ptw_tb_table table_version;
    walk_result_t result;
    scratch = model.current().clone();
    scratch.base = base[51:5];
    scratch.bucket_bits = bits;
    scratch.chain_limit = limit;
    foreach (used_key[key]) begin
      result = model.now(key);
      if (result.kind == WALK_FOUND)
        void'(model.add_entry(scratch, key, fresh_physical(), result.perm, -1));
    end
    table_version = model.change();
    table_version.line = scratch.line;
  endfunction

  task automatic corner_config_load();
    bit [51:0] base;
    $display("cycle %0d: configuration update under full load", cycle);
    base = 52'h0_0123_4560_0000;
    stage_table(base, 9, 12);
    set_latency(150, 200);
    foreach (ports[p])
      traffic(p, 100, 94, 10);
    wait_cycles(1500);
    apply_config_checked(base, 9, 12);
    wait_cycles(1000);
    stop_traffic();
    drain(60000);
  endtask

  task automatic test_corners();
    build_table(48, 300, 8);
    start();
    foreach (ports[p])
      warm(p);
    drain();
    corner_relink();
    corner_continuation();
    corner_starvation();
    corner_queued_completions();
    corner_queued_continuations();
    corner_config_load();
  endtask

  // ---------------------------------------------------------------------------------------------
  // faults and bounds

  task automatic test_faults();
    ptw_tb_table table_version;
    key_t chain[$];
    key_t long_chain[$];
    key_t key;
    key_t errors_at_head;
    key_t middle[$];
    key_t clamped[$];
    bit [51:0] entries[$];
    bit [51:0] base;

    build_table(16, 50, 8);
    start();
    foreach (ports[p])
      warm(p);
    drain();
    clear_counters();

    // a chain past the length bound
    $display("cycle %0d: chain of 20 entries with the bound at 16", cycle);
    set_latency(5, 15);
    table_version = model.change();
    chain.push_back(lonely_key(table_version, 100, domains[0]));
    for (int i = 1; i < 20; i++)
      chain.push_back(bucket_mate(chain[0]));
    foreach (chain[i])
      add_key(table_version, chain[i], -1);
    foreach (chain[i]) begin
      send_good(0, chain[i]);
      send_good(1, chain[19 - i]);
    end
    send_good(0, chain[16]);
    send_good(0, chain[16]);
    drain();

    // an empty bucket
    key = lonely_key(table_version, 101, domains[1]);
    send_good(2, key);
    send_good(2, key);
    drain();

    // read errors on a head line and in the middle of a chain
    $display("cycle %0d: AXI error responses", cycle);
    error_resp_kind = 0;
    table_version = model.change();
    errors_at_head = lonely_key(table_version, 102, domains[2]);
    add_key(table_version, errors_at_head);
    table_version.error_line[table_version.head_line(table_version.bucket(errors_at_head))] = 1'b1;
    middle.push_back(lonely_key(table_version, 103, domains[3]));
    middle.push_back(bucket_mate(middle[0]));
    middle.push_back(bucket_mate(middle[0]));
    foreach (middle[i])
      add_key(table_version, middle[i], -1);
    table_version.chain(table_version.bucket(middle[0]), entries);
    table_version.error_line[entries[1][51:5]] = 1'b1;
    for (int p = 2; p < 4; p++) begin
      repeat (3)
        send_good(p, errors_at_head);
      foreach (middle[i])
        repeat (2)
          send_good(p, middle[i]);
    end
    drain();
    for (int p = 2; p < 4; p++) begin
      send_good(p, errors_at_head);
      send_good(p, middle[2]);
    end
    drain();

    // permission faults on walks and on hits
    $display("cycle %0d: permission faults", cycle);
    table_version = model.change();
    key = fresh_key(104, domains[0]);
    void'(model.add_entry(table_version, key, fresh_physical(), 3'b100, -1));
    send(4, key, 3'b001);
    send(4, key, 3'b100);
    send(4, key, 3'b111);
    drain();
    send(4, key, 3'b010);
    send(4, key, 3'b100);
    send(4, key, 3'b000);
    drain();
    check_fault_counters();

    // chain limit from the configuration
    $display("cycle %0d: chain limit 3", cycle);
    apply_config_checked(52'h0, 10, 3);
    foreach (chain[i])
      if (i < 6)
        send_good(i % PORTS, chain[i]);
    drain();

    // a limit of 0 walks 256 entries
    $display("cycle %0d: chain limit 0 and 255 on a chain of 258 entries", cycle);
    table_version = model.change();
    long_chain.push_back(lonely_key(table_version, 105, domains[1]));
    for (int i = 1; i < 258; i++)
      long_chain.push_back(bucket_mate(long_chain[0]));
    foreach (long_chain[i])
      add_key(table_version, long_chain[i], -1);
    set_latency(2, 4);
    apply_config_checked(52'h0, 10, 0);
    send_good(4, long_chain[255]);
    send_good(5, long_chain[256]);
    drain();
    apply_config_checked(52'h0, 10, 255);
    send_good(4, long_chain[255]);
    send_good(5, long_chain[254]);
    drain();

    // bucket bits outside 4 to 20 are clamped
    $display("cycle %0d: bucket bits clamped", cycle);
    set_latency(5, 15);
    base = 52'h0_0345_6780_0000;
    stage_table(base, 2, 16);
    apply_config_checked(base, 2, 16);
    for (int i = 0; i < 12; i++)
      send_good(i % PORTS, ports[i % PORTS].hit(i));
    drain();
    base = 52'h0_0789_0000_0000;
    stage_table(base, 31, 16);
    apply_config_checked(base, 31, 16);
    for (int i = 0; i < 12; i++)
      send_good(i % PORTS, ports[i % PORTS].hit(i));
    drain();
    apply_config_checked(52'h0, 10, 16);
    foreach (ports[p])
      warm(p);
    drain();
  endtask

  // ---------------------------------------------------------------------------------------------
  // invalidations

  // Remove a key from the table and invalidate its page while every slice's walk of it waits for the entry
  // beat. Those walks become stale at the apply edge, so requests accepted after it and after the
  // acknowledge must fault.
  task automatic invalidate_entry_read(int set);
    ptw_tb_table table_version;
    key_t key;
    bit [46:0] line;
    bit done;
    $display("cycle %0d: page invalidation while the walks of its key read the entry (set %0d)", cycle, set);
    set_latency(20, 30);
    table_version = model.change();
    key = lonely_key(table_version, set, domains[3]);
    add_key(table_version, key, 0);
    line = entry_line(table_version, key);
    hold_line[line] = 1'b1;
    foreach (ports[p])
      send(p, key, 3'b000);
    wait_read(line, reads_of(line) + PORTS);

    // unlink the entry, then invalidate the page
    table_version = model.change();
    model.remove_key(table_version, key);
    invalidate_prepare(key);
    fork
      invalidate_command(INVALIDATE_PAGE, key, done);
      begin
        wait (reg_req === 1'b1 && reg_addr === REG_INV_COMMAND);
        wait_cycles(APPLY_MARGIN);
        foreach (ports[p])
          send(p, key, 3'b000);
        wait_cycles(20);
        hold_line.delete(line);
      end
    join
    if (!done)
      fail("page invalidation during an entry read not acknowledged");
    foreach (ports[p])
      send(p, key, 3'b000);
    drain();
  endtask

  // Wait for the acknowledge of the INV_COMMAND access in progress
  task automatic wait_command_ack();
    wait (reg_req === 1'b1 && reg_addr === REG_INV_COMMAND);
    @(negedge reg_clk);
    while (reg_ack !== 1'b1)
      @(negedge reg_clk);
  endtask

  // Walks of one slice hold their entry beats across a page invalidation of an unrelated key and end
  // together after the apply edge, while hits every cycle keep their completions in the completion queue.
  // The other slices stay idle so that their inv_done does not hide an early one from this slice.
  task automatic invalidate_queued_walks();
    localparam int HELD_WALKS = 8;
    ptw_tb_table table_version;
    key_t keys[$];
    bit [46:0] lines[$];
    int line_reads[$];
    bit [12:0] accepted_earlier[$];
    key_t scope;
    int left;
    longint release_cycle;
    $display("cycle %0d: walk completions queued behind hits on one port across a page invalidation", cycle);
    set_latency(10, 20);
    warm(0);
    drain();

    // hold every walk at its entry beat
    table_version = model.change();
    for (int i = 0; i < HELD_WALKS; i++) begin
      keys.push_back(lonely_key(table_version, 128 + int'(rng.below(128)), domains[0]));
      add_key(table_version, keys[i], 0);
      lines.push_back(entry_line(table_version, keys[i]));
      hold_line[lines[i]] = 1'b1;
    end
    foreach (lines[i])
      line_reads.push_back(reads_of(lines[i]));
    foreach (keys[i])
      repeat (3)
        send_good(0, keys[i]);
    foreach (lines[i])
      wait_read(lines[i], line_reads[i] + 1);
    traffic(0, 100, 100);
    wait_cycles(20);
    foreach (board.outstanding[index])
      accepted_earlier.push_back(index);

    scope = fresh_key(0, 16'hFFFF ^ domains[0]);
    invalidate_prepare(scope);
    fork
      invalidate_checked(INVALIDATE_PAGE, scope);
      begin
        wait (reg_req === 1'b1 && reg_addr === REG_INV_COMMAND);
        wait_cycles(APPLY_MARGIN + 10);
        release_cycle = cycle;
        foreach (lines[i])
          hold_line.delete(lines[i]);
      end
      begin
        wait_command_ack();
        left = 0;
        foreach (accepted_earlier[i])
          if (board.outstanding.exists(accepted_earlier[i])) begin
            left++;
            fail($sformatf("port %0d tag %0d accepted before the invalidation completed after its acknowledge",
                           accepted_earlier[i][12:10], accepted_earlier[i][9:0]));
          end
        $display("cycle %0d: invalidation acknowledged %0d cycles after the release, %0d of %0d earlier requests open",
                 cycle, cycle - release_cycle, left, accepted_earlier.size());
      end
    join
    stop_traffic();
    drain();
  endtask

  // One walk of slice 0 holds its entry beat across a page invalidation of its own key, so it is stale and
  // fills nothing. Six misses on empty buckets, accepted after the apply edge, end first and queue their
  // completions ahead of the stale one while hits fill every cycle, so that it waits far longer than the
  // path from inv_done to reg_ack. Each round queues seven completions, so over 16 rounds the stale
  // completion lands once in every entry of the 16-entry completion queue.
  task automatic invalidate_queue_rounds();
    localparam int ROUNDS = 16;
    localparam int LATER_MISSES = 6;
    ptw_tb_table table_version;
    key_t held_key;
    key_t later[$];
    bit [46:0] held_line;
    bit [46:0] later_heads[$];
    int later_reads[$];
    int held_reads;
    int waited;
    bit [12:0] held_index;
    longint margin_min;
    bit done;
    $display("cycle %0d: a stale walk completion queued behind later walks, in every completion-queue entry", cycle);
    set_latency(4, 6);
    warm(0);
    drain();

    // held key alone in its bucket, later keys in empty buckets
    table_version = model.change();
    held_key = lonely_key(table_version, 128 + int'(rng.below(128)), domains[0]);
    add_key(table_version, held_key, 0);
    held_line = entry_line(table_version, held_key);
    for (int i = 0; i < LATER_MISSES; i++) begin
      later.push_back(lonely_key(table_version, 128 + int'(rng.below(128)), domains[0]));
      later_heads.push_back(table_version.head_line(table_version.bucket(later[i])));
    end
    invalidate_prepare(held_key);
    margin_min = NEVER;
    traffic(0, 100, 100);

    for (int round = 0; round < ROUNDS; round++) begin
      // start the walk and hold it at its entry beat
      hold_line[held_line] = 1'b1;
      held_reads = reads_of(held_line);
      send_good(0, held_key);
      wait_read(held_line, held_reads + 1);
      foreach (board.outstanding[index])
        if (index[12:10] == 3'd0 && board.outstanding[index].key == held_key)
          held_index = index;
      board.watch(held_key);

      later_reads.delete();
      foreach (later_heads[i])
        later_reads.push_back(reads_of(later_heads[i]));
      fork
        begin
          invalidate_command(INVALIDATE_PAGE, held_key, done);
          if (!done)
            fail($sformatf("round %0d: page invalidation of a held walk not acknowledged", round));
        end

        // With only hits offered, port 0 first falls at the apply edge
        begin
          wait (reg_req === 1'b1 && reg_addr === REG_INV_COMMAND);
          waited = 0;
          while (req_ready[0] === 1'b1 && waited <= APPLY_MARGIN) begin
            tick();
            waited++;
          end
          if (waited > APPLY_MARGIN)
            fail($sformatf("round %0d: port 0 still ready %0d cycles after the invalidation request", round,
                           APPLY_MARGIN));
          foreach (later[i])
            send_good(0, later[i]);
          foreach (later_heads[i])
            wait_read(later_heads[i], later_reads[i] + 1);
          wait_cycles(latency_max + 4);
          hold_line.delete(held_line);
        end

        begin
          wait_command_ack();
          if (board.outstanding.exists(held_index))
            fail($sformatf("round %0d: port 0 tag %0d held by a walk at the apply edge completed after the acknowledge",
                           round, held_index[9:0]));
          else if (board.watch_edges.size() != 0 && cycle - board.watch_edges[0] < margin_min)
            margin_min = cycle - board.watch_edges[0];
        end
      join
      board.watch_on = 1'b0;
    end
    stop_traffic();
    drain();
    $display("cycle %0d: %0d rounds, stale completion left at least %0d cycles before the acknowledge", cycle,
             ROUNDS, margin_min);
  endtask

  task automatic test_invalidate();
    ptw_tb_table table_version;
    key_t key;
    key_t scope;
    bit done;
    int kind;
    key_t fresh[$];

    build_table(32, 150, 8);
    start();
    foreach (ports[p])
      warm(p);
    drain();
    clear_counters();

    // no action
    $display("cycle %0d: invalidation kind 0", cycle);
    invalidate_checked(0, ports[0].hit(0));
    foreach (ports[p])
      send_hits(p, 200);
    drain();

    // one domain and page
    $display("cycle %0d: invalidation of one page", cycle);
    key = ports[0].hit(3);
    table_version = model.change();
    model.rewrite_key(table_version, key, fresh_physical(), 3'b011);
    invalidate_checked(INVALIDATE_PAGE, key);
    send(0, key, 3'b001);
    send(1, key, 3'b001);
    foreach (ports[p])
      send_hits(p, 100);
    drain();

    // one domain
    $display("cycle %0d: invalidation of one domain", cycle);
    table_version = model.change();
    for (int i = 0; i < ports[1].hits(); i++)
      if (i % 3 == 0)
        model.rewrite_key(table_version, ports[1].hit(i), fresh_physical(), 3'b111);
    model.remove_key(table_version, ports[1].hit(1));
    invalidate_checked(INVALIDATE_DOMAIN, {domains[1], 52'h0});
    foreach (ports[p]) begin
      send_hits(p, 100);
      if (p % 4 == 1)
        warm(p);
    end
    drain();

    // everything
    $display("cycle %0d: invalidation of all entries", cycle);
    table_version = model.change();
    foreach (ports[p])
      for (int i = 0; i < 4; i++)
        model.rewrite_key(table_version, ports[p].hit(i), fresh_physical(), 3'b111);
    invalidate_checked(INVALIDATE_ALL, '0);
    foreach (ports[p])
      warm(p);
    drain();

    // walks in flight become stale
    $display("cycle %0d: invalidation with walks in flight", cycle);
    set_latency(200, 250);
    table_version = model.change();
    key = fresh_key(150, domains[2]);
    add_key(table_version, key);
    send(2, key, 3'b000);
    send(2, key, 3'b000);
    wait_cycles(60);
    table_version = model.change();
    model.rewrite_key(table_version, key, fresh_physical(), 3'b011);
    invalidate_prepare(key);
    fork
      invalidate_command(INVALIDATE_PAGE, key, done);
      begin
        wait (reg_req === 1'b1 && reg_addr === REG_INV_COMMAND);
        wait_cycles(APPLY_MARGIN + 10);
        send(2, key, 3'b001);
        send(5, key, 3'b001);
      end
    join
    if (!done)
      fail("invalidation with walks in flight not acknowledged");
    send(2, key, 3'b001);
    drain();

    // lookups of a domain while its own sweep runs
    $display("cycle %0d: hits on a domain during its invalidation", cycle);
    set_latency(20, 40);
    foreach (ports[p])
      warm(p);
    drain();
    table_version = model.change();
    for (int i = 0; i < ports[1].hits(); i++)
      model.rewrite_key(table_version, ports[1].hit(i), fresh_physical(), 3'b111);
    traffic(1, 100, 100);
    traffic(5, 100, 100);
    wait_cycles(20);
    invalidate_checked(INVALIDATE_DOMAIN, {domains[1], 52'h0});
    wait_cycles(100);
    stop_traffic();
    drain();

    // fills of other domains while a sweep runs
    $display("cycle %0d: fills of another domain during a domain sweep", cycle);
    set_latency(20, 40);
    table_version = model.change();
    fresh.delete();
    for (int i = 0; i < 72; i++) begin
      key = fresh_key(32 + 3 * i, domains[0]);
      add_key(table_version, key);
      fresh.push_back(key);
    end
    invalidate_prepare({domains[1], 52'h0});
    fork
      invalidate_command(INVALIDATE_DOMAIN, {domains[1], 52'h0}, done);
      begin
        wait (reg_req === 1'b1 && reg_addr === REG_INV_COMMAND);
        wait_cycles(APPLY_MARGIN);
        foreach (fresh[i]) begin
          send_good(0, fresh[i]);
          wait_cycles(5);
        end
      end
    join
    if (!done)
      fail("domain invalidation not acknowledged");
    drain();
    foreach (fresh[i])
      send_good(0, fresh[i]);
    drain();

    // invalidations of random kinds under traffic
    $display("cycle %0d: invalidations under traffic", cycle);
    set_latency(20, 60);
    foreach (ports[p])
      traffic(p, 100, 80, 10);
    for (int round = 0; round < 8; round++) begin
      wait_cycles(300);
      table_version = model.change();
      for (int i = 0; i < 6; i++) begin
        key = ports[rng.below(PORTS)].hit(int'(rng.below(16)));
        model.rewrite_key(table_version, key, fresh_physical(), fresh_perm());
      end
      kind = int'(rng.below(4));
      scope = ports[rng.below(PORTS)].hit(int'(rng.below(16)));
      invalidate_checked(kind, scope);
    end
    stop_traffic();
    drain();

    // far apart sets, so that the second follows a page invalidation of another set
    invalidate_entry_read(60);
    invalidate_entry_read(90);
    invalidate_queued_walks();
    invalidate_queue_rounds();
    check_fault_counters();
    reg_expect(REG_STATUS, 32'h3, 32'h0);
  endtask

  // ---------------------------------------------------------------------------------------------
  // registers and configuration

  task automatic register_pattern(bit [15:0] address, bit [31:0] mask);
    bit [31:0] value;
    value = 32'(rng.next());
    reg_write_word(address, value, 1'b1);
    reg_expect(address, 32'hFFFF_FFFF, value & mask);
  endtask

  task automatic test_config();
    bit [51:0] second_base;
    bit [51:0] third_base;
    bit [31:0] value;

    build_table(16, 150, 8);
    start();

    // identity, reset values and read back
    $display("cycle %0d: registers", cycle);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0);
    reg_expect(REG_BUCKET_BITS, 32'hFFFF_FFFF, 32'd10);
    reg_expect(REG_CHAIN_LIMIT, 32'hFFFF_FFFF, 32'd16);
    reg_expect(REG_TABLE_BASE_LO, 32'hFFFF_FFFF, 32'h0);
    reg_expect(REG_TABLE_BASE_HI, 32'hFFFF_FFFF, 32'h0);
    register_pattern(REG_TABLE_BASE_LO, 32'hFFFF_FFE0);
    register_pattern(REG_TABLE_BASE_HI, 32'h000F_FFFF);
    register_pattern(REG_BUCKET_BITS, 32'h0000_001F);
    register_pattern(REG_CHAIN_LIMIT, 32'h0000_00FF);
    register_pattern(REG_INV_DOMAIN, 32'h0000_FFFF);
    register_pattern(REG_INV_PAGE_LO, 32'hFFFF_FFFF);
    register_pattern(REG_INV_PAGE_HI, 32'h000F_FFFF);
    reg_expect(REG_CONFIG_APPLY, 32'hFFFF_FFFF, 32'h0);
    reg_expect(REG_INV_COMMAND, 32'hFFFF_FFFF, 32'h0);
    reg_expect(REG_COUNTER_CLEAR, 32'hFFFF_FFFF, 32'h0);
    reg_write_word(REG_ID, 32'h1234_5678);
    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, 1'b1);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0);
    reg_expect(16'h0040, 32'hFFFF_FFFF, 32'h0);
    reg_expect(16'h00FC, 32'hFFFF_FFFF, 32'h0);
    reg_expect(16'h0300, 32'hFFFF_FFFF, 32'h0);
    reg_expect(16'hFFFC, 32'hFFFF_FFFF, 32'h0);
    reg_write_word(REG_BUCKET_BITS, 32'd10);
    reg_write_word(16'h0044, 32'hFFFF_FFFF);
    reg_write_word(16'h0210, 32'hFFFF_FFFF);
    reg_expect(REG_BUCKET_BITS, 32'hFFFF_FFFF, 32'd10);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);

    // configuration changes while traffic runs
    foreach (ports[p])
      warm(p);
    drain();
    second_base = 52'h0_00AB_CDE0_0000;
    third_base = 52'h3_0000_0100_0000;
    stage_table(second_base, 12, 8);
    stage_table(third_base, 6, 32);
    set_latency(20, 60);
    foreach (ports[p])
      traffic(p, 100, 70, 10);
    wait_cycles(400);
    apply_config_checked(second_base, 12, 8);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h8);
    wait_cycles(800);
    apply_config_checked(third_base, 6, 32);
    wait_cycles(800);
    apply_config_checked(52'h0, 10, 16);
    wait_cycles(500);
    stop_traffic();
    drain();

    // counters
    $display("cycle %0d: event counters", cycle);
    clear_counters();
    for (int s = 0; s < PORTS; s++)
      for (int e = 0; e < 5; e++) begin
        read_counter(s, e, value);
        if (value != 0)
          fail($sformatf("slice %0d counter %0d reads %0d after a clear", s, e, value));
      end
    foreach (ports[p])
      traffic(p, 60, 80, 10);
    wait_cycles(600);
    stop_traffic();
    drain();
    check_fault_counters();
  endtask

  // ---------------------------------------------------------------------------------------------
  // random traffic

  task automatic test_random();
    ptw_tb_table table_version;
    bit [51:0] other_base;
    bit [51:0] entries[$];
    key_t key;
    bit on_other;
    int other_bits;
    int other_limit;
    int action;
    bit reset_done;

    build_table(48, 300, 10);
    table_version = model.current();
    foreach (ports[p])
      for (int i = 0; i < 6; i++) begin
        key = ports[p].random_miss(rng);
        table_version.chain(table_version.bucket(key), entries);
        if (entries.size() > 1)
          table_version.error_line[entries[entries.size() - 1][51:5]] = 1'b1;
      end
    error_resp_kind = 0;
    other_base = 52'h0_5550_0000_0000;
    on_other = 1'b0;
    reset_done = 1'b0;
    other_bits = 8 + int'(rng.below(6));
    other_limit = 4 + int'(rng.below(12));
    stage_table(other_base, other_bits, other_limit);
    start();
    foreach (ports[p])
      warm(p);
    drain();

    for (int phase = 0; phase < 12; phase++) begin
      set_latency(int'(rng.range(2, 20)), int'(rng.range(20, 120)));
      ar_stall_percent = rng.chance(50) ? 0 : int'(rng.range(5, 40));
      r_gap_percent = rng.chance(50) ? 0 : int'(rng.range(5, 30));
      foreach (ports[p])
        traffic(p, int'(rng.range(10, 100)), int'(rng.range(40, 98)), int'(rng.range(0, 30)));
      wait_cycles(int'(rng.range(300, 900)));
      action = int'(rng.below(8));
      $display("cycle %0d: phase %0d action %0d", cycle, phase, action);
      case (action)
        0, 1, 2: begin
          table_version = model.change();
          for (int i = 0; i < 8; i++) begin
            key = ports[rng.below(PORTS)].hit(int'(rng.below(24)));
            if (rng.chance(20))
              model.remove_key(table_version, key);
            else
              model.rewrite_key(table_version, key, fresh_physical(), fresh_perm());
          end
          invalidate_checked(int'(rng.range(1, 3)), ports[rng.below(PORTS)].hit(int'(rng.below(24))));
        end
        3: invalidate_checked(0, '0);
        4: begin
          if (on_other)
            apply_config_checked(52'h0, 10, 16);
          else
            apply_config_checked(other_base, other_bits, other_limit);
          on_other = !on_other;
        end
        5: begin
          if (!reset_done) begin
            core_reset(8 + int'(rng.below(20)));
            on_other = 1'b0;
            reset_done = 1'b1;
          end
        end
        6: register_reset(4 + int'(rng.below(4)));
        default: wait_cycles(100);
      endcase
    end
    stop_traffic();
    ar_stall_percent = 0;
    r_gap_percent = 0;
    drain();
  endtask

  // ---------------------------------------------------------------------------------------------
  // TLB sets, walk-cache sets and walker state

  // A key of a domain whose bucket, under the reset bucket bits, is a given one
  function automatic key_t bucket_key(bit [9:0] bucket_index, bit [15:0] domain);
    key_t key;
    bit [19:0] fold;
    forever begin
      key = make_key(domain, 52'(rng.next()));
      fold = hash(key) ^ {10'h0, bucket_index};
      key[9:0] = key[9:0] ^ fold[9:0];
      if (!used_key.exists(key))
        break;
    end
    used_key[key] = 1'b1;
    return key;
  endfunction

  function automatic void expect_reads(bit [46:0] line, int count, string what);
    if (reads_of(line) != count)
      fail($sformatf("%s: line %012h read %0d times, expected %0d", what, line, reads_of(line), count));
  endfunction

  // Four fills in a row keep four keys, and a fill never takes the way that its set touched last
  typedef struct {
    int        port;
    key_t      key[8];
    bit [46:0] line[8];
    int        reads[8];
  } set_case_t;

  function automatic void note_reads(ref set_case_t cases[$]);
    foreach (cases[i])
      for (int k = 0; k < 8; k++)
        cases[i].reads[k] = reads_of(cases[i].line[k]);
  endfunction

  task automatic sets_lookup(ref set_case_t cases[$], input int first, input int last, input string what);
    for (int k = first; k <= last; k++)
      foreach (cases[i])
        send_good(cases[i].port, cases[i].key[k]);
    drain();
    for (int k = first; k <= last; k++)
      foreach (cases[i])
        expect_reads(cases[i].line[k], cases[i].reads[k],
                     $sformatf("port %0d set %0d key %0d %s", cases[i].port, cases[i].key[k][7:0], k, what));
  endtask

  task automatic sets_fill(ref set_case_t cases[$], input int first, input int last);
    for (int k = first; k <= last; k++)
      foreach (cases[i])
        send_good(cases[i].port, cases[i].key[k]);
    drain();
    note_reads(cases);
  endtask

  task automatic sets_replacement();
    ptw_tb_table table_version;
    set_case_t cases[$];
    set_case_t one;
    $display("cycle %0d: fills into every TLB set, one at a time and back to back", cycle);
    table_version = model.change();
    foreach (ports[p])
      for (int set = p; set < 256; set += PORTS) begin
        one.port = p;
        for (int k = 0; k < 8; k++)
          one.key[k] = fresh_key(set, domains[p % 4]);
        cases.push_back(one);
      end
    // put later keys ahead in their chains, so that no walk reads an earlier key's entry
    for (int k = 0; k < 8; k++)
      foreach (cases[i])
        add_key(table_version, cases[i].key[k], 0);
    foreach (cases[i])
      for (int k = 0; k < 8; k++)
        cases[i].line[k] = entry_line(table_version, cases[i].key[k]);

    // four fills one after another, with nothing else in the set
    set_latency(5, 15);
    for (int k = 0; k < 4; k++)
      sets_fill(cases, k, k);
    sets_lookup(cases, 0, 3, "of four filled in turn");

    // a hit, then a fill, then another fill
    sets_fill(cases, 1, 1);
    sets_fill(cases, 4, 4);
    sets_lookup(cases, 1, 1, "hit before a fill");
    sets_fill(cases, 5, 5);
    sets_fill(cases, 6, 6);
    sets_lookup(cases, 5, 5, "filled before a fill");

    // four walks of one set returning together, so that their fills follow each other closely
    $display("cycle %0d: four fills into every TLB set back to back", cycle);
    invalidate_checked(INVALIDATE_ALL, '0);
    note_reads(cases);
    set_latency(12, 12);
    foreach (cases[i])
      for (int k = 4; k < 8; k++)
        send_good(cases[i].port, cases[i].key[k]);
    drain();
    note_reads(cases);
    sets_lookup(cases, 4, 7, "of four filled back to back");
  endtask

  // Walk-cache hits in both ways take no head read, and a refresh to a zero head removes the bucket
  typedef struct {
    int        port;
    key_t      first;
    key_t      second;
    bit [46:0] line;
    int        reads;
  } bucket_case_t;

  task automatic sets_walk_cache();
    ptw_tb_table table_version;
    bucket_case_t ways[2][$];
    bucket_case_t emptied[$];
    bucket_case_t one;
    bit [9:0] bucket_index;
    $display("cycle %0d: walk-cache hits in both ways of 16 sets", cycle);
    invalidate_checked(INVALIDATE_ALL, '0);
    table_version = model.change();
    foreach (ports[p])
      for (int set = 0; set < 16; set++)
        for (int way = 0; way < 2; way++) begin
          // the first bucket of a set has tag bit 0 set, the second has it clear
          bucket_index = {2'(p % 3), ~1'(way), 7'(8 * p + set)};
          one.port = p;
          one.first = bucket_key(bucket_index, domains[p % 4]);
          one.second = bucket_mate(one.first);
          add_key(table_version, one.first, 0);
          add_key(table_version, one.second, 0);
          one.line = table_version.head_line(20'(bucket_index));
          ways[way].push_back(one);
        end
    for (int way = 0; way < 2; way++) begin
      foreach (ways[way][i])
        send_good(ways[way][i].port, ways[way][i].first);
      drain();
    end
    for (int way = 0; way < 2; way++)
      foreach (ways[way][i])
        ways[way][i].reads = reads_of(ways[way][i].line);
    for (int way = 0; way < 2; way++)
      foreach (ways[way][i])
        send_good(ways[way][i].port, ways[way][i].second);
    drain();
    for (int way = 0; way < 2; way++)
      foreach (ways[way][i])
        expect_reads(ways[way][i].line, ways[way][i].reads,
                     $sformatf("port %0d walk-cache hit in way %0d, head", ways[way][i].port, way));

    $display("cycle %0d: a cached bucket emptied without an invalidation", cycle);
    table_version = model.change();
    foreach (ports[p])
      for (int i = 0; i < 4; i++) begin
        one.port = p;
        one.first = lonely_key(table_version, 60 + i, domains[p % 4]);
        add_key(table_version, one.first, 0);
        one.line = entry_line(table_version, one.first);
        emptied.push_back(one);
      end
    foreach (emptied[i])
      send_good(emptied[i].port, emptied[i].first);
    drain();
    table_version = model.change();
    foreach (emptied[i])
      model.remove_key(table_version, emptied[i].first);
    // the first probe walks from the cached head, finds nothing and rereads the empty head
    foreach (emptied[i])
      send_good(emptied[i].port, bucket_mate(emptied[i].first));
    drain();
    foreach (emptied[i])
      emptied[i].reads = reads_of(emptied[i].line);
    foreach (emptied[i])
      send_good(emptied[i].port, bucket_mate(emptied[i].first));
    drain();
    foreach (emptied[i])
      expect_reads(emptied[i].line, emptied[i].reads,
                   $sformatf("port %0d entry of an emptied bucket after the walk-cache refresh", emptied[i].port));
  endtask

  // A walk that rereads its head after a fault from a cached head counts its chain afresh
  task automatic sets_refetch_count();
    ptw_tb_table table_version;
    key_t starter[$];
    key_t target[$];
    int port[$];
    key_t key;
    bit [46:0] heads[$];
    bit [46:0] tails[$];
    int head_reads[$];
    int tail_reads[$];
    bit [19:0] bucket_index;
    bit cache_set_used[bit [7:0]];
    bit head_used[bit [17:0]];
    $display("cycle %0d: entries linked at 32 cached heads, found past the old chain length", cycle);
    set_latency(3, 8);
    table_version = model.change();
    for (int s = 0; s < 2; s++)
      for (int b = 0; b < WALKERS; b++) begin
        port.push_back(3 * s);
        // one bucket to a walk-cache set and one to a head line
        forever begin
          key = lonely_key(table_version, 16 + b, domains[(3 * s) % 4]);
          bucket_index = table_version.bucket(key);
          if (!cache_set_used.exists({s[0], bucket_index[6:0]}) && !head_used.exists(bucket_index[19:2]))
            break;
        end
        cache_set_used[{s[0], bucket_index[6:0]}] = 1'b1;
        head_used[bucket_index[19:2]] = 1'b1;
        starter.push_back(key);
        target.push_back(bucket_mate(key));
        add_key(table_version, key, -1);
        for (int i = 1; i < 10; i++)
          add_key(table_version, bucket_mate(key), -1);
      end
    foreach (starter[i])
      send_good(port[i], starter[i]);
    drain();
    table_version = model.change();
    foreach (target[i]) begin
      add_key(table_version, target[i], 0);
      for (int j = 0; j < 8; j++)
        add_key(table_version, bucket_mate(target[i]), 0);
      // the new key was never walked, so only the new table can answer it
      command_count++;
      model.retire(command_count, INVALIDATE_PAGE, target[i], model.latest(), 0, 0);
    end
    foreach (target[i]) begin
      heads.push_back(table_version.head_line(table_version.bucket(target[i])));
      head_reads.push_back(reads_of(heads[i]));
      tails.push_back(entry_line(table_version, starter[i]));
      tail_reads.push_back(reads_of(tails[i]));
    end
    foreach (target[i])
      send_good(port[i], target[i]);
    drain();
    // each walk went down the old chain from the cached head, then reread the head
    foreach (target[i]) begin
      expect_reads(heads[i], head_reads[i] + 1, $sformatf("port %0d head of a relinked bucket", port[i]));
      expect_reads(tails[i], tail_reads[i] + 1, $sformatf("port %0d first entry of the old chain", port[i]));
    end
  endtask

  // A buffered miss behind a full walker waits without taking slots from the port
  task automatic sets_buffered_ready();
    localparam int BUFFERED = 2;
    ptw_tb_table table_version;
    key_t keys[$];
    bit [46:0] lines[$];
    int waited;
    $display("cycle %0d: ready held high while misses wait behind every walker in turn", cycle);
    set_latency(10, 20);
    foreach (ports[p])
      warm(p);
    drain();
    for (int round = 0; round < 4; round++) begin
      table_version = model.change();
      keys.delete();
      lines.delete();
      // walker i of port p walks keys[WALKERS * p + i] with two merges
      foreach (ports[p])
        for (int i = 0; i < WALKERS; i++) begin
          keys.push_back(fresh_key(128 + int'(rng.below(128)), domains[p % 4]));
          add_key(table_version, keys[keys.size() - 1], 0);
          lines.push_back(entry_line(table_version, keys[keys.size() - 1]));
          hold_line[lines[lines.size() - 1]] = 1'b1;
        end
      foreach (keys[i])
        repeat (3)
          send_good(i / WALKERS, keys[i]);
      // a walk may also wait on a held entry ahead of its own in the chain
      waited = 0;
      while (reads_outstanding < PORTS * WALKERS && waited < 4000) begin
        tick();
        waited++;
      end
      if (reads_outstanding < PORTS * WALKERS)
        fail($sformatf("round %0d: only %0d of %0d walks have a read outstanding", round, reads_outstanding,
                       PORTS * WALKERS));
      wait_cycles(latency_max + 20);
      foreach (ports[p])
        for (int j = 0; j < BUFFERED; j++)
          send_good(p, keys[WALKERS * p + (BUFFERED * round + 8 * p + j) % WALKERS]);
      wait_cycles(40);
      foreach (ports[p])
        traffic(p, 100, 100);
      wait_cycles(20);
      foreach (ready_low[p])
        ready_low[p] = 0;
      ready_watch = 1'b1;
      wait_cycles(200);
      ready_watch = 1'b0;
      $display("cycle %0d: round %0d, cycles not ready per port: %0d %0d %0d %0d %0d %0d", cycle, round, ready_low[0],
               ready_low[1], ready_low[2], ready_low[3], ready_low[4], ready_low[5]);
      foreach (ready_low[p])
        if (ready_low[p] != 0)
          fail($sformatf("round %0d: port %0d not ready in %0d of 200 cycles with %0d misses buffered behind held walks",
                         round, p, ready_low[p], BUFFERED));
      stop_traffic();
      foreach (lines[i])
        hold_line.delete(lines[i]);
      drain();
    end
  endtask

  // Completions held by walks at an invalidation leave the pins before its acknowledge
  task automatic sets_held_completions();
    ptw_tb_table table_version;
    key_t keys[$];
    bit [46:0] lines[$];
    bit [12:0] held[$];
    key_t scope;
    int waited;
    int last;
    longint last_completion;
    longint ack_cycle;
    $display("cycle %0d: walk completions queued behind hits across an invalidation", cycle);
    set_latency(10, 20);
    for (int round = 0; round < 2; round++) begin
      table_version = model.change();
      keys.delete();
      lines.delete();
      foreach (ports[p])
        for (int i = 0; i < WALKERS; i++) begin
          keys.push_back(fresh_key(128 + int'(rng.below(128)), domains[p % 4]));
          add_key(table_version, keys[keys.size() - 1], 0);
          lines.push_back(entry_line(table_version, keys[keys.size() - 1]));
          hold_line[lines[lines.size() - 1]] = 1'b1;
        end
      // fewer merges each round move the last completion through the queue entries
      foreach (keys[i])
        repeat ((i % WALKERS) < round ? 2 : 3)
          send_good(i / WALKERS, keys[i]);
      waited = 0;
      while (reads_outstanding < PORTS * WALKERS && waited < 4000) begin
        tick();
        waited++;
      end
      wait_cycles(latency_max + 20);
      foreach (ports[p])
        traffic(p, 100, 100);
      wait_cycles(20);
      held.delete();
      foreach (board.outstanding[index])
        held.push_back(index);
      scope = fresh_key(0, 16'hFFFF ^ domains[0]);
      last = WALKERS - 1 - 2 * round;
      invalidate_prepare(scope);
      fork
        invalidate_checked(INVALIDATE_PAGE, scope);
        begin
          wait (reg_req === 1'b1 && reg_addr === REG_INV_COMMAND);
          wait_cycles(APPLY_MARGIN + 20);
          foreach (lines[i])
            if (i % WALKERS != last)
              hold_line.delete(lines[i]);
          wait_cycles(30);
          foreach (lines[i])
            hold_line.delete(lines[i]);
        end
        begin
          wait_command_ack();
          ack_cycle = cycle;
          foreach (held[i])
            if (board.outstanding.exists(held[i]))
              fail($sformatf("round %0d: port %0d tag %0d accepted before the invalidation completed after its acknowledge",
                             round, held[i][12:10], held[i][9:0]));
        end
      join
      stop_traffic();
      drain();
      $display("cycle %0d: round %0d, %0d requests held across the invalidation, acknowledged at cycle %0d", cycle,
               round, held.size(), ack_cycle);
    end
  endtask

  task automatic test_sets();
    build_table(8, 4, 0);
    start();
    sets_replacement();
    sets_walk_cache();
    sets_refetch_count();
    sets_buffered_ready();
    sets_held_completions();
  endtask

  // ---------------------------------------------------------------------------------------------
  // single miss-buffer entries, completion-queue entries and walker indices

  // Fourth requests of full walks wait in miss-buffer entries 0 to 5, entries 0 to 3 leave, and walker 0
  // goes idle, so that entries 4 and 5 wait alone behind held walkers 7 and 2
  task automatic entries_buffered();
    ptw_tb_table table_version;
    key_t keys[PORTS][WALKERS];
    bit [46:0] lines[PORTS][WALKERS];
    int order[6] = '{8, 9, 10, 11, 7, 2};
    int freed[5] = '{8, 9, 10, 11, 0};
    int waited;
    $display("cycle %0d: misses in miss-buffer entries 4 and 5 behind held walkers 7 and 2", cycle);
    set_latency(10, 20);
    table_version = model.change();
    foreach (ports[p])
      for (int w = 0; w < WALKERS; w++) begin
        keys[p][w] = lonely_key(table_version, 128 + int'(rng.below(128)), domains[p % 4]);
        add_key(table_version, keys[p][w], 0);
        lines[p][w] = entry_line(table_version, keys[p][w]);
        hold_line[lines[p][w]] = 1'b1;
      end

    // fill both waiting slots of every walker
    foreach (ports[p])
      for (int w = 0; w < WALKERS; w++)
        repeat (3)
          send_good(p, keys[p][w]);
    waited = 0;
    while (reads_outstanding < PORTS * WALKERS && waited < 4000) begin
      tick();
      waited++;
    end
    if (reads_outstanding < PORTS * WALKERS)
      fail($sformatf("only %0d of %0d walks have a read outstanding", reads_outstanding, PORTS * WALKERS));
    wait_cycles(latency_max + 20);

    // buffer one more request for each chosen walker, in this order
    foreach (ports[p])
      foreach (order[i])
        send_good(p, keys[p][order[i]]);
    wait_cycles(60);
    foreach (ports[p])
      foreach (freed[i])
        hold_line.delete(lines[p][freed[i]]);
    wait_cycles(200);

    // watch ready while only hits are offered
    foreach (ports[p])
      traffic(p, 100, 100);
    wait_cycles(20);
    foreach (ready_low[p])
      ready_low[p] = 0;
    ready_watch = 1'b1;
    wait_cycles(200);
    ready_watch = 1'b0;
    $display("cycle %0d: cycles not ready per port: %0d %0d %0d %0d %0d %0d", cycle, ready_low[0], ready_low[1],
             ready_low[2], ready_low[3], ready_low[4], ready_low[5]);
    foreach (ready_low[p])
      if (ready_low[p] != 0)
        fail($sformatf("port %0d not ready in %0d of 200 cycles with misses buffered behind held walkers 7 and 2", p,
                       ready_low[p]));
    stop_traffic();
    foreach (ports[p])
      for (int w = 0; w < WALKERS; w++)
        hold_line.delete(lines[p][w]);
    drain();
  endtask

  // First reads of all 32 walkers of slice 0, held back at the AR channel, leave in round-robin order
  task automatic entries_first_order();
    ptw_tb_table table_version;
    key_t keys[$];
    int walkers[$];
    int descents;
    $display("cycle %0d: first reads of 32 walkers released together from a held AR channel", cycle);
    set_latency(300, 300);
    table_version = model.change();
    for (int w = 0; w < WALKERS; w++) begin
      keys.push_back(lonely_key(table_version, 128 + int'(rng.below(128)), domains[0]));
      add_key(table_version, keys[w], 0);
    end
    ar_block = 1'b1;
    foreach (keys[i])
      send_good(0, keys[i]);
    wait_cycles(150);

    // record the head reads, which all leave before the first one returns
    ar_order.delete();
    ar_record = 1'b1;
    ar_block = 1'b0;
    wait_cycles(100);
    ar_record = 1'b0;
    foreach (ar_order[i])
      if (ar_order[i][7:5] == 3'd0)
        walkers.push_back(int'(ar_order[i][4:0]));
    if (walkers.size() != WALKERS)
      fail($sformatf("%0d first reads from slice 0 after the AR channel opened, %0d expected", walkers.size(), WALKERS));
    descents = 0;
    foreach (walkers[i])
      if (walkers[i] < walkers[i == 0 ? walkers.size() - 1 : i - 1])
        descents++;
    if (descents > 1) begin
      $write("first-read walker order:");
      foreach (walkers[i])
        $write(" %0d", walkers[i]);
      $write("\n");
      fail("first reads of slice 0 did not leave in round-robin order of walker index");
    end
    drain();
  endtask

  // A walk held at its head read across an invalidation's apply edge completes into queue entry 15 behind
  // twelve completions of later walks, and the invalidation is acknowledged only after that completion has
  // left. Its key and the later ones are absent from the table, so the walks end in translation faults.
  task automatic entries_queue_last();
    localparam int LATER_WALKS = 4;
    ptw_tb_table table_version;
    key_t held_key;
    key_t later[$];
    key_t key;
    bit [46:0] held_head;
    bit head_used[bit [46:0]];
    bit [12:0] accepted_earlier[$];
    key_t scope;
    int later_reads[$];
    int pushes;
    int head_reads;
    $display("cycle %0d: a held walk completes into completion-queue entry 15 across an invalidation", cycle);

    // start from queue entry 0, then count walk completions into the queue
    core_reset(8);
    wait_ready();
    set_latency(3, 8);
    warm(0);
    drain();
    pushes = ports[0].hits();

    // keep the held walk's head out of the walk cache, so that it reads the head
    table_version = model.current();
    for (int i = 0; i < ports[0].hits(); i++)
      head_used[table_version.head_line(table_version.bucket(ports[0].hit(i)))] = 1'b1;
    do
      held_key = fresh_key(128 + int'(rng.below(128)), domains[0]);
    while (head_used.exists(table_version.head_line(table_version.bucket(held_key))));
    held_head = table_version.head_line(table_version.bucket(held_key));
    head_used[held_head] = 1'b1;
    while (later.size() < LATER_WALKS) begin
      key = fresh_key(128 + int'(rng.below(128)), domains[0]);
      if (!head_used.exists(table_version.head_line(table_version.bucket(key)))) begin
        head_used[table_version.head_line(table_version.bucket(key))] = 1'b1;
        later.push_back(key);
      end
    end
    repeat (((15 - pushes - 3 * LATER_WALKS) % 16 + 16) % 16) begin
      do
        key = fresh_key(128 + int'(rng.below(128)), domains[0]);
      while (head_used.exists(table_version.head_line(table_version.bucket(key))));
      send_good(0, key);
    end
    drain();

    // hold the walk at its head read, then keep the queue from draining with hits
    hold_line[held_head] = 1'b1;
    head_reads = reads_of(held_head);
    send_good(0, held_key);
    wait_read(held_head, head_reads + 1);
    traffic(0, 100, 100);
    wait_cycles(20);
    accepted_earlier.delete();
    foreach (board.outstanding[index])
      accepted_earlier.push_back(index);

    foreach (later[i])
      later_reads.push_back(reads_of(table_version.head_line(table_version.bucket(later[i]))));
    scope = fresh_key(0, 16'hFFFF ^ domains[0]);
    invalidate_prepare(scope);
    fork
      invalidate_checked(INVALIDATE_PAGE, scope);
      begin
        wait (reg_req === 1'b1 && reg_addr === REG_INV_COMMAND);
        wait_cycles(APPLY_MARGIN + 20);
        foreach (later[i])
          repeat (3)
            send_good(0, later[i]);
        foreach (later[i])
          wait_read(table_version.head_line(table_version.bucket(later[i])), later_reads[i] + 1);
        wait_cycles(latency_max + 30);
        hold_line.delete(held_head);
      end
      begin
        wait_command_ack();
        foreach (accepted_earlier[i])
          if (board.outstanding.exists(accepted_earlier[i]))
            fail($sformatf("port %0d tag %0d accepted before the invalidation completed after its acknowledge",
                           accepted_earlier[i][12:10], accepted_earlier[i][9:0]));
        $display("cycle %0d: invalidation acknowledged", cycle);
      end
    join
    stop_traffic();
    drain();
  endtask

  // Every walker of every slice holds a read when an invalidation is applied, and the table has changed
  // meanwhile. The stale walks may fill nothing, so requests accepted after the acknowledge get the new
  // translations.
  task automatic entries_stale_walks();
    ptw_tb_table table_version;
    key_t keys[$];
    bit [46:0] lines[$];
    key_t scope;
    bit [15:0] other;
    int waited;
    set_latency(10, 20);
    for (int round = 0; round < 2; round++) begin
      if (round == 0)
        $display("cycle %0d: every walker in flight across an invalidation of all entries", cycle);
      else
        $display("cycle %0d: every walker in flight across an invalidation of one domain", cycle);
      table_version = model.change();
      keys.delete();
      lines.delete();
      foreach (ports[p])
        for (int w = 0; w < WALKERS; w++) begin
          keys.push_back(lonely_key(table_version, 128 + int'(rng.below(128)), domains[round == 0 ? p % 4 : 0]));
          add_key(table_version, keys[keys.size() - 1], 0);
          lines.push_back(entry_line(table_version, keys[keys.size() - 1]));
          hold_line[lines[lines.size() - 1]] = 1'b1;
        end
      foreach (keys[i])
        send_good(i / WALKERS, keys[i]);
      waited = 0;
      while (reads_outstanding < PORTS * WALKERS && waited < 4000) begin
        tick();
        waited++;
      end
      if (reads_outstanding < PORTS * WALKERS)
        fail($sformatf("only %0d of %0d walks have a read outstanding", reads_outstanding, PORTS * WALKERS));

      // the held reads carry the old translations; the table now maps every key elsewhere
      table_version = model.change();
      foreach (keys[i]) begin
        model.remove_key(table_version, keys[i]);
        add_key(table_version, keys[i], 0);
      end
      do
        other = 16'(rng.next());
      while (other == domains[0] || other == domains[1] || other == domains[2] || other == domains[3]);
      scope = fresh_key(0, round == 0 ? other : domains[0]);
      invalidate_prepare(scope);
      fork
        invalidate_checked(round == 0 ? INVALIDATE_ALL : INVALIDATE_DOMAIN, scope);
        begin
          wait (reg_req === 1'b1 && reg_addr === REG_INV_COMMAND);
          wait_cycles(APPLY_MARGIN + 20);
          foreach (lines[i])
            hold_line.delete(lines[i]);
        end
      join
      drain();
      foreach (keys[i])
        send_good(i / WALKERS, keys[i]);
      drain();
    end
  endtask

  // Three fills in turn into every TLB set of every slice keep all three keys, while fills into half of the
  // other sets run alongside. Any pseudo-LRU bit that a fill fails to update sends the third fill over the
  // first key.
  task automatic entries_every_set();
    ptw_tb_table table_version;
    key_t keys[PORTS][256][3];
    bit [46:0] lines[PORTS][256][3];
    int reads[PORTS][256][3];
    $display("cycle %0d: three fills in turn into every TLB set of every slice", cycle);
    set_latency(5, 15);
    table_version = model.change();
    foreach (ports[p])
      for (int set = 0; set < 256; set++)
        for (int k = 0; k < 3; k++) begin
          keys[p][set][k] = fresh_key(set, domains[p % 4]);
          add_key(table_version, keys[p][set][k], 0);
        end
    foreach (ports[p])
      for (int set = 0; set < 256; set++)
        for (int k = 0; k < 3; k++)
          lines[p][set][k] = entry_line(table_version, keys[p][set][k]);
    // sets whose indices differ in one bit are filled in different halves
    for (int half = 0; half < 2; half++)
      for (int k = 0; k < 3; k++) begin
        foreach (ports[p])
          for (int set = 0; set < 256; set++)
            if ((^8'(set)) == half[0])
              send_good(p, keys[p][set][k]);
        drain();
      end

    // both keys of each set are still resident
    foreach (ports[p])
      for (int set = 0; set < 256; set++)
        for (int k = 0; k < 3; k++)
          reads[p][set][k] = reads_of(lines[p][set][k]);
    foreach (ports[p])
      for (int set = 0; set < 256; set++)
        for (int k = 0; k < 3; k++)
          send_good(p, keys[p][set][k]);
    drain();
    foreach (ports[p])
      for (int set = 0; set < 256; set++)
        for (int k = 0; k < 3; k++)
          expect_reads(lines[p][set][k], reads[p][set][k],
                       $sformatf("slice %0d set %0d key %0d of three filled in turn", p, set, k));
  endtask

  // A walk-cache set holding a good head in way 0 and a head with bad parity in way 1 takes the next head
  // into way 1, so the good head stays cached
  task automatic entries_cache_parity();
    localparam int SETS = 8;
    ptw_tb_table table_version;
    key_t first[PORTS][SETS];
    key_t second[PORTS][SETS];
    key_t spoiled[PORTS][SETS];
    key_t newer[PORTS][SETS];
    bit [46:0] kept_lines[$];
    int kept_reads[$];
    bit [19:0] bucket_index;
    bit [51:0] head;
    bit [62:0] word;
    int armed;
    $display("cycle %0d: a head with bad parity in the walk cache, then a new head for its set", cycle);
    invalidate_checked(INVALIDATE_ALL, '0);
    set_latency(5, 15);
    table_version = model.change();
    foreach (ports[p])
      for (int i = 0; i < SETS; i++) begin
        first[p][i] = bucket_key({3'd5, 7'(8 * p + i)}, domains[p % 4]);
        second[p][i] = bucket_mate(first[p][i]);
        spoiled[p][i] = bucket_key({3'd6, 7'(8 * p + i)}, domains[p % 4]);
        newer[p][i] = bucket_key({3'd7, 7'(8 * p + i)}, domains[p % 4]);
        add_key(table_version, first[p][i], 0);
        add_key(table_version, second[p][i], -1);
        add_key(table_version, spoiled[p][i], 0);
        add_key(table_version, newer[p][i], 0);
      end

    // cache the good head in way 0 and the one to spoil in way 1
    foreach (ports[p])
      for (int i = 0; i < SETS; i++)
        send_good(p, first[p][i]);
    drain();
    foreach (ports[p])
      for (int i = 0; i < SETS; i++)
        send_good(p, spoiled[p][i]);
    drain();

    // spoil the parity of the second head at the next lookup of its set, which brings a new head
    ptw_tb_fault_pkg::cache_fault_applied = 0;
    armed = 0;
    foreach (ports[p])
      for (int i = 0; i < SETS; i++) begin
        bucket_index = table_version.bucket(spoiled[p][i]);
        head = table_version.head(bucket_index);
        word = {2'b00, head[51:5], bucket_index[19:7], 1'b1};
        ptw_tb_fault_pkg::cache_fault_words[{^word, word}] = 1'b1;
        armed++;
      end
    foreach (ports[p])
      for (int i = 0; i < SETS; i++)
        send_good(p, newer[p][i]);
    drain();
    if (ptw_tb_fault_pkg::cache_fault_applied != armed)
      fail($sformatf("the walk-cache SRAM model spoiled %0d heads, expected %0d", ptw_tb_fault_pkg::cache_fault_applied,
                     armed));
    ptw_tb_fault_pkg::cache_fault_words.delete();

    // a walk of the good head's bucket still finds the head cached
    foreach (ports[p])
      for (int i = 0; i < SETS; i++) begin
        kept_lines.push_back(table_version.head_line(table_version.bucket(first[p][i])));
        kept_reads.push_back(reads_of(kept_lines[kept_lines.size() - 1]));
      end
    foreach (ports[p])
      for (int i = 0; i < SETS; i++)
        send_good(p, second[p][i]);
    drain();
    foreach (kept_lines[i])
      expect_reads(kept_lines[i], kept_reads[i], $sformatf("port %0d set %0d head kept beside a spoiled one",
                                                           i / SETS, 8 * (i / SETS) + i % SETS));
  endtask

  task automatic test_entries();
    build_table(8, 4, 0);
    start();
    foreach (ports[p])
      warm(p);
    drain();
    entries_all();
  endtask

  task automatic entries_all();
    entries_buffered();
    entries_first_order();
    entries_stale_walks();
    entries_every_set();
    entries_cache_parity();
    entries_queue_last();
  endtask

  // ---------------------------------------------------------------------------------------------
  // test mode, scan enable and the configuration busy flag

  localparam int TEST_SLICE_RESET_EDGE = 3;
  localparam int TEST_SPINE_RESET_EDGE = 1;
  localparam int TEST_REGISTER_RESET_EDGE = 1;

  // Time of the last falling edge at which a root port was not ready
  bit      ready_track = 1'b0;
  realtime ready_low_time = 0.0;

  always @(negedge clk)
    if (ready_track)
      foreach (req_ready[p])
        if (req_ready[p] !== 1'b1)
          ready_low_time = $realtime;

  task automatic enter_test_mode(bit on);
    test_mode = on;
    slice_reset_edge = on ? TEST_SLICE_RESET_EDGE : SLICE_RESET_EDGE;
    spine_reset_edge = on ? TEST_SPINE_RESET_EDGE : SPINE_RESET_EDGE;
    register_reset_edge = on ? TEST_REGISTER_RESET_EDGE : REGISTER_RESET_EDGE;
    $display("cycle %0d: test_mode %0d", cycle, on);
  endtask

  // Count the clk edges from each end of a core reset at the pin to the change of axi_rready and of the
  // root ports' ready, as the falling edges after them see it
  task automatic core_reset_edges(string mode, output int ready_rise);
    int rready_fall;
    int rready_rise;
    int ready_fall[PORTS];
    bit all_ready;
    rready_fall = -1;
    rready_rise = -1;
    ready_rise = -1;
    foreach (ready_fall[p])
      ready_fall[p] = -1;
    fork
      core_reset(8);
      begin
        wait (rst_n === 1'b0);
        forever begin
          @(negedge clk);
          if (rst_n === 1'b0) begin
            if (rready_fall < 0 && axi_rready === 1'b0)
              rready_fall = int'(cycle - core_fall_cycle);
            foreach (ready_fall[p])
              if (ready_fall[p] < 0 && req_ready[p] === 1'b0)
                ready_fall[p] = int'(cycle - core_fall_cycle);
          end else begin
            if (rready_rise < 0 && axi_rready === 1'b1)
              rready_rise = int'(cycle - core_rise_cycle);
            all_ready = 1'b1;
            foreach (req_ready[p])
              all_ready &= req_ready[p] === 1'b1;
            if (all_ready)
              ready_rise = int'(cycle - core_rise_cycle);
            if (all_ready || cycle - core_rise_cycle >= 600)
              break;
          end
        end
      end
    join
    $display("cycle %0d: %s core reset, axi_rready falls at edge %0d and rises at edge %0d, ready falls at edge %0d and rises at edge %0d",
             cycle, mode, rready_fall, rready_rise, ready_fall[0], ready_rise);
    if (rready_fall != spine_reset_edge)
      fail($sformatf("%s: axi_rready fell at edge %0d after rst_n, expected %0d", mode, rready_fall, spine_reset_edge));
    if (rready_rise != spine_reset_edge)
      fail($sformatf("%s: axi_rready rose at edge %0d after rst_n, expected %0d", mode, rready_rise, spine_reset_edge));
    foreach (ready_fall[p])
      if (ready_fall[p] != slice_reset_edge)
        fail($sformatf("%s: port %0d ready fell at edge %0d after rst_n, expected %0d", mode, p, ready_fall[p],
                       slice_reset_edge));
    if (ready_rise < 0)
      fail($sformatf("%s: root ports not ready 600 cycles after rst_n rose", mode));
  endtask

  // Hold a read of ID through a register reset and count the reg_clk edges from each end of the reset to
  // reg_ack
  task automatic register_reset_edges(string mode);
    int last_ack;
    int first_ack;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = REG_ID;
    last_ack = 0;
    first_ack = -1;
    fork
      register_reset(4);
      begin
        wait (reg_rst_n === 1'b0);
        forever begin
          @(negedge reg_clk);
          if (reg_rst_n === 1'b0) begin
            if (reg_ack === 1'b1)
              last_ack = int'(register_cycle - register_fall_cycle);
          end else begin
            if (reg_ack === 1'b1) begin
              first_ack = int'(register_cycle - register_rise_cycle);
              if (reg_rdata !== ID_VALUE)
                fail($sformatf("%s: ID reads %08h after a register reset", mode, reg_rdata));
            end
            if (first_ack >= 0 || register_cycle - register_rise_cycle >= 8)
              break;
          end
        end
      end
    join
    @(negedge reg_clk);
    reg_req = 1'b0;
    $display("cycle %0d: %s register reset, last reg_ack at edge %0d, first at edge %0d after reg_rst_n", cycle,
             mode, last_ack, first_ack);
    if (last_ack >= register_reset_edge)
      fail($sformatf("%s: reg_ack at edge %0d after reg_rst_n fell, the reset acts at edge %0d", mode, last_ack,
                     register_reset_edge));
    if (first_ack != register_reset_edge)
      fail($sformatf("%s: first reg_ack at edge %0d after reg_rst_n rose, expected %0d", mode, first_ack,
                     register_reset_edge));
  endtask

  // Start a configuration update that leaves the configuration as it is, cut its access short with a
  // register reset and read STATUS back to back while the core finishes it. The configuration busy flag
  // falls one clk edge after the last slice is ready again, and a read returns the flag as it was two
  // reg_clk edges before the edge that loads reg_rdata.
  task automatic config_busy_reads(string mode, bit [51:0] base, int bits, int limit);
    bit [31:0] value;
    bit done;
    realtime sampled[$];
    bit busy_read[$];
    realtime low_phase;
    realtime busy_fall;
    realtime margin;
    realtime last_busy;
    realtime first_clear;
    int clear_run;
    int busy_reads;
    int both;
    int late;
    int early;

    set_latency(400, 500);
    foreach (ports[p])
      for (int i = 0; i < 4; i++)
        send_good(p, ports[p].random_miss(rng));
    wait_cycles(40);
    reg_expect(REG_STATUS, 32'h7, 32'h0);
    fork
      apply_config(base, bits, limit, done);
      begin
        wait (reg_req === 1'b1 && reg_addr === REG_CONFIG_APPLY);
        repeat (8)
          @(negedge reg_clk);
        ready_track = 1'b1;
        register_reset(4);
      end
    join
    if (done)
      fail($sformatf("%s: configuration update acknowledged before the register reset", mode));

    // read until the flag has been clear for six reads
    clear_run = 0;
    busy_reads = 0;
    both = 0;
    while (clear_run < 6 && sampled.size() < 500) begin
      reg_read_word(REG_STATUS, value, 1'b1);
      sampled.push_back($realtime - 3.5 * reg_period);
      busy_read.push_back(value[1]);
      clear_run = value[1] ? 0 : clear_run + 1;
      busy_reads += int'(value[1]);
      if (value[0] || value[2])
        fail($sformatf("%s: STATUS reads %08h during a configuration update", mode, value));
      if (value[3] && value[1])
        both++;
    end
    register_chain = 1'b0;
    reg_req = 1'b0;
    ready_track = 1'b0;

    // the update cleared the caches after the walks that it drained had filled them
    board.clear_all();

    // expect the fall at the second rising edge after the last falling edge with a port not ready
    low_phase = clk_period - real'(longint'(clk_period * 500.0)) / 1000.0;
    busy_fall = ready_low_time + low_phase + clk_period;
    margin = clk_period;
    late = 0;
    early = 0;
    last_busy = 0.0;
    first_clear = 0.0;
    foreach (sampled[i]) begin
      if (sampled[i] < busy_fall - margin && !busy_read[i])
        early++;
      if (sampled[i] > busy_fall + margin && busy_read[i])
        late++;
      if (busy_read[i])
        last_busy = sampled[i];
      else if (first_clear == 0.0)
        first_clear = sampled[i];
    end
    $display("cycle %0d: %s: %0d STATUS reads, busy in %0d, %0d with applied and busy both set", cycle, mode,
             sampled.size(), busy_reads, both);
    $display("cycle %0d: %s: flag expected to fall at %0.3f ns, last seen set %0.3f ns before and first seen clear %0.3f ns after",
             cycle, mode, busy_fall, busy_fall - last_busy, first_clear - busy_fall);
    if (!busy_read[0])
      fail($sformatf("%s: configuration busy flag clear in the first read after the register reset", mode));
    if (early != 0)
      fail($sformatf("%s: configuration busy flag clear in %0d reads before the update was applied", mode, early));
    if (late != 0)
      fail($sformatf("%s: configuration busy flag still set in %0d reads after the update was applied", mode, late));
    if (clear_run < 6)
      fail($sformatf("%s: configuration busy flag did not clear in %0d reads", mode, sampled.size()));
    drain();
    reg_expect(REG_STATUS, 32'h7, 32'h0);
  endtask

  task automatic modes_traffic(string mode, bit [51:0] base, int bits, int limit);
    key_t key;
    $display("cycle %0d: %s traffic", cycle, mode);
    set_latency(20, 60);
    foreach (ports[p])
      traffic(p, 100, 70, 10);
    wait_cycles(400);
    apply_config_checked(base, bits, limit);
    wait_cycles(300);
    key = ports[2].hit(0);
    invalidate_checked(INVALIDATE_PAGE, key);
    send_good(2, key);
    wait_cycles(300);
    stop_traffic();
    drain();
    check_fault_counters();
  endtask

  // Shift with both resets held, after which every port must recover
  task automatic modes_shift();
    $display("cycle %0d: scan_en high with both resets held", cycle);
    fork
      core_reset(40);
      register_reset(10);
      begin
        wait (rst_n === 1'b0 && reg_rst_n === 1'b0);
        wait_cycles(2);
        shift_window = 1'b1;
        scan_en = 1'b1;
        wait_cycles(16);
        scan_en = 1'b0;

        // let the held resets reach every flop again before the reset checks resume
        fork
          wait_cycles(8);
          repeat (4) @(posedge reg_clk);
        join
        shift_window = 1'b0;
      end
    join
    wait_ready();
  endtask

  task automatic test_modes();
    bit [51:0] second_base;
    int functional_ready;
    int test_ready;

    build_table(16, 150, 8);
    start();
    foreach (ports[p])
      warm(p);
    drain();
    second_base = 52'h0_0045_6780_0000;
    stage_table(second_base, 11, 10);

    // functional mode
    core_reset_edges("functional mode", functional_ready);
    register_reset_edges("functional mode");
    config_busy_reads("functional mode", 52'h0, 10, 16);

    // test mode with scan_en low
    enter_test_mode(1'b1);
    core_reset_edges("test mode", test_ready);
    if (test_ready != functional_ready - (SLICE_RESET_EDGE - TEST_SLICE_RESET_EDGE))
      fail($sformatf("root ports ready at edge %0d after rst_n in test mode and at edge %0d in functional mode",
                     test_ready, functional_ready));
    register_reset_edges("test mode");
    config_busy_reads("test mode", 52'h0, 10, 16);
    set_latency(20, 60);
    foreach (ports[p])
      warm(p);
    drain();
    modes_traffic("test mode", second_base, 11, 10);

    // shift, then test mode and functional mode again
    modes_shift();
    foreach (ports[p])
      recovery_check(p);
    enter_test_mode(1'b0);
    foreach (ports[p])
      recovery_check(p);
  endtask

  // walker flags and single-set replacement

  // Loop bounds of this part are variables, so that the C++ compiler of the Verilator build gets loops
  // instead of 192 unrolled copies of each body
  int port_bound = PORTS;
  int walker_bound = WALKERS;

  // Wait until every walker of every slice has a read outstanding, and check that each walker index issued
  // one of the reads recorded since ar_record was set
  task automatic expect_every_walker(string what);
    bit seen[bit [7:0]];
    int waited;
    waited = 0;
    while (reads_outstanding < PORTS * WALKERS && waited < 4000) begin
      tick();
      waited++;
    end
    ar_record = 1'b0;
    if (reads_outstanding < PORTS * WALKERS)
      fail($sformatf("%s: only %0d of %0d walks have a read outstanding", what, reads_outstanding, PORTS * WALKERS));
    foreach (ar_order[i])
      seen[ar_order[i]] = 1'b1;
    for (int p = 0; p < port_bound; p++)
      for (int w = 0; w < walker_bound; w++)
        if (!seen.exists({3'(p), 5'(w)}))
          fail($sformatf("%s: walker %0d of slice %0d issued no read", what, w, p));
  endtask

  // Spoil the stored copy of a resident key at its next lookup, and wait until the lookup has read it
  task automatic spoil_lookup(int port, key_t key, string what);
    int applied;
    int waited;
    applied = ptw_tb_fault_pkg::tlb_fault_applied;
    ptw_tb_fault_pkg::tlb_fault_address = key[7:0];
    ptw_tb_fault_pkg::tlb_fault_select = 128'h1;
    ptw_tb_fault_pkg::tlb_fault_mask = 128'h1 << 70;
    ptw_tb_fault_pkg::tlb_fault_remaining = 1;
    board.forget(port, key);
    send_good(port, key);
    waited = 0;
    while (ptw_tb_fault_pkg::tlb_fault_applied == applied && waited < 200) begin
      tick();
      waited++;
    end
    ptw_tb_fault_pkg::tlb_fault_remaining = 0;
    if (ptw_tb_fault_pkg::tlb_fault_applied == applied)
      fail($sformatf("%s: no lookup of port %0d read set %0d within 200 cycles", what, port, key[7:0]));
  endtask

  // Every walker of every slice walks a key whose TLB copy has bad parity, and its fill must replace that
  // copy. Each key sits alone in its set, so a fill into the victim way instead leaves the bad copy, which
  // the next lookup counts as a second parity error. The walks are allocated in order while the earlier
  // ones are held at their entry reads, so that key w lands in walker w.
  task automatic walkers_parity();
    ptw_tb_table table_version;
    key_t keys[PORTS][WALKERS];
    bit [46:0] lines[PORTS][WALKERS];
    int reads[PORTS][WALKERS];
    bit [31:0] parity_before[PORTS];
    bit [31:0] parity_after[PORTS];
    $display("cycle %0d: a parity walk in every walker of every slice", cycle);
    set_latency(5, 15);
    table_version = model.change();
    for (int p = 0; p < port_bound; p++)
      for (int w = 0; w < walker_bound; w++) begin
        keys[p][w] = lonely_key(table_version, 16 + WALKERS * p + w, domains[p % 4]);
        add_key(table_version, keys[p][w], 0);
        lines[p][w] = entry_line(table_version, keys[p][w]);
      end

    // make each key resident alone in its set
    for (int p = 0; p < port_bound; p++)
      for (int w = 0; w < walker_bound; w++)
        send_good(p, keys[p][w]);
    drain();
    for (int p = 0; p < port_bound; p++) begin
      read_counter(p, EVENT_PARITY, parity_before[p]);
      for (int w = 0; w < walker_bound; w++) begin
        reads[p][w] = reads_of(lines[p][w]);
        hold_line[lines[p][w]] = 1'b1;
      end
    end

    // one spoiled lookup at a time, since the fault hook serves one set
    ar_order.delete();
    ar_record = 1'b1;
    for (int w = 0; w < walker_bound; w++)
      for (int p = 0; p < port_bound; p++)
        spoil_lookup(p, keys[p][w], "parity walk");
    expect_every_walker("parity walks");

    // let every walk end together, then look every key up twice
    for (int p = 0; p < port_bound; p++)
      for (int w = 0; w < walker_bound; w++)
        hold_line.delete(lines[p][w]);
    drain();
    for (int p = 0; p < port_bound; p++)
      for (int w = 0; w < walker_bound; w++)
        expect_reads(lines[p][w], reads[p][w] + 1, $sformatf("slice %0d walker %0d parity walk", p, w));
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < port_bound; p++)
        for (int w = 0; w < walker_bound; w++)
          send_good(p, keys[p][w]);
      drain();
    end
    for (int p = 0; p < port_bound; p++) begin
      read_counter(p, EVENT_PARITY, parity_after[p]);
      for (int w = 0; w < walker_bound; w++)
        expect_reads(lines[p][w], reads[p][w] + 1, $sformatf("slice %0d walker %0d key after its parity walk", p, w));
      if (parity_after[p] - parity_before[p] != WALKERS)
        fail($sformatf("slice %0d parity counter rose by %0d over %0d parity walks, so a fill left a bad copy",
                       p, parity_after[p] - parity_before[p], WALKERS));
    end
  endtask

  // Allocate walkers 0 to 31 of every slice in order, each held at the read of its entry
  task automatic hold_every_walker(key_t keys[PORTS][WALKERS], bit [46:0] lines[PORTS][WALKERS],
                                   bit [2:0] perms[WALKERS], string what);
    for (int p = 0; p < port_bound; p++)
      for (int w = 0; w < walker_bound; w++)
        hold_line[lines[p][w]] = 1'b1;
    ar_order.delete();
    ar_record = 1'b1;
    for (int w = 0; w < walker_bound; w++)
      for (int p = 0; p < port_bound; p++)
        send(p, keys[p][w], perms[w]);
    expect_every_walker(what);
  endtask

  // Neighbouring walkers end on entries with disjoint permissions, in one burst of returns for each slice,
  // and each request asks for exactly the permissions of its entry. A walker that takes another walk's
  // permissions while it waits for its fill or its completion slot reports a permission fault or fills it.
  task automatic walkers_permissions();
    ptw_tb_table table_version;
    key_t keys[PORTS][WALKERS];
    bit [46:0] lines[PORTS][WALKERS];
    bit [2:0] perms[WALKERS];
    $display("cycle %0d: every walker of a slice ends in one burst with its neighbours' permissions disjoint", cycle);
    set_latency(4, 8);
    table_version = model.change();
    foreach (perms[w])
      perms[w] = w % 2 == 0 ? 3'b101 : 3'b010;
    for (int p = 0; p < port_bound; p++)
      for (int w = 0; w < walker_bound; w++) begin
        keys[p][w] = lonely_key(table_version, 128 + int'(rng.below(128)), domains[p % 4]);
        void'(model.add_entry(table_version, keys[p][w], fresh_physical(), perms[w], 0));
        lines[p][w] = entry_line(table_version, keys[p][w]);
      end
    hold_every_walker(keys, lines, perms, "permissions");

    // one slice at a time, so that its returns come in back to back
    for (int p = 0; p < port_bound; p++) begin
      for (int w = 0; w < walker_bound; w++)
        hold_line.delete(lines[p][w]);
      wait_cycles(80);
    end
    drain();

    // the fills must carry each entry's own permissions
    for (int p = 0; p < port_bound; p++)
      for (int w = 0; w < walker_bound; w++)
        send(p, keys[p][w], perms[w]);
    drain();
  endtask

  // After each walker's read returns, its key is requested in every cycle for 16 cycles, across the fill.
  // A walker that lets its key go before the fill has passed the compare stage lets one of these requests
  // start a second walk.
  task automatic walkers_release();
    ptw_tb_table table_version;
    key_t keys[PORTS][WALKERS];
    bit [46:0] lines[PORTS][WALKERS];
    int reads[PORTS][WALKERS];
    bit [2:0] perms[WALKERS];
    bit streamed[PORTS];
    int waited;
    $display("cycle %0d: a stream of requests for each walker's key across its fill", cycle);
    set_latency(10, 10);
    table_version = model.change();
    for (int p = 0; p < port_bound; p++)
      for (int w = 0; w < walker_bound; w++) begin
        keys[p][w] = lonely_key(table_version, 128 + int'(rng.below(128)), domains[p % 4]);
        add_key(table_version, keys[p][w], 0);
        lines[p][w] = entry_line(table_version, keys[p][w]);
      end
    foreach (perms[w])
      perms[w] = 3'b000;
    hold_every_walker(keys, lines, perms, "release");
    for (int p = 0; p < port_bound; p++)
      for (int w = 0; w < walker_bound; w++)
        reads[p][w] = reads_of(lines[p][w]);

    // free one walker of each slice at a time
    for (int w = 0; w < walker_bound; w++) begin
      for (int p = 0; p < port_bound; p++)
        hold_line.delete(lines[p][w]);
      foreach (streamed[p])
        streamed[p] = 1'b0;
      waited = 0;
      while (streamed.sum() with (int'(item)) < PORTS && waited < 400) begin
        tick();
        waited++;
        for (int p = 0; p < port_bound; p++)
          if (!streamed[p] && r_edge.exists(lines[p][w])) begin
            repeat (16)
              send_good(p, keys[p][w]);
            streamed[p] = 1'b1;
          end
      end
      if (waited >= 400)
        fail($sformatf("release: the reads of walker %0d did not return", w));
      wait_cycles(30);
    end
    drain();
    for (int p = 0; p < port_bound; p++)
      for (int w = 0; w < walker_bound; w++)
        expect_reads(lines[p][w], reads[p][w], $sformatf("slice %0d walker %0d key requested across its fill", p, w));
  endtask

  // Replacement in single TLB sets, first with no other set touched, then with hits on ways 1 and 2 of a
  // full set and two fills into a fresh set, the second into way 2, after each of the set's own fills. Each
  // slice works on one set at a time, so that no access to another set repeats the set's own. The sets are
  // those whose pseudo-LRU logic the mutant draw changed in some slice.
  localparam int LRU_SETS = 12;
  localparam int LRU_SET[LRU_SETS] = '{0, 8, 24, 27, 103, 121, 129, 139, 153, 159, 195, 237};

  task automatic lru_single(int round, bit disturb);
    ptw_tb_table table_version;
    key_t keys[PORTS][8];
    key_t fresh[PORTS][4][2];
    key_t full[PORTS][4];
    bit [46:0] lines[PORTS][8];
    int reads[PORTS][8];
    int sets[PORTS];
    string what;
    what = disturb ? "with other sets hit and filled after each fill" : "alone";
    foreach (sets[p])
      sets[p] = LRU_SET[(p + round) % LRU_SETS];
    $display("cycle %0d: four fills and two hits, each before two fills, into one set of each slice %s (set %0d in slice 0)",
             cycle, what, sets[0]);
    invalidate_checked(INVALIDATE_ALL, '0);
    set_latency(5, 15);
    table_version = model.change();
    for (int p = 0; p < port_bound; p++)
      for (int k = 0; k < 4; k++) begin
        full[p][k] = fresh_key((sets[p] + 185) % 256, domains[p % 4]);
        add_key(table_version, full[p][k], 0);
        for (int i = 0; i < 2; i++) begin
          fresh[p][k][i] = fresh_key((sets[p] + 37 * (k + 1)) % 256, domains[p % 4]);
          add_key(table_version, fresh[p][k][i], 0);
        end
      end
    // put keys walked later ahead in their chains, so that no walk reads a checked key's entry
    for (int k = 0; k < 8; k++)
      for (int p = 0; p < port_bound; p++) begin
        keys[p][k] = fresh_key(sets[p], domains[p % 4]);
        add_key(table_version, keys[p][k], 0);
      end
    for (int p = 0; p < port_bound; p++)
      for (int k = 0; k < 8; k++)
        lines[p][k] = entry_line(table_version, keys[p][k]);

    // fill the full set in turn, into ways 0, 2, 1 and 3
    if (disturb)
      for (int k = 0; k < 4; k++) begin
        for (int p = 0; p < port_bound; p++)
          send_good(p, full[p][k]);
        drain();
      end

    // four fills in turn keep four keys
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < port_bound; p++)
        send_good(p, keys[p][k]);
      drain();
      if (disturb) begin
        for (int p = 0; p < port_bound; p++) begin
          send_good(p, full[p][2]);
          send_good(p, full[p][1]);
        end
        drain();
        for (int i = 0; i < 2; i++) begin
          for (int p = 0; p < port_bound; p++)
            send_good(p, fresh[p][k][i]);
          drain();
        end
      end
    end
    for (int p = 0; p < port_bound; p++)
      for (int k = 0; k < 4; k++)
        reads[p][k] = reads_of(lines[p][k]);
    for (int k = 0; k < 4; k++)
      for (int p = 0; p < port_bound; p++)
        send_good(p, keys[p][k]);
    drain();
    for (int p = 0; p < port_bound; p++)
      for (int k = 0; k < 4; k++)
        expect_reads(lines[p][k], reads[p][k], $sformatf("slice %0d set %0d key %0d of four filled %s", p, sets[p], k,
                                                         what));

    // a key hit and then followed by two fills stays, first in the upper half of the tree, then in the lower
    for (int i = 0; i < 2; i++) begin
      for (int p = 0; p < port_bound; p++)
        send_good(p, keys[p][1 + i]);
      drain();
      for (int p = 0; p < port_bound; p++)
        reads[p][1 + i] = reads_of(lines[p][1 + i]);
      for (int k = 4 + 2 * i; k < 6 + 2 * i; k++) begin
        for (int p = 0; p < port_bound; p++)
          send_good(p, keys[p][k]);
        drain();
      end
      for (int p = 0; p < port_bound; p++)
        send_good(p, keys[p][1 + i]);
      drain();
      for (int p = 0; p < port_bound; p++)
        expect_reads(lines[p][1 + i], reads[p][1 + i], $sformatf("slice %0d set %0d key %0d hit before two fills %s", p,
                                                                 sets[p], 1 + i, what));
    end
  endtask

  task automatic test_lru();
    build_table(8, 4, 0);
    start();
    for (int p = 0; p < port_bound; p++)
      warm(p);
    drain();
    lru_rounds();
  endtask

  task automatic lru_rounds();
    for (int round = 0; round < LRU_SETS; round++) begin
      lru_single(round, 1'b0);
      lru_single(round, 1'b1);
    end
  endtask

  // A page invalidation finds its key in way 1 of a set, which is also the victim of a fill held at its
  // entry read. Each slice's fill is let go a given number of cycles after the root ports' ready falls for
  // the invalidation, so that over the sweep it is written ahead of the invalidation's read, between the
  // read and the write, and beside the write in the slot. The invalidation write must leave the fill in place.
  task automatic overlap_fill_write();
    localparam int STEPS = 24;
    ptw_tb_table table_version;
    key_t older[PORTS][2];
    key_t filled[PORTS];
    key_t scope;
    bit [46:0] lines[PORTS];
    int reads[PORTS];
    int delay[PORTS];
    int set;
    int waited;

    // Empty the TLB first. The way layout below needs the sets to start empty with their pseudo-LRU bits
    // clear, and a test run ahead of this part can leave entries in them.
    invalidate_checked(INVALIDATE_ALL, '0);
    drain();

    for (int step = 0; step < STEPS; step += sweep_step) begin
      set = 16 + step;

      // Give each slice its own delay, one slice a cycle. The read-data channel returns one line a cycle,
      // so fills let go together would reach their slices in the memory's random order. Rotating the order
      // takes every slice through every delay of the sweep once.
      for (int p = 0; p < port_bound; p++)
        delay[p] = port_bound * (step / port_bound) + (step + p) % port_bound;
      $display("cycle %0d: page invalidation in set %0d with slice 0's fill let go %0d cycles after ready fell", cycle,
               set, delay[0]);
      set_latency(5, 5);
      table_version = model.change();
      scope = fresh_key(set, domains[0]);
      add_key(table_version, scope, 0);
      for (int p = 0; p < port_bound; p++) begin
        older[p][0] = fresh_key(set, domains[p % 4]);
        older[p][1] = fresh_key(set, domains[p % 4]);
        filled[p] = lonely_key(table_version, set, domains[p % 4]);
        add_key(table_version, older[p][0], 0);
        add_key(table_version, older[p][1], 0);
        add_key(table_version, filled[p], 0);
      end
      for (int p = 0; p < port_bound; p++)
        lines[p] = entry_line(table_version, filled[p]);

      // ways 0, 2 and 1 in fill order, then hits on ways 0 and 2 make way 1 the victim
      for (int p = 0; p < port_bound; p++)
        send_good(p, older[p][0]);
      drain();
      for (int p = 0; p < port_bound; p++)
        send_good(p, older[p][1]);
      drain();
      for (int p = 0; p < port_bound; p++)
        send_good(p, scope);
      drain();
      for (int p = 0; p < port_bound; p++)
        send_good(p, older[p][0]);
      drain();
      for (int p = 0; p < port_bound; p++)
        send_good(p, older[p][1]);
      drain();

      // hold the fill's walk at its entry read
      for (int p = 0; p < port_bound; p++) begin
        hold_line[lines[p]] = 1'b1;
        reads[p] = reads_of(lines[p]);
        send_good(p, filled[p]);
      end
      for (int p = 0; p < port_bound; p++)
        wait_read(lines[p], reads[p] + 1);
      wait_cycles(10);

      invalidate_prepare(scope);
      fork
        invalidate_checked(INVALIDATE_PAGE, scope);
        begin
          wait (reg_req === 1'b1 && reg_addr === REG_INV_COMMAND);
          waited = 0;
          while (req_ready[0] === 1'b1 && waited < 2000) begin
            @(posedge clk);
            waited++;
          end
          if (waited >= 2000)
            fail("root port 0 stayed ready after the invalidation command");
          for (int cycles = 0; cycles < port_bound * (step / port_bound + 1); cycles++) begin
            #(clk_period / 4.0);
            for (int p = 0; p < port_bound; p++)
              if (delay[p] == cycles)
                hold_line.delete(lines[p]);
            @(posedge clk);
          end
        end
      join
      drain();

      // the fill survived the invalidation write
      for (int p = 0; p < port_bound; p++)
        send_good(p, filled[p]);
      drain();
      for (int p = 0; p < port_bound; p++)
        expect_reads(lines[p], reads[p] + 1, $sformatf("slice %0d set %0d fill let go %0d cycles after ready fell",
                                                       p, set, delay[p]));
    end
  endtask

  task automatic test_overlap();
    build_table(8, 4, 0);
    start();
    for (int p = 0; p < port_bound; p++)
      warm(p);
    drain();
    overlap_fill_write();
  endtask

  task automatic test_walkers();
    build_table(8, 4, 0);
    start();
    for (int p = 0; p < port_bound; p++)
      warm(p);
    drain();
    walkers_all();
  endtask

  task automatic walkers_all();
    walkers_parity();
    walkers_permissions();
    walkers_release();
  endtask

  // ---------------------------------------------------------------------------------------------
  // walk-cache victim of each set

  // Each slice works on eight walk-cache sets, two for each pattern, and on a spacer set. A set gets a
  // head in each way, then the hits of its pattern, then a third head, which must replace the head not
  // used last in that set. The third heads of a slice are written one set after another. Two patterns
  // replace the first head and two the second, so a victim bit shared by the whole walk cache that flips
  // on lookups, on fills or on both picks the wrong head in some set of each round, whatever its start
  // value. In round 1 a walk-cache hit in the spacer set comes between the third heads, which moves the
  // parity of any lookup count by one.
  //
  // Round 2 has no spacer. Its eight sets of a slice lie one in each group of sixteen sets, since each
  // group writes its victim bits on a clock of its own, and every set ends its hits with the first head
  // used last. A lookup of an empty bucket of the same set then misses before the third head. That miss
  // must leave the bit alone, so a miss that marks way 1 used makes the third head replace the first head.
  localparam int VICTIM_SETS = 8;
  localparam int VICTIM_ROUNDS = 3;
  localparam int VICTIM_MISS_ROUND = 2;

  // buckets 0 to 2 of a set are its heads, bucket 3 the empty one of the miss round
  bit [19:0] victim_buckets[PORTS][VICTIM_SETS + 1][4];
  bit [46:0] victim_lines[PORTS][VICTIM_SETS + 1][4];
  int        victim_before[PORTS][VICTIM_SETS + 1][4];
  int        victim_added[PORTS][VICTIM_SETS + 1][4];

  function automatic int victim_pattern(int round, int set_slot);
    if (round == VICTIM_MISS_ROUND)
      return set_slot % 2 == 0 ? 0 : 3;
    return set_slot / 2;
  endfunction

  // head hit by a pattern at a step: 0 the first, 1 the second, -1 none
  function automatic int victim_hit(int pattern, int step);
    case (pattern)
      0: return step == 0 ? 0 : -1;
      2: return step;
      3: return 1 - step;
      default: return -1;
    endcase
  endfunction

  // head that the third one replaces
  function automatic int victim_replaced(int pattern);
    return (pattern == 0 || pattern == 3) ? 1 : 0;
  endfunction

  function automatic string victim_uses(int pattern);
    case (pattern)
      0: return "hit on the first head";
      1: return "no hit";
      2: return "hits on the first head, then the second";
      default: return "hits on the second head, then the first";
    endcase
  endfunction

  // buckets of a set slot whose head reads are counted
  function automatic int victim_heads(int round, int set_slot);
    if (round == VICTIM_MISS_ROUND)
      return set_slot < VICTIM_SETS ? 4 : 0;
    return set_slot < VICTIM_SETS ? 3 : 1;
  endfunction

  function automatic void victim_snapshot();
    for (int p = 0; p < port_bound; p++)
      for (int s = 0; s <= VICTIM_SETS; s++)
        for (int h = 0; h < 4; h++) begin
          victim_before[p][s][h] = reads_of(victim_lines[p][s][h]);
          victim_added[p][s][h] = 0;
        end
  endfunction

  // Count and show the buckets whose head reads since the snapshot differ from those expected
  function automatic int victim_compare(int round, string step);
    int wrong;
    int seen;
    wrong = 0;
    for (int p = 0; p < port_bound; p++)
      for (int s = 0; s <= VICTIM_SETS; s++)
        for (int h = 0; h < victim_heads(round, s); h++) begin
          seen = reads_of(victim_lines[p][s][h]) - victim_before[p][s][h];
          if (seen != victim_added[p][s][h]) begin
            wrong++;
            $display("victim round %0d, %s: slice %0d set %0d bucket %03h head read %0d times, expected %0d", round,
                     step, p, victim_buckets[p][s][h][6:0], victim_buckets[p][s][h][9:0], seen,
                     victim_added[p][s][h]);
          end
        end
    return wrong;
  endfunction

  task automatic victim_round(int round);
    ptw_tb_table table_version;
    key_t keys[PORTS][VICTIM_SETS + 1][4][VICTIM_SETS];
    bit [51:0] no_entries[$];
    int pattern;
    int slot;
    int line_index;
    int group;
    int head;
    int kept;
    int lost;
    int seen[3];
    int kept_reads[PORTS][VICTIM_SETS][3];
    int wrong;
    int misplaced;
    string spacing;
    if (round == 0)
      spacing = "back to back";
    else if (round == 1)
      spacing = "with a spacer hit between them";
    else
      spacing = "one set in each group, after a miss on an empty bucket of the set";
    $display("cycle %0d: victim round %0d: a third head into %0d walk-cache sets of every slice, %s", cycle, round,
             VICTIM_SETS, spacing);
    invalidate_checked(INVALIDATE_ALL, '0);
    set_latency(5, 15);
    table_version = model.change();
    if (table_version.effective_bits() != 10) begin
      fail($sformatf("victim round %0d: needs bucket bits 10, the configuration has %0d", round,
                     table_version.effective_bits()));
      return;
    end

    // Two sets share each head-line index and take disjoint tags, so that every bucket has a line of its own
    for (int p = 0; p < port_bound; p++)
      for (int s = 0; s <= VICTIM_SETS; s++) begin
        if (round != VICTIM_MISS_ROUND) begin
          slot = (VICTIM_SETS + 1) * p + s;
          line_index = (slot / 2 + 3 * round) % 32;
          group = slot % 2;
          for (int h = 0; h < 3; h++)
            victim_buckets[p][s][h] = {10'h0, 3'(3 * group + h + 1), 5'(line_index), 2'(group)};
        end else if (s < VICTIM_SETS) begin
          // Place set s of a slice in group s, and empty the fourth bucket. Earlier parts leave few buckets
          // without keys, and the invalidation above has already cleared every cached head.
          for (int h = 0; h < 4; h++)
            victim_buckets[p][s][h] = {10'h0, 3'(4 * (p % 2) + h), 3'(s), 2'(p / 2), 2'(2 + p % 2)};
          model.link(table_version, victim_buckets[p][s][3], no_entries);
        end
        for (int h = 0; h < victim_heads(round, s); h++) begin
          victim_lines[p][s][h] = table_version.head_line(victim_buckets[p][s][h]);
          if (h == 3) begin
            keys[p][s][h][0] = bucket_key(victim_buckets[p][s][h][9:0], domains[p % 4]);
            continue;
          end
          for (int k = 0; k < (s < VICTIM_SETS ? 3 : VICTIM_SETS); k++) begin
            keys[p][s][h][k] = bucket_key(victim_buckets[p][s][h][9:0], domains[p % 4]);
            add_key(table_version, keys[p][s][h][k], 0);
          end
        end
      end

    // first heads, the spacer's with them, then second heads
    wrong = 0;
    victim_snapshot();
    for (int p = 0; p < port_bound; p++)
      for (int s = 0; s <= VICTIM_SETS; s++) begin
        if (victim_heads(round, s) == 0)
          continue;
        send_good(p, keys[p][s][0][0]);
        victim_added[p][s][0] = 1;
      end
    drain();
    wrong += victim_compare(round, "first heads");
    victim_snapshot();
    for (int p = 0; p < port_bound; p++)
      for (int s = 0; s < VICTIM_SETS; s++) begin
        send_good(p, keys[p][s][1][0]);
        victim_added[p][s][1] = 1;
      end
    drain();
    wrong += victim_compare(round, "second heads");

    // hits of each pattern, one step at a time
    for (int step = 0; step < 2; step++) begin
      victim_snapshot();
      for (int p = 0; p < port_bound; p++)
        for (int s = 0; s < VICTIM_SETS; s++) begin
          head = victim_hit(victim_pattern(round, s), step);
          if (head >= 0)
            send_good(p, keys[p][s][head][1]);
        end
      drain();
      wrong += victim_compare(round, "hits");
    end

    // a miss on the empty bucket of each set, which ends in a translation fault
    if (round == VICTIM_MISS_ROUND) begin
      victim_snapshot();
      for (int p = 0; p < port_bound; p++)
        for (int s = 0; s < VICTIM_SETS; s++) begin
          send_good(p, keys[p][s][3][0]);
          victim_added[p][s][3] = 1;
        end
      drain();
      wrong += victim_compare(round, "misses");
    end

    // third heads, one set of each slice at a time
    for (int s = 0; s < VICTIM_SETS; s++) begin
      victim_snapshot();
      for (int p = 0; p < port_bound; p++) begin
        send_good(p, keys[p][s][2][0]);
        victim_added[p][s][2] = 1;
      end
      drain();
      wrong += victim_compare(round, "third heads");
      if (round == 1 && s < VICTIM_SETS - 1) begin
        victim_snapshot();
        for (int p = 0; p < port_bound; p++)
          send_good(p, keys[p][VICTIM_SETS][0][1 + s]);
        drain();
        wrong += victim_compare(round, "spacer hit");
      end
    end
    if (wrong != 0)
      fail($sformatf("victim round %0d: %0d head reads differ from the expected ones before the check", round,
                     wrong));

    // the kept head and the third head hit, then the replaced head is read again
    victim_snapshot();
    for (int p = 0; p < port_bound; p++)
      for (int s = 0; s < VICTIM_SETS; s++) begin
        send_good(p, keys[p][s][1 - victim_replaced(victim_pattern(round, s))][2]);
        send_good(p, keys[p][s][2][1]);
      end
    drain();
    for (int p = 0; p < port_bound; p++)
      for (int s = 0; s < VICTIM_SETS; s++)
        for (int h = 0; h < 3; h++)
          kept_reads[p][s][h] = reads_of(victim_lines[p][s][h]) - victim_before[p][s][h];
    for (int p = 0; p < port_bound; p++)
      for (int s = 0; s < VICTIM_SETS; s++)
        send_good(p, keys[p][s][victim_replaced(victim_pattern(round, s))][2]);
    drain();
    misplaced = 0;
    for (int p = 0; p < port_bound; p++)
      for (int s = 0; s < VICTIM_SETS; s++) begin
        pattern = victim_pattern(round, s);
        lost = victim_replaced(pattern);
        kept = 1 - lost;
        for (int h = 0; h < 3; h++)
          seen[h] = reads_of(victim_lines[p][s][h]) - victim_before[p][s][h];
        if (kept_reads[p][s][kept] == 0 && kept_reads[p][s][2] == 0 && seen[lost] == 1)
          continue;
        misplaced++;
        if (kept_reads[p][s][kept] != 0 && kept_reads[p][s][lost] == 0 && kept_reads[p][s][2] == 0)
          $display("victim round %0d: slice %0d set %0d (%s): the third head replaced bucket %03h, the head used last, and kept bucket %03h",
                   round, p, victim_buckets[p][s][0][6:0], victim_uses(pattern), victim_buckets[p][s][kept][9:0],
                   victim_buckets[p][s][lost][9:0]);
        else
          $display("victim round %0d: slice %0d set %0d (%s): heads of buckets %03h, %03h and %03h read %0d, %0d and %0d times by the hits on the kept heads and %0d, %0d and %0d times in all, expected %0d, %0d and 0 in all",
                   round, p, victim_buckets[p][s][0][6:0], victim_uses(pattern), victim_buckets[p][s][0][9:0],
                   victim_buckets[p][s][1][9:0], victim_buckets[p][s][2][9:0], kept_reads[p][s][0],
                   kept_reads[p][s][1], kept_reads[p][s][2], seen[0], seen[1], seen[2], int'(lost == 0),
                   int'(lost == 1));
      end
    if (misplaced != 0)
      fail($sformatf("victim round %0d: the third head replaced the head used last in %0d of %0d walk-cache sets",
                     round, misplaced, PORTS * VICTIM_SETS));
    else
      $display("cycle %0d: victim round %0d: the third head replaced the head not used last in all %0d sets", cycle,
               round, PORTS * VICTIM_SETS);
  endtask

  task automatic victim_rounds();
    for (int round = 0; round < VICTIM_ROUNDS; round++)
      victim_round(round);
  endtask

  task automatic test_victim();
    build_table(8, 4, 0);
    start();
    for (int p = 0; p < port_bound; p++)
      warm(p);
    drain();
    victim_rounds();
  endtask

  // ---------------------------------------------------------------------------------------------
  // applied flag of STATUS

  // Start a configuration update that keeps the configuration, cut its access short with a register reset
  // once the core has taken it, and read STATUS back to back until the busy flag has read clear six times.
  // The applied flag must keep its value from the CONFIG_APPLY write until the read in which the busy flag
  // is first clear, and read 1 from there on. The spine sets applied one clk edge before it clears busy,
  // and both cross to reg_clk through two-flop synchronizers of the same kind, so only the last read with
  // busy set may also show applied set.
  task automatic applied_update(string what, bit applied_before, int latency);
    bit [31:0] value;
    bit [31:0] early_value;
    bit [31:0] late_value;
    bit done;
    bit expected;
    int reads;
    int busy_reads;
    int applied_reads;
    int clear_run;
    int first_clear;
    int first_busy;
    int early;
    int first_early;
    int late;
    int first_late;

    // walks in flight keep the slices from going idle for a while
    set_latency(latency, latency + 100);
    foreach (ports[p])
      for (int i = 0; i < 4; i++)
        send_good(p, ports[p].random_miss(rng));
    wait_cycles(40);
    reg_expect(REG_STATUS, 32'hF, applied_before ? 32'h8 : 32'h0);
    fork
      apply_config(52'h0, 10, 16, done);
      begin
        wait (reg_req === 1'b1 && reg_addr === REG_CONFIG_APPLY);
        repeat (8)
          @(negedge reg_clk);
        register_reset(4);
      end
    join
    if (done)
      fail($sformatf("applied, %s: configuration update acknowledged before the register reset", what));

    reads = 0;
    busy_reads = 0;
    applied_reads = 0;
    clear_run = 0;
    first_clear = 0;
    first_busy = 0;
    early = 0;
    first_early = 0;
    early_value = 32'h0;
    late = 0;
    first_late = 0;
    late_value = 32'h0;
    while (clear_run < 6 && reads < 500) begin
      reg_read_word(REG_STATUS, value, 1'b1);
      reads++;
      if (reads == 1)
        first_busy = int'(value[1]);
      if (!value[1] && first_clear == 0)
        first_clear = reads;
      clear_run = value[1] ? 0 : clear_run + 1;
      busy_reads += int'(value[1]);
      applied_reads += int'(value[3]);
      expected = first_clear == 0 ? applied_before : 1'b1;
      if (value[3] != expected) begin
        if (first_clear == 0) begin
          if (early == 0) begin
            first_early = reads;
            early_value = value;
          end
          early++;
        end else begin
          if (late == 0) begin
            first_late = reads;
            late_value = value;
          end
          late++;
        end
      end
    end
    register_chain = 1'b0;
    reg_req = 1'b0;

    // the update cleared the caches after the walks that it drained had filled them
    board.clear_all();

    $display("cycle %0d: applied, %s: %0d STATUS reads, busy in %0d, applied in %0d, busy first read clear in read %0d",
             cycle, what, reads, busy_reads, applied_reads, first_clear);
    if (!first_busy)
      fail($sformatf("applied, %s: configuration busy flag clear in the first read after the register reset", what));
    if (first_clear == 0)
      fail($sformatf("applied, %s: configuration busy flag still set after %0d reads", what, reads));
    if (early > 1 || (early == 1 && first_early != first_clear - 1))
      fail($sformatf("applied, %s: applied flag %0d in %0d of the %0d reads with the busy flag still set, first in read %0d (STATUS %08h)",
                     what, !applied_before, early, first_clear == 0 ? reads : first_clear - 1, first_early,
                     early_value));
    if (late != 0)
      fail($sformatf("applied, %s: applied flag 0 in %0d reads from read %0d, the first with the busy flag clear, first in read %0d (STATUS %08h)",
                     what, late, first_clear, first_late, late_value));
    drain();
    reg_expect(REG_STATUS, 32'hF, 32'h8);
  endtask

  task automatic applied_updates();
    $display("cycle %0d: applied flag through the first configuration update after a core reset and a second one",
             cycle);
    core_reset(8);
    wait_ready();
    reg_expect(REG_STATUS, 32'hF, 32'h0);
    applied_update("first update after a core reset", 1'b0, 300);
    applied_update("second update", 1'b1, 100);
  endtask

  task automatic test_applied();
    build_table(16, 150, 8);
    start();
    applied_updates();
  endtask

  // Run further parts after a test, named by +also= with commas between them, so that one run takes
  // several parts that start from the same table
  task automatic run_also();
    string names;
    string name;
    int start_index;
    if (!$value$plusargs("also=%s", names))
      return;
    start_index = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i < names.len() && names[i] != ",")
        continue;
      name = names.substr(start_index, i - 1);
      start_index = i + 1;
      $display("cycle %0d: also %s", cycle, name);
      drain();
      case (name)
        "lru":     lru_rounds();
        "walkers": walkers_all();
        "overlap": overlap_fill_write();
        "entries": entries_all();
        "modes":   test_modes();
        "victim":  victim_rounds();
        "applied": applied_updates();
        default:   fail($sformatf("unknown part %s in +also", name));
      endcase
    end
  endtask

endmodule
