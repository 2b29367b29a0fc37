Release 2.3
===========

Release 2.3 is release 2.2 with two mends to the service mask at the top and a sixth attempt at
the spine alignment, with the top laid out again from the current RTL. The partition did not
change: it is rebuilt from the same inputs, and its views and figures equal release 2.2's.

A write in the cycle of a direct join
-------------------------------------

A pipe joins the mask directly only while no table write has been sent since pipe 0 last joined and
no configuration write has been made since ``core_rst_n``. The registers that track this learn of a
write one cycle after it is sent, and the write goes to that cycle's mask. A write sent in the very
cycle in which pipes 4 to 7 joined after a power-up therefore missed them, and they joined without a
sweep: with ``VXLAN_PORT`` written to 1234 they kept port 4789, and a VNI row written by ``TBL_CMD``
read 0 there for good. A direct join, and the choice between a direct join and a sweep, now also
require that no table or configuration write is sent in the same cycle, and the pipes that leave the
mask when pipe 0 joins include those written in that cycle.

A pipe that leaves when pipe 0 joins
------------------------------------

A pipe with rows written that is still in the mask when pipe 0 joins leaves the mask and returns
through a sweep. If that pipe was in service (pipe 1 put in service during a BIST of pipe 0 alone),
only the top took it out of service: out of the mask it receives no message, so its own in-service
flag stayed set and it answered every descriptor through its sweep, from tables that the sweep was
rewriting. Pipe 0 now joins only once each such pipe in service has been sent
``OP_OUT_OF_SERVICE``; the service request leaves those pipes out, so the message follows at once.
The service request reads the registered written flags only: a first form that also read the writes
of the same cycle made a combinational loop through the broadcast arbiter, which synthesis reported
on seven bits of ``going``, and its layout missed setup by 1,653 ps before the trim. That
layout was discarded.

The interface states the rule (Novarupta-OVL interface, Pipe service and the broadcast mask).

Bench cases
-----------

The bench's run ``rejoin`` has three new cases, written from the interface by an engineer who had
not written the RTL. A configuration write and, apart, a table write are stepped one core cycle at a
time over the direct join of pipes 4 to 7 after a power-up, each step after its own core reset, until
the join turns from direct to a sweep. Pipe 1 is put in service during a BIST of pipe 0 alone and
fed a descriptor every other cycle from before pipe 0's join to the end of its sweep.

On the design before the change (commit bebc4f0), with seeds 1 to 3 alike::

    ERROR ... configuration write at the join, offset 0: pipes 11110000 wrong: pipe 4 miss 2 for 3, ...
    ERROR ... table write at the join, offset 0: pipes 11110000 wrong: pipe 4 miss 3 for 4, ... pipe 4 reads 0000000000000000 with status 0, ...
    ERROR ... pipe 1 leaves when pipe 0 joins: pipe 1 gave 4064 results for the 4064 descriptors from pipe 0's join to the end of its sweep, 300 for the 300 sent from 64 cycles after the join
    ERROR ... out-of-service counter of pipe 1 rose by 0, the bench saw 0 drops and sent 4064 descriptors while it was out of service
    BENCH FAIL (4 errors)

On the new design the run passes with seeds 1 to 3 in Verilator (14.6 to 14.8 s, against 9.9 s
before) and in the four-state simulator. A first version of the third case also counted pipe 1's
results after its sweep against the model, which takes on pipe 0's empty tables only after the case
(13 VNI misses with seed 1); those results are now held to a VNI miss instead.

Spine alignment: the sixth attempt
----------------------------------

The first layout of the changed RTL read 16.9 ps at SS (``u_pipe6/bc_data[112]``) and 16.0 ps at FF
pair by pair in flat timing, worse than release 2.2 at SS. The trim's descent had stopped after one
swap::

    worst pair: 16.4 ps before, 16.3 ps after 1 swaps: clkbuf_leaf_10_clock_column_0_out BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_R
    slow u_pipe6: worst pair 16.2 ps at bc_data[112], top later by up to 16.2 ps, partition later by up to 7.6 ps

