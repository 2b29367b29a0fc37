ovl_top: second layout, denser M7 over the partitions
=====================================================

.. image:: ovl_top_route2.png
   :width: 600

The top was laid out again from synthesis on the partition's final views and GDS of the current
RTL, whose own whole sign-off ended SIGNOFF PASS (run record "ovl_pipe: whole sign-off", fifth
run). Laid out with the first grid, the top came out exactly as in its route record (42,374 cells,
routed setup +13.7 ps at SS, hold +9.2 ps at FF), since every stage repeats at four threads.

Drop of VDD_SW
--------------

Sign-off draws each partition's whole current at one node of its instance, near its middle, and
reached 2.29 % on VDD_SW with the first grid. There the current leaves the partition's M6 supply
pins through the M7 straps that cross them, one VDD_SW strap every 10.8 um. The M7 pairs over the
partitions now stand at half that pitch, so each M6 pin meets a via stack every 5.4 um. The strips
and the spine keep the pitch of 10.8 um. Both grids were judged by ``signoff run --only ir`` with
each partition at 45.99 mW::

    first grid   fail drop/VDD_SW: 2.2874 % (at most 2), 16 mV at u_pipe5 (255.906, 90.903)
    second grid  PASS ir 3 of 3 items passed

======== ================ ================= =================== ====================
Rail     First grid       Second grid       Early, first grid   Early, second grid
======== ================ ================= =================== ====================
VDD      1.99 % (u_pipe1) 1.31 % (u_pipe3)  1.11 %              1.18 %
VDD_SW   2.29 % (u_pipe5) 1.57 % (u_pipe6)  1.33 %              1.23 %
VSS      1.88 % (u_pipe4) 1.49 % (u_pipe1)  1.21 %              1.14 %
======== ================ ================= =================== ====================

The early estimate spreads each partition's current over its supply pins and so gains less from
the new straps than sign-off does.

Timing
------

The new straps changed the placer's view of the die a little, and the placement, tree and repairs
took another course from there. Detailed routing missed setup at SS by 40.6 ps on 103 endpoints,
most of them the results of pipe 7, which leave the clamp enable of the power sequencer in the spine
and cross the south row to the south strip. The trim stage after routing now closes setup with
threshold flavours alone, which keep footprints and pins, so the routing stands; it checks that no
cell was added and no footprint changed. 49 cells changed flavour::

    trim: setup at the slow corner -37.9 ps before flavour repair, 9.5 ps after; hold at the fast corner 9.1 ps

Flat timing of that layout then missed setup by 10.4 ps on the results of pipe 7. The port budgets
count from the mean clock arrival of the registers, which in flat timing includes the partitions'
registers, 15 to 20 ps earlier than the top's in this tree. The repair now aims at +25 ps, which
takes 542 swaps::

    trim: setup at the slow corner -37.9 ps before flavour repair, 24.7 ps after; hold at the fast corner 9.1 ps

================= ============ =============
Figure            First grid   Second grid
================= ============ =============
Placed cells      42,374       42,345
Cell area         5,935 um2    5,892 um2
SLVT share        3.1 %        6.5 %
Global route      77 edges     124 edges over the adjusted capacity, all with free tracks
Past the keep-out 302          301
Setup, SS         +1.6 ps      +24.7 ps (router's extraction, after the trim)
Hold, FF          +9.2 ps      +9.1 ps
Alignment, SS     12.8 ps      28.8 ps
Alignment, FF     18.1 ps      19.5 ps
================= ============ =============

The spine alignment got worse. In this tree the clock pin of ``u_pipe5`` comes 8 ps before the
other partitions' at SS and 14 ps at FF, so the top's registers at its spine ports follow its
registers by 17.6 to 28.8 ps at SS. Its own clock cells are already of the slowest flavour, and the
trim has no other way to delay them on the routed layout. A further pass that set the flavour of
the top's leaf buffers at the spine ports was tried on a copy: it brought the flow's figure from
28.8 to 22.8 ps but took flat hold at FF from +6.8 to +5.5 ps and left the pair-by-pair figure at
FF no better, so it was not kept. Flat timing of the final netlists passes setup (+4.9 ps at SS)
and hold (+6.8 ps at FF) in both modes (own check ``checks-flat``), so the miss costs margin, not
function; it stays open in ``signoff/pending``.

Global routing left no gcell edge without a free track. The congestion map again shows the crowding
around the keep-out and east of it:

.. image:: ovl_top_congestion2.png
   :width: 600
