// Slice constants and helpers

package ptw_pkg;

  // TLB and walk cache geometry
  localparam int TLB_WAYS = 4;
  localparam int TLB_SETS = 256;
  localparam int MISS_ENTRIES = 8;
  localparam int QUEUE_ENTRIES = 16;
  localparam int QUEUE_AGE_LIMIT = 16;

  // Cycles from a forced slot to the pop that it makes: the port's ready
  // register, then stages 0 to 4 of the lookup pipeline
  localparam int FORCED_SLOT_CYCLES = 6;

  // Completion status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_TRANSLATION = 2'd1;
  localparam logic [1:0] STATUS_PERMISSION = 2'd2;
  localparam logic [1:0] STATUS_READ_ERROR = 2'd3;

  // Lookup pipeline operations
  localparam logic [2:0] OP_LOOKUP = 3'd0;
  localparam logic [2:0] OP_FILL = 3'd1;
  localparam logic [2:0] OP_CLEAR = 3'd2;
  localparam logic [2:0] OP_INV_APPLY = 3'd3;
  localparam logic [2:0] OP_INV_READ = 3'd4;
  localparam logic [2:0] OP_INV_WRITE = 3'd5;

  // Invalidation kinds
  localparam logic [1:0] KIND_ALL = 2'd1;
  localparam logic [1:0] KIND_DOMAIN = 2'd2;
  localparam logic [1:0] KIND_PAGE = 2'd3;

  // Walker phases
  localparam logic [2:0] WALK_IDLE = 3'd0;
  localparam logic [2:0] WALK_CACHE_REQUEST = 3'd1;
  localparam logic [2:0] WALK_CACHE_WAIT = 3'd2;
  localparam logic [2:0] WALK_FIRST_REQUEST = 3'd3;
  localparam logic [2:0] WALK_READ_WAIT = 3'd4;
  localparam logic [2:0] WALK_CONT_REQUEST = 3'd5;
  localparam logic [2:0] WALK_DONE = 3'd6;

  // Read return actions
  localparam logic [1:0] RETURN_CONTINUE = 2'd0;
  localparam logic [1:0] RETURN_FIRST = 2'd1;
  localparam logic [1:0] RETURN_REFETCH = 2'd2;
  localparam logic [1:0] RETURN_DONE = 2'd3;

  // Pseudo-LRU victim of a four-way set
  function automatic logic [1:0] plru_victim(input logic [2:0] bits);
    logic [1:0] way;
    way[1] = bits[0];
    way[0] = bits[0] ? bits[2] : bits[1];
    return way;
  endfunction

  // Point the pseudo-LRU bits away from an accessed way
  function automatic logic [2:0] plru_touch(
    input logic [2:0] bits,
    input logic [1:0] way
  );
    logic [2:0] next;
    next = bits;
    next[0] = ~way[1];
    if (way[1]) begin
      next[2] = ~way[0];
    end else begin
      next[1] = ~way[0];
    end
    return next;
  endfunction

endpackage
