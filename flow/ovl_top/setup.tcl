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
set tap_distance 25

# analog keep-out, with no cells and no routing on M1 to M6
set keep_out_size 30.0
set keep_out_layers {M1 M2 M3 M4 M5 M6}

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

# checks
set macro_orientations {ovl_pipe {R0 MX}}
set chains_through_partitions 1
