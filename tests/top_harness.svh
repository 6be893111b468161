// Top-level instance for the own checks

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [51:0]  scan_in = '0;
  wire  [51:0]  scan_out;

  logic         req_valid [6];
  wire          req_ready [6];
  logic [15:0]  req_domain [6];
  logic [51:0]  req_page [6];
  logic [9:0]   req_tag [6];
  logic [2:0]   req_perm [6];
  wire          cpl_valid [6];
  wire  [39:0]  cpl_page [6];
  wire  [9:0]   cpl_tag [6];
  wire  [1:0]   cpl_status [6];

  wire          axi_arvalid;
  logic         axi_arready = 1'b0;
  wire  [51:0]  axi_araddr;
  wire  [7:0]   axi_arid;
  wire  [7:0]   axi_arlen;
  wire  [2:0]   axi_arsize;
  wire  [1:0]   axi_arburst;
  logic         axi_rvalid = 1'b0;
  wire          axi_rready;
  logic [255:0] axi_rdata = '0;
  logic [7:0]   axi_rid = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b1;

  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  initial begin
    for (int p = 0; p < 6; p++) begin
      req_valid[p] = 1'b0;
      req_domain[p] = '0;
      req_page[p] = '0;
      req_tag[p] = '0;
      req_perm[p] = '0;
    end
  end

`define PTW_ROOT_PORT(i) \
    .rp``i``_req_valid  (req_valid[i]), \
    .rp``i``_req_ready  (req_ready[i]), \
    .rp``i``_req_domain (req_domain[i]), \
    .rp``i``_req_page   (req_page[i]), \
    .rp``i``_req_tag    (req_tag[i]), \
    .rp``i``_req_perm   (req_perm[i]), \
    .rp``i``_cpl_valid  (cpl_valid[i]), \
    .rp``i``_cpl_page   (cpl_page[i]), \
    .rp``i``_cpl_tag    (cpl_tag[i]), \
    .rp``i``_cpl_status (cpl_status[i]),

  chitral_ptw dut (
    .clk         (clk),
    .reg_clk     (reg_clk),
    .rst_n       (rst_n),
    .reg_rst_n   (reg_rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    `PTW_ROOT_PORT(0)
    `PTW_ROOT_PORT(1)
    `PTW_ROOT_PORT(2)
    `PTW_ROOT_PORT(3)
    `PTW_ROOT_PORT(4)
    `PTW_ROOT_PORT(5)
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata)
  );

`undef PTW_ROOT_PORT

  // Core clock 1.1 GHz, register clock 200 MHz
  always #0.4545 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;
