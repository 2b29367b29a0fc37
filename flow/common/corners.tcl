set platform $::env(PLATFORM_DIR)

# Setup is repaired at the slow corner and hold at the fast one in the same session. The SRAMs
# have one typical view, which stands in both corners under its larger derate.
define_corners slow fast

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef [concat $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty -corner slow $lib
}
set fast_block_libs [expr {[info exists ::env(FAST_BLOCK_LIBS)] ? $::env(FAST_BLOCK_LIBS) : ""}]
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) $fast_block_libs] {
  read_liberty -corner fast $lib
}
