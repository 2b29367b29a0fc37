set core_margin 1.08
set top_layer M7
set top_supply_layer M9
set supply_pin_layer M9
set signal_layers M2-M7
set clock_layers M4-M7

# partitions and the spine
set spine_height 60.0
set channel_width 10.0
set strip_height 8.0
set side_margin 2.0
set macro_halo 1.0
set switched_pipes {u_pipe4 u_pipe5 u_pipe6 u_pipe7}
set isolation_band 2.7
set tap_distance 25

# analog keep-out, with no cells and no routing on M1 to M6
set keep_out_size 30.0
set keep_out_layers {M1 M2 M3 M4 M5 M6}

# power grid: rails on M1 and M2, straps on M5 and M6 over the cells, M7 over everything, M8 and
# M9 for power only; bumps on a 50 um grid with 16 um pads
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 10.8
set m5_offset 2.0
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 1.0
set m7_width 0.544
set m7_spacing 2.0
set m7_pitch 10.8
set m7_offset 1.0
set m8_width 1.6
set m8_spacing 1.2
set m8_pitch 6.25
set m8_margin 0.6
set m9_width 1.6
set m9_spacing 1.2
set m9_pitch 6.25
set rail_overhang 0.1
set rail_gap 1.2
set keep_out_clearance 0.5
set bump_pitch 50.0
set pad_size 16.0
set bump_point_pitch 4.0
# Cuts at the default pitch break the spacing rules of V6 and V8.
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# pins: each pipe's descriptor and result over its partition, all else on the west edge
set pin_sides {{^(desc|res)_p[0-3]_} north {^(desc|res)_p[4-7]_} south {.} west}
set pin_layer_vertical M5
set pin_layer_horizontal M4

# scan: the partitions' chains go on through the top's core flops, and the fabric clock has its own
set scan_chain_clocks {core_clk core_clk core_clk core_clk hclk}
set asynchronous_inputs {core_rst_n hresetn vdd_sw_good}

# placement
set place_density 0.6
set setup_margin 0

# spare clusters: an even grid over the spine, and two more beside each unit that later changes
# are most likely to touch
set spare_stagger 14
set spare_grid {16 3}
set spare_near {u_regs. 2 u_power_seq. 2 u_table_ctrl.u_engine. 2 u_table_ctrl.u_broadcast. 2}

# checks
set macro_orientations {ovl_pipe {R0 MX}}
set chains_through_partitions 1

# early drop of the top grid: typical supply, the top's share of the drop budget
set supply_volts 0.7
set ir_limit_pct 2.0
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# clock tree: RVT and LVT buffers; the partitions' own trees are allowed for by their views
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_max_skew 20
set clock_max_slew 40
set trunk_buffer BUFx12f_ASAP7_75t_R
set trunk_span 110.0
set trunk_inset 2.0
set tap_buffer BUFx12f_ASAP7_75t_R
set pin_inset 3.0
set north_driver_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set column_root_buffer BUFx12f_ASAP7_75t_R
set column_pad_buffer BUFx6f_ASAP7_75t_L
set column_pad_estimate 20.0
set column_pad_flavour BUFx6f_ASAP7_75t_SL
set column_last_pad_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set gate_cells {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L}
set alignment_limit 15
set trim_sample 12
set trunk_setup_allowance 20

# repair behind the tree: SS for setup, FF for hold
# Hold keeps 15 ps, since flat timing reads the descriptor inputs of the partitions about 8 ps
# tighter than the partitions' views do (flat hold +2.0 ps at FF at a margin of 10 ps).
set hold_margin 15
set hold_buffer_percent 30

# routing: the plan's limit on signals past the keep-out
set route_adjustment 0.2
set keep_out_signals_max 600
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
