// Chitral-PTW testbench agents' shared state
package ptw_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import ptw_tb_model::*;

  // print every acceptance, completion and command
  bit trace = 1'b0;

  // Directed and generated requests of one root port
  class ptw_tb_port;
    request_t queue[$];
    key_t     hit_keys[$];
    key_t     miss_keys[$];
    int       miss_next;
    bit       generate_on;
    int       rate;
    int       hit_percent;
    int       merge_percent;
    int       wrong_perm_percent;
    key_t     last_miss;
    int       miss_floor;
    int       open_misses[key_t];
    longint   misses_closed;
    longint   accepted;
    longint   offered_cycles;
    bit       holding;

    function new();
      miss_next = 0;
      generate_on = 1'b0;
      rate = 100;
      hit_percent = 100;
      merge_percent = 0;
      wrong_perm_percent = 5;
      last_miss = '0;
      miss_floor = 0;
      misses_closed = 0;
      accepted = 0;
      offered_cycles = 0;
      holding = 1'b0;
    endfunction

    // Queues are reached through methods, because Verilator 5.046 misplaces a queue method called
    // through an element of an array of handles.
    function void add_request(request_t request);
      queue.push_back(request);
    endfunction

    function void add_hit(key_t key);
      hit_keys.push_back(key);
    endfunction

    function void add_miss(key_t key);
      miss_keys.push_back(key);
    endfunction

    function void clear_misses();
      miss_keys.delete();
      miss_next = 0;
    endfunction

    // Keep at least miss_floor missing keys outstanding, so that every walker stays busy
    function void keep_misses(int floor);
      miss_floor = floor;
      open_misses.delete();
      misses_closed = 0;
    endfunction

    function int misses_open();
      return open_misses.num();
    endfunction

    function void close_miss(key_t key);
      if (!open_misses.exists(key))
        return;
      open_misses[key]--;
      if (open_misses[key] == 0) begin
        open_misses.delete(key);
        misses_closed++;
      end
    endfunction

    function int pending();
      return queue.size();
    endfunction

    function int hits();
      return hit_keys.size();
    endfunction

    function key_t hit(int index);
      return hit_keys[index];
    endfunction

    function key_t random_miss(ptw_tb_random rng);
      return miss_keys[rng.below(miss_keys.size())];
    endfunction

    function bit [2:0] pick_perm(key_t key, ptw_tb_model model, ptw_tb_random rng);
      walk_result_t result;
      result = model.now(key);
      if (result.kind != WALK_FOUND || rng.chance(wrong_perm_percent))
        return 3'(rng.below(8));
      return result.perm & 3'(rng.below(8));
    endfunction

    function bit next(output request_t request, input ptw_tb_model model, input ptw_tb_random rng);
      bit miss;
      request.tag = 0;
      miss = 1'b1;
      if (queue.size() != 0) begin
        request = queue.pop_front();
        return 1'b1;
      end
      if (!generate_on || !rng.chance(rate))
        return 1'b0;
      if (miss_floor != 0 && miss_keys.size() != 0 && open_misses.num() < miss_floor) begin
        request.key = miss_keys[miss_next % miss_keys.size()];
        miss_next++;
        last_miss = request.key;
      end else if (hit_keys.size() != 0 && (miss_keys.size() == 0 || rng.chance(hit_percent))) begin
        request.key = hit_keys[rng.below(hit_keys.size())];
        miss = 1'b0;
      end else if (miss_keys.size() != 0) begin
        if (miss_next != 0 && rng.chance(merge_percent)) begin
          request.key = last_miss;
        end else begin
          request.key = miss_keys[miss_next % miss_keys.size()];
          miss_next++;
        end
        last_miss = request.key;
      end else begin
        return 1'b0;
      end
      if (miss_floor != 0 && miss)
        open_misses[request.key] = open_misses.exists(request.key) ? open_misses[request.key] + 1 : 1;
      request.perm = pick_perm(request.key, model, rng);
      return 1'b1;
    endfunction
  endclass

  // Outstanding requests, residency, completion checks and figures
  class ptw_tb_scoreboard;
    outstanding_t outstanding[bit [12:0]];
    bit           resident[bit [70:0]];
    bit           filled[bit [70:0]];
    int           set_keys[bit [10:0]];
    retirement_t  pending_invalidations[$];
    bit           config_pending;
    ptw_tb_model  model;
    int           hit_latency_max;
    longint       hits_checked;
    longint       completions;
    longint       completion_latency_max;
    int           completion_limit;
    longint       status_count[4];
    longint       fault_completions[PORTS];
    bit           watch_on;
    key_t         watch_key;
    longint       watch_edges[$];
    longint       watch_accepts[$];

    function new(ptw_tb_model reference);
      model = reference;
      config_pending = 1'b0;
      hit_latency_max = 0;
      hits_checked = 0;
      completions = 0;
      completion_latency_max = 0;
      completion_limit = 20000;
      foreach (status_count[i])
        status_count[i] = 0;
      foreach (fault_completions[i])
        fault_completions[i] = 0;
      watch_on = 1'b0;
      watch_key = '0;
    endfunction

    function bit sure_resident(int port, key_t key);
      if (!resident.exists({3'(port), key}))
        return 1'b0;
      if (!set_keys.exists({3'(port), key[7:0]}))
        return 1'b0;
      // with at most two keys filled into a set since it was cleared, pseudo-LRU keeps both
      return set_keys[{3'(port), key[7:0]}] <= 2;
    endfunction

    function bit invalidation_pending(key_t key);
      foreach (pending_invalidations[i])
        if (covers(pending_invalidations[i].kind, pending_invalidations[i].key, key))
          return 1'b1;
      return config_pending;
    endfunction

    function bit tag_busy(int port, bit [9:0] tag);
      return outstanding.exists({3'(port), tag});
    endfunction

    function int count();
      return outstanding.size();
    endfunction

    function int count_port(int port);
      int total;
      total = 0;
      foreach (outstanding[index])
        if (index[12:10] == 3'(port))
          total++;
      return total;
    endfunction

    function bit key_of(int port, bit [9:0] tag, output key_t key);
      if (!outstanding.exists({3'(port), tag}))
        return 1'b0;
      key = outstanding[{3'(port), tag}].key;
      return 1'b1;
    endfunction

    function void accept(int port, request_t request, longint at_edge);
      outstanding_t record;
      record.key = request.key;
      record.perm = request.perm;
      record.accept_edge = at_edge;
      record.sure_hit = sure_resident(port, request.key);
      record.late_reported = 1'b0;
      outstanding[{3'(port), request.tag}] = record;
      if (watch_on && request.key == watch_key)
        watch_accepts.push_back(at_edge);
      if (trace)
        $display("trace edge %0d: port %0d accepts tag %0d key %s perm %03b%s", at_edge, port, request.tag,
                 key_text(request.key), request.perm, record.sure_hit ? " (resident)" : "");
    endfunction

    // Returns a message when the completion is wrong, else an empty string
    function string complete(int port, bit [9:0] tag, bit [1:0] status, bit [39:0] physical, longint at_edge);
      outstanding_t record;
      string wanted;
      string message;
      longint latency;
      bit [70:0] index;
      message = "";
      if (!outstanding.exists({3'(port), tag}))
        return $sformatf("port %0d completion for tag %0d that is not outstanding (status %0d page %010h)",
                         port, tag, status, physical);
      record = outstanding[{3'(port), tag}];
      outstanding.delete({3'(port), tag});
      if (trace)
        $display("trace edge %0d: port %0d completes tag %0d key %s status %0d page %010h", at_edge, port, tag,
                 key_text(record.key), status, physical);
      completions++;
      status_count[status]++;
      if (status != STATUS_OK)
        fault_completions[port]++;
      latency = at_edge - record.accept_edge;
      if (watch_on && record.key == watch_key)
        watch_edges.push_back(at_edge);
      if (latency > completion_latency_max)
        completion_latency_max = latency;
      if (!model.check(record.key, record.perm, status, physical, record.accept_edge, at_edge, wanted))
        message = $sformatf("port %0d tag %0d key %s perm %03b accepted at edge %0d: status %0d page %010h, expected%s",
                            port, tag, key_text(record.key), record.perm, record.accept_edge, status, physical, wanted);
      if (record.sure_hit) begin
        hits_checked++;
        if (latency > hit_latency_max)
          hit_latency_max = int'(latency);
        if (latency > HIT_LATENCY_LIMIT && message == "")
          message = $sformatf("port %0d tag %0d key %s: hit completed %0d cycles after its request (limit %0d)",
                              port, tag, key_text(record.key), latency, HIT_LATENCY_LIMIT);
      end
      if (status == STATUS_OK || status == STATUS_PERMISSION)
        note_fill(port, record.key);
      return message;
    endfunction

    function void note_fill(int port, key_t key);
      index_fill(port, key);
      if (!invalidation_pending(key))
        resident[{3'(port), key}] = 1'b1;
    endfunction

    function void index_fill(int port, key_t key);
      if (filled.exists({3'(port), key}))
        return;
      filled[{3'(port), key}] = 1'b1;
      if (!set_keys.exists({3'(port), key[7:0]}))
        set_keys[{3'(port), key[7:0]}] = 0;
      set_keys[{3'(port), key[7:0]}]++;
    endfunction

    function void clear_all();
      resident.delete();
      filled.delete();
      set_keys.delete();
    endfunction

    function void clear_covered(int kind, key_t scope);
      bit [70:0] doomed[$];
      if (kind == INVALIDATE_ALL) begin
        clear_all();
        return;
      end
      foreach (resident[index])
        if (covers(kind, scope, index[67:0]))
          doomed.push_back(index);
      foreach (doomed[i])
        resident.delete(doomed[i]);
    endfunction

    function void forget(int port, key_t key);
      if (resident.exists({3'(port), key}))
        resident.delete({3'(port), key});
    endfunction

    function void add_pending(retirement_t record);
      pending_invalidations.push_back(record);
    endfunction

    function void clear_pending();
      pending_invalidations.delete();
    endfunction

    function void clear_outstanding();
      outstanding.delete();
    endfunction

    function void watch(key_t key);
      watch_edges.delete();
      watch_accepts.delete();
      watch_key = key;
      watch_on = 1'b1;
    endfunction

    function void flush();
      outstanding.delete();
      foreach (fault_completions[i])
        fault_completions[i] = 0;
      pending_invalidations.delete();
      config_pending = 1'b0;
      clear_all();
    endfunction
  endclass

  // shared state; each agent draws from its own generator, so that the order in which the agents run at a
  // clock edge changes no random value
  ptw_tb_random     rng;
  ptw_tb_random     port_rng[PORTS];
  ptw_tb_random     memory_rng;
  ptw_tb_model      model;
  ptw_tb_scoreboard board;
  ptw_tb_port       ports[PORTS];
  longint           cycle = 0;
  longint           register_cycle = 0;
  int               errors = 0;
  int               error_limit = 20;
  bit               x_checks = 1'b0;

  // core reset seen at the pin
  bit     core_pin = 1'b0;
  longint core_fall_cycle = 0;
  longint core_rise_cycle = 0;
  realtime core_fall_time = 0.0;
  bit     core_flushed = 1'b0;
  bit     core_reset_seen = 1'b0;

  // register reset seen at the pin
  bit     register_pin = 1'b0;
  longint register_fall_cycle = 0;
  longint register_rise_cycle = 0;

  // edges from a reset pin to the logic that it resets, shorter in test mode
  int slice_reset_edge = SLICE_RESET_EDGE;
  int spine_reset_edge = SPINE_RESET_EDGE;
  int register_reset_edge = REGISTER_RESET_EDGE;

  // set while scan_en is high and for a few edges after it: in a netlist the chains then shift, so the
  // outputs carry scan data and the reset checks do not apply
  bit shift_window = 1'b0;

  // memory knobs
  int latency_min = 10;
  int latency_max = 30;
  int ar_stall_percent = 0;
  int r_gap_percent = 0;
  int error_resp_kind = 2;
  bit hold_line[bit [46:0]];
  int ar_count[bit [46:0]];
  longint r_edge[bit [46:0]];
  int reads_outstanding = 0;
  int slice_reads[PORTS];
  longint reads_total = 0;
  int chain_gap_max = 0;
  longint chain_gaps_checked = 0;
  longint chain_gaps_stalled = 0;
  int walker_max = -1;
  bit walker_seen[bit [7:0]];
  bit ar_block = 1'b0;
  bit ar_record = 1'b0;
  bit [7:0] ar_order[$];

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    $fflush();
    if (errors >= error_limit) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // 0 running, 1 reset seen at the pin but not yet inside, 2 in reset, 3 leaving reset
  function automatic int reset_state(int depth);
    if (!core_pin)
      return cycle - core_fall_cycle >= depth ? 2 : 1;
    if (cycle - core_rise_cycle < depth)
      return 3;
    return 0;
  endfunction

  function automatic int core_state();
    return reset_state(slice_reset_edge);
  endfunction

  function automatic int spine_state();
    return reset_state(spine_reset_edge);
  endfunction

  function automatic bit core_settled();
    return core_pin && cycle - core_rise_cycle > 8;
  endfunction

  // Drop what a core reset loses and return to the reset configuration
  function automatic void core_reset_update();
    ptw_tb_table table_version;
    if (core_state() != 2 || core_flushed)
      return;
    core_flushed = 1'b1;
    core_reset_seen = 1'b1;
    board.flush();
    table_version = model.change();
    table_version.base = 0;
    table_version.bucket_bits = 10;
    table_version.chain_limit = 16;
    model.retire_all(model.latest());
  endfunction

  function automatic bit register_in_reset();
    if (!register_pin)
      return register_cycle - register_fall_cycle >= register_reset_edge;
    return register_cycle - register_rise_cycle < register_reset_edge;
  endfunction

endpackage
