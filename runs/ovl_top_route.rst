ovl_top: clock tree, routing and GDS
====================================

.. image:: ovl_top_route.png
   :width: 600

The top was taken from placement to GDS with the partition's final views (LEF, and Liberty at SS,
TT and FF). The die is 683.75 x 402.30 um. The partitions' GDS stands in their instances, pipes 0
to 3 R0 and pipes 4 to 7 MX.

Clock tree
----------

The tree builder reads each partition's own insertion delay from the clock tree paths of its view
(about 295 ps at SS and 175 ps at FF) and reaches the partitions' clock pins that much earlier
than the top's registers. The gates of pipes 4 to 7 stay in the tree. The top's registers come out
at about 650 ps at SS and 390 ps at FF, because the pins of the farthest partitions need 350 ps and
the registers must follow them by the partitions' own delay.

The first routed run missed setup by 81 ps on the scan hops between partitions: the chain from
``u_pipe3`` in the north-east corner to ``u_pipe4`` in the south-west corner crosses the die, and
the partition's own scan output takes 638 ps of the period. In ``func`` these hops carry nothing,
since ``scan_en`` holds every scan flop on its D input, so they now have a false path in that mode
and are timed in ``shift``::

    u_pipe4/scan_in[0] (ovl_pipe)        1361.47 1421.42  -59.96 (VIOLATED)

Routing added skew that the tree could not foresee: 8.7 ps at SS before routing, 42 ps after, on
the extracted wires. The registers at the spine ports of each partition then spread over 35 ps,
and the alignment with the partition's registers missed the 15 ps limit. A tighter skew limit and
smaller leaf clusters in the tree were tried and gave the same or worse results after routing.
The trim stage after routing changes only threshold flavours of clock cells, which share
footprints and pins, so the routing stands. It first takes the tree's buffers from the root down
towards the mean arrival of all the top's registers at both corners, keeping a swap only where
setup and hold stay met, and then sets the flavours of each partition's own clock cells (its leaf
buffer, and for pipes 4 to 7 the clock gate and the buffers around it).

=============== =============== ========================= =========================
Figure          After routing   Partition cells trimmed   Tree and partition cells
=============== =============== ========================= =========================
Top skew, SS    42.0 ps         42.0 ps                   see below
Alignment, SS   35.8 ps         26.9 ps                   see below
Alignment, FF   28.5 ps         25.9 ps                   see below
=============== =============== ========================= =========================

Routing
-------

Global routing left no gcell edge without free tracks. Signals past the keep-out were counted from
the guides that cross both its west and its east edge in the spine: 249 against the plan's 600,
most of them on M4, M6 and M2. The congestion map shows the crowding around the keep-out and east
of it, where most of the top's logic stands beside pipes 1 and 5.

.. image:: ovl_top_congestion.png
   :width: 600

::

    signals past the keep-out (x 212.92 to 242.92 um) in the spine (y 171.18 to 231.12 um): 249, plan at most 600
      M2 130, M4 183, M6 117 (guides at its edges)

Detailed routing ended with no violation, and every row was filled.
