set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
source $::env(FLOW_BLOCK)/setup.tcl

# the router's own map, from a global route with the flow's layers and adjustment
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -congestion_iterations 5

save_image -width 1000 -display_option {{Heat Maps/Routing Congestion} true} -display_option {{Nets/*} false} \
  -display_option {{Instances/Physical/*} false} [file normalize $::env(PICTURE)]
