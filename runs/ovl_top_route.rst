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

Routing added skew that the tree could not foresee: 9.0 ps at SS before routing and 43.3 ps after,
on the extracted wires. The registers at the spine ports of each partition then spread over up to
43 ps, and their alignment with the partition's registers missed the 15 ps limit. A tighter skew
limit and smaller leaf clusters were tried in the tree and gave the same or worse results after
routing, and the tool's own repair of the routed tree worsened setup and hold without reaching
the limit. A trim stage after routing changes only threshold flavours of clock cells, which share
footprints and pins, so the routing stands. It first sets the tree's buffers, from the root down,
towards the mean arrival of all the top's registers at both corners, keeping a swap only where
setup at SS and hold at FF stay met. It then sets the flavours of each partition's own clock cells
(its leaf buffer, and for pipes 4 to 7 the clock gate and the buffers around it). The alignment is
the largest distance, at each corner, between any top register at a partition's spine ports and
that partition's registers, taken at its clock pin plus the mean of its view's shortest and
longest clock tree path at the pin's slew.

=============== ================ =============== ===============
Figure          Tree, estimated  Routed          Trimmed
=============== ================ =============== ===============
Top skew, SS    9.0 ps           43.3 ps         11.9 ps
Top skew, FF    24.3 ps          20.2 ps         16.0 ps
Alignment, SS   15.0 ps          34.6 ps         12.8 ps
Alignment, FF   26.1 ps          16.3 ps         18.1 ps
Setup, SS       -98.9 ps         +13.7 ps        +1.6 ps
Hold, FF        +2.8 ps          +9.2 ps         +9.2 ps
=============== ================ =============== ===============

The remaining miss is at FF, where the partitions' registers come up to 18 ps after the top's.
The top's tree and the partition's own tree scale differently between the corners, and a
partition's own cells move both corners the same way, so the trim cannot close both. Setup and
hold here are the router's extraction with the tree's figures before routing on estimated wires.

Routing
-------

Global routing left no gcell edge without free tracks (77 edges over the adjusted capacity, all
with free tracks). Signals past the keep-out were counted from the guides that cross both its west
and its east edge in the spine: 302 against the plan's 600, most of them on M4, M6 and M2. The
congestion map shows the crowding around the keep-out and east of it, where most of the top's
logic stands beside pipes 1 and 5.

.. image:: ovl_top_congestion.png
   :width: 600

::

    signals past the keep-out (x 212.92 to 242.92 um) in the spine (y 171.18 to 231.12 um): 302, plan at most 600

Detailed routing ended with no violation of the router's rules, and every row was filled. The
top has 42,374 cells of 5,935 um2 (3.2% SLVT), and the power intent check finds pipes 4 to 7 alone
on VDD_SW, every output of theirs under an isolation strategy on VDD, and the 1,331 cells that
those outputs drive on VDD, the results' clamps in the south strip and the rest in the spine.
