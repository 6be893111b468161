// Software register block

module ptw_registers (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        command_issue,
  output logic [1:0]  command_code,
  output logic [69:0] command_data,
  input  logic        command_ready,
  input  logic        command_done,
  input  logic [31:0] command_result,

  input  logic        status_core_in_reset,
  input  logic        status_inv_busy,
  input  logic        status_cfg_busy,
  input  logic        status_cfg_applied
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_TABLE_BASE_LO = 16'h0008;
  localparam logic [15:0] ADDRESS_TABLE_BASE_HI = 16'h000C;
  localparam logic [15:0] ADDRESS_BUCKET_BITS = 16'h0010;
  localparam logic [15:0] ADDRESS_CHAIN_LIMIT = 16'h0014;
  localparam logic [15:0] ADDRESS_CONFIG_APPLY = 16'h0018;
  localparam logic [15:0] ADDRESS_INV_DOMAIN = 16'h0020;
  localparam logic [15:0] ADDRESS_INV_PAGE_LO = 16'h0024;
  localparam logic [15:0] ADDRESS_INV_PAGE_HI = 16'h0028;
  localparam logic [15:0] ADDRESS_INV_COMMAND = 16'h002C;
  localparam logic [15:0] ADDRESS_COUNTER_CLEAR = 16'h0030;

  localparam logic [31:0] ID_VALUE = 32'h5054_0001;

  localparam logic [1:0] COMMAND_READ = 2'd0;
  localparam logic [1:0] COMMAND_CLEAR = 2'd1;
  localparam logic [1:0] COMMAND_APPLY = 2'd2;
  localparam logic [1:0] COMMAND_INVALIDATE = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_READY,
    WAIT_DONE
  } state_t;

  state_t      state;
  logic [31:5] table_base_lo;
  logic [19:0] table_base_hi;
  logic [4:0]  bucket_bits;
  logic [7:0]  chain_limit;
  logic [15:0] inv_domain;
  logic [31:0] inv_page_lo;
  logic [19:0] inv_page_hi;

  logic        accept;
  logic        event_address;
  logic        needs_core;
  logic        write_access;
  logic [31:0] read_value;
  logic        table_base_lo_load;
  logic        table_base_lo_clk;
  logic        table_base_hi_load;
  logic        table_base_hi_clk;
  logic        bucket_bits_load;
  logic        bucket_bits_clk;
  logic        chain_limit_load;
  logic        chain_limit_clk;
  logic        inv_domain_load;
  logic        inv_domain_clk;
  logic        inv_page_lo_load;
  logic        inv_page_lo_clk;
  logic        inv_page_hi_load;
  logic        inv_page_hi_clk;
  logic        local_ack;
  logic        command_ack;
  logic        rdata_load;
  logic        rdata_clk;

  // Decode the access
  assign accept = reg_req & ~reg_ack & (state == IDLE);
  assign write_access = accept & reg_write;
  assign event_address = (reg_addr[15:8] == 8'h01) & (reg_addr[7:5] < 3'd6) & (reg_addr[4:2] < 3'd5) & (reg_addr[1:0] == 2'd0);

  always_comb begin
    needs_core = 1'b0;
    command_code = COMMAND_READ;
    if (reg_write) begin
      case (reg_addr)
        ADDRESS_CONFIG_APPLY: begin
          needs_core = 1'b1;
          command_code = COMMAND_APPLY;
        end
        ADDRESS_INV_COMMAND: begin
          needs_core = 1'b1;
          command_code = COMMAND_INVALIDATE;
        end
        ADDRESS_COUNTER_CLEAR: begin
          needs_core = 1'b1;
          command_code = COMMAND_CLEAR;
        end
        default: begin
          command_code = COMMAND_READ;
        end
      endcase
    end else begin
      needs_core = event_address;
    end
  end

  // Software registers, each behind its own gate that also opens in reset
  assign table_base_lo_load = ~reg_rst_n | (write_access & (reg_addr == ADDRESS_TABLE_BASE_LO));

  ptw_clock_gate u_table_base_lo_gate (
    .clk         (reg_clk),
    .enable      (table_base_lo_load),
    .test_enable (scan_en),
    .gated_clk   (table_base_lo_clk)
  );

  always_ff @(posedge table_base_lo_clk) begin
    if (!reg_rst_n) begin
      table_base_lo <= '0;
    end else begin
      table_base_lo <= reg_wdata[31:5];
    end
  end

  assign table_base_hi_load = ~reg_rst_n | (write_access & (reg_addr == ADDRESS_TABLE_BASE_HI));

  ptw_clock_gate u_table_base_hi_gate (
    .clk         (reg_clk),
    .enable      (table_base_hi_load),
    .test_enable (scan_en),
    .gated_clk   (table_base_hi_clk)
  );

  always_ff @(posedge table_base_hi_clk) begin
    if (!reg_rst_n) begin
      table_base_hi <= '0;
    end else begin
      table_base_hi <= reg_wdata[19:0];
    end
  end

  assign bucket_bits_load = ~reg_rst_n | (write_access & (reg_addr == ADDRESS_BUCKET_BITS));

  ptw_clock_gate u_bucket_bits_gate (
    .clk         (reg_clk),
    .enable      (bucket_bits_load),
    .test_enable (scan_en),
    .gated_clk   (bucket_bits_clk)
  );

  always_ff @(posedge bucket_bits_clk) begin
    if (!reg_rst_n) begin
      bucket_bits <= 5'd10;
    end else begin
      bucket_bits <= reg_wdata[4:0];
    end
  end

  assign chain_limit_load = ~reg_rst_n | (write_access & (reg_addr == ADDRESS_CHAIN_LIMIT));

  ptw_clock_gate u_chain_limit_gate (
    .clk         (reg_clk),
    .enable      (chain_limit_load),
    .test_enable (scan_en),
    .gated_clk   (chain_limit_clk)
  );

  always_ff @(posedge chain_limit_clk) begin
    if (!reg_rst_n) begin
      chain_limit <= 8'd16;
    end else begin
      chain_limit <= reg_wdata[7:0];
    end
  end

  assign inv_domain_load = ~reg_rst_n | (write_access & (reg_addr == ADDRESS_INV_DOMAIN));

  ptw_clock_gate u_inv_domain_gate (
    .clk         (reg_clk),
    .enable      (inv_domain_load),
    .test_enable (scan_en),
    .gated_clk   (inv_domain_clk)
  );

  always_ff @(posedge inv_domain_clk) begin
    if (!reg_rst_n) begin
      inv_domain <= '0;
    end else begin
      inv_domain <= reg_wdata[15:0];
    end
  end

  assign inv_page_lo_load = ~reg_rst_n | (write_access & (reg_addr == ADDRESS_INV_PAGE_LO));

  ptw_clock_gate u_inv_page_lo_gate (
    .clk         (reg_clk),
    .enable      (inv_page_lo_load),
    .test_enable (scan_en),
    .gated_clk   (inv_page_lo_clk)
  );

  always_ff @(posedge inv_page_lo_clk) begin
    if (!reg_rst_n) begin
      inv_page_lo <= '0;
    end else begin
      inv_page_lo <= reg_wdata;
    end
  end

  assign inv_page_hi_load = ~reg_rst_n | (write_access & (reg_addr == ADDRESS_INV_PAGE_HI));

  ptw_clock_gate u_inv_page_hi_gate (
    .clk         (reg_clk),
    .enable      (inv_page_hi_load),
    .test_enable (scan_en),
    .gated_clk   (inv_page_hi_clk)
  );

  always_ff @(posedge inv_page_hi_clk) begin
    if (!reg_rst_n) begin
      inv_page_hi <= '0;
    end else begin
      inv_page_hi <= reg_wdata[19:0];
    end
  end

  // Read multiplexer
  always_comb begin
    case (reg_addr)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_STATUS: read_value = {28'd0, status_cfg_applied, status_core_in_reset, status_cfg_busy, status_inv_busy};
      ADDRESS_TABLE_BASE_LO: read_value = {table_base_lo, 5'd0};
      ADDRESS_TABLE_BASE_HI: read_value = {12'd0, table_base_hi};
      ADDRESS_BUCKET_BITS: read_value = {27'd0, bucket_bits};
      ADDRESS_CHAIN_LIMIT: read_value = {24'd0, chain_limit};
      ADDRESS_INV_DOMAIN: read_value = {16'd0, inv_domain};
      ADDRESS_INV_PAGE_LO: read_value = inv_page_lo;
      ADDRESS_INV_PAGE_HI: read_value = {12'd0, inv_page_hi};
      default: read_value = 32'd0;
    endcase
  end

  // Assemble the command fields
  always_comb begin
    case (command_code)
      COMMAND_APPLY: command_data = {10'd0, chain_limit, bucket_bits, table_base_hi, table_base_lo};
      COMMAND_INVALIDATE: command_data = {reg_wdata[1:0], inv_domain, inv_page_hi, inv_page_lo};
      default: command_data = {64'd0, reg_addr[7:5], reg_addr[4:2]};
    endcase
  end

  // Access sequence
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept & needs_core) begin
            state <= WAIT_READY;
          end
        end
        WAIT_READY: begin
          if (command_ready) begin
            state <= WAIT_DONE;
          end
        end
        default: begin
          if (command_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign command_issue = (state == WAIT_READY) & command_ready;

  // Acknowledge pulse and read data
  assign local_ack = accept & ~needs_core;
  assign command_ack = (state == WAIT_DONE) & command_done;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= local_ack | command_ack;
    end
  end

  assign rdata_load = local_ack | command_ack;

  ptw_clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (local_ack) begin
      reg_rdata <= reg_write ? 32'd0 : read_value;
    end else begin
      reg_rdata <= command_result;
    end
  end

endmodule
