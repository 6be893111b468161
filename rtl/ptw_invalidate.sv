// Invalidation control

module ptw_invalidate
  import ptw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Request from the spine, already registered
  input  logic        request,
  input  logic [1:0]  kind,
  input  logic [7:0]  page_set,
  input  logic        start_allowed,

  // Operation toward the slot scheduler
  output logic        op_valid,
  output logic [2:0]  op_type,
  output logic [7:0]  op_set,
  output logic [3:0]  op_mask,
  input  logic        op_taken,

  // Progress
  input  logic        apply_now,
  input  logic        read_valid,
  input  logic [7:0]  read_set,
  input  logic [3:0]  read_mask,
  input  logic        read_found,
  output logic        tlb_clear_start,
  input  logic        tlb_clear_busy,
  input  logic        cache_clear_busy,
  input  logic        pre_any,

  // Fill written by the TLB SRAMs at the next edge
  input  logic        write_fill,
  input  logic [7:0]  write_fill_set,
  input  logic [3:0]  write_fill_mask,

  output logic        hold,
  output logic        done,
  output logic        busy
);

  localparam logic [2:0] INV_IDLE = 3'd0;
  localparam logic [2:0] INV_REQUEST = 3'd1;
  localparam logic [2:0] INV_APPLY = 3'd2;
  localparam logic [2:0] INV_SWEEP = 3'd3;
  localparam logic [2:0] INV_DRAIN = 3'd4;
  localparam logic [2:0] INV_DONE = 3'd5;

  logic [2:0] state;
  logic [7:0] next_set;
  logic       reads_left;
  logic [3:0] outstanding;
  logic [7:0] queue_set [8];
  logic [3:0] queue_mask [8];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;
  logic       queue_push;
  logic       queue_pop;
  logic       read_issue;
  logic       sweep_finished;

  // A fill can empty a found mask late, which then costs one idle write
  assign queue_push = read_valid & read_found;
  assign queue_pop = op_taken & (state == INV_SWEEP) & (queue_count != 4'd0);
  assign read_issue = op_taken & (state == INV_SWEEP) & (queue_count == 4'd0);
  assign sweep_finished = ~reads_left & (outstanding == 4'd0) & (queue_count == 4'd0);

  // Writes go first, reads back to back while the queue has room
  always_comb begin
    op_valid = 1'b0;
    op_type = OP_INV_APPLY;
    op_set = next_set;
    op_mask = queue_mask[queue_head];
    if (state == INV_REQUEST) begin
      // The apply marker carries the invalidation's own page, whose set the
      // kind-3 stale marking of the walkers compares with their keys
      op_valid = 1'b1;
      op_set = page_set;
    end else if (state == INV_SWEEP) begin
      if (queue_count != 4'd0) begin
        op_valid = 1'b1;
        op_type = OP_INV_WRITE;
        op_set = queue_set[queue_head];
      end else if (reads_left & ((outstanding + queue_count) < 4'd8)) begin
        op_valid = 1'b1;
        op_type = OP_INV_READ;
      end
    end
  end

  // Hold the port and the replays from the marker until the TLB work is done
  assign hold = (state == INV_REQUEST) | (state == INV_APPLY) | (state == INV_SWEEP);

  assign tlb_clear_start = (state == INV_APPLY) & apply_now & (kind == KIND_ALL);

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INV_IDLE;
    end else begin
      case (state)
        INV_IDLE: begin
          if (request & start_allowed) begin
            state <= INV_REQUEST;
          end
        end
        INV_REQUEST: begin
          if (op_taken) begin
            state <= INV_APPLY;
          end
        end
        INV_APPLY: begin
          if (apply_now) begin
            state <= (kind == KIND_ALL) ? INV_DRAIN : INV_SWEEP;
          end
        end
        INV_SWEEP: begin
          if (sweep_finished) begin
            state <= INV_DRAIN;
          end
        end
        INV_DRAIN: begin
          if (~tlb_clear_busy & ~cache_clear_busy & ~pre_any) begin
            state <= INV_DONE;
          end
        end
        INV_DONE: begin
          if (~request) begin
            state <= INV_IDLE;
          end
        end
        default: begin
          state <= INV_IDLE;
        end
      endcase
    end
  end

  // Set sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_left <= 1'b0;
      outstanding <= 4'd0;
    end else begin
      if ((state == INV_APPLY) & apply_now) begin
        reads_left <= (kind != KIND_ALL);
      end else if (read_issue & ((kind == KIND_PAGE) | (next_set == 8'd255))) begin
        reads_left <= 1'b0;
      end
      outstanding <= outstanding + {3'd0, read_issue} - {3'd0, read_valid};
    end
  end

  always_ff @(posedge clk) begin
    if ((state == INV_APPLY) & apply_now) begin
      next_set <= (kind == KIND_PAGE) ? page_set : 8'd0;
    end else if (read_issue) begin
      next_set <= next_set + 8'd1;
    end
  end

  // Write queue of masks found by the reads. Ways that a fill writes while
  // the mask waits are dropped, because fills from stale walks are never
  // taken and such a fill must stay.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (queue_push & (queue_tail == 3'(i))) begin
        queue_set[i] <= read_set;
        queue_mask[i] <= read_mask;
      end else if (write_fill & (write_fill_set == queue_set[i])) begin
        queue_mask[i] <= queue_mask[i] & ~write_fill_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= (state == INV_DONE) & request;
    end
  end

  assign busy = (state != INV_IDLE) & (state != INV_DONE);

endmodule
