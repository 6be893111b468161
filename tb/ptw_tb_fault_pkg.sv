// Chitral-PTW testbench SRAM fault injection
package ptw_tb_fault_pkg;

  // A read of fakeram_256x128 at tlb_fault_address whose stored word has a bit of tlb_fault_select set
  // first XORs tlb_fault_mask into the stored word, while tlb_fault_remaining is above zero.
  bit [7:0]   tlb_fault_address = 8'h0;
  bit [127:0] tlb_fault_mask = '0;
  bit [127:0] tlb_fault_select = '0;
  int         tlb_fault_remaining = 0;
  int         tlb_fault_applied = 0;

  // A read of fakeram7_128x64 whose stored word is listed here first inverts the word's parity bit, once
  bit         cache_fault_words[bit [63:0]];
  int         cache_fault_applied = 0;

endpackage
