set_units -time ps -capacitance fF

# core clock
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mission mode holds the scan enable and the test mode low
set_case_analysis 0 [get_ports scan_en]
# test_mode is low outside the tester, so the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have a typical view only, so they take twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# descriptor and result, outer edge
set_input_delay {*}$core_outside -max 450 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_outside -max 570 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_data[*]}]

# spine inputs, launched by registers of the top
# The launching register is clocked within 15 ps of ours by the clocking plan, but flat timing of the
# third top layout reads up to 32.9 ps at SS and 23.9 ps at FF between the registers at the two ends
# of a spine port. The budgets give up the excess with margin, 20 ps of setup and 10 ps of hold.
set spine_inputs [get_ports {pipe_rst_n bc_valid bc_data[*] mbist_start}]
set_input_delay {*}$core_outside -max 490 $spine_inputs
set_input_delay {*}$core_outside -min -10 $spine_inputs

# spine outputs, captured by registers of the top
# The capturing register may be clocked 15 ps after ours by the plan and needs about 10 ps of hold at
# FF, so outputs hold 25 ps, and 10 ps more for the excess alignment above; setup gives up 20 ps.
set spine_outputs [get_ports {bc_credit lrn_valid lrn_data[*] rb_valid rb_data[*] mbist_done mbist_fail[*] pipe_ready}]
set_output_delay {*}$core_outside -max 490 $spine_outputs
set_output_delay {*}$core_outside -min -35 $spine_outputs

# scan
set_input_delay {*}$core_outside -max 470 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min -25 [get_ports {scan_out[*]}]
