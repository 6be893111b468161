// Lookup slot scheduler

module ptw_slot_scheduler
  import ptw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Port admission
  input  logic        accepting,
  input  logic        buffer_space,
  input  logic        inv_hold,
  output logic        ready,

  // TLB clear
  input  logic        clear_start,
  output logic        clear_busy,

  // Invalidation operations
  input  logic        inv_valid,
  input  logic [2:0]  inv_type,
  input  logic [7:0]  inv_set,
  input  logic [3:0]  inv_mask,
  input  logic [1:0]  inv_kind,
  input  logic [15:0] inv_domain,
  input  logic [51:8] inv_page,
  output logic        inv_taken,

  // TLB fills
  input  logic        fill_valid,
  input  logic        fill_stale,
  input  logic [15:0] fill_domain,
  input  logic [51:0] fill_page,
  input  logic [39:0] fill_phys,
  input  logic [2:0]  fill_perm,
  input  logic        fill_way_pref_valid,
  input  logic [1:0]  fill_way_pref,
  input  logic [4:0]  fill_walker,
  output logic        fill_taken,
  output logic [7:0]  plru_set,
  input  logic [2:0]  plru_bits,
  output logic        plru_write,
  output logic [7:0]  plru_write_set,
  output logic        plru_write_clear,
  output logic [1:0]  plru_write_way,

  // Replays
  input  logic        replay_valid,
  input  logic [2:0]  replay_entry,
  input  logic [15:0] replay_domain,
  input  logic [51:0] replay_page,
  input  logic [9:0]  replay_tag,
  input  logic [2:0]  replay_perm,
  input  logic        replay_pre,
  output logic        replay_taken,

  // Empty slot for a waiting completion
  input  logic        force_slot,
  output logic        slot_forced,

  input  logic        apply_now,

  // Operation for the next slot
  output logic        slot_valid,
  output logic [2:0]  slot_op,
  output logic [15:0] slot_domain,
  output logic [51:0] slot_page,
  output logic [9:0]  slot_tag,
  output logic [2:0]  slot_perm,
  output logic [39:0] slot_phys,
  output logic [3:0]  slot_mask,
  output logic [4:0]  slot_walker,
  output logic [1:0]  slot_kind,
  output logic        slot_pre,
  output logic        slot_replay,
  output logic [2:0]  slot_entry,
  output logic        slot_parity
);

  logic [7:0] clear_set;
  logic       fill_ready;
  logic       inv_turn;
  logic       take_clear;
  logic       take_inv;
  logic       take_fill;
  logic       take_replay;
  logic       take_any;
  logic [1:0] fill_way;
  logic [3:0] fill_mask;
  logic       pref_overwritten;
  logic       stage0_fill;
  logic [7:0] stage0_set;
  logic [3:0] stage0_mask;
  logic       slot_plru;
  logic [1:0] slot_way;
  logic [2:0] plru_current;

  // Clears first, then invalidation and fills in turn, then replays
  assign fill_ready = fill_valid & ~fill_stale;
  assign take_clear = clear_busy;
  assign take_inv = ~take_clear & inv_valid & (inv_turn | ~fill_ready);
  assign take_fill = ~take_clear & ~take_inv & fill_ready;
  assign take_replay = ~take_clear & ~take_inv & ~take_fill & replay_valid & ~inv_hold;
  assign take_any = take_clear | take_inv | take_fill | take_replay;
  assign slot_forced = ~take_any & force_slot;

  assign inv_taken = take_inv;
  assign fill_taken = take_fill;
  assign replay_taken = take_replay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_turn <= 1'b0;
    end else if (take_inv | take_fill) begin
      inv_turn <= take_fill;
    end
  end

  // Clear sweep over every set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_set <= 8'd0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_set <= 8'd0;
    end else if (take_clear) begin
      clear_busy <= (clear_set != 8'd255);
      clear_set <= clear_set + 8'd1;
    end
  end

  // Fill way: the way that held the key or had bad parity, else the LRU victim.
  // A fill still ahead of this one in the slot or stage 0 may take the
  // preferred way, which then no longer holds a bad entry. Stage 0 holds
  // the last slot, so a local copy of it keeps load off the stage 0 flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_fill <= 1'b0;
    end else begin
      stage0_fill <= slot_valid & (slot_op == OP_FILL);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      stage0_set <= slot_page[7:0];
      stage0_mask <= slot_mask;
    end
  end

  assign pref_overwritten = (slot_valid & (slot_op == OP_FILL) & (slot_page[7:0] == fill_page[7:0]) & slot_mask[fill_way_pref])
                          | (stage0_fill & (stage0_set == fill_page[7:0]) & stage0_mask[fill_way_pref]);
  assign plru_set = fill_page[7:0];
  assign fill_way = (fill_way_pref_valid & ~pref_overwritten) ? fill_way_pref : plru_victim(plru_current);

  // Fills and clears update the pseudo-LRU bits from the slot register, so
  // the one in the slot is forwarded to the next fill's victim choice
  assign slot_plru = slot_valid & ((slot_op == OP_FILL) | (slot_op == OP_CLEAR));
  assign slot_way = {slot_mask[3] | slot_mask[2], slot_mask[3] | slot_mask[1]};

  always_comb begin
    plru_current = plru_bits;
    if (slot_plru & (slot_page[7:0] == fill_page[7:0])) begin
      plru_current = (slot_op == OP_CLEAR) ? 3'b000 : plru_touch(plru_bits, slot_way);
    end
  end

  assign plru_write = slot_plru;
  assign plru_write_set = slot_page[7:0];
  assign plru_write_clear = (slot_op == OP_CLEAR);
  assign plru_write_way = slot_way;

  always_comb begin
    fill_mask = 4'b0000;
    fill_mask[fill_way] = 1'b1;
  end

  // Port ready for the slot after next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= accepting & buffer_space & ~inv_hold & ~take_any & ~force_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= take_any;
    end
  end

  always_ff @(posedge clk) begin
    if (take_any) begin
      slot_pre <= 1'b0;
      slot_replay <= 1'b0;
      slot_tag <= replay_tag;
      slot_entry <= replay_entry;
      slot_walker <= fill_walker;
      slot_kind <= inv_kind;
      slot_phys <= fill_phys;
      slot_parity <= ^{fill_phys, fill_page[51:8], fill_domain, fill_perm, 1'b1};
      if (take_clear) begin
        slot_op <= OP_CLEAR;
        slot_domain <= inv_domain;
        slot_page <= {44'd0, clear_set};
        slot_perm <= fill_perm;
        slot_mask <= 4'b1111;
      end else if (take_inv) begin
        slot_op <= inv_type;
        slot_domain <= inv_domain;
        slot_page <= {inv_page[51:8], inv_set};
        slot_perm <= fill_perm;
        slot_mask <= inv_mask;
      end else if (take_fill) begin
        slot_op <= OP_FILL;
        slot_domain <= fill_domain;
        slot_page <= fill_page;
        slot_perm <= fill_perm;
        slot_mask <= fill_mask;
      end else begin
        slot_op <= OP_LOOKUP;
        slot_domain <= replay_domain;
        slot_page <= replay_page;
        slot_perm <= replay_perm;
        slot_mask <= fill_mask;
        slot_pre <= replay_pre | apply_now;
        slot_replay <= 1'b1;
      end
    end
  end

endmodule
