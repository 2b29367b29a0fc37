ovl_top: release layout
=======================

.. image:: ovl_top_route4.png
   :width: 600

The release build cloned the repository afresh and built both levels from synthesis, with the
AHB crossing fixes in the RTL, the partition at its declared outline and re-derived spine budgets,
and the top's hold margin at 15 ps. Every stage ran at four threads.

Clock tree
----------

After the tree, each column's gate and buffer brought its two partitions within 1.1 to 1.6 ps of
each other, and the padded column trees met the partitions' spine-port registers within 0.6 ps::

    clock tap 0: 707 spine port registers, 9 pads (2 of them BUFx6f_ASAP7_75t_SL, the last BUFx4_ASAP7_75t_SL), offset -0.1 ps slow, +0.3 ps fast
    clock tap 3: 411 spine port registers, 11 pads (7 of them BUFx6f_ASAP7_75t_SL, the last BUFx4_ASAP7_75t_R), offset +0.6 ps slow, -0.6 ps fast
    slow: top registers 7218, insertion 728.9 ps, skew 7.1 ps
    slow: worst alignment 5.3 ps (limit 15.0 ps)
    fast: top registers 7218, insertion 429.2 ps, skew 10.0 ps
    fast: worst alignment 4.5 ps (limit 15.0 ps)

Routing moved the means apart again, and the trim found no flavour of the trunk or the taps that
helped; the partitions' own cells took other flavours::

    slow: worst alignment 12.2 ps (limit 15.0 ps)
    fast: worst alignment 8.9 ps (limit 15.0 ps)

Trim
----

The first trim of this layout stopped on its own guard: its threshold repair reached +39.9 ps at a
40 ps margin on 1,871 swaps and then mended three hold ends with new buffers, on scan hops whose
launching registers it had made faster. Taking back the added cells and trying smaller margins did
not help, since each try added one to three. With the registers held, the repair keeps every cell::

    trim: setup at the slow corner -25.5 ps before flavour repair, 35.6 ps after at a margin of 70 ps; hold at the fast corner 14.0 ps

Flat timing
-----------

============================== ================= =================
Figure                         Release layout    Third layout
============================== ================= =================
Setup, SS, ``func``            -13.6 ps          -2.4 ps
Hold, FF                       +5.4 ps           +2.0 ps
Alignment, pair by pair        21.7 ps / 14.8 ps 32.9 ps / 23.9 ps
Top skew, SS / FF              21.1 ps / 11.6 ps 28.2 ps / 17.6 ps
Partition skew, SS / FF        32.7 ps / 26.8 ps 35.3 ps / 24.8 ps
============================== ================= =================

The setup miss is on the result ports of ``u_pipe4``, from the result clamp register through its
clamp and four hold buffers to the port::

    flat: func SS setup: WNS -13.6 ps, TNS -592.5 ps
    res_p4_data[15] (output)             1086.47 1105.05  -18.58 (VIOLATED)   (before the 70 ps aim)

The hold buffers serve the path from the partition's result register, and since the net from the
partition pin to the clamp takes no buffer for isolation, they stand behind the clamp, where the
clamp enable shares them. Flat timing counts the port budget from the mean of all registers, which
the partitions' registers pull earlier than the top's. The flow's own timing of the top meets the
port with 35.6 ps. A build before the partition's outline was held read +14.1 ps and +11.8 ps flat,
so the figure moves with the partition's tree. Clocking the result clamp registers ahead of their
column's pads would give the path the pads' delay; it was not tried.

Power intent and bumps
----------------------

The power intent check passed on the release layout::

    power intent: PD_SW holds u_pipe4 u_pipe5 u_pipe6 u_pipe7, 1212 outputs under 8 strategies, clean

The bump script wrote the table ``ovl_top_bumps.csv`` (site, place, net and region of each of the
104 bumps: 33 VDD, 19 VDD_SW, 52 VSS) and this picture:

.. image:: ovl_top_bumps.png
   :width: 600
