set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the cells, the partitions and the M7 to M9 grid; signal wires would hide the cells
save_image -width $::env(PICTURE_WIDTH) -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false} \
  -display_option {{Instances/Physical/*} false} -display_option {{Layers/M1} false} -display_option {{Layers/M2} false} \
  -display_option {{Layers/M5} false} -display_option {{Layers/M6} false} -display_option {{Layers/M8} false} [file normalize $::env(PICTURE)]
