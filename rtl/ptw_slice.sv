// Translation slice

module ptw_slice
  import ptw_pkg::*;
#(
  parameter int WALKERS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Scan inputs connect when the chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  // Root port
  input  logic         rp_req_valid,
  output logic         rp_req_ready,
  input  logic [15:0]  rp_req_domain,
  input  logic [51:0]  rp_req_page,
  input  logic [9:0]   rp_req_tag,
  input  logic [2:0]   rp_req_perm,
  output logic         rp_cpl_valid,
  output logic [39:0]  rp_cpl_page,
  output logic [9:0]   rp_cpl_tag,
  output logic [1:0]   rp_cpl_status,

  // Table reads toward the spine
  output logic         rd_req_cont_valid,
  input  logic         rd_req_cont_ready,
  output logic [51:5]  rd_req_cont_addr,
  output logic [4:0]   rd_req_cont_walker,
  output logic         rd_req_first_valid,
  input  logic         rd_req_first_ready,
  output logic [51:5]  rd_req_first_addr,
  output logic [4:0]   rd_req_first_walker,
  input  logic         rd_ret_valid,
  input  logic [4:0]   rd_ret_walker,
  input  logic [1:0]   rd_ret_resp,
  input  logic [255:0] rd_ret_data,

  // Invalidation
  input  logic         inv_req,
  input  logic [1:0]   inv_kind,
  input  logic [15:0]  inv_domain,
  input  logic [51:0]  inv_page,
  output logic         inv_done,

  // Configuration
  input  logic [51:5]  cfg_table_base,
  input  logic [4:0]   cfg_bucket_bits,
  input  logic [7:0]   cfg_chain_limit,
  input  logic         cfg_hold,
  output logic         cfg_idle,

  // Events
  output logic         event_hit,
  output logic         event_miss,
  output logic         event_merge,
  output logic         event_fault,
  output logic         event_parity
);

  // Scan chains are stitched after placement
  assign scan_out = 8'h00;

  // Clocks
  logic capture_clk;
  logic root_clk;
  logic capture_enable;
  logic root_enable;

  // Captured levels
  logic inv_request;
  logic cfg_hold_level;

  // Lookup pipeline
  logic        port_take;
  logic        p0_active;
  logic        p2_valid;
  logic [15:0] p2_domain;
  logic [51:0] p2_page;
  logic        p3_valid;
  logic [2:0]  p3_op;
  logic [1:0]  p3_kind;
  logic        p3_hit;
  logic [15:0] p3_domain;
  logic [51:0] p3_page;
  logic [9:0]  p3_tag;
  logic [2:0]  p3_perm;
  logic        p3_pre;
  logic        p3_replay;
  logic [2:0]  p3_entry;
  logic [4:0]  p3_walker;
  logic [19:0] p3_bucket;
  logic        p3_way_pref_valid;
  logic [1:0]  p3_way_pref;
  logic        p4_inv_valid;
  logic [7:0]  p4_inv_set;
  logic [3:0]  p4_inv_mask;
  logic        p4_inv_found;
  logic        apply_now;
  logic [3:0]  new_lookups;
  logic        pipeline_busy;
  logic        pipeline_pre;
  logic        hit_event;
  logic        parity_event;
  logic        fault_event;
  logic [7:0]  plru_set;
  logic [2:0]  plru_bits;
  logic        plru_write;
  logic [7:0]  plru_write_set;
  logic        plru_write_clear;
  logic [1:0]  plru_write_way;
  logic        write_fill;
  logic [7:0]  write_fill_set;
  logic [3:0]  write_fill_mask;
  logic        written_fill;
  logic [7:0]  written_fill_set;
  logic [3:0]  written_fill_mask;

  // Slot scheduler
  logic        slot_valid;
  logic [2:0]  slot_op;
  logic [15:0] slot_domain;
  logic [51:0] slot_page;
  logic [9:0]  slot_tag;
  logic [2:0]  slot_perm;
  logic [39:0] slot_phys;
  logic [3:0]  slot_mask;
  logic [4:0]  slot_walker;
  logic [1:0]  slot_kind;
  logic        slot_pre;
  logic        slot_replay;
  logic [2:0]  slot_entry;
  logic        slot_parity;
  logic        tlb_clear_busy;
  logic        slot_forced;

  // Walker pool
  logic        buffer_write;
  logic        buffer_update;
  logic        buffer_release;
  logic        buffer_need_walker;
  logic [4:0]  buffer_wait_walker;
  logic        cache_request_valid;
  logic [4:0]  cache_request_walker;
  logic [19:0] cache_request_bucket;
  logic        cache_request_refetch;
  logic        cache_request_accept;
  logic        cache_result_valid;
  logic [4:0]  cache_result_walker;
  logic        cache_result_hit;
  logic [46:0] cache_result_addr;
  logic        cache_result_way;
  logic        cache_fill_valid;
  logic [19:0] cache_fill_bucket;
  logic [46:0] cache_fill_head;
  logic        cache_fill_way;
  logic        fill_valid;
  logic [15:0] fill_domain;
  logic [51:0] fill_page;
  logic [39:0] fill_phys;
  logic [2:0]  fill_perm;
  logic        fill_way_pref_valid;
  logic [1:0]  fill_way_pref;
  logic [4:0]  fill_walker;
  logic        fill_stale;
  logic        fill_taken;
  logic        push_valid;
  logic [9:0]  push_tag;
  logic [1:0]  push_status;
  logic [39:0] push_page;
  logic        push_pre;
  logic        walker_free;
  logic        walkers_busy;
  logic        walkers_pre;
  logic        miss_event;
  logic        merge_event;
  logic [WALKERS-1:0] walker_busy;

  // Miss buffer
  logic        replay_valid;
  logic [2:0]  replay_entry;
  logic [15:0] replay_domain;
  logic [51:0] replay_page;
  logic [9:0]  replay_tag;
  logic [2:0]  replay_perm;
  logic        replay_pre;
  logic        replay_taken;
  logic        need_waiting;
  logic        oldest_need_valid;
  logic [2:0]  oldest_need_entry;
  logic        buffer_space;
  logic        buffer_busy;
  logic        buffer_pre;

  // Completion queue
  logic        queue_space;
  logic        queue_valid;
  logic [9:0]  queue_tag;
  logic [1:0]  queue_status;
  logic [39:0] queue_page;
  logic        queue_pre;
  logic        queue_pop;
  logic        force_slot;
  logic        queue_busy;
  logic        queue_pre_any;

  // Walk cache, invalidation and configuration
  logic        cache_clear_busy;
  logic        cache_busy;
  logic        inv_op_valid;
  logic [2:0]  inv_op_type;
  logic [7:0]  inv_op_set;
  logic [3:0]  inv_op_mask;
  logic        inv_op_taken;
  logic        inv_tlb_clear;
  logic        inv_busy;
  logic        inv_hold;
  logic        config_clear;
  logic        accepting;
  logic        inv_allowed;
  logic        config_busy;
  logic        drained;
  logic        pre_any;
  logic        slice_busy;

  // Configuration copy
  logic [46:0] table_base;
  logic [4:0]  bucket_bits;
  logic [7:0]  chain_limit;

  // Input capture branch, beside the root gate. The gate opens whenever the slice is ready rather than on
  // rp_req_valid, because a gate enable from that pin, 520 ps into the cycle, misses the gate's early clock.
  assign port_take = rp_req_valid & rp_req_ready;
  assign capture_enable = ~rst_n | rp_req_ready | p0_active | slot_valid | (inv_req ^ inv_request) | (cfg_hold ^ cfg_hold_level);

  ptw_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      inv_request <= 1'b0;
      cfg_hold_level <= 1'b0;
    end else begin
      inv_request <= inv_req;
      cfg_hold_level <= cfg_hold;
    end
  end

  // Root gate: open in reset, while anything is busy and for captured inputs
  assign root_enable = ~rst_n | slice_busy | p0_active | inv_request | cfg_hold_level;

  ptw_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  // Copy the configuration in reset and while idle, the only times it may change
  always_ff @(posedge root_clk) begin
    if (!rst_n | cfg_idle) begin
      table_base <= cfg_table_base;
      bucket_bits <= cfg_bucket_bits;
      chain_limit <= cfg_chain_limit;
    end
  end

  ptw_lookup u_lookup (
    .clk               (root_clk),
    .capture_clk       (capture_clk),
    .rst_n             (rst_n),
    .port_take         (port_take),
    .rp_req_domain     (rp_req_domain),
    .rp_req_page       (rp_req_page),
    .rp_req_tag        (rp_req_tag),
    .rp_req_perm       (rp_req_perm),
    .slot_valid        (slot_valid),
    .slot_op           (slot_op),
    .slot_domain       (slot_domain),
    .slot_page         (slot_page),
    .slot_tag          (slot_tag),
    .slot_perm         (slot_perm),
    .slot_phys         (slot_phys),
    .slot_mask         (slot_mask),
    .slot_walker       (slot_walker),
    .slot_kind         (slot_kind),
    .slot_pre          (slot_pre),
    .slot_replay       (slot_replay),
    .slot_entry        (slot_entry),
    .slot_parity       (slot_parity),
    .bucket_bits       (bucket_bits),
    .plru_read_set     (plru_set),
    .plru_read_bits    (plru_bits),
    .plru_write        (plru_write),
    .plru_write_set    (plru_write_set),
    .plru_write_clear  (plru_write_clear),
    .plru_write_way    (plru_write_way),
    .write_fill        (write_fill),
    .write_fill_set    (write_fill_set),
    .write_fill_mask   (write_fill_mask),
    .p2_valid          (p2_valid),
    .p2_domain         (p2_domain),
    .p2_page           (p2_page),
    .p3_valid          (p3_valid),
    .p3_op             (p3_op),
    .p3_kind           (p3_kind),
    .p3_hit            (p3_hit),
    .p3_domain         (p3_domain),
    .p3_page           (p3_page),
    .p3_tag            (p3_tag),
    .p3_perm           (p3_perm),
    .p3_pre            (p3_pre),
    .p3_replay         (p3_replay),
    .p3_entry          (p3_entry),
    .p3_walker         (p3_walker),
    .p3_bucket         (p3_bucket),
    .p3_way_pref_valid (p3_way_pref_valid),
    .p3_way_pref       (p3_way_pref),
    .p4_inv_valid      (p4_inv_valid),
    .p4_inv_set        (p4_inv_set),
    .p4_inv_mask       (p4_inv_mask),
    .p4_inv_found      (p4_inv_found),
    .queue_valid       (queue_valid),
    .queue_phys        (queue_page),
    .queue_tag         (queue_tag),
    .queue_status      (queue_status),
    .queue_pre         (queue_pre),
    .queue_pop         (queue_pop),
    .apply_now         (apply_now),
    .p0_active         (p0_active),
    .new_lookups       (new_lookups),
    .pipeline_busy     (pipeline_busy),
    .pipeline_pre      (pipeline_pre),
    .hit_event         (hit_event),
    .parity_event      (parity_event),
    .fault_event       (fault_event),
    .rp_cpl_valid      (rp_cpl_valid),
    .rp_cpl_page       (rp_cpl_page),
    .rp_cpl_tag        (rp_cpl_tag),
    .rp_cpl_status     (rp_cpl_status)
  );

  // Register the fill just written, for the walkers' preferred ways
  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      written_fill <= 1'b0;
    end else begin
      written_fill <= write_fill;
    end
  end

  always_ff @(posedge root_clk) begin
    if (write_fill) begin
      written_fill_set <= write_fill_set;
      written_fill_mask <= write_fill_mask;
    end
  end

  ptw_slot_scheduler u_scheduler (
    .clk                 (root_clk),
    .rst_n               (rst_n),
    .accepting           (accepting),
    .buffer_space        (buffer_space),
    .inv_hold            (inv_hold),
    .ready               (rp_req_ready),
    .clear_start         (config_clear | inv_tlb_clear),
    .clear_busy          (tlb_clear_busy),
    .inv_valid           (inv_op_valid),
    .inv_type            (inv_op_type),
    .inv_set             (inv_op_set),
    .inv_mask            (inv_op_mask),
    .inv_kind            (inv_kind),
    .inv_domain          (inv_domain),
    .inv_page            (inv_page[51:8]),
    .inv_taken           (inv_op_taken),
    .fill_valid          (fill_valid),
    .fill_stale          (fill_stale),
    .fill_domain         (fill_domain),
    .fill_page           (fill_page),
    .fill_phys           (fill_phys),
    .fill_perm           (fill_perm),
    .fill_way_pref_valid (fill_way_pref_valid),
    .fill_way_pref       (fill_way_pref),
    .fill_walker         (fill_walker),
    .fill_taken          (fill_taken),
    .plru_set            (plru_set),
    .plru_bits           (plru_bits),
    .plru_write          (plru_write),
    .plru_write_set      (plru_write_set),
    .plru_write_clear    (plru_write_clear),
    .plru_write_way      (plru_write_way),
    .replay_valid        (replay_valid),
    .replay_entry        (replay_entry),
    .replay_domain       (replay_domain),
    .replay_page         (replay_page),
    .replay_tag          (replay_tag),
    .replay_perm         (replay_perm),
    .replay_pre          (replay_pre),
    .replay_taken        (replay_taken),
    .force_slot          (force_slot),
    .slot_forced         (slot_forced),
    .apply_now           (apply_now),
    .slot_valid          (slot_valid),
    .slot_op             (slot_op),
    .slot_domain         (slot_domain),
    .slot_page           (slot_page),
    .slot_tag            (slot_tag),
    .slot_perm           (slot_perm),
    .slot_phys           (slot_phys),
    .slot_mask           (slot_mask),
    .slot_walker         (slot_walker),
    .slot_kind           (slot_kind),
    .slot_pre            (slot_pre),
    .slot_replay         (slot_replay),
    .slot_entry          (slot_entry),
    .slot_parity         (slot_parity)
  );

  ptw_walker_pool #(.WALKERS(WALKERS)) u_walkers (
    .clk                   (root_clk),
    .rst_n                 (rst_n),
    .chain_limit           (chain_limit),
    .p2_valid              (p2_valid),
    .p2_domain             (p2_domain),
    .p2_page               (p2_page),
    .p3_valid              (p3_valid),
    .p3_op                 (p3_op),
    .p3_kind               (p3_kind),
    .p3_hit                (p3_hit),
    .p3_domain             (p3_domain),
    .p3_page               (p3_page),
    .p3_tag                (p3_tag),
    .p3_perm               (p3_perm),
    .p3_pre                (p3_pre),
    .p3_replay             (p3_replay),
    .p3_entry              (p3_entry),
    .p3_walker             (p3_walker),
    .p3_bucket             (p3_bucket),
    .p3_way_pref_valid     (p3_way_pref_valid),
    .p3_way_pref           (p3_way_pref),
    .need_waiting          (need_waiting),
    .oldest_need_valid     (oldest_need_valid),
    .oldest_need_entry     (oldest_need_entry),
    .buffer_write          (buffer_write),
    .buffer_update         (buffer_update),
    .buffer_release        (buffer_release),
    .buffer_need_walker    (buffer_need_walker),
    .buffer_wait_walker    (buffer_wait_walker),
    .cache_request_valid   (cache_request_valid),
    .cache_request_walker  (cache_request_walker),
    .cache_request_bucket  (cache_request_bucket),
    .cache_request_refetch (cache_request_refetch),
    .cache_request_accept  (cache_request_accept),
    .cache_result_valid    (cache_result_valid),
    .cache_result_walker   (cache_result_walker),
    .cache_result_hit      (cache_result_hit),
    .cache_result_addr     (cache_result_addr),
    .cache_result_way      (cache_result_way),
    .cache_fill_valid      (cache_fill_valid),
    .cache_fill_bucket     (cache_fill_bucket),
    .cache_fill_head       (cache_fill_head),
    .cache_fill_way        (cache_fill_way),
    .first_valid           (rd_req_first_valid),
    .first_addr            (rd_req_first_addr),
    .first_walker          (rd_req_first_walker),
    .first_ready           (rd_req_first_ready),
    .cont_valid            (rd_req_cont_valid),
    .cont_addr             (rd_req_cont_addr),
    .cont_walker           (rd_req_cont_walker),
    .cont_ready            (rd_req_cont_ready),
    .rd_ret_valid          (rd_ret_valid),
    .rd_ret_walker         (rd_ret_walker),
    .rd_ret_resp           (rd_ret_resp),
    .rd_ret_data           (rd_ret_data),
    .written_fill          (written_fill),
    .written_fill_set      (written_fill_set),
    .written_fill_mask     (written_fill_mask),
    .write_fill            (write_fill),
    .write_fill_set        (write_fill_set),
    .write_fill_mask       (write_fill_mask),
    .fill_valid            (fill_valid),
    .fill_domain           (fill_domain),
    .fill_page             (fill_page),
    .fill_phys             (fill_phys),
    .fill_perm             (fill_perm),
    .fill_way_pref_valid   (fill_way_pref_valid),
    .fill_way_pref         (fill_way_pref),
    .fill_walker           (fill_walker),
    .fill_stale            (fill_stale),
    .fill_taken            (fill_taken),
    .queue_space           (queue_space),
    .push_valid            (push_valid),
    .push_tag              (push_tag),
    .push_status           (push_status),
    .push_page             (push_page),
    .push_pre              (push_pre),
    .apply_now             (apply_now),
    .walker_busy           (walker_busy),
    .walker_free           (walker_free),
    .walkers_busy          (walkers_busy),
    .walkers_pre           (walkers_pre),
    .miss_event            (miss_event),
    .merge_event           (merge_event)
  );

  ptw_miss_buffer #(.WALKERS(WALKERS)) u_miss_buffer (
    .clk               (root_clk),
    .rst_n             (rst_n),
    .write             (buffer_write),
    .update            (buffer_update),
    .release_entry     (buffer_release),
    .entry             (p3_entry),
    .need_walker       (buffer_need_walker),
    .wait_walker       (buffer_wait_walker),
    .domain            (p3_domain),
    .page              (p3_page),
    .tag               (p3_tag),
    .perm              (p3_perm),
    .pre_in            (p3_pre),
    .apply_now         (apply_now),
    .walker_busy       (walker_busy),
    .walker_free       (walker_free),
    .replay_valid      (replay_valid),
    .replay_entry      (replay_entry),
    .replay_domain     (replay_domain),
    .replay_page       (replay_page),
    .replay_tag        (replay_tag),
    .replay_perm       (replay_perm),
    .replay_pre        (replay_pre),
    .replay_taken      (replay_taken),
    .need_waiting      (need_waiting),
    .oldest_need_valid (oldest_need_valid),
    .oldest_need_entry (oldest_need_entry),
    .new_lookups       (new_lookups),
    .ready_now         (rp_req_ready),
    .space             (buffer_space),
    .busy              (buffer_busy),
    .pre_any           (buffer_pre)
  );

  ptw_completion u_completion (
    .clk          (root_clk),
    .rst_n        (rst_n),
    .push_valid   (push_valid),
    .push_tag     (push_tag),
    .push_status  (push_status),
    .push_page    (push_page),
    .push_pre     (push_pre),
    .space        (queue_space),
    .head_valid   (queue_valid),
    .head_tag     (queue_tag),
    .head_status  (queue_status),
    .head_page    (queue_page),
    .head_pre     (queue_pre),
    .pop          (queue_pop),
    .force_slot   (force_slot),
    .slot_forced  (slot_forced),
    .apply_now    (apply_now),
    .busy         (queue_busy),
    .pre_any      (queue_pre_any)
  );

  ptw_walk_cache u_walk_cache (
    .clk             (root_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .table_base      (table_base),
    .clear_start     (config_clear),
    .apply_now       (apply_now),
    .clear_busy      (cache_clear_busy),
    .request_valid   (cache_request_valid),
    .request_walker  (cache_request_walker),
    .request_bucket  (cache_request_bucket),
    .request_refetch (cache_request_refetch),
    .request_accept  (cache_request_accept),
    .result_valid    (cache_result_valid),
    .result_walker   (cache_result_walker),
    .result_hit      (cache_result_hit),
    .result_addr     (cache_result_addr),
    .result_way      (cache_result_way),
    .fill_valid      (cache_fill_valid),
    .fill_bucket     (cache_fill_bucket),
    .fill_head       (cache_fill_head),
    .fill_way        (cache_fill_way),
    .busy            (cache_busy)
  );

  ptw_invalidate u_invalidate (
    .clk              (root_clk),
    .rst_n            (rst_n),
    .request          (inv_request),
    .kind             (inv_kind),
    .page_set         (inv_page[7:0]),
    .start_allowed    (inv_allowed),
    .op_valid         (inv_op_valid),
    .op_type          (inv_op_type),
    .op_set           (inv_op_set),
    .op_mask          (inv_op_mask),
    .op_taken         (inv_op_taken),
    .apply_now        (apply_now),
    .read_valid       (p4_inv_valid),
    .read_set         (p4_inv_set),
    .read_mask        (p4_inv_mask),
    .read_found       (p4_inv_found),
    .tlb_clear_start  (inv_tlb_clear),
    .tlb_clear_busy   (tlb_clear_busy),
    .cache_clear_busy (cache_clear_busy),
    .pre_any          (pre_any),
    .write_fill       (write_fill),
    .write_fill_set   (write_fill_set),
    .write_fill_mask  (write_fill_mask),
    .hold             (inv_hold),
    .done             (inv_done),
    .busy             (inv_busy)
  );

  assign drained = ~p0_active & ~slot_valid & ~pipeline_busy & ~walkers_busy & ~buffer_busy & ~queue_busy & ~cache_busy & ~inv_busy;

  ptw_config_control u_config (
    .clk              (root_clk),
    .rst_n            (rst_n),
    .hold             (cfg_hold_level),
    .drained          (drained),
    .tlb_clear_busy   (tlb_clear_busy),
    .cache_clear_busy (cache_clear_busy),
    .clear_start      (config_clear),
    .accepting        (accepting),
    .inv_allowed      (inv_allowed),
    .idle             (cfg_idle),
    .busy             (config_busy)
  );

  // Completions still owed to an invalidation in progress
  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      pre_any <= 1'b0;
    end else begin
      pre_any <= pipeline_pre | (slot_valid & slot_pre) | walkers_pre | buffer_pre | queue_pre_any;
    end
  end

  // Busy flag for the root gate, set through reset so the clear can start
  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      slice_busy <= 1'b1;
    end else begin
      slice_busy <= p0_active | slot_valid | pipeline_busy | walkers_busy | buffer_busy | queue_busy | cache_busy | tlb_clear_busy | inv_busy | inv_done | config_busy | cfg_idle;
    end
  end

  // Event pulses
  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      event_hit <= 1'b0;
      event_miss <= 1'b0;
      event_merge <= 1'b0;
      event_fault <= 1'b0;
      event_parity <= 1'b0;
    end else begin
      event_hit <= hit_event;
      event_miss <= miss_event;
      event_merge <= merge_event;
      event_fault <= fault_event;
      event_parity <= parity_event;
    end
  end

endmodule