The register that drives ``bc_data[112]`` of pipes 2 and 6 stood 16.3 ps after the partitions'
register at SS and 5.0 ps at FF, and its leaf buffer clocks 40 other registers, some paired the other
way, so each of its flavours overshot the pair. The descent only tried the buffers of the worst pair.
Two swaps together (this pair's leaf with another cell) found nothing either. A balance pass now tries
each leaf buffer at the spine ports in turn and keeps a flavour that lowers the sum of squared port
gaps beyond 10 ps without raising the worst pair, and the descent and the pass repeat up to four
times. On the same routed database this took 44 swaps.

Flat timing of mission mode (``make checks-flat checks-alignment``), worst pair:

================================ ============================== =============================
Layout                           SS                             FF
================================ ============================== =============================
Release 2.2                      15.6 ps, u_pipe0/mbist_fail[6] 16.4 ps, u_pipe2/bc_data[113]
Release 2.3 route, descent alone 16.9 ps, u_pipe6/bc_data[112]  16.0 ps, u_pipe2/rb_valid
Release 2.3                      14.2 ps, u_pipe7/bc_data[101]  16.0 ps, u_pipe2/rb_valid
================================ ============================== =============================

Each partition's worst pair in release 2.3 (flat timing)::

    flat: func SS: u_pipe3 worst pair 14.1 ps at bc_data[101]
    flat: func SS: u_pipe7 worst pair 14.2 ps at bc_data[101]
    flat: func FF: u_pipe2 worst pair 16.0 ps at rb_valid
    flat: func FF: u_pipe6 worst pair 15.9 ps at rb_valid
    flat: func FF: u_pipe7 worst pair 15.1 ps at bc_data[2]

and 10.0 to 14.5 ps for the others. SS meets 15 ps for the first time; FF misses it by 1.0 ps, and
``signoff/pending`` lists that figure. The FF pair left is ``rb_valid`` of pipes 2 and 6, which
enables the 129 registers that capture their read-back data. Those registers hang on leaf buffers in
two columns and spread over 11.3 ps at FF (357.3 to 368.6 ps); the earliest, on
``clkbuf_leaf_14_clock_column_2_out``, stands 16.3 ps before the partitions' register by the top's
own figure and its buffer already has the slowest flavour (RVT). The partitions' own clock cells
move both corners together by a flavour, which at SS would take the top-late pairs of pipes 2 and 6
(up to 10.8 ps) past the worst. Two further trims on the same routed database let the balance
pass also try the buffers above the leaves, and then the column pads as well; each kept the same 44
swaps and the same figures (13.6 ps and 16.3 ps by the top's own figure). The leaf buffer and the
buffer above it already have the slowest flavour, and a slower flavour higher up or in a pad also
moves registers whose pairs are near the worst. The script stays as committed.

The top draws the same as release 2.2 at the README's scale (``ovl_top_release1.png``, equal byte
for byte). Its global-route congestion (``make pictures-ovl_top``, scaled down):

.. image:: ovl_top_congestion_release23.png
   :width: 480

The global route leaves 235 gcell edges over their adjusted capacity, each with free tracks (59 in
release 2.2), most of them in the spine beside the register block and the insert engine, and the
detailed route is clean. The route reads +55.2 ps of setup at SS before the trim (+12.5 ps in
release 2.2), so the trim's flavour repair needs fewer fast cells and the top's SLVT share is 7.7 %
(11.1 %). The top's own registers spread over 17.6 ps at SS and 16.3 ps at FF after the trim (31.7 ps
and 21.1 ps in release 2.2). The top's pin placer put 284 of 2,711 pins at other places along their
edges (99 on the west edge, 185 on the south); the new abstract is in ``views/``.

What was built
--------------

