read_sdc $::env(SDC)

source $platform/setRC.tcl
# clock nets are routed on M5, whose resistance is well below the platform's average
set_wire_rc -clock -layer M5

set_dont_use $::env(DONT_USE)
