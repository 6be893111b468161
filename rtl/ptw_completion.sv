// Walk completion queue

module ptw_completion
  import ptw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Push from the walkers
  input  logic        push_valid,
  input  logic [9:0]  push_tag,
  input  logic [1:0]  push_status,
  input  logic [39:0] push_page,
  input  logic        push_pre,
  output logic        space,

  // Head toward the completion register
  output logic        head_valid,
  output logic [9:0]  head_tag,
  output logic [1:0]  head_status,
  output logic [39:0] head_page,
  output logic        head_pre,
  input  logic        pop,

  // Slot request after a long wait
  output logic        force_slot,
  input  logic        slot_forced,

  input  logic        apply_now,
  output logic        busy,
  output logic        pre_any
);

  logic [9:0]  entry_tag [QUEUE_ENTRIES];
  logic [1:0]  entry_status [QUEUE_ENTRIES];
  logic [39:0] entry_page [QUEUE_ENTRIES];
  logic [QUEUE_ENTRIES-1:0] entry_pre;
  logic [QUEUE_ENTRIES-1:0] entry_valid;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic [3:0]  entry_age [QUEUE_ENTRIES];
  logic [FORCED_SLOT_CYCLES-1:0] forced_history;
  logic [2:0]  forced_in_flight;
  logic [QUEUE_ENTRIES-1:0] entry_waited;
  logic [3:0]  next_unserved;

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + {4'd0, push_valid} - {4'd0, pop};
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      if (push_valid & (write_pointer == 4'(i))) begin
        entry_tag[i] <= push_tag;
        entry_status[i] <= push_status;
        entry_page[i] <= push_page;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < QUEUE_ENTRIES; i++) begin
        if (push_valid & (write_pointer == 4'(i))) begin
          entry_valid[i] <= 1'b1;
        end else if (pop & (read_pointer == 4'(i))) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      if (push_valid & (write_pointer == 4'(i))) begin
        entry_pre[i] <= push_pre | apply_now;
      end else if (apply_now) begin
        entry_pre[i] <= 1'b1;
      end
    end
  end

  assign head_valid = (count != 5'd0);
  assign head_tag = entry_tag[read_pointer];
  assign head_status = entry_status[read_pointer];
  assign head_page = entry_page[read_pointer];
  assign head_pre = entry_pre[read_pointer];

  // Room for the push register and one more
  assign space = ({1'b0, count} + {5'd0, push_valid}) < 6'(QUEUE_ENTRIES);

  // Age of each entry from its push, held at the limit
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      if (push_valid & (write_pointer == 4'(i))) begin
        entry_age[i] <= 4'd0;
      end else if (entry_age[i] != 4'(QUEUE_AGE_LIMIT - 1)) begin
        entry_age[i] <= entry_age[i] + 4'd1;
      end
    end
  end

  // Count forced slots on their way. Each entry that has waited its limit
  // asks for a slot of its own beyond those in flight, so a run of waiting
  // completions gets its slots back to back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forced_history <= '0;
      forced_in_flight <= 3'd0;
    end else begin
      forced_history <= {forced_history[FORCED_SLOT_CYCLES-2:0], slot_forced};
      forced_in_flight <= forced_in_flight + {2'd0, slot_forced} - {2'd0, forced_history[FORCED_SLOT_CYCLES-1]};
    end
  end

  // Entries that have waited their limit lead the queue, oldest first
  always_comb begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      entry_waited[i] = (entry_age[i] == 4'(QUEUE_AGE_LIMIT - 1));
    end
  end

  assign next_unserved = read_pointer + {1'b0, forced_in_flight};
  assign force_slot = ({2'd0, forced_in_flight} < count) & entry_waited[next_unserved];

  assign busy = head_valid | push_valid;
  assign pre_any = ((entry_valid & entry_pre) != '0);

endmodule