A fresh clone of the repository at commit 2dab3a6, with ``build/`` a link to an empty folder, ran
``make -j3 all`` (02:00 to 02:13: both levels from synthesis to GDS, views, the top's bump sources,
power intent check and pictures). Its final DEFs and netlists, and the top's synthesized netlist,
equal by SHA-256 those of the development build from which the views and figures were committed.
Later commits change documents and records only. Every layout stage ran at four threads.

Runs
----

The sign-off runs are the command's release runs (``SIGNOFF_FLAGS=--release``) on that clone, one
whole run at a time. The record run of the top ran before, on the development build, as a partial
run with ``--record`` (lock, rebuilt, design, size, placement, routing, slack, power, corners); the
partition's figures did not move, so its rows in ``runs/signoff.csv`` stand.

=============================================== ============== ======== ======== ==========================
Run                                             Command        Start    Minutes  Verdict
=============================================== ============== ======== ======== ==========================
``ovl_top`` record run                          ``signoff run  01:44    9        SIGNOFF PARTIAL, 9 figures
                                                --only``
``ovl_pipe`` release run                        ``make         02:14    9        SIGNOFF PASS, 30 passed
                                                signoff-ovl_
                                                pipe``
``ovl_top`` release run                         ``make         02:23    67       SIGNOFF PASS, 31 passed
                                                signoff-ovl_
                                                top``
``make checks`` but ``targets``, and            make           02:28    6        all pass but ``alignment``
``checks-selftest``, beside the top's run                                        (listed); 14 of 14 bad
                                                                                 inputs fail
``make checks-targets``, after the top's run    make           03:34    1        PASS
``.ci/run``, clean clone, empty ``HOME``        ``.ci/run``    02:28    13       11 passed, 0 failed
``make sim``, both simulators                   make           02:45    5        26 of 26 runs pass
=============================================== ============== ======== ======== ==========================

Partition
---------

::

    PASS  gatesim      20 of 20 items passed, 444 s
    PASS  ir           2 of 2 items passed, 529 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_lookups_per_us=530.22 bench_latency_cycles=12 synth_cells=15217 die_area_um2=26227 core_area_um2=25532 cell_area_um2=3204.6 wire_length_um=3.109e+05 power_mw=46.05 period_ns=0.943 setup_slack_ns=0.030795 hold_slack_ns=0.008626 timed_endpoints=18646 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS ovl_pipe: 30 passed; not applicable: frozen, antenna, levels, faults

Setup +30.8 ps, hold +8.6 ps, 46.05 mW, drop 0.198 %, mutants 100 % of all and of control,
coverage 100 % of lines and branches, DRC none outside the stock rules: all as in release 2.2. The
partition's bench leaves out ``rejoin``, which exercises the top's logic.

Top
---

The release run of ``ovl_top`` (every check, the release bars applied)::

    PASS  ir           3 of 3 items passed, 825 s
    PASS  rtl          7 of 7 items passed, 946 s
            note: not a full proof: 48 of 26085 compare points rest on 20000 random cycles (u_table_ctrl.u_engine.hash[0][0], u_table_ctrl.u_engine.hash[0][1], u_table_ctrl.u_engine.hash[0][2] and 45 more)
    PASS  mutants      2 of 2 items passed, 1916 s
            note: survivor 99 (control): rtl/ovl_ahb_bridge.sv:118: u_ahb_bridge.take stuck at 0 as the condition of 'ack_error <= 1'b0;', in the logic of u_ahb_bridge.ack_error
    PASS  drc          3 of 3 items passed, 3244 s
            note: the deck ran on 566 of the die's 2829 windows; --seed draws others
            note: 673028 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  clocks       16 of 16 items passed, 3965 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lookups_per_us=530.22 bench_latency_cycles=12 synth_cells=28363 die_area_um2=2.7507e+05 core_area_um2=2.7273e+05 cell_area_um2=5894.3 wire_length_um=5.8782e+05 power_mw=384.81 period_ns=0.943 setup_slack_ns=0.051641 hold_slack_ns=0.010631 timed_endpoints=36645 exceptions=17 excepted_endpoints=384 max_delays_ns=0.943
    SIGNOFF PASS ovl_top: 31 passed; not applicable: frozen, antenna, faults

