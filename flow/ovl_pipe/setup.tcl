set utilization 0.53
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
set tap_distance 25

# pins: descriptor and result on the outer edge, all else on the spine edge
set pin_sides {{^(desc|res)_} north {.} south}
set pin_layer_vertical M5
set pin_layer_horizontal M4

# scan
set scan_chain_clocks {core_clk core_clk core_clk core_clk}
set asynchronous_inputs {}

# placement
set place_density 0.6
set setup_margin 0

# checks
set macro_orientations {fakeram* {R0 MY}}
