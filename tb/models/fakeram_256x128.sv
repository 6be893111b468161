// Simulation model of the 256x128 SRAM macro

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  // Write replaces the word, read returns the old contents
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else if (ptw_tb_fault_pkg::tlb_fault_remaining > 0 && addr_in == ptw_tb_fault_pkg::tlb_fault_address
                   && (mem[addr_in] & ptw_tb_fault_pkg::tlb_fault_select) != '0) begin
        // Corrupt the stored word before this read, for the parity tests
        mem[addr_in] = mem[addr_in] ^ ptw_tb_fault_pkg::tlb_fault_mask;
        ptw_tb_fault_pkg::tlb_fault_remaining = ptw_tb_fault_pkg::tlb_fault_remaining - 1;
        ptw_tb_fault_pkg::tlb_fault_applied = ptw_tb_fault_pkg::tlb_fault_applied + 1;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
