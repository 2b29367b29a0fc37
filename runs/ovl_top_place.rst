ovl_top: placement with the partition abstract
==============================================

.. image:: ovl_top_place.png
   :width: 500

The top was synthesized and placed with the eight partitions as the abstract of the placed
partition (its LEF and a Liberty view at SS from placement). The partition measures 138.35 x 148.23
um, which sets a die of 589.6 x 374.8 um for two rows of four partitions, 10 um channels, a 60 um
spine and 8 um port strips. The plan's 658 um assumed 156 um partitions.

Synthesis met the clock only to within 27 ps by its estimate. Its latest path runs from the clamp
register ``u_power_seq.clamped`` through the clamps of a switched pipe to ``res_p4_data``: one
register drives every clamp of four partitions, about 300 gates, within the 470 ps output budget.
A copy of the clamp register for each switched pipe would shorten it. Placement met setup with
repair.

============== ================ =============== ============
Figure         Floorplan        Global place    Placement
============== ================ =============== ============
Cells          27,834           31,661          34,019
Cell area      4,641.7 um2      4,993.4 um2     5,173.0 um2
SLVT share     3.92 %           2.54 %          4.17 %
WNS            n/a              -0.784 ns       +0.063 ns
TNS            n/a              -215.1 ns       0.000 ns
============== ================ =============== ============

The top's core flops continue chains 0 to 3 behind the partitions (1,789 to 1,790 each), and the
fabric-clock flops form chain 4 (109 flops), because the RTL gives the top a single chain of its own
and a chain must not mix clocks.

Not done: the top's power grid (VDD, VDD_SW and VSS on M7 to M9), hold, the clock tree, routing
and flat timing. The timing above rests on the partition's placement-stage abstract.
