// Miss check and walker pool

module ptw_walker_pool
  import ptw_pkg::*;
#(
  parameter int WALKERS = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  // Configuration
  input  logic [7:0]  chain_limit,

  // Key at the compare stage
  input  logic        p2_valid,
  input  logic [15:0] p2_domain,
  input  logic [51:0] p2_page,

  // Lookup at the decision stage
  input  logic        p3_valid,
  input  logic [2:0]  p3_op,
  input  logic [1:0]  p3_kind,
  input  logic        p3_hit,
  input  logic [15:0] p3_domain,
  input  logic [51:0] p3_page,
  input  logic [9:0]  p3_tag,
  input  logic [2:0]  p3_perm,
  input  logic        p3_pre,
  input  logic        p3_replay,
  input  logic [2:0]  p3_entry,
  input  logic [4:0]  p3_walker,
  input  logic [19:0] p3_bucket,
  input  logic        p3_way_pref_valid,
  input  logic [1:0]  p3_way_pref,

  // Miss buffer state
  input  logic        need_waiting,
  input  logic        oldest_need_valid,
  input  logic [2:0]  oldest_need_entry,

  // Miss buffer updates
  output logic        buffer_write,
  output logic        buffer_update,
  output logic        buffer_release,
  output logic        buffer_need_walker,
  output logic [4:0]  buffer_wait_walker,

  // Walk cache lookups
  output logic        cache_request_valid,
  output logic [4:0]  cache_request_walker,
  output logic [19:0] cache_request_bucket,
  output logic        cache_request_refetch,
  input  logic        cache_request_accept,
  input  logic        cache_result_valid,
  input  logic [4:0]  cache_result_walker,
  input  logic        cache_result_hit,
  input  logic [46:0] cache_result_addr,
  input  logic        cache_result_way,

  // Walk cache fills
  output logic        cache_fill_valid,
  output logic [19:0] cache_fill_bucket,
  output logic [46:0] cache_fill_head,
  output logic        cache_fill_way,

  // First reads and continuations
  output logic        first_valid,
  output logic [46:0] first_addr,
  output logic [4:0]  first_walker,
  input  logic        first_ready,
  output logic        cont_valid,
  output logic [46:0] cont_addr,
  output logic [4:0]  cont_walker,
  input  logic        cont_ready,

  // Read return
  input  logic        rd_ret_valid,
  input  logic [4:0]  rd_ret_walker,
  input  logic [1:0]  rd_ret_resp,
  input  logic [255:0] rd_ret_data,

  // Fills written by the TLB SRAMs at the last and the next edge
  input  logic        written_fill,
  input  logic [7:0]  written_fill_set,
  input  logic [3:0]  written_fill_mask,
  input  logic        write_fill,
  input  logic [7:0]  write_fill_set,
  input  logic [3:0]  write_fill_mask,

  // TLB fill toward the slot scheduler
  output logic        fill_valid,
  output logic [15:0] fill_domain,
  output logic [51:0] fill_page,
  output logic [39:0] fill_phys,
  output logic [2:0]  fill_perm,
  output logic        fill_way_pref_valid,
  output logic [1:0]  fill_way_pref,
  output logic [4:0]  fill_walker,
  output logic        fill_stale,
  input  logic        fill_taken,

  // Walk completions toward the completion queue
  input  logic        queue_space,
  output logic        push_valid,
  output logic [9:0]  push_tag,
  output logic [1:0]  push_status,
  output logic [39:0] push_page,
  output logic        push_pre,

  // Invalidation marker
  input  logic        apply_now,

  // State
  output logic [WALKERS-1:0] walker_busy,
  output logic        walker_free,
  output logic        walkers_busy,
  output logic        walkers_pre,
  output logic        miss_event,
  output logic        merge_event
);

  // Index of a one-hot walker vector
  function automatic logic [4:0] walker_index(input logic [WALKERS-1:0] onehot);
    logic [4:0] index;
    index = 5'd0;
    for (int w = 0; w < WALKERS; w++) begin
      if (onehot[w]) begin
        index = index | 5'(w);
      end
    end
    return index;
  endfunction

  // Walker state
  logic [WALKERS-1:0] busy;
  logic [WALKERS-1:0] mergeable;
  logic [WALKERS-1:0] stale;
  logic [WALKERS-1:0] pre;
  logic [WALKERS-1:0] read_head;
  logic [WALKERS-1:0] from_cache;
  logic [WALKERS-1:0] refetched;
  logic [WALKERS-1:0] cache_fill_allowed;
  logic [WALKERS-1:0] cache_way;
  logic [WALKERS-1:0] cache_request;
  logic [WALKERS-1:0] first_request;
  logic [WALKERS-1:0] cont_request;
  logic [WALKERS-1:0] fill_request;
  logic [WALKERS-1:0] complete_request;
  logic [WALKERS-1:0] way_pref_valid;
  logic [15:0]        walker_domain [WALKERS];
  logic [51:0]        walker_page [WALKERS];
  logic [19:0]        walker_bucket [WALKERS];
  logic [46:0]        walker_addr [WALKERS];
  logic [7:0]         walker_count [WALKERS];
  logic [2:0]         walker_entry_perm [WALKERS];
  logic [1:0]         walker_way_pref [WALKERS];
  logic [9:0]         complete_tag [WALKERS];
  logic [1:0]         complete_status [WALKERS];
  logic [39:0]        complete_page [WALKERS];

  // Walker controls
  logic [WALKERS-1:0] alloc;
  logic [WALKERS-1:0] merge;
  logic [WALKERS-1:0] apply_match;
  logic [WALKERS-1:0] cache_grant;
  logic [WALKERS-1:0] cache_result;
  logic [WALKERS-1:0] first_grant;
  logic [WALKERS-1:0] cont_grant;
  logic [WALKERS-1:0] return_select;
  logic [WALKERS-1:0] fill_grant;
  logic [WALKERS-1:0] fill_issue;
  logic [WALKERS-1:0] fill_done;
  logic [WALKERS-1:0] complete_grant;

  // Read return result register
  logic        result_valid;
  logic [4:0]  result_walker;
  logic [1:0]  result_action;
  logic [46:0] result_addr;
  logic [7:0]  result_count;
  logic [1:0]  result_status;
  logic [2:0]  result_perm;
  logic        result_direct;

  logic        cont_in_ready;

  for (genvar w = 0; w < WALKERS; w++) begin : g_walker
    ptw_walker u_walker (
      .clk                  (clk),
      .rst_n                (rst_n),
      .alloc                (alloc[w]),
      .alloc_domain         (p3_domain),
      .alloc_page           (p3_page),
      .alloc_tag            (p3_tag),
      .alloc_perm           (p3_perm),
      .alloc_pre            (p3_pre),
      .alloc_bucket         (p3_bucket),
      .alloc_way_pref_valid (p3_way_pref_valid),
      .alloc_way_pref       (p3_way_pref),
      .merge                (merge[w]),
      .merge_tag            (p3_tag),
      .merge_perm           (p3_perm),
      .merge_pre            (p3_pre),
      .apply                (apply_now),
      .apply_match          (apply_match[w]),
      .cache_grant          (cache_grant[w]),
      .cache_result         (cache_result[w]),
      .cache_hit            (cache_result_hit),
      .cache_addr           (cache_result_addr),
      .cache_way_in         (cache_result_way),
      .first_grant          (first_grant[w]),
      .cont_grant           (cont_grant[w]),
      .return_valid         (return_select[w]),
      .return_action        (result_action),
      .return_addr          (result_addr),
      .return_count         (result_count),
      .return_status        (result_status),
      .return_perm          (result_perm),
      .return_direct        (result_direct),
      .written_fill         (written_fill),
      .written_fill_set     (written_fill_set),
      .written_fill_mask    (written_fill_mask),
      .fill_grant           (fill_grant[w]),
      .fill_issue           (fill_issue[w]),
      .fill_done            (fill_done[w]),
      .complete_grant       (complete_grant[w]),
      .busy                 (busy[w]),
      .mergeable            (mergeable[w]),
      .stale                (stale[w]),
      .pre                  (pre[w]),
      .domain               (walker_domain[w]),
      .page                 (walker_page[w]),
      .bucket               (walker_bucket[w]),
      .addr                 (walker_addr[w]),
      .count                (walker_count[w]),
      .read_head            (read_head[w]),
      .from_cache           (from_cache[w]),
      .refetched            (refetched[w]),
      .cache_fill_allowed   (cache_fill_allowed[w]),
      .cache_way            (cache_way[w]),
      .cache_request        (cache_request[w]),
      .first_request        (first_request[w]),
      .cont_request         (cont_request[w]),
      .fill_request         (fill_request[w]),
      .entry_perm           (walker_entry_perm[w]),
      .way_pref_valid       (way_pref_valid[w]),
      .way_pref             (walker_way_pref[w]),
      .complete_request     (complete_request[w]),
      .complete_tag         (complete_tag[w]),
      .complete_status      (complete_status[w]),
      .complete_page        (complete_page[w])
    );
  end

  // Miss check: compare the key with every walker
  logic [WALKERS-1:0] match_key;
  logic [WALKERS-1:0] match_domain;
  logic               previous_key_equal;
  logic               previous_domain_equal;
  logic [WALKERS-1:0] previous_alloc;

  always_ff @(posedge clk) begin
    if (p2_valid) begin
      for (int w = 0; w < WALKERS; w++) begin
        match_domain[w] <= busy[w] & (walker_domain[w] == p2_domain);
        match_key[w] <= busy[w] & (walker_domain[w] == p2_domain) & (walker_page[w] == p2_page);
      end
      previous_domain_equal <= (p3_domain == p2_domain);
      previous_key_equal <= (p3_domain == p2_domain) & (p3_page == p2_page);
    end
  end

  // Track the walker allocated in the previous cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_alloc <= '0;
    end else begin
      previous_alloc <= alloc;
    end
  end

  // Decide: merge, allocate or buffer
  logic [WALKERS-1:0] match_now;
  logic [WALKERS-1:0] merge_target;
  logic [WALKERS-1:0] free_pick;
  logic [4:0]         match_index;
  logic               p3_lookup;
  logic               p3_miss;
  logic               any_match;
  logic               do_merge;
  logic               do_alloc;
  logic               do_buffer;
  logic               alloc_allowed;

  assign p3_lookup = p3_valid & (p3_op == OP_LOOKUP);
  assign p3_miss = p3_lookup & ~p3_hit;
  assign match_now = (match_key & busy) | (previous_alloc & {WALKERS{previous_key_equal}});
  assign merge_target = match_now & mergeable;
  assign any_match = (match_now != '0);
  assign alloc_allowed = ~need_waiting | (p3_replay & oldest_need_valid & (p3_entry == oldest_need_entry));
  assign do_merge = p3_miss & (merge_target != '0);
  assign do_alloc = p3_miss & ~any_match & walker_free & alloc_allowed;
  assign do_buffer = p3_miss & ~do_merge & ~do_alloc;

  always_comb begin
    free_pick = '0;
    for (int w = WALKERS - 1; w >= 0; w--) begin
      if (~busy[w]) begin
        free_pick = '0;
        free_pick[w] = 1'b1;
      end
    end
  end

  assign match_index = walker_index(match_now);

  assign alloc = do_alloc ? free_pick : '0;
  assign merge = do_merge ? merge_target : '0;
  assign walker_free = ~(&busy);

  assign buffer_write = do_buffer & ~p3_replay;
  assign buffer_update = do_buffer & p3_replay;
  assign buffer_release = p3_lookup & p3_replay & ~do_buffer;
  assign buffer_need_walker = ~any_match;
  assign buffer_wait_walker = match_index;

  assign miss_event = p3_miss & ~p3_replay;
  assign merge_event = do_merge;

  // Invalidation: mark matching walks stale. The walker allocated in the
  // previous cycle is missing from the registered match, so it is compared
  // through the previous key, or it could fill an old translation.
  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      case (p3_kind)
        KIND_ALL: apply_match[w] = busy[w];
        KIND_DOMAIN: apply_match[w] = busy[w] & (match_domain[w] | (previous_alloc[w] & previous_domain_equal));
        default: apply_match[w] = busy[w] & match_now[w];
      endcase
    end
  end

  // Walk cache lookup requests
  logic [WALKERS-1:0] cache_pick;
  logic [4:0]         cache_pick_index;

  ptw_arbiter #(.COUNT(WALKERS)) u_cache_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (cache_request),
    .advance     (cache_request_accept),
    .grant       (cache_pick),
    .grant_valid (cache_request_valid)
  );

  assign cache_pick_index = walker_index(cache_pick);
  assign cache_request_walker = cache_pick_index;
  always_comb begin
    cache_request_bucket = '0;
    cache_request_refetch = 1'b0;
    for (int w = 0; w < WALKERS; w++) begin
      if (cache_pick[w]) begin
        cache_request_bucket = cache_request_bucket | walker_bucket[w];
        cache_request_refetch = cache_request_refetch | refetched[w];
      end
    end
  end
  assign cache_grant = cache_request_accept ? cache_pick : '0;

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      cache_result[w] = cache_result_valid & (cache_result_walker == 5'(w));
    end
  end

  // First reads, round robin
  logic [WALKERS-1:0] first_pick;
  logic [4:0]         first_pick_index;
  logic               first_any;
  logic               first_in_ready;
  logic               first_busy;

  ptw_arbiter #(.COUNT(WALKERS)) u_first_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (first_request),
    .advance     (first_in_ready),
    .grant       (first_pick),
    .grant_valid (first_any)
  );

  logic [46:0] first_pick_addr;

  assign first_pick_index = walker_index(first_pick);
  assign first_grant = first_in_ready ? first_pick : '0;

  always_comb begin
    first_pick_addr = '0;
    for (int w = 0; w < WALKERS; w++) begin
      if (first_pick[w]) begin
        first_pick_addr = first_pick_addr | walker_addr[w];
      end
    end
  end

  ptw_read_request u_first_channel (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (first_any & first_in_ready),
    .in_addr    (first_pick_addr),
    .in_walker  (first_pick_index),
    .in_ready   (first_in_ready),
    .out_valid  (first_valid),
    .out_ready  (first_ready),
    .out_addr   (first_addr),
    .out_walker (first_walker),
    .busy       (first_busy)
  );

  // Read return input register
  logic        return_valid_q;
  logic [4:0]  return_walker_q;
  logic [1:0]  return_resp_q;
  logic [255:0] return_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_q <= 1'b0;
    end else begin
      return_valid_q <= rd_ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_ret_valid) begin
      return_walker_q <= rd_ret_walker;
      return_resp_q <= rd_ret_resp;
      return_data_q <= rd_ret_data;
    end
  end

  // Compare the entry and choose the next step
  logic [15:0] return_domain;
  logic [51:0] return_page;
  logic [19:0] return_bucket;
  logic [7:0]  return_count;
  logic        return_head;
  logic        return_from_cache;
  logic        return_refetched;
  logic        return_fill_allowed;
  logic        return_cache_way;
  logic [46:0] head_addr;
  logic [46:0] next_addr;
  logic [7:0]  next_count;
  logic        entry_match;
  logic        chain_end;
  logic        read_error;
  logic [1:0]  step_action;
  logic [46:0] step_addr;
  logic [1:0]  step_status;

  // Select the walker of the beat
  always_comb begin
    return_domain = '0;
    return_page = '0;
    return_bucket = '0;
    return_count = '0;
    return_head = 1'b0;
    return_from_cache = 1'b0;
    return_refetched = 1'b0;
    return_fill_allowed = 1'b0;
    return_cache_way = 1'b0;
    for (int w = 0; w < WALKERS; w++) begin
      if (return_walker_q == 5'(w)) begin
        return_domain = return_domain | walker_domain[w];
        return_page = return_page | walker_page[w];
        return_bucket = return_bucket | walker_bucket[w];
        return_count = return_count | walker_count[w];
        return_head = return_head | read_head[w];
        return_from_cache = return_from_cache | from_cache[w];
        return_refetched = return_refetched | refetched[w];
        return_fill_allowed = return_fill_allowed | cache_fill_allowed[w];
        return_cache_way = return_cache_way | cache_way[w];
      end
    end
  end

  assign head_addr = return_data_q[64 * return_bucket[1:0] + 5 +: 47];
  assign next_addr = return_data_q[243:197];
  assign next_count = return_count + 8'd1;
  assign read_error = (return_resp_q != 2'b00);
  assign entry_match = return_data_q[0] & (return_data_q[31:16] == return_domain) & (return_data_q[83:32] == return_page);
  assign chain_end = (next_addr == '0) | (next_count == chain_limit);

  always_comb begin
    step_action = RETURN_DONE;
    step_addr = {7'd0, return_data_q[167:128]};
    step_status = STATUS_OK;
    if (read_error) begin
      step_status = STATUS_READ_ERROR;
    end else if (return_head) begin
      if (head_addr == '0) begin
        step_status = STATUS_TRANSLATION;
      end else begin
        step_action = RETURN_FIRST;
        step_addr = head_addr;
      end
    end else if (entry_match) begin
      step_status = STATUS_OK;
    end else if (chain_end) begin
      step_status = STATUS_TRANSLATION;
      if (return_from_cache & ~return_refetched) begin
        step_action = RETURN_REFETCH;
      end
    end else begin
      step_action = RETURN_CONTINUE;
      step_addr = next_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= return_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid_q) begin
      result_walker <= return_walker_q;
      result_action <= step_action;
      result_addr <= step_addr;
      result_count <= next_count;
      result_status <= step_status;
      result_perm <= return_data_q[3:1];
    end
  end

  // Refill the walk cache with a head read from memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_fill_valid <= 1'b0;
    end else begin
      cache_fill_valid <= return_valid_q & return_head & ~read_error & return_fill_allowed & ~apply_now & ((head_addr != '0) | return_refetched);
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid_q & return_head) begin
      cache_fill_bucket <= return_bucket;
      cache_fill_head <= head_addr;
      cache_fill_way <= return_cache_way;
    end
  end

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      return_select[w] = result_valid & (result_walker == 5'(w));
    end
  end

  // Continuations: the fresh one first, then the lowest waiting walker
  logic [WALKERS-1:0] cont_pick;
  logic [4:0]         cont_pick_index;
  logic               cont_fresh;
  logic               cont_waiting;
  logic               cont_busy;
  logic [46:0]        cont_in_addr;
  logic [4:0]         cont_in_walker;

  assign cont_fresh = result_valid & (result_action == RETURN_CONTINUE);
  assign result_direct = cont_in_ready;

  always_comb begin
    cont_pick = '0;
    cont_pick_index = 5'd0;
    for (int w = WALKERS - 1; w >= 0; w--) begin
      if (cont_request[w]) begin
        cont_pick = '0;
        cont_pick[w] = 1'b1;
        cont_pick_index = 5'(w);
      end
    end
  end

  logic [46:0] cont_pick_addr;

  always_comb begin
    cont_pick_addr = '0;
    for (int w = 0; w < WALKERS; w++) begin
      if (cont_pick[w]) begin
        cont_pick_addr = cont_pick_addr | walker_addr[w];
      end
    end
  end

  assign cont_waiting = (cont_request != '0);
  assign cont_grant = (cont_in_ready & ~cont_fresh) ? cont_pick : '0;
  assign cont_in_addr = cont_fresh ? result_addr : cont_pick_addr;
  assign cont_in_walker = cont_fresh ? result_walker : cont_pick_index;

  ptw_read_request u_cont_channel (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   ((cont_fresh | cont_waiting) & cont_in_ready),
    .in_addr    (cont_in_addr),
    .in_walker  (cont_in_walker),
    .in_ready   (cont_in_ready),
    .out_valid  (cont_valid),
    .out_ready  (cont_ready),
    .out_addr   (cont_addr),
    .out_walker (cont_walker),
    .busy       (cont_busy)
  );

  // TLB fill register
  logic [WALKERS-1:0] fill_pick;
  logic [4:0]         fill_pick_index;
  logic               fill_any;
  logic               fill_drop;
  logic               fill_load;

  always_comb begin
    fill_stale = 1'b0;
    for (int w = 0; w < WALKERS; w++) begin
      if (fill_walker == 5'(w)) begin
        fill_stale = fill_stale | stale[w];
      end
    end
  end
  assign fill_drop = fill_valid & fill_stale;
  assign fill_load = ~fill_valid | fill_taken | fill_drop;

  ptw_arbiter #(.COUNT(WALKERS)) u_fill_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (fill_request),
    .advance     (fill_load),
    .grant       (fill_pick),
    .grant_valid (fill_any)
  );

  assign fill_pick_index = walker_index(fill_pick);
  assign fill_grant = fill_load ? fill_pick : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else if (fill_load) begin
      fill_valid <= fill_any;
    end
  end

  logic [15:0] fill_pick_domain;
  logic [51:0] fill_pick_page;
  logic [39:0] fill_pick_phys;
  logic [2:0]  fill_pick_perm;
  logic        fill_pick_way_pref_valid;
  logic [1:0]  fill_pick_way_pref;

  always_comb begin
    fill_pick_domain = '0;
    fill_pick_page = '0;
    fill_pick_phys = '0;
    fill_pick_perm = '0;
    fill_pick_way_pref_valid = 1'b0;
    fill_pick_way_pref = '0;
    for (int w = 0; w < WALKERS; w++) begin
      if (fill_pick[w]) begin
        fill_pick_domain = fill_pick_domain | walker_domain[w];
        fill_pick_page = fill_pick_page | walker_page[w];
        fill_pick_phys = fill_pick_phys | walker_addr[w][39:0];
        fill_pick_perm = fill_pick_perm | walker_entry_perm[w];
        fill_pick_way_pref_valid = fill_pick_way_pref_valid | way_pref_valid[w];
        fill_pick_way_pref = fill_pick_way_pref | walker_way_pref[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_load & fill_any) begin
      fill_domain <= fill_pick_domain;
      fill_page <= fill_pick_page;
      fill_phys <= fill_pick_phys;
      fill_perm <= fill_pick_perm;
      fill_way_pref <= fill_pick_way_pref;
      fill_walker <= fill_pick_index;
    end
  end

  // Drop the preferred way when another fill writes it first. The walkers
  // lag one edge behind, and the fill register catches up as it loads.
  logic pick_overwritten;

  assign pick_overwritten = (written_fill & (written_fill_set == fill_pick_page[7:0]) & written_fill_mask[fill_pick_way_pref])
                          | (write_fill & (write_fill_set == fill_pick_page[7:0]) & write_fill_mask[fill_pick_way_pref]);

  always_ff @(posedge clk) begin
    if (fill_load & fill_any) begin
      fill_way_pref_valid <= fill_pick_way_pref_valid & ~pick_overwritten;
    end else if (write_fill & (write_fill_set == fill_page[7:0]) & write_fill_mask[fill_way_pref]) begin
      fill_way_pref_valid <= 1'b0;
    end
  end

  // A fill is issued once the scheduler takes it, and done once it has
  // passed the compare stage or was dropped
  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      fill_issue[w] = fill_taken & (fill_walker == 5'(w));
      fill_done[w] = (p3_valid & (p3_op == OP_FILL) & (p3_walker == 5'(w))) | (fill_drop & (fill_walker == 5'(w)));
    end
  end

  // Completion push register
  logic [WALKERS-1:0] complete_pick;
  logic               complete_any;

  ptw_arbiter #(.COUNT(WALKERS)) u_complete_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (complete_request),
    .advance     (queue_space),
    .grant       (complete_pick),
    .grant_valid (complete_any)
  );

  assign complete_grant = queue_space ? complete_pick : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= complete_any & queue_space;
    end
  end

  logic [9:0]  complete_pick_tag;
  logic [1:0]  complete_pick_status;
  logic [39:0] complete_pick_page;
  logic        complete_pick_pre;

  always_comb begin
    complete_pick_tag = '0;
    complete_pick_status = '0;
    complete_pick_page = '0;
    complete_pick_pre = 1'b0;
    for (int w = 0; w < WALKERS; w++) begin
      if (complete_pick[w]) begin
        complete_pick_tag = complete_pick_tag | complete_tag[w];
        complete_pick_status = complete_pick_status | complete_status[w];
        complete_pick_page = complete_pick_page | complete_page[w];
        complete_pick_pre = complete_pick_pre | pre[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete_any & queue_space) begin
      push_tag <= complete_pick_tag;
      push_status <= complete_pick_status;
      push_page <= complete_pick_page;
      push_pre <= complete_pick_pre | apply_now;
    end
  end

  assign walker_busy = busy;
  assign walkers_busy = (busy != '0) | fill_valid | push_valid | return_valid_q | result_valid | cache_fill_valid | first_busy | cont_busy;
  assign walkers_pre = ((pre & busy) != '0) | (push_valid & push_pre);

endmodule
