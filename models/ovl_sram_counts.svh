`ifndef OVL_SRAM_COUNTS
`define OVL_SRAM_COUNTS

// Every SRAM model includes this file, so that any one model compiles alone and the package is
// declared before the first model that uses it. The testbench reads the counts as differences.
package ovl_sram_counts_pkg;
  longint unsigned reads;
  longint unsigned writes;
endpackage

`endif
