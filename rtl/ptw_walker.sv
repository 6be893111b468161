// Table walker

module ptw_walker
  import ptw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Allocation by a new miss
  input  logic        alloc,
  input  logic [15:0] alloc_domain,
  input  logic [51:0] alloc_page,
  input  logic [9:0]  alloc_tag,
  input  logic [2:0]  alloc_perm,
  input  logic        alloc_pre,
  input  logic [19:0] alloc_bucket,
  input  logic        alloc_way_pref_valid,
  input  logic [1:0]  alloc_way_pref,

  // Merge of a waiting request
  input  logic        merge,
  input  logic [9:0]  merge_tag,
  input  logic [2:0]  merge_perm,
  input  logic        merge_pre,

  // Invalidation applied
  input  logic        apply,
  input  logic        apply_match,

  // Walk cache lookup
  input  logic        cache_grant,
  input  logic        cache_result,
  input  logic        cache_hit,
  input  logic [46:0] cache_addr,
  input  logic        cache_way_in,

  // Table reads
  input  logic        first_grant,
  input  logic        cont_grant,
  input  logic        return_valid,
  input  logic [1:0]  return_action,
  input  logic [46:0] return_addr,
  input  logic [7:0]  return_count,
  input  logic [1:0]  return_status,
  input  logic [2:0]  return_perm,
  input  logic        return_direct,

  // Fill written by the TLB SRAMs at the last edge
  input  logic        written_fill,
  input  logic [7:0]  written_fill_set,
  input  logic [3:0]  written_fill_mask,

  // Fill and completions
  input  logic        fill_grant,
  input  logic        fill_issue,
  input  logic        fill_done,
  input  logic        complete_grant,

  // State
  output logic        busy,
  output logic        mergeable,
  output logic        stale,
  output logic        pre,
  output logic [15:0] domain,
  output logic [51:0] page,
  output logic [19:0] bucket,
  output logic [46:0] addr,
  output logic [7:0]  count,
  output logic        read_head,
  output logic        from_cache,
  output logic        refetched,
  output logic        cache_fill_allowed,
  output logic        cache_way,

  // Requests
  output logic        cache_request,
  output logic        first_request,
  output logic        cont_request,
  output logic        fill_request,
  output logic [2:0]  entry_perm,
  output logic        way_pref_valid,
  output logic [1:0]  way_pref,
  output logic        complete_request,
  output logic [9:0]  complete_tag,
  output logic [1:0]  complete_status,
  output logic [39:0] complete_page
);

  logic [2:0]  phase;
  logic [2:0]  slot_valid;
  logic [9:0]  slot_tag [3];
  logic [2:0]  slot_perm [3];
  logic [1:0]  status;
  logic        fill_wanted;
  logic        fill_sent;
  logic        fill_committed;
  logic        release_walker;
  logic [1:0]  next_slot;
  logic        merge_slot;
  logic        result_here;
  logic        return_here;

  assign busy = (phase != WALK_IDLE);
  assign mergeable = busy & (phase != WALK_DONE) & ~stale & ~(slot_valid[1] & slot_valid[2]);
  assign cache_request = (phase == WALK_CACHE_REQUEST);
  assign first_request = (phase == WALK_FIRST_REQUEST);
  assign cont_request = (phase == WALK_CONT_REQUEST);
  assign fill_request = fill_wanted & ~stale;
  // Completions wait until the fill has its slot, so a request that follows
  // a completion always finds the entry
  assign complete_request = (phase == WALK_DONE) & (slot_valid != 3'b000) & ~fill_wanted & (~fill_sent | fill_committed);
  assign release_walker = (phase == WALK_DONE) & (slot_valid == 3'b000) & ~fill_wanted & ~fill_sent;

  // Take results only in the phase that waits for them
  assign result_here = cache_result & (phase == WALK_CACHE_WAIT);
  assign return_here = return_valid & (phase == WALK_READ_WAIT);

  // Phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= WALK_IDLE;
    end else if (alloc) begin
      phase <= WALK_CACHE_REQUEST;
    end else if (cache_grant) begin
      phase <= WALK_CACHE_WAIT;
    end else if (result_here) begin
      phase <= WALK_FIRST_REQUEST;
    end else if (first_grant | cont_grant) begin
      phase <= WALK_READ_WAIT;
    end else if (return_here) begin
      case (return_action)
        RETURN_CONTINUE: phase <= return_direct ? WALK_READ_WAIT : WALK_CONT_REQUEST;
        RETURN_FIRST: phase <= WALK_FIRST_REQUEST;
        RETURN_REFETCH: phase <= WALK_CACHE_REQUEST;
        default: phase <= WALK_DONE;
      endcase
    end else if (release_walker) begin
      phase <= WALK_IDLE;
    end
  end

  // Key and request of the walk
  always_ff @(posedge clk) begin
    if (alloc) begin
      domain <= alloc_domain;
      page <= alloc_page;
      bucket <= alloc_bucket;
      way_pref <= alloc_way_pref;
    end
  end

  // Forget the preferred way once another fill has replaced its bad entry.
  // The lookup saw every fill written up to the edge of its allocation.
  always_ff @(posedge clk) begin
    if (alloc) begin
      way_pref_valid <= alloc_way_pref_valid;
    end else if (written_fill & (written_fill_set == page[7:0]) & written_fill_mask[way_pref]) begin
      way_pref_valid <= 1'b0;
    end
  end

  // Waiting slots: slot 0 started the walk, slots 1 and 2 merged
  assign merge_slot = slot_valid[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 3'b000;
    end else if (alloc) begin
      slot_valid <= 3'b001;
    end else begin
      if (merge) begin
        slot_valid[merge_slot ? 2 : 1] <= 1'b1;
      end
      if (complete_grant) begin
        slot_valid[next_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      slot_tag[0] <= alloc_tag;
      slot_perm[0] <= alloc_perm;
    end
  end

  always_ff @(posedge clk) begin
    if (merge & ~merge_slot) begin
      slot_tag[1] <= merge_tag;
      slot_perm[1] <= merge_perm;
    end
  end

  always_ff @(posedge clk) begin
    if (merge & merge_slot) begin
      slot_tag[2] <= merge_tag;
      slot_perm[2] <= merge_perm;
    end
  end

  // Invalidation state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre <= 1'b0;
      stale <= 1'b0;
      cache_fill_allowed <= 1'b0;
    end else if (alloc) begin
      pre <= alloc_pre;
      stale <= 1'b0;
      cache_fill_allowed <= 1'b1;
    end else begin
      if (release_walker) begin
        pre <= 1'b0;
      end else if (apply & busy) begin
        pre <= 1'b1;
      end else if (merge) begin
        pre <= pre | merge_pre;
      end
      if (apply) begin
        cache_fill_allowed <= 1'b0;
      end
      if (apply & apply_match) begin
        stale <= 1'b1;
      end
    end
  end

  // Read address, chain count and walk-cache origin
  always_ff @(posedge clk) begin
    if (alloc) begin
      from_cache <= 1'b0;
      refetched <= 1'b0;
    end else if (result_here) begin
      addr <= cache_addr;
      read_head <= ~cache_hit;
      from_cache <= cache_hit;
      cache_way <= cache_way_in;
      count <= 8'd0;
    end else if (return_here) begin
      case (return_action)
        RETURN_CONTINUE: begin
          addr <= return_addr;
          count <= return_count;
        end
        RETURN_FIRST: begin
          addr <= return_addr;
          read_head <= 1'b0;
          count <= 8'd0;
        end
        RETURN_REFETCH: begin
          refetched <= 1'b1;
          from_cache <= 1'b0;
        end
        default: begin
          addr <= return_addr;
        end
      endcase
    end
  end

  // Result
  always_ff @(posedge clk) begin
    if (return_here & (return_action == RETURN_DONE)) begin
      status <= return_status;
      entry_perm <= return_perm;
    end
  end

  // Fill progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_wanted <= 1'b0;
      fill_sent <= 1'b0;
      fill_committed <= 1'b0;
    end else if (return_here & (return_action == RETURN_DONE)) begin
      fill_wanted <= (return_status == STATUS_OK);
    end else begin
      if (fill_grant | stale) begin
        fill_wanted <= 1'b0;
      end
      if (fill_grant) begin
        fill_sent <= 1'b1;
      end else if (fill_done) begin
        fill_sent <= 1'b0;
      end
      if (fill_issue) begin
        fill_committed <= 1'b1;
      end else if (fill_done) begin
        fill_committed <= 1'b0;
      end
    end
  end

  // Lowest waiting slot completes first, each against its own permissions
  always_comb begin
    next_slot = 2'd2;
    if (slot_valid[1]) begin
      next_slot = 2'd1;
    end
    if (slot_valid[0]) begin
      next_slot = 2'd0;
    end
  end

  logic [2:0] next_perm;

  always_comb begin
    case (next_slot)
      2'd0: begin
        complete_tag = slot_tag[0];
        next_perm = slot_perm[0];
      end
      2'd1: begin
        complete_tag = slot_tag[1];
        next_perm = slot_perm[1];
      end
      default: begin
        complete_tag = slot_tag[2];
        next_perm = slot_perm[2];
      end
    endcase
  end

  always_comb begin
    complete_page = '0;
    if (status == STATUS_OK) begin
      if ((next_perm & ~entry_perm) != 3'b000) begin
        complete_status = STATUS_PERMISSION;
      end else begin
        complete_status = STATUS_OK;
        complete_page = addr[39:0];
      end
    end else begin
      complete_status = status;
    end
  end

endmodule