Every check passed, the bench's twelve runs among them (``rejoin`` with its three new cases).
Mutants 100 % of all and 95 % of control (the AHB bridge's survivor, as before, and none in the
service mask); coverage 99.94 % of lines and 99.87 % of branches (the sweep's configuration arm,
``rtl/ovl_restore_sweep.sv:219``, as before). Setup +76.7 ps in ``shift``. The drop is 1.42 % on
VDD (at a hold buffer by the south edge, x 256.2 um), 1.58 % on VDD_SW (at ``u_pipe6``) and
1.49 % on VSS (at ``u_pipe1``), limit 2.0 %, each partition at 46.05 mW. The DRC deck's unjudged
markers lie in 15 stock rules (14 in release 2.2). The top's registers at its ports stand up to
12.6 ps from their mean arrival (27.1 ps in release 2.2). The design checks on the clone: scan shift
through every chain (the partition's four of 974 flops, the top's four of 9,610 and one of 143),
with 28 spare flops in each partition and 46 at the top off the chains; no unknown control output
after reset (29,242 samples); the off state with no unknown past a clamp (39,202 samples, 53,529
results) and with time-outs and a withdrawal (20,517 samples, 36,304 results); flat setup +31.9 ps
and hold +9.9 ps; the hand-off SDCs within 0.002 ps of sign-off at every port; the targets (SLVT
2.5 % and 7.7 %, the partition 55.9 % full routed, channels 10.04 um, drop 1.58 % at the top); and
14 of 14 bad inputs fail. The bench passes in both simulators, ``rejoin`` and ``timeout_reset``
included.

Timing and power against release 2.2
------------------------------------

Top figures are the sign-off command's (partitions by their views); flat figures, insertion delay,
skew and alignment are ``checks-flat`` with ``checks-alignment`` on each release's build.

=================================== ================ ================
Figure                              Release 2.2      Release 2.3
=================================== ================ ================
Top setup, SS, ``func``             +77.0 ps         +51.6 ps
Top setup, SS, ``shift``            +80.3 ps         +76.7 ps
Top hold, FF                        +13.6 ps         +10.6 ps
Top route before the trim, SS       +12.5 ps         +55.2 ps
Flat setup, SS                      +31.9 ps         +31.9 ps
Flat hold, FF                       +7.6 ps          +9.9 ps
Top insertion and skew, SS          645.7 / 31.7 ps  640.2 / 17.6 ps
Top insertion and skew, FF          376.3 / 21.1 ps  368.5 / 16.3 ps
Partition insertion and skew, SS    253.6 / 36.5 ps  252.6 / 36.5 ps
Partition insertion and skew, FF    146.9 / 25.8 ps  146.6 / 25.8 ps
Spine alignment, SS / FF            15.6 / 16.4 ps   14.2 / 16.0 ps
Port skew at the port registers     27.1 ps          12.6 ps
Power, top                          384.22 mW        384.81 mW
Drop, VDD / VDD_SW / VSS            1.31 / 1.58 /    1.42 / 1.58 /
                                    1.49 %           1.49 %
SLVT share, top                     11.1 %           7.7 %
Cells, top, synthesized / final     28,232 / 41,131  28,363 / 40,741
=================================== ================ ================

The trim's flavour repair reached +63.2 ps of setup on the router's extraction (+67.4 ps in release
2.2), and sign-off reads +51.6 ps, 25.4 ps below release 2.2; the path behind the difference was not
examined. Flat timing reads the same +31.9 ps, inside the partitions. The cell counts include the
552 spares.

Not run
-------

``make model``: no protocol model covers the service mask. ``checks-alignment-grt``: the global-route
estimate does not forecast the routed figure, and this attempt was judged on the routed database.
The first layout of the current RTL with the combinational loop was not taken further than its
trim, and its route figures other than its setup were not kept.
