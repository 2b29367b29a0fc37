ovl_top: power grid, bumps and early drop
=========================================

The top's grid was built in the floorplan and its static drop analysed on the placed design with
its clock tree, before routing. The partition measures 161.89 x 162.00 um at six MAC ways, which
sets a die of 683.75 x 402.30 um. The bump grid is centred on it, 13 columns by 8 rows at 50 um,
so three rows lie over each partition row and two over the spine: 52 VSS, 33 VDD and 19 VDD_SW
bumps.

The grid has these layers:

======= ===================================================== =========================================
Layer   Straps                                                Nets
======= ===================================================== =========================================
M1, M2  rails along the rows, 0.018 um                        VDD, VSS
M5      0.12 um pairs at 10.8 um, over the strips and spine   VDD, VSS
M6      0.288 um pairs at 5.4 um, over the strips and spine   VDD, VSS
M7      0.544 um pairs at 10.8 um, over the whole core        VDD_SW over pipes 4 to 7, else VDD; VSS
M8      1.6 um pairs at 6.25 um within each band              VDD_SW over the south row, else VDD; VSS
M9      1.6 um pairs at 6.25 um, eight to a bump column       as M8; one line in eight stays VDD
======= ===================================================== =========================================

The partitions' M6 supply pins are reached by the M7 straps. Pipes 4 to 7 have their VDD pin on
VDD_SW. The south strip's VDD comes over the south row on the M9 line halfway between two bump
columns, which is never under a pad. The channels between partitions and the ends of the partition
rows hold no rows, so every cell of the top stands on VDD in a strip or the spine, and the rows
beside the keep-out are removed with it, since their rails would run into its obstructions. Each
bump is a set of pins where the M9 straps of its net cross its 16 um pad, three per pad, and the
sign-off sources are points every 4 um along those pins.

The drop was computed at the typical corner with an estimated peak current, since no workload
activity is available yet. Each partition's logic was taken from its final layout at an activity of
0.2 per cycle (14.98 mW), and its macros at the specification's figures: six 256x128 ways at 4 mW
read every cycle and six other macros at 2 mW read every other cycle, 24 + 6 = 30 mW. The top's
cells were taken at the same activity (25.43 mW). M8 and M9 were given the extraction rules'
resistance, which the platform leaves out. All figures here are estimates::

    partition 44.98 mW each (estimate), top cells 25.43 mW at activity 0.2
    VDD      750 source points, worst drop   8.21 mV,  1.17 % of 0.70 V (limit 2.0 %)
    VDD_SW   456 source points, worst drop   9.28 mV,  1.33 % of 0.70 V (limit 2.0 %)
    VSS     1248 source points, worst drop   8.61 mV,  1.23 % of 0.70 V (limit 2.0 %)

A first analysis on a placed design without a clock tree, with the partition's placement-stage
abstract, read 76 mV on VSS under the four clock gates of the switched pipes. That abstract gives
the partition's clock pin 558 fF, which a single ICGx1 drove, and its current crowded the M1 rails
next to the gate. The final view's pin is 4.4 fF and the tree buffers it, so the check now runs
after the clock tree.

============= ======================== ============================
Rail          Placement abstract, no   Final views, after the tree
              tree (first netlist)
============= ======================== ============================
VDD           6.14 %                   1.17 %
VDD_SW        1.36 %                   1.33 %
VSS           10.86 %                  1.23 %
============= ======================== ============================

Not checked here: the drop at the workload's own activity, which the sign-off run computes once
the testbench runs, and current density, which the kit gives no limit for.
