  // The netlist's scan outputs are the chains' last flops, which mission mode leaves unknown; the
  // RTL holds them at 0, so the testbench sees 0 here and the scan check judges them.
  logic [4:0] chain_out;

  ovl_top_netlist netlist (
    .scan_out(chain_out),
    .*
  );

  assign scan_out = '0;

endmodule
