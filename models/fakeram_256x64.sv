`include "models/ovl_sram_counts.svh"

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] rows [256];

  // a write returns the old row, and the output holds while disabled
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= rows[addr_in];
      if (we_in) begin
        rows[addr_in] <= wd_in;
      end
    end
  end

  // accesses counted for the testbench
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1)
      ovl_sram_counts_pkg::writes++;
    if (ce_in === 1'b1 && we_in === 1'b0)
      ovl_sram_counts_pkg::reads++;
  end

endmodule
