// Miss buffer

module ptw_miss_buffer
  import ptw_pkg::*;
#(
  parameter int WALKERS = 32
) (
  input  logic               clk,
  input  logic               rst_n,

  // Decision stage
  input  logic               write,
  input  logic               update,
  input  logic               release_entry,
  input  logic [2:0]         entry,
  input  logic               need_walker,
  input  logic [4:0]         wait_walker,
  input  logic [15:0]        domain,
  input  logic [51:0]        page,
  input  logic [9:0]         tag,
  input  logic [2:0]         perm,
  input  logic               pre_in,
  input  logic               apply_now,

  // Walker state
  input  logic [WALKERS-1:0] walker_busy,
  input  logic               walker_free,

  // Replay toward the slot scheduler
  output logic               replay_valid,
  output logic [2:0]         replay_entry,
  output logic [15:0]        replay_domain,
  output logic [51:0]        replay_page,
  output logic [9:0]         replay_tag,
  output logic [2:0]         replay_perm,
  output logic               replay_pre,
  input  logic               replay_taken,

  // Walker reservation for the oldest miss that needs one
  output logic               need_waiting,
  output logic               oldest_need_valid,
  output logic [2:0]         oldest_need_entry,

  // Room for the requests that can still arrive
  input  logic [3:0]         new_lookups,
  input  logic               ready_now,
  output logic               space,

  output logic               busy,
  output logic               pre_any
);

  logic [MISS_ENTRIES-1:0] valid;
  logic [MISS_ENTRIES-1:0] inflight;
  logic [MISS_ENTRIES-1:0] need;
  logic [MISS_ENTRIES-1:0] entry_pre;
  logic [4:0]              entry_walker [MISS_ENTRIES];
  logic [15:0]             entry_domain [MISS_ENTRIES];
  logic [51:0]             entry_page [MISS_ENTRIES];
  logic [9:0]              entry_tag [MISS_ENTRIES];
  logic [2:0]              entry_perm [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0] older [MISS_ENTRIES];
  logic [2:0]              free_entry;
  logic [MISS_ENTRIES-1:0] eligible;
  logic [MISS_ENTRIES-1:0] oldest_need;

  // Lowest free entry takes a new miss
  always_comb begin
    free_entry = 3'd0;
    for (int i = MISS_ENTRIES - 1; i >= 0; i--) begin
      if (~valid[i]) begin
        free_entry = 3'(i);
      end
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      inflight <= '0;
    end else begin
      if (replay_taken) begin
        inflight[replay_entry] <= 1'b1;
      end
      if (update) begin
        inflight[entry] <= 1'b0;
      end
      if (release_entry) begin
        valid[entry] <= 1'b0;
        inflight[entry] <= 1'b0;
      end
      if (write) begin
        valid[free_entry] <= 1'b1;
        inflight[free_entry] <= 1'b0;
      end
    end
  end

  // Wait reason
  always_ff @(posedge clk) begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if ((write & (free_entry == 3'(i))) | (update & (entry == 3'(i)))) begin
        need[i] <= need_walker;
        entry_walker[i] <= wait_walker;
      end
    end
  end

  // Request fields
  always_ff @(posedge clk) begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (write & (free_entry == 3'(i))) begin
        entry_domain[i] <= domain;
        entry_page[i] <= page;
        entry_tag[i] <= tag;
        entry_perm[i] <= perm;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (write & (free_entry == 3'(i))) begin
        entry_pre[i] <= pre_in | apply_now;
      end else if (apply_now) begin
        entry_pre[i] <= 1'b1;
      end
    end
  end

  // Age order: every valid entry is older than a new one
  always_ff @(posedge clk) begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (write) begin
        older[i][free_entry] <= valid[i];
        if (free_entry == 3'(i)) begin
          older[i] <= '0;
        end
      end
    end
  end

  // Oldest entry that needs a walker
  always_comb begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      oldest_need[i] = valid[i] & need[i];
      for (int j = 0; j < MISS_ENTRIES; j++) begin
        if ((j != i) & valid[j] & need[j] & older[j][i]) begin
          oldest_need[i] = 1'b0;
        end
      end
    end
  end

  assign need_waiting = ((valid & need) != '0);
  assign oldest_need_valid = (oldest_need != '0);

  always_comb begin
    oldest_need_entry = 3'd0;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (oldest_need[i]) begin
        oldest_need_entry = oldest_need_entry | 3'(i);
      end
    end
  end

  // Replay when a walker is free for the oldest, or the matched walk is gone
  logic [MISS_ENTRIES-1:0] walk_gone;

  always_comb begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      walk_gone[i] = 1'b0;
      for (int w = 0; w < WALKERS; w++) begin
        if (entry_walker[i] == 5'(w)) begin
          walk_gone[i] = walk_gone[i] | ~walker_busy[w];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (need[i]) begin
        eligible[i] = valid[i] & ~inflight[i] & oldest_need[i] & walker_free;
      end else begin
        eligible[i] = valid[i] & ~inflight[i] & walk_gone[i];
      end
    end
  end

  // Replay the oldest eligible entry, so that a miss on a busy key is not
  // overtaken without bound by later misses on the same key
  logic [MISS_ENTRIES-1:0] oldest_eligible;

  always_comb begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      oldest_eligible[i] = eligible[i];
      for (int j = 0; j < MISS_ENTRIES; j++) begin
        if ((j != i) & eligible[j] & older[j][i]) begin
          oldest_eligible[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    replay_entry = 3'd0;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (oldest_eligible[i]) begin
        replay_entry = replay_entry | 3'(i);
      end
    end
  end

  // Select the replay fields with the one-hot choice, which is shallower
  // than decoding the index
  assign replay_valid = (eligible != '0);

  always_comb begin
    replay_domain = '0;
    replay_page = '0;
    replay_tag = '0;
    replay_perm = '0;
    replay_pre = 1'b0;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (oldest_eligible[i]) begin
        replay_domain = replay_domain | entry_domain[i];
        replay_page = replay_page | entry_page[i];
        replay_tag = replay_tag | entry_tag[i];
        replay_perm = replay_perm | entry_perm[i];
        replay_pre = replay_pre | entry_pre[i];
      end
    end
  end

  // Keep room for every new lookup in flight and one more
  logic [3:0] used;
  logic [3:0] pending;

  always_comb begin
    used = 4'd0;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      used = used + {3'd0, valid[i]};
    end
    pending = {3'd0, ready_now};
    for (int i = 0; i < 4; i++) begin
      pending = pending + {3'd0, new_lookups[i]};
    end
  end

  assign space = (4'(MISS_ENTRIES) - used) > pending;

  assign busy = (valid != '0);
  assign pre_any = ((valid & entry_pre) != '0);

endmodule
