// Chitral-PTW top level

module chitral_ptw (
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // Bits 51:48 feed the spine chains, which are stitched in layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [51:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [51:0]  scan_out,

  input  logic         rp0_req_valid,
  output logic         rp0_req_ready,
  input  logic [15:0]  rp0_req_domain,
  input  logic [51:0]  rp0_req_page,
  input  logic [9:0]   rp0_req_tag,
  input  logic [2:0]   rp0_req_perm,
  output logic         rp0_cpl_valid,
  output logic [39:0]  rp0_cpl_page,
  output logic [9:0]   rp0_cpl_tag,
  output logic [1:0]   rp0_cpl_status,
  input  logic         rp1_req_valid,
  output logic         rp1_req_ready,
  input  logic [15:0]  rp1_req_domain,
  input  logic [51:0]  rp1_req_page,
  input  logic [9:0]   rp1_req_tag,
  input  logic [2:0]   rp1_req_perm,
  output logic         rp1_cpl_valid,
  output logic [39:0]  rp1_cpl_page,
  output logic [9:0]   rp1_cpl_tag,
  output logic [1:0]   rp1_cpl_status,
  input  logic         rp2_req_valid,
  output logic         rp2_req_ready,
  input  logic [15:0]  rp2_req_domain,
  input  logic [51:0]  rp2_req_page,
  input  logic [9:0]   rp2_req_tag,
  input  logic [2:0]   rp2_req_perm,
  output logic         rp2_cpl_valid,
  output logic [39:0]  rp2_cpl_page,
  output logic [9:0]   rp2_cpl_tag,
  output logic [1:0]   rp2_cpl_status,
  input  logic         rp3_req_valid,
  output logic         rp3_req_ready,
  input  logic [15:0]  rp3_req_domain,
  input  logic [51:0]  rp3_req_page,
  input  logic [9:0]   rp3_req_tag,
  input  logic [2:0]   rp3_req_perm,
  output logic         rp3_cpl_valid,
  output logic [39:0]  rp3_cpl_page,
  output logic [9:0]   rp3_cpl_tag,
  output logic [1:0]   rp3_cpl_status,
  input  logic         rp4_req_valid,
  output logic         rp4_req_ready,
  input  logic [15:0]  rp4_req_domain,
  input  logic [51:0]  rp4_req_page,
  input  logic [9:0]   rp4_req_tag,
  input  logic [2:0]   rp4_req_perm,
  output logic         rp4_cpl_valid,
  output logic [39:0]  rp4_cpl_page,
  output logic [9:0]   rp4_cpl_tag,
  output logic [1:0]   rp4_cpl_status,
  input  logic         rp5_req_valid,
  output logic         rp5_req_ready,
  input  logic [15:0]  rp5_req_domain,
  input  logic [51:0]  rp5_req_page,
  input  logic [9:0]   rp5_req_tag,
  input  logic [2:0]   rp5_req_perm,
  output logic         rp5_cpl_valid,
  output logic [39:0]  rp5_cpl_page,
  output logic [9:0]   rp5_cpl_tag,
  output logic [1:0]   rp5_cpl_status,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [51:0]  axi_araddr,
  output logic [7:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [7:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  logic             core_synced_reset_n;
  logic             reset_stage_n;
  logic [2:0]       column_reset_n;
  logic             spine_reset_n;
  logic             reg_synced_reset_n;
  logic             register_reset_n;

  logic [5:0]       cont_valid;
  logic [5:0][46:0] cont_addr;
  logic [5:0][4:0]  cont_walker;
  logic [5:0]       cont_ready;
  logic [5:0]       first_valid;
  logic [5:0][46:0] first_addr;
  logic [5:0][4:0]  first_walker;
  logic [5:0]       first_ready;
  logic [46:0]      axi_arline;

  logic [5:0]        ret_valid;
  logic [2:0][4:0]   ret_walker;
  logic [2:0][1:0]   ret_resp;
  logic [2:0][255:0] ret_data;

  logic             inv_req;
  logic [1:0]       inv_kind;
  logic [15:0]      inv_domain;
  logic [51:0]      inv_page;
  logic [5:0]       inv_done;
  logic             inv_start;
  logic             inv_finished;
  logic             inv_busy;

  logic             cfg_hold;
  logic [46:0]      cfg_table_base;
  logic [4:0]       cfg_bucket_bits;
  logic [7:0]       cfg_chain_limit;
  logic [5:0]       cfg_idle;
  logic             apply_start;
  logic             apply_done;
  logic             cfg_busy;
  logic             cfg_applied;

  logic [5:0]       event_hit;
  logic [5:0]       event_miss;
  logic [5:0]       event_merge;
  logic [5:0]       event_fault;
  logic [5:0]       event_parity;
  logic             counter_clear;
  logic [2:0]       read_slice;
  logic [2:0]       read_event;
  logic [31:0]      counter_value;

  logic             command_issue;
  logic [1:0]       command_code;
  logic [69:0]      command_data;
  logic             command_ready;
  logic             command_done;
  logic [31:0]      command_result;
  logic [69:0]      held_data;
  logic             status_core_in_reset;
  logic             status_inv_busy;
  logic             status_cfg_busy;
  logic             status_cfg_applied;

  // Reset synchronizers
  ptw_reset_sync u_core_reset_sync (
    .clk         (clk),
    .test_mode   (test_mode),
    .pin_reset_n (rst_n),
    .reset_n     (core_synced_reset_n)
  );

  ptw_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .test_mode   (test_mode),
    .pin_reset_n (reg_rst_n),
    .reset_n     (reg_synced_reset_n)
  );

  // Pipeline the core reset to the slices, one copy per column. Keep it on the
  // free-running clock, because the gates behind it open only once the reset arrives.
  always_ff @(posedge clk) begin
    reset_stage_n <= core_synced_reset_n;
    column_reset_n <= {3{reset_stage_n}};
  end

  // Reset the spine straight from the synchronizers, so the AXI outputs and
  // reg_ack fall at the third edge after the pin, as the interface states
  assign spine_reset_n = core_synced_reset_n;
  assign register_reset_n = reg_synced_reset_n;

  // Slices
  ptw_slice u_slice0 (
    .clk                 (clk),
    .rst_n               (column_reset_n[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:0]),
    .scan_out            (scan_out[7:0]),
    .rp_req_valid        (rp0_req_valid),
    .rp_req_ready        (rp0_req_ready),
    .rp_req_domain       (rp0_req_domain),
    .rp_req_page         (rp0_req_page),
    .rp_req_tag          (rp0_req_tag),
    .rp_req_perm         (rp0_req_perm),
    .rp_cpl_valid        (rp0_cpl_valid),
    .rp_cpl_page         (rp0_cpl_page),
    .rp_cpl_tag          (rp0_cpl_tag),
    .rp_cpl_status       (rp0_cpl_status),
    .rd_req_cont_valid   (cont_valid[0]),
    .rd_req_cont_ready   (cont_ready[0]),
    .rd_req_cont_addr    (cont_addr[0]),
    .rd_req_cont_walker  (cont_walker[0]),
    .rd_req_first_valid  (first_valid[0]),
    .rd_req_first_ready  (first_ready[0]),
    .rd_req_first_addr   (first_addr[0]),
    .rd_req_first_walker (first_walker[0]),
    .rd_ret_valid        (ret_valid[0]),
    .rd_ret_walker       (ret_walker[0]),
    .rd_ret_resp         (ret_resp[0]),
    .rd_ret_data         (ret_data[0]),
    .inv_req             (inv_req),
    .inv_kind            (inv_kind),
    .inv_domain          (inv_domain),
    .inv_page            (inv_page),
    .inv_done            (inv_done[0]),
    .cfg_table_base      (cfg_table_base),
    .cfg_bucket_bits     (cfg_bucket_bits),
    .cfg_chain_limit     (cfg_chain_limit),
    .cfg_hold            (cfg_hold),
    .cfg_idle            (cfg_idle[0]),
    .event_hit           (event_hit[0]),
    .event_miss          (event_miss[0]),
    .event_merge         (event_merge[0]),
    .event_fault         (event_fault[0]),
    .event_parity        (event_parity[0])
  );

  ptw_slice u_slice1 (
    .clk                 (clk),
    .rst_n               (column_reset_n[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:8]),
    .scan_out            (scan_out[15:8]),
    .rp_req_valid        (rp1_req_valid),
    .rp_req_ready        (rp1_req_ready),
    .rp_req_domain       (rp1_req_domain),
    .rp_req_page         (rp1_req_page),
    .rp_req_tag          (rp1_req_tag),
    .rp_req_perm         (rp1_req_perm),
    .rp_cpl_valid        (rp1_cpl_valid),
    .rp_cpl_page         (rp1_cpl_page),
    .rp_cpl_tag          (rp1_cpl_tag),
    .rp_cpl_status       (rp1_cpl_status),
    .rd_req_cont_valid   (cont_valid[1]),
    .rd_req_cont_ready   (cont_ready[1]),
    .rd_req_cont_addr    (cont_addr[1]),
    .rd_req_cont_walker  (cont_walker[1]),
    .rd_req_first_valid  (first_valid[1]),
    .rd_req_first_ready  (first_ready[1]),
    .rd_req_first_addr   (first_addr[1]),
    .rd_req_first_walker (first_walker[1]),
    .rd_ret_valid        (ret_valid[1]),
    .rd_ret_walker       (ret_walker[0]),
    .rd_ret_resp         (ret_resp[0]),
    .rd_ret_data         (ret_data[0]),
    .inv_req             (inv_req),
    .inv_kind            (inv_kind),
    .inv_domain          (inv_domain),
    .inv_page            (inv_page),
    .inv_done            (inv_done[1]),
    .cfg_table_base      (cfg_table_base),
    .cfg_bucket_bits     (cfg_bucket_bits),
    .cfg_chain_limit     (cfg_chain_limit),
    .cfg_hold            (cfg_hold),
    .cfg_idle            (cfg_idle[1]),
    .event_hit           (event_hit[1]),
    .event_miss          (event_miss[1]),
    .event_merge         (event_merge[1]),
    .event_fault         (event_fault[1]),
    .event_parity        (event_parity[1])
  );

  ptw_slice u_slice2 (
    .clk                 (clk),
    .rst_n               (column_reset_n[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[23:16]),
    .scan_out            (scan_out[23:16]),
    .rp_req_valid        (rp2_req_valid),
    .rp_req_ready        (rp2_req_ready),
    .rp_req_domain       (rp2_req_domain),
    .rp_req_page         (rp2_req_page),
    .rp_req_tag          (rp2_req_tag),
    .rp_req_perm         (rp2_req_perm),
    .rp_cpl_valid        (rp2_cpl_valid),
    .rp_cpl_page         (rp2_cpl_page),
    .rp_cpl_tag          (rp2_cpl_tag),
    .rp_cpl_status       (rp2_cpl_status),
    .rd_req_cont_valid   (cont_valid[2]),
    .rd_req_cont_ready   (cont_ready[2]),
    .rd_req_cont_addr    (cont_addr[2]),
    .rd_req_cont_walker  (cont_walker[2]),
    .rd_req_first_valid  (first_valid[2]),
    .rd_req_first_ready  (first_ready[2]),
    .rd_req_first_addr   (first_addr[2]),
    .rd_req_first_walker (first_walker[2]),
    .rd_ret_valid        (ret_valid[2]),
    .rd_ret_walker       (ret_walker[1]),
    .rd_ret_resp         (ret_resp[1]),
    .rd_ret_data         (ret_data[1]),
    .inv_req             (inv_req),
    .inv_kind            (inv_kind),
    .inv_domain          (inv_domain),
    .inv_page            (inv_page),
    .inv_done            (inv_done[2]),
    .cfg_table_base      (cfg_table_base),
    .cfg_bucket_bits     (cfg_bucket_bits),
    .cfg_chain_limit     (cfg_chain_limit),
    .cfg_hold            (cfg_hold),
    .cfg_idle            (cfg_idle[2]),
    .event_hit           (event_hit[2]),
    .event_miss          (event_miss[2]),
    .event_merge         (event_merge[2]),
    .event_fault         (event_fault[2]),
    .event_parity        (event_parity[2])
  );

  ptw_slice u_slice3 (
    .clk                 (clk),
    .rst_n               (column_reset_n[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[31:24]),
    .scan_out            (scan_out[31:24]),
    .rp_req_valid        (rp3_req_valid),
    .rp_req_ready        (rp3_req_ready),
    .rp_req_domain       (rp3_req_domain),
    .rp_req_page         (rp3_req_page),
    .rp_req_tag          (rp3_req_tag),
    .rp_req_perm         (rp3_req_perm),
    .rp_cpl_valid        (rp3_cpl_valid),
    .rp_cpl_page         (rp3_cpl_page),
    .rp_cpl_tag          (rp3_cpl_tag),
    .rp_cpl_status       (rp3_cpl_status),
    .rd_req_cont_valid   (cont_valid[3]),
    .rd_req_cont_ready   (cont_ready[3]),
    .rd_req_cont_addr    (cont_addr[3]),
    .rd_req_cont_walker  (cont_walker[3]),
    .rd_req_first_valid  (first_valid[3]),
    .rd_req_first_ready  (first_ready[3]),
    .rd_req_first_addr   (first_addr[3]),
    .rd_req_first_walker (first_walker[3]),
    .rd_ret_valid        (ret_valid[3]),
    .rd_ret_walker       (ret_walker[1]),
    .rd_ret_resp         (ret_resp[1]),
    .rd_ret_data         (ret_data[1]),
    .inv_req             (inv_req),
    .inv_kind            (inv_kind),
    .inv_domain          (inv_domain),
    .inv_page            (inv_page),
    .inv_done            (inv_done[3]),
    .cfg_table_base      (cfg_table_base),
    .cfg_bucket_bits     (cfg_bucket_bits),
    .cfg_chain_limit     (cfg_chain_limit),
    .cfg_hold            (cfg_hold),
    .cfg_idle            (cfg_idle[3]),
    .event_hit           (event_hit[3]),
    .event_miss          (event_miss[3]),
    .event_merge         (event_merge[3]),
    .event_fault         (event_fault[3]),
    .event_parity        (event_parity[3])
  );

  ptw_slice u_slice4 (
    .clk                 (clk),
    .rst_n               (column_reset_n[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[39:32]),
    .scan_out            (scan_out[39:32]),
    .rp_req_valid        (rp4_req_valid),
    .rp_req_ready        (rp4_req_ready),
    .rp_req_domain       (rp4_req_domain),
    .rp_req_page         (rp4_req_page),
    .rp_req_tag          (rp4_req_tag),
    .rp_req_perm         (rp4_req_perm),
    .rp_cpl_valid        (rp4_cpl_valid),
    .rp_cpl_page         (rp4_cpl_page),
    .rp_cpl_tag          (rp4_cpl_tag),
    .rp_cpl_status       (rp4_cpl_status),
    .rd_req_cont_valid   (cont_valid[4]),
    .rd_req_cont_ready   (cont_ready[4]),
    .rd_req_cont_addr    (cont_addr[4]),
    .rd_req_cont_walker  (cont_walker[4]),
    .rd_req_first_valid  (first_valid[4]),
    .rd_req_first_ready  (first_ready[4]),
    .rd_req_first_addr   (first_addr[4]),
    .rd_req_first_walker (first_walker[4]),
    .rd_ret_valid        (ret_valid[4]),
    .rd_ret_walker       (ret_walker[2]),
    .rd_ret_resp         (ret_resp[2]),
    .rd_ret_data         (ret_data[2]),
    .inv_req             (inv_req),
    .inv_kind            (inv_kind),
    .inv_domain          (inv_domain),
    .inv_page            (inv_page),
    .inv_done            (inv_done[4]),
    .cfg_table_base      (cfg_table_base),
    .cfg_bucket_bits     (cfg_bucket_bits),
    .cfg_chain_limit     (cfg_chain_limit),
    .cfg_hold            (cfg_hold),
    .cfg_idle            (cfg_idle[4]),
    .event_hit           (event_hit[4]),
    .event_miss          (event_miss[4]),
    .event_merge         (event_merge[4]),
    .event_fault         (event_fault[4]),
    .event_parity        (event_parity[4])
  );

  ptw_slice u_slice5 (
    .clk                 (clk),
    .rst_n               (column_reset_n[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[47:40]),
    .scan_out            (scan_out[47:40]),
    .rp_req_valid        (rp5_req_valid),
    .rp_req_ready        (rp5_req_ready),
    .rp_req_domain       (rp5_req_domain),
    .rp_req_page         (rp5_req_page),
    .rp_req_tag          (rp5_req_tag),
    .rp_req_perm         (rp5_req_perm),
    .rp_cpl_valid        (rp5_cpl_valid),
    .rp_cpl_page         (rp5_cpl_page),
    .rp_cpl_tag          (rp5_cpl_tag),
    .rp_cpl_status       (rp5_cpl_status),
    .rd_req_cont_valid   (cont_valid[5]),
    .rd_req_cont_ready   (cont_ready[5]),
    .rd_req_cont_addr    (cont_addr[5]),
    .rd_req_cont_walker  (cont_walker[5]),
    .rd_req_first_valid  (first_valid[5]),
    .rd_req_first_ready  (first_ready[5]),
    .rd_req_first_addr   (first_addr[5]),
    .rd_req_first_walker (first_walker[5]),
    .rd_ret_valid        (ret_valid[5]),
    .rd_ret_walker       (ret_walker[2]),
    .rd_ret_resp         (ret_resp[2]),
    .rd_ret_data         (ret_data[2]),
    .inv_req             (inv_req),
    .inv_kind            (inv_kind),
    .inv_domain          (inv_domain),
    .inv_page            (inv_page),
    .inv_done            (inv_done[5]),
    .cfg_table_base      (cfg_table_base),
    .cfg_bucket_bits     (cfg_bucket_bits),
    .cfg_chain_limit     (cfg_chain_limit),
    .cfg_hold            (cfg_hold),
    .cfg_idle            (cfg_idle[5]),
    .event_hit           (event_hit[5]),
    .event_miss          (event_miss[5]),
    .event_merge         (event_merge[5]),
    .event_fault         (event_fault[5]),
    .event_parity        (event_parity[5])
  );

  // Tie the spine chain outputs until stitching
  assign scan_out[51:48] = 4'd0;

  // Table reads
  ptw_read_arbiter u_read_arbiter (
    .clk          (clk),
    .rst_n        (spine_reset_n),
    .scan_en      (scan_en),
    .cont_valid   (cont_valid),
    .cont_addr    (cont_addr),
    .cont_walker  (cont_walker),
    .cont_ready   (cont_ready),
    .first_valid  (first_valid),
    .first_addr   (first_addr),
    .first_walker (first_walker),
    .first_ready  (first_ready),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arline   (axi_arline),
    .axi_arid     (axi_arid)
  );

  assign axi_araddr = {axi_arline, 5'd0};
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;

  ptw_read_return u_read_return (
    .clk        (clk),
    .rst_n      (spine_reset_n),
    .scan_en    (scan_en),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .axi_rdata  (axi_rdata),
    .axi_rid    (axi_rid),
    .axi_rresp  (axi_rresp),
    .axi_rlast  (axi_rlast),
    .ret_valid  (ret_valid),
    .ret_walker (ret_walker),
    .ret_resp   (ret_resp),
    .ret_data   (ret_data)
  );

  // Invalidation and configuration
  ptw_invalidate_broadcast u_invalidate_broadcast (
    .clk          (clk),
    .rst_n        (spine_reset_n),
    .scan_en      (scan_en),
    .start        (inv_start),
    .start_kind   (held_data[69:68]),
    .start_domain (held_data[67:52]),
    .start_page   (held_data[51:0]),
    .done         (inv_finished),
    .busy         (inv_busy),
    .inv_req      (inv_req),
    .inv_kind     (inv_kind),
    .inv_domain   (inv_domain),
    .inv_page     (inv_page),
    .inv_done     (inv_done)
  );

  ptw_config u_config (
    .clk               (clk),
    .rst_n             (spine_reset_n),
    .scan_en           (scan_en),
    .start             (apply_start),
    .start_table_base  (held_data[46:0]),
    .start_bucket_bits (held_data[51:47]),
    .start_chain_limit (held_data[59:52]),
    .done              (apply_done),
    .busy              (cfg_busy),
    .applied           (cfg_applied),
    .cfg_hold          (cfg_hold),
    .cfg_table_base    (cfg_table_base),
    .cfg_bucket_bits   (cfg_bucket_bits),
    .cfg_chain_limit   (cfg_chain_limit),
    .cfg_idle          (cfg_idle)
  );

  // Event counters
  ptw_event_counters u_event_counters (
    .clk          (clk),
    .rst_n        (spine_reset_n),
    .scan_en      (scan_en),
    .event_hit    (event_hit),
    .event_miss   (event_miss),
    .event_merge  (event_merge),
    .event_fault  (event_fault),
    .event_parity (event_parity),
    .clear        (counter_clear),
    .read_slice   (read_slice),
    .read_event   (read_event),
    .read_value   (counter_value)
  );

  // Registers and crossings
  ptw_registers u_registers (
    .reg_clk              (reg_clk),
    .reg_rst_n            (register_reset_n),
    .scan_en              (scan_en),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .command_issue        (command_issue),
    .command_code         (command_code),
    .command_data         (command_data),
    .command_ready        (command_ready),
    .command_done         (command_done),
    .command_result       (command_result),
    .status_core_in_reset (status_core_in_reset),
    .status_inv_busy      (status_inv_busy),
    .status_cfg_busy      (status_cfg_busy),
    .status_cfg_applied   (status_cfg_applied)
  );

  ptw_register_bridge u_register_bridge (
    .reg_clk              (reg_clk),
    .reg_rst_n            (register_reset_n),
    .scan_en              (scan_en),
    .command_issue        (command_issue),
    .command_code         (command_code),
    .command_data         (command_data),
    .command_ready        (command_ready),
    .command_done         (command_done),
    .command_result       (command_result),
    .status_core_in_reset (status_core_in_reset),
    .status_inv_busy      (status_inv_busy),
    .status_cfg_busy      (status_cfg_busy),
    .status_cfg_applied   (status_cfg_applied),
    .clk                  (clk),
    .rst_n                (spine_reset_n),
    .held_data            (held_data),
    .apply_start          (apply_start),
    .apply_done           (apply_done),
    .inv_start            (inv_start),
    .inv_finished         (inv_finished),
    .counter_clear        (counter_clear),
    .read_slice           (read_slice),
    .read_event           (read_event),
    .counter_value        (counter_value),
    .inv_busy             (inv_busy),
    .cfg_busy             (cfg_busy),
    .cfg_applied          (cfg_applied)
  );

endmodule
