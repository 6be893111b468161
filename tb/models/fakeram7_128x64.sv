// Simulation model of the 128x64 SRAM macro

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:127];

  // Write replaces the word, read returns the old contents
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else if (ptw_tb_fault_pkg::cache_fault_words.exists(mem[addr_in])) begin
        // Spoil the stored word's parity before this read, for the parity tests
        ptw_tb_fault_pkg::cache_fault_words.delete(mem[addr_in]);
        mem[addr_in] = mem[addr_in] ^ (64'h1 << 63);
        ptw_tb_fault_pkg::cache_fault_applied = ptw_tb_fault_pkg::cache_fault_applied + 1;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
