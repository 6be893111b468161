// Chitral-PTW testbench root-port agent
module ptw_tb_root_port #(
  parameter int PORT = 0
) (
  input  logic        clk,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [15:0] req_domain,
  output logic [51:0] req_page,
  output logic [9:0]  req_tag,
  output logic [2:0]  req_perm,
  input  logic        cpl_valid,
  input  logic [39:0] cpl_page,
  input  logic [9:0]  cpl_tag,
  input  logic [1:0]  cpl_status
);
  timeunit 1ns;
  timeprecision 1ps;
  import ptw_tb_model::*;
  import ptw_tb_pkg::*;

  bit       holding = 1'b0;
  request_t current;
  bit [9:0] next_tag = 10'd0;
  key_t     done_key;
  string    message;

  initial begin
    req_valid = 1'b0;
    req_domain = 16'h0;
    req_page = 52'h0;
    req_tag = 10'h0;
    req_perm = 3'h0;
  end

  function automatic bit [9:0] free_tag();
    for (int i = 0; i < 1024; i++) begin
      next_tag = next_tag + 10'd1;
      if (!board.tag_busy(PORT, next_tag))
        return next_tag;
    end
    fail($sformatf("port %0d has no free tag", PORT));
    return next_tag;
  endfunction

  always @(negedge clk) begin
    int state;
    core_reset_update();
    state = core_state();

    // check control outputs
    if (x_checks && ($isunknown(req_ready) || $isunknown(cpl_valid)))
      fail($sformatf("port %0d: unknown value on rp_req_ready or rp_cpl_valid", PORT));
    if (state >= 2 && !shift_window && req_ready !== 1'b0)
      fail($sformatf("port %0d: rp_req_ready high while the core is in reset", PORT));

    // check a completion, once the first reset has reached the slice
    if (cpl_valid === 1'b1 && core_reset_seen && !shift_window) begin
      if (x_checks && ($isunknown(cpl_tag) || $isunknown(cpl_status) || $isunknown(cpl_page)))
        fail($sformatf("port %0d: unknown completion fields", PORT));
      if (state >= 2) begin
        fail($sformatf("port %0d: completion for tag %0d while the core is in reset", PORT, cpl_tag));
      end else begin
        if (board.key_of(PORT, cpl_tag, done_key))
          ports[PORT].close_miss(done_key);
        message = board.complete(PORT, cpl_tag, cpl_status, cpl_page, cycle + 1);
        if (message != "")
          fail(message);
      end
    end

    // present the next request and hold it until it is taken
    if (!holding && ports[PORT].next(current, model, port_rng[PORT])) begin
      holding = 1'b1;
      current.tag = free_tag();
    end
    req_valid = holding;
    if (holding) begin
      req_domain = key_domain(current.key);
      req_page = key_page(current.key);
      req_tag = current.tag;
      req_perm = current.perm;
      ports[PORT].offered_cycles++;
    end else begin
      req_domain = 16'(port_rng[PORT].next());
      req_page = 52'(port_rng[PORT].next());
      req_tag = 10'(port_rng[PORT].next());
      req_perm = 3'(port_rng[PORT].next());
    end
    if (holding && req_ready === 1'b1) begin
      if (state < 2)
        board.accept(PORT, current, cycle + 1);
      ports[PORT].accepted++;
      holding = 1'b0;
    end
    ports[PORT].holding = holding;
  end

endmodule
