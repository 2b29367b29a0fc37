module ovl_pipe (core_clk, ready);
  input core_clk;
  output ready;
  BUFx2_ASAP7_75t_R u_ready (.A(core_clk), .Y(ready));
endmodule

module ovl_top (core_clk);
  input core_clk;
  ovl_pipe u_pipe0 (.core_clk(core_clk));
  ovl_pipe u_pipe1 (.core_clk(core_clk));
  ovl_pipe u_pipe2 (.core_clk(core_clk));
  ovl_pipe u_pipe3 (.core_clk(core_clk));
  ovl_pipe u_pipe4 (.core_clk(core_clk));
  ovl_pipe u_pipe5 (.core_clk(core_clk));
  ovl_pipe u_pipe6 (.core_clk(core_clk));
endmodule
