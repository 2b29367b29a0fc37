ovl_pipe: six MAC ways
======================

.. image:: mac_ways_place.png
   :width: 400

The first synthesis was run at three, four and six MAC ways to choose the table size. Six ways
came nearest the planned 25,000 cells per partition, so ``MAC_WAYS`` is 6 and the partition now
holds twelve SRAMs. The worst slack before repair grew with the wider compare in stage 4.

============================== ========== ========== ==========
Synthesis                      3 ways     4 ways     6 ways
============================== ========== ========== ==========
Cells                          13,055     13,742     15,136
Registers                      3,773      3,814      3,896
Area with the SRAMs (um2)      8,620      10,078     13,004
Worst slack before repair      -67 ps     -61 ps     -190 ps
============================== ========== ========== ==========

The floorplan script needed no change for the six ways. It pairs the ways in order (way 0 MY
facing way 1 R0 across a compare channel, then ways 2 and 3, then 4 and 5), so the south row is
three facing pairs with the back edges of neighbouring pairs abutting. The six table SRAMs stand in
a second row in data-flow order, each pair facing a channel. The outline follows from the
synthesized cells with scan flops (2,581 um2) and the SRAMs (10,953 um2) at 53%, which is
25,536 um2. The square root of that (159.8 um) is taller than the two macro rows and the north
band, so the core is square.

The first route of this floorplan left six spacing markers on M4 where the lowest pins of the
table SRAMs met the tops of the MAC ways, which they touched. The table row now stands 2.16 um
(eight rows) above the MAC row, which left the router with no marker.

==================================== ==================== ====================
Figure                               4 ways               6 ways
==================================== ==================== ====================
Core                                 136.2 x 146.1 um     159.7 x 159.8 um
MAC channels                         (two)                19.8, 19.8, 19.9 um
Table channels                       (three)              27.8, 27.8, 27.8 um
North band                           20.1 um              31.6 um
Placed cells                         15,506               17,196
Placed utilization                   54.18 %              54.08 %
SLVT share after placement           5.15 %               6.05 %
Placed WNS at SS (ideal clocks)      +0.106 ns            +0.091 ns
==================================== ==================== ====================

The latest paths after placement are the ECMP product (stage 8), the result pins and the MAC
ways' address pins (stage 3)::

    u_ecmp.low_product[19]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  879.36  782.68   96.68 (MET)
    res_data[37] (output)                                 348.00  247.52  100.48 (MET)
    u_mac.g_way[4].u_sram.u_mem/addr_in[7] (fakeram_256x128)  868.00  763.64  104.36 (MET)

The flow was also taken through placement at three and five ways, on a copy of the RTL with the
package changed, to see that it copes with the whole accepted range. Five ways gave a core of
150.4 x 150.9 um with way 4 alone at the east edge, facing a channel to its west, and the
floorplan check was clean. Three ways gave a core of 117 x 146 um at 53%, which is too narrow for
the three channels of the table row (124.4 um at least). The script now widens the core to the
channels and says so, and the core then stands at 51% after placement, which the floorplan check
reports as a miss of the 53% target. At three ways the table row would need another arrangement.

Not checked here: the clock tree, routing and the fast corner, which the back-end runs cover.
