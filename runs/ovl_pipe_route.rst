ovl_pipe: clock tree, routing and GDS
=====================================

.. image:: ovl_pipe_route.png
   :width: 400

The partition was taken from placement through the clock tree, global and detailed routing and
the ECO stage to its GDS and views. From the clock tree on, every stage holds the slow and the
fast corner in one session, repairs setup at SS and hold at FF, and sources the constraints again
once the tree is built, so that the port budgets count from the registers' mean clock arrival.

The first tree hung each SRAM's clock pin, through a buffer of its own, on the parent net of the
nearest leaf buffer. Most registers near the SRAMs sit behind the stage clock gates, so the first
try clocked the group, member and endpoint SRAMs from gated nets. The script now takes only leaf
buffers with no clock gate between them and the clock port. These lie up to 68 um from the SRAMs,
and with a BUFx4 parent and a BUFx6f beside the pin the SRAMs were clocked 80 to 110 ps after the
registers. A BUFx12f beside each pin and the parent driver upsized to BUFx12f brought that to 16
to 34 ps after the registers at SS, which the read-to-compare paths can afford and which eases
hold at the SRAM inputs.

The first detailed route left six spacing markers on M4, one at each corner where a table SRAM
met the top of a MAC way (run record "ovl_pipe: six MAC ways"). The table row now stands 2.16 um higher, and the
route ends with no marker.

The drop on the partition's grid, fed at its M6 pins, was read with the router's own analysis at
the typical corner and Liberty's default activity (45 mW, SRAMs by their Liberty only, so an
estimate). With M5 straps every 5.4 um the worst drop was 0.87% on VDD and 0.82% on VSS, twice the
partition's 0.4% share. Denser M6 straps changed nothing, and M5 straps every 2.7, 1.8 and 1.35 um
gave 0.43, 0.30 and 0.25%. The grid now has M5 straps every 1.8 um, and the routed partition reads
0.18% on VDD and 0.17% on VSS.

====================================== ============ ============ ============ ============
Figure                                 Placement    Clock tree   Global route Routed
====================================== ============ ============ ============ ============
Cells (no fill)                        17,169       19,932       21,043       21,043
Cell area (um2)                        2,755.5      3,033.1      3,136.9      3,136.9
Utilization                            54.12 %      55.20 %      55.61 %      55.61 %
SLVT share                             2.74 %       3.42 %       2.50 %       2.50 %
Setup WNS at SS                        +48.0 ps     +9.6 ps      +11.8 ps     +38.3 ps
Hold WNS at FF                         n/a          +9.6 ps      +12.7 ps     +9.9 ps
Overflow                               n/a          n/a          0            0
Router markers                         n/a          n/a          n/a          0
====================================== ============ ============ ============ ============

Placement is timed with ideal clocks on estimated wires, the clock tree on estimated wires, global
routing on the routes' estimate and the routed layout on extracted parasitics. The global route
exceeds the adjusted capacity on 591 gcell edges, all with free tracks, mostly along the south
edge where the spine pins meet the channel mouths. The ECO stage found nothing to mend on the
routed layout (setup +38.3 ps at SS, hold +9.9 ps at FF, no slew or capacitance violation in the
flow's timing), so the final layout is the routed one.

The tree has 3,896 register sinks, 498 clock buffers and a depth of 7 to 9 levels. From the
flow's own clock report on extracted parasitics::

    core_clk slow: 3896 registers, insertion 297.6 ps mean, 289.0 to 315.9 ps, skew 26.9 ps
    core_clk fast: 3896 registers, insertion 169.6 ps mean, 160.5 to 186.8 ps, skew 26.2 ps
      u_mac.g_way[4].u_sram.u_mem: 331.4 ps, +33.8 ps from the registers' mean

Hold took 3,346 buffers, 2,210 of them behind the tree and 1,104 at global routing. Most sit on
scan hops (flop to scan input) and on paths between flops behind different clock gates, where the
skew of 26 ps at FF, the 8 ps uncertainty and the 10 ps margin meet short paths.

The latest routed paths run into the ECMP member offset (stage 8), the BIST address and the MAC
ways' address pins (stage 3)::

    u_ecmp.member_offset[7]$_DFF_P_/D (SDFHx3_ASAP7_75t_R) 1186.91 1148.58   38.33 (MET)
    u_mbist.address[4]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1192.64 1147.57   45.07 (MET)
    u_mac.g_way[3].u_sram.u_mem/addr_in[5] (fakeram_256x128) 1208.13 1159.84   48.29 (MET)

Every timing figure rests on SRAM views that are typical only, under a 10% derate, so they are
estimates. The flow's own slew count did not see nets under case analysis, which the first whole sign-off
then found (run record "ovl_pipe: whole sign-off").
