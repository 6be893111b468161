// Chitral-PTW testbench AXI4 read memory
module ptw_tb_read_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [51:0]  araddr,
  input  logic [7:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [7:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);
  timeunit 1ns;
  timeprecision 1ps;
  import ptw_tb_model::*;
  import ptw_tb_pkg::*;

  typedef struct {
    bit [7:0]   id;
    bit [46:0]  line;
    bit [255:0] data;
    bit [1:0]   resp;
    longint     due;
  } read_t;

  read_t     pending[$];
  read_t     beat;
  bit        beat_valid = 1'b0;
  bit        id_busy[256];
  bit        waiting[256];
  longint    waiting_edge[256];
  bit [46:0] waiting_line[256];
  longint    waiting_wait[256];
  bit        waiting_held[256];
  longint    waiting_from[256];
  bit        ar_holding = 1'b0;
  bit [51:0] ar_address = 52'h0;
  bit [7:0]  ar_id = 8'h0;
  bit        ar_chain = 1'b0;
  longint    ar_chain_edge = 0;
  longint    ar_chain_wait = 0;

  // chain waits, from an entry beat to its continuation's AR handshake
  longint    low_edge = -1;
  longint    wait_next = 0;
  bit        wait_timed[longint];
  bit        wait_excluded[longint];
  int        wait_open[longint];
  int        wait_gap[longint];
  longint    wait_handshake[longint];
  bit [7:0]  wait_id[longint];
  bit [51:0] wait_address[longint];

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rid = 8'h0;
    rresp = 2'h0;
    rlast = 1'b0;
    foreach (slice_reads[s])
      slice_reads[s] = 0;
    foreach (id_busy[i]) begin
      id_busy[i] = 1'b0;
      waiting[i] = 1'b0;
      waiting_edge[i] = 0;
      waiting_line[i] = '0;
      waiting_wait[i] = 0;
      waiting_held[i] = 1'b0;
      waiting_from[i] = 0;
    end
  end

  function automatic void flush();
    pending.delete();
    beat_valid = 1'b0;
    ar_holding = 1'b0;
    ar_chain = 1'b0;
    reads_outstanding = 0;
    foreach (slice_reads[s])
      slice_reads[s] = 0;
    foreach (id_busy[i]) begin
      id_busy[i] = 1'b0;
      waiting[i] = 1'b0;
      waiting_held[i] = 1'b0;
    end

    // A timed gap still held open may have waited behind a continuation that the reset dropped, so it is left
    // out rather than judged.
    foreach (wait_timed[w])
      if (wait_timed[w])
        chain_gaps_stalled++;
    wait_timed.delete();
    wait_excluded.delete();
    wait_open.delete();
    wait_gap.delete();
    wait_handshake.delete();
    wait_id.delete();
    wait_address.delete();
  endfunction

  // Judge a timed gap once nothing can still exclude it
  function automatic void settle(longint w);
    if (!wait_timed[w] || (!wait_excluded[w] && wait_open[w] != 0))
      return;
    if (wait_excluded[w]) begin
      chain_gaps_stalled++;
    end else begin
      chain_gaps_checked++;
      if (wait_gap[w] > chain_gap_max)
        chain_gap_max = wait_gap[w];
      if (wait_gap[w] > CHAIN_GAP_LIMIT)
        fail($sformatf("chain read for ARID %02h address %013h at edge %0d taken %0d cycles after the previous beat %s",
                       wait_id[w], wait_address[w], wait_handshake[w], wait_gap[w],
                       $sformatf("(limit %0d)", CHAIN_GAP_LIMIT)));
    end
    forget(w);
  endfunction

  function automatic void forget(longint w);
    wait_timed.delete(w);
    wait_excluded.delete(w);
    wait_open.delete(w);
    wait_gap.delete(w);
    wait_handshake.delete(w);
    wait_id.delete(w);
    wait_address.delete(w);
  endfunction

  // Release the gaps that a waiting walker held open since it met axi_arready low
  function automatic void resolve(int id, bit continued);
    if (!waiting_held[id])
      return;
    waiting_held[id] = 1'b0;
    for (longint w = waiting_from[id]; w < wait_next; w++) begin
      if (!wait_open.exists(w))
        continue;
      wait_open[w]--;
      if (continued)
        wait_excluded[w] = 1'b1;
      settle(w);
    end
  endfunction

  // Drop the wait of a walker that ended its walk instead of continuing
  function automatic void drop(int id);
    resolve(id, 1'b0);
    forget(waiting_wait[id]);
    waiting[id] = 1'b0;
  endfunction

  // Drop every wait once no request or read is outstanding, because no walk is then in flight
  function automatic void drop_idle();
    if (board.count() != 0 || reads_outstanding != 0 || ar_holding)
      return;
    foreach (waiting[i])
      if (waiting[i])
        drop(i);
  endfunction

  // Judge every gap still held open, at the end of a run
  function void close_gaps();
    int left;
    drop_idle();
    left = 0;
    foreach (wait_timed[w])
      if (wait_timed[w])
        left++;
    if (left != 0)
      fail($sformatf("%0d chain gaps not judged at the end of the run", left));
  endfunction

  // Check a new read and note the beat that it continues
  function automatic void arrive();
    if (x_checks && ($isunknown(araddr) || $isunknown(arid) || $isunknown(arlen) || $isunknown(arsize)
                     || $isunknown(arburst)))
      fail("unknown AR fields while axi_arvalid is high");
    if (arlen !== 8'd0 || arsize !== 3'd5 || arburst !== 2'd1 || araddr[4:0] !== 5'd0)
      fail($sformatf("AR id %02h address %013h with arlen %0d arsize %0d arburst %0d", arid, araddr, arlen, arsize,
                     arburst));
    if (arid[7:5] > 3'd5)
      fail($sformatf("ARID %02h names no slice", arid));
    ar_chain = 1'b0;
    if (waiting[arid]) begin
      if (araddr[51:5] == waiting_line[arid]) begin
        ar_chain = 1'b1;
        ar_chain_edge = waiting_edge[arid];
        ar_chain_wait = waiting_wait[arid];
        resolve(arid, 1'b1);
        waiting[arid] = 1'b0;
      end else begin
        drop(arid);
      end
    end
  endfunction

  // Time a chain read from the edge that sampled its entry beat to the edge that samples its AR handshake
  function automatic void time_chain(longint at_edge);
    longint w;
    if (!ar_chain)
      return;
    ar_chain = 1'b0;
    w = ar_chain_wait;
    wait_timed[w] = 1'b1;
    wait_gap[w] = int'(at_edge - ar_chain_edge);
    wait_handshake[w] = at_edge;
    wait_id[w] = arid;
    wait_address[w] = araddr;
    if (low_edge >= ar_chain_edge)
      wait_excluded[w] = 1'b1;
    settle(w);
  endfunction

  // Open the wait of an entry beat. Every other walker that still waits after meeting axi_arready low holds it
  // open until that walker either continues, which excludes the gap, or is seen to have ended its walk.
  function automatic longint open_wait();
    longint w;
    w = wait_next++;
    wait_timed[w] = 1'b0;
    wait_excluded[w] = ar_chain && low_edge >= ar_chain_edge;
    wait_open[w] = 0;
    foreach (waiting[i])
      if (waiting[i] && low_edge >= waiting_edge[i]) begin
        if (!waiting_held[i]) begin
          waiting_held[i] = 1'b1;
          waiting_from[i] = w;
        end
        wait_open[w]++;
      end
    return w;
  endfunction

  function automatic void take(longint at_edge);
    read_t read;
    read.id = arid;
    read.line = araddr[51:5];
    read.due = at_edge + longint'(memory_rng.range(latency_min, latency_max));
    read.resp = 2'b00;
    read.data = model.current().read(read.line);
    if (model.current().error_line.exists(read.line)) begin
      read.resp = error_resp_kind == 0 ? 2'(memory_rng.range(2, 3)) : 2'(error_resp_kind);
      read.data = memory_rng.wide();
    end
    if (id_busy[arid])
      fail($sformatf("ARID %02h issued again while its read is outstanding", arid));
    id_busy[arid] = 1'b1;
    if (ar_record)
      ar_order.push_back(arid);
    if (!walker_seen.exists(arid))
      walker_seen[arid] = 1'b1;
    if (int'(arid[4:0]) > walker_max)
      walker_max = int'(arid[4:0]);
    if (!ar_count.exists(read.line))
      ar_count[read.line] = 0;
    ar_count[read.line]++;
    reads_outstanding++;
    if (int'(arid[7:5]) < PORTS)
      slice_reads[arid[7:5]]++;
    reads_total++;
    pending.push_back(read);
  endfunction

  // Pick a due read, in any order between IDs
  function automatic bit choose(longint at_edge);
    int candidates[$];
    int index;
    foreach (pending[i])
      if (pending[i].due <= at_edge && !hold_line.exists(pending[i].line))
        candidates.push_back(i);
    if (candidates.size() == 0)
      return 1'b0;
    index = memory_rng.chance(50) ? candidates[0] : candidates[memory_rng.below(candidates.size())];
    beat = pending[index];
    pending.delete(index);
    return 1'b1;
  endfunction

  function automatic void retire(longint at_edge);
    bit [51:0] next;
    id_busy[beat.id] = 1'b0;
    reads_outstanding--;
    if (int'(beat.id[7:5]) < PORTS)
      slice_reads[beat.id[7:5]]--;
    r_edge[beat.line] = at_edge;
    if (waiting[beat.id])
      drop(beat.id);
    next = {beat.data[243:197], 5'b0};
    if (beat.resp == 2'b00 && model.entry_lines.exists(beat.line) && next != 0) begin
      waiting_wait[beat.id] = open_wait();
      waiting_held[beat.id] = 1'b0;
      waiting[beat.id] = 1'b1;
      waiting_edge[beat.id] = at_edge;
      waiting_line[beat.id] = next[51:5];
    end
  endfunction

  always @(negedge clk) begin
    int state;
    bit ready;
    core_reset_update();
    state = spine_state();

    // check control outputs
    if (x_checks && ($isunknown(arvalid) || $isunknown(rready)))
      fail("unknown value on axi_arvalid or axi_rready");
    if (state >= 2 && !shift_window && arvalid !== 1'b0)
      fail("axi_arvalid high while the core is in reset");
    if (state >= 2 && !shift_window && rready !== 1'b0)
      fail("axi_rready high while the core is in reset");
    if (core_settled() && rready !== 1'b1)
      fail("axi_rready low while the core is out of reset");

    if (rst_n !== 1'b1) begin
      // the memory shares the core reset, so no read crosses it
      flush();
      arready = 1'b0;
      low_edge = cycle + 1;
      rvalid = 1'b0;
      rdata = memory_rng.wide();
    end else begin
      // address channel
      ready = !memory_rng.chance(ar_stall_percent) && !ar_block;
      if (!ready)
        low_edge = cycle + 1;
      if (arvalid === 1'b1) begin
        if (ar_holding && (araddr !== ar_address || arid !== ar_id))
          fail("AR address or ID changed before its handshake");
        if (!ar_holding)
          arrive();
        if (ready) begin
          time_chain(cycle + 1);
          take(cycle + 1);
        end
        ar_holding = !ready;
        ar_address = araddr;
        ar_id = arid;
      end else begin
        if (ar_holding)
          fail("axi_arvalid fell before its handshake");
        ar_holding = 1'b0;
      end
      arready = ready;

      // read data channel
      if (!beat_valid && !memory_rng.chance(r_gap_percent))
        beat_valid = choose(cycle + 1);
      rvalid = beat_valid;
      rlast = 1'b1;
      if (beat_valid) begin
        rid = beat.id;
        rdata = beat.data;
        rresp = beat.resp;
        if (rready === 1'b1) begin
          retire(cycle + 1);
          beat_valid = 1'b0;
        end
      end else begin
        rid = 8'(memory_rng.next());
        rdata = memory_rng.wide();
        rresp = 2'(memory_rng.next());
      end
      drop_idle();
    end
  end

endmodule
