// Bucket head cache

module ptw_walk_cache
  import ptw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Configuration
  input  logic [46:0] table_base,

  // Clear after reset, configuration and invalidation
  input  logic        clear_start,
  input  logic        apply_now,
  output logic        clear_busy,

  // Lookup request
  input  logic        request_valid,
  input  logic [4:0]  request_walker,
  input  logic [19:0] request_bucket,
  input  logic        request_refetch,
  output logic        request_accept,

  // Lookup result
  output logic        result_valid,
  output logic [4:0]  result_walker,
  output logic        result_hit,
  output logic [46:0] result_addr,
  output logic        result_way,

  // Fill with a head read from memory
  input  logic        fill_valid,
  input  logic [19:0] fill_bucket,
  input  logic [46:0] fill_head,
  input  logic        fill_way,

  output logic        busy
);

  localparam logic [1:0] CACHE_LOOKUP = 2'd0;
  localparam logic [1:0] CACHE_FILL = 2'd1;
  localparam logic [1:0] CACHE_CLEAR = 2'd2;

  // Clear sweep
  logic [6:0] clear_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_set <= 7'd0;
    end else if (clear_start | apply_now) begin
      clear_busy <= 1'b1;
      clear_set <= 7'd0;
    end else if (clear_busy) begin
      clear_busy <= (clear_set != 7'd127);
      clear_set <= clear_set + 7'd1;
    end
  end

  // Pending fill, dropped when one is already waiting
  logic        pending_valid;
  logic [19:0] pending_bucket;
  logic [46:0] pending_head;
  logic        pending_way;
  logic        take_fill;

  assign take_fill = pending_valid & ~clear_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (apply_now | clear_start) begin
      pending_valid <= 1'b0;
    end else if (fill_valid & (~pending_valid | take_fill)) begin
      pending_valid <= 1'b1;
    end else if (take_fill) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid & (~pending_valid | take_fill)) begin
      pending_bucket <= fill_bucket;
      pending_head <= fill_head;
      pending_way <= fill_way;
    end
  end

  // Lookups wait for the clear and for fills
  assign request_accept = ~clear_busy & ~pending_valid & ~apply_now & ~clear_start;

  // Access register
  logic        access_valid;
  logic [1:0]  access_op;
  logic [6:0]  access_set;
  logic [12:0] access_tag;
  logic [46:0] access_head;
  logic        access_way;
  logic [4:0]  access_walker;
  logic        access_refetch;
  logic [17:0] access_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= clear_busy | take_fill | (request_valid & request_accept);
    end
  end

  always_ff @(posedge clk) begin
    if (clear_busy) begin
      access_op <= CACHE_CLEAR;
      access_set <= clear_set;
    end else if (take_fill) begin
      access_op <= CACHE_FILL;
      access_set <= pending_bucket[6:0];
      access_tag <= pending_bucket[19:7];
      access_head <= pending_head;
      access_way <= pending_way;
    end else if (request_valid) begin
      access_op <= CACHE_LOOKUP;
      access_set <= request_bucket[6:0];
      access_tag <= request_bucket[19:7];
      access_walker <= request_walker;
      access_refetch <= request_refetch;
      access_line <= request_bucket[19:2];
    end
  end

  // Drive both way SRAMs
  logic [1:0]  sram_enable;
  logic        sram_write;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data [2];

  assign sram_write = access_valid & (access_op != CACHE_LOOKUP);
  assign sram_enable[0] = access_valid & ((access_op != CACHE_FILL) | ~access_way);
  assign sram_enable[1] = access_valid & ((access_op != CACHE_FILL) | access_way);

  always_comb begin
    sram_write_data = '0;
    if (access_op == CACHE_FILL) begin
      sram_write_data[0] = (access_head != '0);
      sram_write_data[13:1] = access_tag;
      sram_write_data[60:14] = access_head;
      sram_write_data[63] = ^sram_write_data[62:0];
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_way
    ptw_sram_128x64 u_sram (
      .clk        (clk),
      .enable     (sram_enable[w]),
      .write      (sram_write),
      .address    (access_set),
      .write_data (sram_write_data),
      .read_data  (sram_read_data[w])
    );
  end

  // Lookup stage 1: bucket line address
  logic        read_valid;
  logic [4:0]  read_walker;
  logic [12:0] read_tag;
  logic        read_refetch;
  logic [46:0] read_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= access_valid & (access_op == CACHE_LOOKUP);
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid & (access_op == CACHE_LOOKUP)) begin
      read_walker <= access_walker;
      read_tag <= access_tag;
      read_refetch <= access_refetch;
      read_line <= table_base + {29'd0, access_line};
    end
  end

  // Carry each access's set, and the way a fill writes or a clear resets, to the compare stage
  logic        read_write;
  logic        read_write_way;
  logic [6:0]  read_set;
  logic        data_write;
  logic        data_write_way;
  logic [6:0]  data_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_write <= 1'b0;
      data_write <= 1'b0;
    end else begin
      read_write <= sram_write;
      data_write <= read_write;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_set <= access_set;
      read_write_way <= (access_op == CACHE_FILL) & access_way;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid | read_write) begin
      data_set <= read_set;
      data_write_way <= read_write_way;
    end
  end

  // Lookup stage 2: way data
  logic        data_valid;
  logic [4:0]  data_walker;
  logic [12:0] data_tag;
  logic        data_refetch;
  logic [46:0] data_line;
  logic [63:0] data_way [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_walker <= read_walker;
      data_tag <= read_tag;
      data_refetch <= read_refetch;
      data_line <= read_line;
      data_way[0] <= sram_read_data[0];
      data_way[1] <= sram_read_data[1];
    end
  end

  // Compare tags and pick the way to fill later
  logic [1:0] tag_match;
  logic [1:0] way_good;
  logic [1:0] way_usable;
  logic       hit;
  logic       chosen_way;
  logic       hit_way;
  logic       last_used;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      tag_match[w] = data_way[w][0] & (data_way[w][13:1] == data_tag);
      way_good[w] = ~^data_way[w];
      way_usable[w] = ~data_way[w][0] | ~way_good[w];
    end
  end

  assign hit = ((tag_match & way_good) != 2'b00) & ~data_refetch;
  assign hit_way = ~(tag_match[0] & way_good[0]);

  always_comb begin
    if (tag_match != 2'b00) begin
      chosen_way = tag_match[1] & ~tag_match[0];
    end else if (way_usable != 2'b00) begin
      chosen_way = way_usable[1] & ~way_usable[0];
    end else begin
      chosen_way = ~last_used;
    end
  end

  // Way used last in each set, written by hits, fills and clear steps in access order. Each group of
  // sixteen sets has its own clock gate, opened by any access at the compare stage, because the hit
  // comes too late for a gate's enable.
  logic         use_valid;
  logic         use_way;
  logic [127:0] used_way;
  logic [7:0]   use_group;
  logic [7:0]   group_clk;

  assign use_valid = (data_valid & hit) | data_write;
  assign use_way = data_write ? data_write_way : hit_way;

  // Read a lookup's bit a stage early, and take the use that the compare stage writes in the same cycle
  always_ff @(posedge clk) begin
    if (read_valid) begin
      if (use_valid & (data_set == read_set)) begin
        last_used <= use_way;
      end else begin
        last_used <= used_way[read_set];
      end
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_used
    assign use_group[g] = (data_valid | data_write) & (data_set[6:4] == g);

    ptw_clock_gate u_gate (
      .clk         (clk),
      .enable      (use_group[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );

    logic [15:0] used;

    always_ff @(posedge group_clk[g]) begin
      if (use_valid) begin
        used[data_set[3:0]] <= use_way;
      end
    end

    assign used_way[16*g +: 16] = used;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      result_walker <= data_walker;
      result_hit <= hit;
      result_way <= chosen_way;
      if (hit) begin
        result_addr <= (tag_match[0] & way_good[0]) ? data_way[0][60:14] : data_way[1][60:14];
      end else begin
        result_addr <= data_line;
      end
    end
  end

  assign busy = clear_busy | pending_valid | access_valid | read_valid | data_valid | result_valid;

endmodule
