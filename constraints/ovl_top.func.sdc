set_units -time ps -capacitance fF

# core clock
create_clock -name core_clk -period 943 [get_ports core_clk]

# fabric clock
create_clock -name hclk -period 2000 [get_ports hclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mission mode holds the scan enable and the test mode low
set_case_analysis 0 [get_ports scan_en]
# test_mode is low outside the tester, so the clamps and clock gates follow their registers
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# descriptors and results
set_input_delay {*}$core_outside -max 380 [get_ports {desc_p*}]
set_input_delay {*}$core_outside -min 0 [get_ports {desc_p*}]
set_output_delay {*}$core_outside -max 470 [get_ports {res_p*}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_p*}]

# AHB-Lite on the fabric clock
set_input_delay {*}$fabric_outside -max 900 [get_ports {ahb_h*} -filter "direction == input"]
set_input_delay {*}$fabric_outside -min 0 [get_ports {ahb_h*} -filter "direction == input"]
set_output_delay {*}$fabric_outside -max 900 [get_ports {ahb_h* ahb_irq} -filter "direction == output"]
set_output_delay {*}$fabric_outside -min 0 [get_ports {ahb_h* ahb_irq} -filter "direction == output"]

# regulator request, sampled by the board without a clock
set_output_delay {*}$core_outside -max 470 [get_ports vdd_sw_req]
set_output_delay {*}$core_outside -min 0 [get_ports vdd_sw_req]

# scan, chains 0 to 3 on the core clock through the partitions
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max 380 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 470 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# The chains run from each partition's scan output to the next partition's scan input. In this
# mode scan_en holds every scan flop on its D input, so nothing is captured from these hops; the
# shift mode times them at the tester's clock. Both pins are named as -through points, so that the
# exception also holds where the partitions are read as netlists.
set_false_path -through [get_pins {u_pipe*/scan_out[*]}] -through [get_pins {u_pipe*/scan_in[*]}]

# scan, chain 4 on the fabric clock
set_input_delay {*}$fabric_outside -max 900 [get_ports {scan_in[4]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$fabric_outside -max 900 [get_ports {scan_out[4]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[4]}]

# asynchronous inputs
set_input_delay {*}$core_outside 0 [get_ports {core_rst_n vdd_sw_good}]
set_input_delay {*}$fabric_outside 0 [get_ports hresetn]
# The resets and the regulator's good signal enter two-flop synchronizers, so only the wire to the first stage is bounded.
set_max_delay -ignore_clock_latency 943 -from [get_ports {core_rst_n hresetn vdd_sw_good}]
# The first synchronizer stage resolves whatever it samples, so these inputs have no hold check.
set_false_path -hold -from [get_ports {core_rst_n hresetn vdd_sw_good}]

# clock-domain crossings
# The AHB handshake is four-phase through two-flop synchronizers, and its address and data are held until
# the synchronized request is seen, so each crossing need only settle within the faster period.
set_max_delay -ignore_clock_latency 943 -from [get_clocks hclk] -to [get_clocks core_clk]
# The same holds for the acknowledge and read data on their way back to the fabric clock.
set_max_delay -ignore_clock_latency 943 -from [get_clocks core_clk] -to [get_clocks hclk]
# Crossings are sampled by synchronizers or under a held handshake, so they have no hold check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# The same for the way back.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
