Spine alignment: the fourth attempt
===================================

The registers on the two sides of each spine port must lie within 15 ps of each other at SS and
at FF. Release 1.0 and 1.1 missed it at 21.7 ps (SS, ``u_pipe3/bc_data[34]``) and 14.7 ps (FF) pair
by pair in flat timing, for two causes named in the release 1.0 records: the partition's 380
spine-port registers spread over 19 to 24 ps at SS inside the partition (217 of them behind clock
gates, which the tree builder balances coarsely against the free branches), and the trunk's west
half slowed in detailed routing (12.2 ps between the means after routing, 5.3 ps after the tree).

What differs from earlier attempts
----------------------------------

The three attempts of release 1.0 padded and sized the top's column trees, and the third top layout
tried a branch of the partition's tree of its own for the ungated spine-port registers, which
spread them further (297.5 to 324.3 ps became 305.0 to 337.1 ps). The trim already gives every
flavour to the trunk halves' buffers and taps after routing. The ECO of release 1.1 put
keep-outs around the trunk, which only keep new wires off a trunk that the router may still move.
This attempt works on the two causes themselves:

- In the partition, every clock buffer between the spine-port registers and the partition's clock
  pin (68 buffers, leaves and their parents, gated and free branches alike) takes the threshold
  flavour that makes the 380 registers' spread smallest at SS and FF together, once on the
  placement's estimate after the tree (``5_cts``) and again on the routed layout's own parasitics
  (``8_eco``). Flavours share footprints, so the second pass keeps every wire.
- At the top, the clock trunk (21 nets from ``core_clk`` to the partitions' clock pins) is routed
  alone first, turned into special metal with obstructions on the next track beside each long run,
  and held so while every other net is routed; its own wires are then put back as ordinary routing,
  shape for shape (``flow/ovl_top/held_trunk.tcl``, ``held_splice.tcl``).

Two other forms were tried and dropped. Delay buffers placed after the tree ahead of the early
registers' clock pins add no less than 13 ps at SS, so a register short by
5 to 12 ps overshoots; on release 1.1's tree they took the spread from 19.4 to 20.5 ps at SS (21.5
to 13.5 ps at FF). Buffer sizes as well as flavours reached 14.4 ps on the placement but 30.3 ps
once routed, since a smaller buffer then drives longer wires than estimated. Holding the trunk as
special metal without the obstructions let signals run beside it at minimum spacing over 521 um,
which slowed its halves by 25 to 38 ps.

Results
-------

Partition, registers at the spine ports (``build/ovl_pipe/views/ovl_pipe_*.spine`` and the stage
logs):

========================================= ============== ============== ===============
Layout                                    SS (ps)        FF (ps)        note
========================================= ============== ============== ===============
release 1.0 and 1.1, routed views         264.3 to 288.1 153.0 to 172.8 23.8 and 19.8
new placement, after the tree             269.6 to 301.2 147.6 to 176.3 31.5 and 28.7
after the flavour pass on the estimate    265.1 to 284.1 147.6 to 167.5 19.0 and 19.9
routed, before the second pass            263.8 to 289.0 153.9 to 169.2 25.3 and 15.3
routed, after the second pass             274.9 to 289.0 153.9 to 169.2 14.1 and 15.3
final views                               249.0 to 263.1 143.0 to 158.2 14.1 and 15.3
========================================= ============== ============== ===============

Top, trunk on release 1.1's global route, routed before the trim (``clock_alignment.tcl``):

=========================== ================ ================ ======================
Trunk                       West minus east  West minus east  Worst against means
                            at SS (ps)       at FF (ps)       at SS (ps)
=========================== ================ ================ ======================
routed with the signals     13.6             8.0              15.4
held, no obstructions       27.1             15.2             26.0
held, with obstructions     9.1              5.6              15.5
=========================== ================ ================ ======================

Flat timing across both levels, pair by pair (``make checks-flat checks-alignment``):

======================================= ============ ============ ========== ======= =======
Build                                   SS (ps)      FF (ps)      flat setup hold    top skew
                                                                  (ps)       (ps)    SS (ps)
======================================= ============ ============ ========== ======= =======
release 1.1                             21.7         14.7         +11.6      +5.7    39.0
this attempt, top aligned to the        16.4         16.9         +31.9      +9.9    14.9
partition's mean
top aligned to the middle of the range  13.7         18.0         +31.9      +7.7    14.8
======================================= ============ ============ ========== ======= =======

The worst ports are ``u_pipe5/mbist_fail[7]`` (SS) and ``u_pipe0/lrn_data[40]`` (FF) for the
mean, and ``u_pipe4/bc_data[79]`` and ``u_pipe4/lrn_data[43]`` for the middle of the range. The
partition's learned-data registers sit behind the learning clock gate and are its earliest at FF
(154 ps on the routed layout) while the message registers on the free leaves are its latest (169
ps), and a flavour moves both corners together, so the spread at FF stays at 15.3 ps. Aligning the
top to the middle of the range shares that spread evenly at SS and meets 15 ps there, but the
trim's residual offsets at FF then add to it. The mean gives the smaller worst figure over both
corners, so release 2.0 keeps it.

Global route as a gate
----------------------

``make checks-alignment-grt`` runs the same flat sessions on the top's global-route estimate. It
read 58.5 ps (SS) and 42.4 ps (FF) on release 1.1's own global route, whose routed and trimmed
layout gives 21.7 and 14.7 ps, and 81.2 and 61.3 ps on this attempt's, which routes to 16.4 and
16.9 ps. The estimate reads the trunk 40 to 80 ps slower than extraction and the trim has not yet
run, so it neither forecasts the routed figure nor ranks the two layouts. Since the top's detailed
routing takes under a minute, the attempt was judged on the routed and trimmed layout instead.

Outcome
-------

The attempt misses 15 ps pair by pair: 16.4 ps at SS and 16.9 ps at FF, against 21.7 and 14.7 ps in
release 1.1. The partition's spine budgets stay widened (20 ps of setup and 10 ps of hold) and the
row stays in ``signoff/pending`` with this figure. What limits it is the partition's spread at FF
(15.3 ps), which the flavours cannot shrink without widening SS.
