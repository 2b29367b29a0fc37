# deliberate fault for the hand-off constraints check: the first late output budget moves by 1 ns
0,/^set_output_delay -clock core_clk -max -/s//set_output_delay -clock core_clk -max -1/
