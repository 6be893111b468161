// TLB lookup pipeline

module ptw_lookup
  import ptw_pkg::*;
(
  input  logic        clk,
  input  logic        capture_clk,
  input  logic        rst_n,

  // Root-port request
  input  logic        port_take,
  input  logic [15:0] rp_req_domain,
  input  logic [51:0] rp_req_page,
  input  logic [9:0]  rp_req_tag,
  input  logic [2:0]  rp_req_perm,

  // Operation scheduled into the next slot
  input  logic        slot_valid,
  input  logic [2:0]  slot_op,
  input  logic [15:0] slot_domain,
  input  logic [51:0] slot_page,
  input  logic [9:0]  slot_tag,
  input  logic [2:0]  slot_perm,
  input  logic [39:0] slot_phys,
  input  logic [3:0]  slot_mask,
  input  logic [4:0]  slot_walker,
  input  logic [1:0]  slot_kind,
  input  logic        slot_pre,
  input  logic        slot_replay,
  input  logic [2:0]  slot_entry,
  input  logic        slot_parity,

  // Configuration
  input  logic [4:0]  bucket_bits,

  // Pseudo-LRU read and update for fills and clears in the slot
  input  logic [7:0]  plru_read_set,
  output logic [2:0]  plru_read_bits,
  input  logic        plru_write,
  input  logic [7:0]  plru_write_set,
  input  logic        plru_write_clear,
  input  logic [1:0]  plru_write_way,

  // Fill written by the SRAMs at the next edge
  output logic        write_fill,
  output logic [7:0]  write_fill_set,
  output logic [3:0]  write_fill_mask,

  // Key at the compare stage, for the miss check
  output logic        p2_valid,
  output logic [15:0] p2_domain,
  output logic [51:0] p2_page,

  // Lookup result at the decision stage
  output logic        p3_valid,
  output logic [2:0]  p3_op,
  output logic [1:0]  p3_kind,
  output logic        p3_hit,
  output logic [15:0] p3_domain,
  output logic [51:0] p3_page,
  output logic [9:0]  p3_tag,
  output logic [2:0]  p3_perm,
  output logic        p3_pre,
  output logic        p3_replay,
  output logic [2:0]  p3_entry,
  output logic [4:0]  p3_walker,
  output logic [19:0] p3_bucket,
  output logic        p3_way_pref_valid,
  output logic [1:0]  p3_way_pref,

  // Invalidation read result
  output logic        p4_inv_valid,
  output logic [7:0]  p4_inv_set,
  output logic [3:0]  p4_inv_mask,
  output logic        p4_inv_found,

  // Completion queue head
  input  logic        queue_valid,
  input  logic [39:0] queue_phys,
  input  logic [9:0]  queue_tag,
  input  logic [1:0]  queue_status,
  input  logic        queue_pre,
  output logic        queue_pop,

  // Invalidation marker
  output logic        apply_now,

  // Pipeline state
  output logic        p0_active,
  output logic [3:0]  new_lookups,
  output logic        pipeline_busy,
  output logic        pipeline_pre,
  output logic        hit_event,
  output logic        parity_event,
  output logic        fault_event,

  // Completion pins
  output logic        rp_cpl_valid,
  output logic [39:0] rp_cpl_page,
  output logic [9:0]  rp_cpl_tag,
  output logic [1:0]  rp_cpl_status
);

  // Stage 0: slice input register
  logic        p0_valid;
  logic [7:0]  fill_set;
  logic [2:0]  p0_op;
  logic [15:0] p0_domain;
  logic [51:0] p0_page;
  logic [9:0]  p0_tag;
  logic [2:0]  p0_perm;
  logic [39:0] p0_phys;
  logic [3:0]  p0_mask;
  logic [4:0]  p0_walker;
  logic [1:0]  p0_kind;
  logic        p0_pre;
  logic        p0_replay;
  logic [2:0]  p0_entry;
  logic        p0_parity;

  // Stage 1: SRAM access
  logic        p1_valid;
  logic [2:0]  p1_op;
  logic [15:0] p1_domain;
  logic [51:0] p1_page;
  logic [9:0]  p1_tag;
  logic [2:0]  p1_perm;
  logic [39:0] p1_phys;
  logic [3:0]  p1_mask;
  logic [4:0]  p1_walker;
  logic [1:0]  p1_kind;
  logic        p1_pre;
  logic        p1_replay;
  logic [2:0]  p1_entry;

  // Stage 2: way data
  logic [2:0]  p2_op;
  logic [1:0]  p2_kind;
  logic [9:0]  p2_tag;
  logic [2:0]  p2_perm;
  logic [4:0]  p2_walker;
  logic        p2_pre;
  logic        p2_replay;
  logic [2:0]  p2_entry;
  logic [127:0] p2_data [TLB_WAYS];

  // Stage 3: compare result per way
  logic [3:0]  p3_way_valid;
  logic [3:0]  p3_domain_equal;
  logic [3:0]  p3_key_equal;
  logic [3:0]  p3_parity_ok;
  logic [39:0] p3_way_phys [TLB_WAYS];
  logic [2:0]  p3_way_perm [TLB_WAYS];

  // Stage 4: way select and permission check
  logic        p4_valid;
  logic [2:0]  p4_op;
  logic        p4_hit;
  logic [1:0]  p4_way;
  logic [7:0]  p4_set;
  logic [9:0]  p4_tag;
  logic [1:0]  p4_status;
  logic [39:0] p4_phys;
  logic        p4_pre;
  logic [3:0]  p4_mask;
  logic        p4_parity_error;

  // Stage 5: completion register
  logic        p5_valid;
  logic        p5_pre;

  // Pseudo-LRU state
  logic [2:0]  plru [TLB_SETS];

  // SRAM ports
  logic [3:0]   sram_enable;
  logic         sram_write;
  logic [127:0] sram_write_data;
  logic [127:0] sram_read_data [TLB_WAYS];

  logic p0_read_op;
  logic p0_write_op;
  logic p1_read_op;
  logic p1_write_op;

  // An invalidation write leaves alone the ways that fills wrote after its
  // mask left the write queue
  logic [3:0] clear_filled_ways;
  logic       stage1_fill;

  assign stage1_fill = p1_valid & (p1_op == OP_FILL);

  always_comb begin
    clear_filled_ways = 4'b0000;
    if (slot_op == OP_INV_WRITE) begin
      if (write_fill & (fill_set == slot_page[7:0])) begin
        clear_filled_ways = clear_filled_ways | p0_mask;
      end
      if (stage1_fill & (p1_page[7:0] == slot_page[7:0])) begin
        clear_filled_ways = clear_filled_ways | p1_mask;
      end
    end
  end

  // Capture the request or the scheduled operation
  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
    end else begin
      p0_valid <= port_take | slot_valid;
    end
  end

  always_ff @(posedge capture_clk) begin
    if (port_take) begin
      p0_op <= OP_LOOKUP;
      p0_domain <= rp_req_domain;
      p0_page <= rp_req_page;
      p0_tag <= rp_req_tag;
      p0_perm <= rp_req_perm;
      p0_pre <= apply_now;
      p0_replay <= 1'b0;
    end else begin
      p0_op <= slot_op;
      p0_domain <= slot_domain;
      p0_page <= slot_page;
      p0_tag <= slot_tag;
      p0_perm <= slot_perm;
      p0_pre <= slot_valid & (slot_pre | apply_now);
      p0_replay <= slot_replay;
    end
    p0_phys <= slot_phys;
    p0_mask <= slot_mask & ~clear_filled_ways;
    p0_walker <= slot_walker;
    p0_kind <= slot_kind;
    p0_entry <= slot_entry;
    p0_parity <= slot_parity;
  end

  // Drive the four way SRAMs
  assign p0_read_op = (p0_op == OP_LOOKUP) | (p0_op == OP_INV_READ);
  assign p0_write_op = (p0_op == OP_FILL) | (p0_op == OP_CLEAR) | (p0_op == OP_INV_WRITE);
  assign sram_write = p0_valid & p0_write_op;

  // Copy the set of a stage 0 fill, which many compares use, to keep load
  // off the SRAM address
  always_ff @(posedge capture_clk) begin
    fill_set <= slot_page[7:0];
  end

  assign write_fill = p0_valid & (p0_op == OP_FILL);
  assign write_fill_set = fill_set;
  assign write_fill_mask = p0_mask;

  always_comb begin
    for (int w = 0; w < TLB_WAYS; w++) begin
      sram_enable[w] = p0_valid & (p0_read_op | (p0_write_op & p0_mask[w]));
    end
  end

  // Fills write a full entry, clears and invalidations write zero
  always_comb begin
    sram_write_data = '0;
    if (p0_op == OP_FILL) begin
      sram_write_data[0] = 1'b1;
      sram_write_data[3:1] = p0_perm;
      sram_write_data[19:4] = p0_domain;
      sram_write_data[63:20] = p0_page[51:8];
      sram_write_data[103:64] = p0_phys;
      sram_write_data[127] = p0_parity;
    end
  end

  for (genvar w = 0; w < TLB_WAYS; w++) begin : g_way
    ptw_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (sram_enable[w]),
      .write      (sram_write),
      .address    (p0_page[7:0]),
      .write_data (sram_write_data),
      .read_data  (sram_read_data[w])
    );
  end

  // Stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p0_valid) begin
      p1_op <= p0_op;
      p1_domain <= p0_domain;
      p1_page <= p0_page;
      p1_tag <= p0_tag;
      p1_perm <= p0_perm;
      p1_phys <= p0_phys;
      p1_mask <= p0_mask;
      p1_walker <= p0_walker;
      p1_kind <= p0_kind;
      p1_pre <= p0_pre | apply_now;
      p1_replay <= p0_replay;
      p1_entry <= p0_entry;
    end
  end

  assign p1_read_op = (p1_op == OP_LOOKUP) | (p1_op == OP_INV_READ);
  assign p1_write_op = (p1_op == OP_FILL) | (p1_op == OP_CLEAR) | (p1_op == OP_INV_WRITE);

  // Stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_valid) begin
      p2_op <= p1_op;
      p2_domain <= p1_domain;
      p2_page <= p1_page;
      p2_tag <= p1_tag;
      p2_perm <= p1_perm;
      p2_walker <= p1_walker;
      p2_kind <= p1_kind;
      p2_pre <= p1_pre | apply_now;
      p2_replay <= p1_replay;
      p2_entry <= p1_entry;
    end
  end

  // Register the way data straight from the SRAMs
  always_ff @(posedge clk) begin
    if (p1_valid & p1_read_op) begin
      for (int w = 0; w < TLB_WAYS; w++) begin
        p2_data[w] <= sram_read_data[w];
      end
    end
  end

  // Compare each way, with fills written after the read forwarded
  logic [3:0]  cmp_way_valid;
  logic [3:0]  cmp_domain_equal;
  logic [3:0]  cmp_key_equal;
  logic [3:0]  cmp_parity_ok;
  logic [39:0] cmp_phys [TLB_WAYS];
  logic [2:0]  cmp_perm [TLB_WAYS];
  logic [19:0] cmp_bucket;

  logic        forward0_set;
  logic        forward1_set;
  logic        forward0_domain;
  logic        forward1_domain;
  logic        forward0_page;
  logic        forward1_page;

  assign forward0_set = p0_valid & p0_write_op & (p0_page[7:0] == p2_page[7:0]);
  assign forward1_set = p1_valid & p1_write_op & (p1_page[7:0] == p2_page[7:0]);
  assign forward0_domain = (p0_domain == p2_domain);
  assign forward1_domain = (p1_domain == p2_domain);
  assign forward0_page = (p0_page[51:8] == p2_page[51:8]);
  assign forward1_page = (p1_page[51:8] == p2_page[51:8]);

  always_comb begin
    for (int w = 0; w < TLB_WAYS; w++) begin
      if (forward0_set & p0_mask[w]) begin
        cmp_way_valid[w] = (p0_op == OP_FILL);
        cmp_domain_equal[w] = forward0_domain;
        cmp_key_equal[w] = forward0_domain & forward0_page;
        cmp_parity_ok[w] = 1'b1;
        cmp_phys[w] = p0_phys;
        cmp_perm[w] = p0_perm;
      end else if (forward1_set & p1_mask[w]) begin
        cmp_way_valid[w] = (p1_op == OP_FILL);
        cmp_domain_equal[w] = forward1_domain;
        cmp_key_equal[w] = forward1_domain & forward1_page;
        cmp_parity_ok[w] = 1'b1;
        cmp_phys[w] = p1_phys;
        cmp_perm[w] = p1_perm;
      end else begin
        cmp_way_valid[w] = p2_data[w][0];
        cmp_domain_equal[w] = (p2_data[w][19:4] == p2_domain);
        cmp_key_equal[w] = (p2_data[w][19:4] == p2_domain) & (p2_data[w][63:20] == p2_page[51:8]);
        cmp_parity_ok[w] = ~^p2_data[w];
        cmp_phys[w] = p2_data[w][103:64];
        cmp_perm[w] = p2_data[w][3:1];
      end
    end
  end

  ptw_hash u_hash (
    .domain      (p2_domain),
    .page        (p2_page),
    .bucket_bits (bucket_bits),
    .bucket      (cmp_bucket)
  );

  // Stage 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid) begin
      p3_op <= p2_op;
      p3_domain <= p2_domain;
      p3_page <= p2_page;
      p3_tag <= p2_tag;
      p3_perm <= p2_perm;
      p3_walker <= p2_walker;
      p3_kind <= p2_kind;
      p3_pre <= p2_pre | apply_now;
      p3_replay <= p2_replay;
      p3_entry <= p2_entry;
      p3_bucket <= cmp_bucket;
      p3_way_valid <= cmp_way_valid;
      p3_domain_equal <= cmp_domain_equal;
      p3_key_equal <= cmp_key_equal;
      p3_parity_ok <= cmp_parity_ok;
      for (int w = 0; w < TLB_WAYS; w++) begin
        p3_way_phys[w] <= cmp_phys[w];
        p3_way_perm[w] <= cmp_perm[w];
      end
    end
  end

  // Hit, way select and permission check
  logic [3:0]  way_hit;
  logic [3:0]  way_parity_key;
  logic [3:0]  way_parity_any;
  logic        select_hit;
  logic [1:0]  select_way;
  logic [39:0] select_phys;
  logic [2:0]  select_perm;
  logic        p3_lookup;

  assign p3_lookup = p3_valid & (p3_op == OP_LOOKUP);
  assign way_hit = p3_way_valid & p3_key_equal & p3_parity_ok;
  assign way_parity_key = p3_way_valid & p3_key_equal & ~p3_parity_ok;
  assign way_parity_any = p3_way_valid & ~p3_parity_ok;
  assign select_hit = |way_hit;
  assign p3_hit = select_hit;

  always_comb begin
    select_way = 2'd0;
    for (int w = TLB_WAYS - 1; w >= 0; w--) begin
      if (way_hit[w]) begin
        select_way = 2'(w);
      end
    end
  end

  always_comb begin
    select_phys = '0;
    select_perm = '0;
    for (int w = 0; w < TLB_WAYS; w++) begin
      if (way_hit[w]) begin
        select_phys = select_phys | p3_way_phys[w];
        select_perm = select_perm | p3_way_perm[w];
      end
    end
  end

  // Prefer a way that holds the key with bad parity, then any bad way
  always_comb begin
    p3_way_pref_valid = 1'b0;
    p3_way_pref = 2'd0;
    for (int w = TLB_WAYS - 1; w >= 0; w--) begin
      if (way_parity_any[w]) begin
        p3_way_pref_valid = 1'b1;
        p3_way_pref = 2'(w);
      end
    end
    for (int w = TLB_WAYS - 1; w >= 0; w--) begin
      if (way_parity_key[w]) begin
        p3_way_pref = 2'(w);
      end
    end
  end

  // Ways that the fill in stage 0 writes behind an invalidation read
  logic [3:0] p3_filled_ways;
  logic [3:0] p4_filled_ways;

  assign p3_filled_ways = (write_fill & (fill_set == p3_page[7:0])) ? p0_mask : 4'b0000;
  assign p4_filled_ways = (write_fill & (fill_set == p4_set)) ? p0_mask : 4'b0000;

  // Stage 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p3_valid) begin
      p4_op <= p3_op;
      p4_hit <= p3_lookup & select_hit;
      p4_way <= select_way;
      p4_set <= p3_page[7:0];
      p4_tag <= p3_tag;
      p4_phys <= select_phys;
      p4_pre <= p3_pre | apply_now;
      p4_parity_error <= p3_lookup & (|way_parity_key);
      if ((p3_perm & ~select_perm) != 3'b000) begin
        p4_status <= STATUS_PERMISSION;
      end else begin
        p4_status <= STATUS_OK;
      end
      if (p3_kind == KIND_DOMAIN) begin
        p4_mask <= p3_way_valid & p3_domain_equal & ~p3_filled_ways;
      end else begin
        p4_mask <= p3_way_valid & p3_key_equal & ~p3_filled_ways;
      end
    end
  end

  assign apply_now = p3_valid & (p3_op == OP_INV_APPLY);

  assign p4_inv_valid = p4_valid & (p4_op == OP_INV_READ);
  assign p4_inv_set = p4_set;
  assign p4_inv_mask = p4_mask & ~p4_filled_ways;
  assign p4_inv_found = (p4_mask != 4'b0000);

  // Update the pseudo-LRU bits. Hits touch their way at stage 4, but fills
  // and clears act from the slot register, so the next fill into the set
  // sees them and cannot pick the way that was just filled. A fill applies
  // after a hit to the same set in the same cycle.
  logic       p4_touch;
  logic [2:0] hit_keep;
  logic [2:0] hit_bits;
  logic [2:0] slot_keep;
  logic [2:0] slot_bits;

  assign p4_touch = p4_valid & (p4_op == OP_LOOKUP) & p4_hit;

  // Select bits and values of a touch, shared by every set
  assign hit_keep = {~p4_way[1], p4_way[1], 1'b0};
  assign hit_bits = {~p4_way[0], ~p4_way[0], ~p4_way[1]};
  assign slot_keep = plru_write_clear ? 3'b000 : {~plru_write_way[1], plru_write_way[1], 1'b0};
  assign slot_bits = plru_write_clear ? 3'b000 : {~plru_write_way[0], ~plru_write_way[0], ~plru_write_way[1]};

  always_ff @(posedge clk) begin
    for (int s = 0; s < TLB_SETS; s++) begin
      for (int b = 0; b < 3; b++) begin
        if (plru_write & (plru_write_set == 8'(s)) & ~slot_keep[b]) begin
          plru[s][b] <= slot_bits[b];
        end else if (p4_touch & (p4_set == 8'(s)) & ~hit_keep[b]) begin
          plru[s][b] <= hit_bits[b];
        end
      end
    end
  end

  assign plru_read_bits = plru[plru_read_set];

  // Stage 5: hit completions first, queued walk completions in the free slots
  logic p4_completes;

  assign p4_completes = p4_valid & (p4_op == OP_LOOKUP) & p4_hit;
  assign queue_pop = ~p4_completes & queue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p5_valid <= 1'b0;
    end else begin
      p5_valid <= p4_completes | queue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p4_completes | queue_valid) begin
      if (p4_completes) begin
        rp_cpl_page <= (p4_status == STATUS_OK) ? p4_phys : 40'd0;
        rp_cpl_tag <= p4_tag;
        rp_cpl_status <= p4_status;
        p5_pre <= p4_pre | apply_now;
      end else begin
        rp_cpl_page <= queue_phys;
        rp_cpl_tag <= queue_tag;
        rp_cpl_status <= queue_status;
        p5_pre <= queue_pre | apply_now;
      end
    end
  end

  assign rp_cpl_valid = p5_valid;

  // Events and pipeline state
  assign hit_event = p4_completes;
  assign parity_event = p4_valid & p4_parity_error;
  assign fault_event = (p4_completes & (p4_status != STATUS_OK)) | (queue_pop & (queue_status != STATUS_OK));

  assign new_lookups[0] = p0_valid & (p0_op == OP_LOOKUP) & ~p0_replay;
  assign new_lookups[1] = p1_valid & (p1_op == OP_LOOKUP) & ~p1_replay;
  assign new_lookups[2] = p2_valid & (p2_op == OP_LOOKUP) & ~p2_replay;
  assign new_lookups[3] = p3_valid & (p3_op == OP_LOOKUP) & ~p3_replay;

  assign p0_active = p0_valid;
  assign pipeline_busy = p1_valid | p2_valid | p3_valid | p4_valid | p5_valid;
  assign pipeline_pre = (p0_valid & p0_pre) | (p1_valid & p1_pre) | (p2_valid & p2_pre) | (p3_valid & p3_pre) | (p4_valid & p4_pre) | (p5_valid & p5_pre);

endmodule
