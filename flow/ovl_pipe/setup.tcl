set utilization 0.53
# the outline declared at RTL freeze, which the specification's limits hold
set frozen_core {159.732 159.840}
set core_margin 1.08
set top_layer M6
set top_supply_layer M6
set supply_pin_layer M6
set signal_layers M2-M6
set clock_layers M4-M6

# macros and their rows
set macro_halo 1.0
set channel_min [expr {14.0 + 2 * $macro_halo}]
set north_band_min 20.0
set macro_row_gap 2.16
set tap_distance 25

# pins: descriptor and result on the outer edge, all else on the spine edge
set pin_sides {{^(desc|res)_} north {.} south}
set pin_layer_vertical M5
set pin_layer_horizontal M4

# scan
set scan_chain_clocks {core_clk core_clk core_clk core_clk}
set asynchronous_inputs {}

# ports that the mission-mode constraints hold constant
set case_ports {scan_en 0 test_mode 0}

# placement
set place_density 0.6
set setup_margin 0

# spare clusters: an even grid over the standard-cell area
set spare_stagger 0
set spare_grid {5 4}
set spare_near {}

# checks
set macro_orientations {fakeram* {R0 MY}}

# clock tree: RVT and LVT buffers, skew bounded well inside the port window
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_max_skew 20
set clock_max_slew 40
set sram_clock_buffer BUFx12f_ASAP7_75t_R
set sram_clock_port core_clk

# repair behind the tree: SS for setup, FF for hold
set clock_setup_uncertainty 25
set clock_hold_uncertainty 8
set hold_margin 10
set macro_hold_margin 15
set hold_buffer_percent 30

# routing: signals on M2 to M6, M1 only to reach pins
set routing_adjustment 0.25
set bottom_routing_layer M2
set filler_cells {}
foreach vt {R L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${master}_ASAP7_75t_$vt
  }
}

# ECO on the routed layout
set eco_setup_margin 5
set eco_hold_margin 5
