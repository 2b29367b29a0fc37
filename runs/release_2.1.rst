Release 2.1
===========

Release 2.1 is release 2.0 with one functional change, laid out again at both levels from the
current RTL. A configuration write made while pipe 0 was out of the mask (during its own BIST)
ended with OKAY but never reached pipe 0, and pipes that joined the mask in the same cycle as pipe 0
skipped the restore sweep whatever had been written. Such a pipe kept reset or stale configuration
flops and answered miss 1 to all traffic of its tunnels. Now a configuration write needs pipe 0 in
the mask, as a table write does, and gets ERROR otherwise with no register changed, so pipe 0 always
holds the configuration that the registers show. A pipe other than pipe 0 joins directly, in pipe
0's cycle too, only while no configuration write has been sent since ``core_rst_n`` (Novarupta-OVL
interface, Table access and Pipe service and the broadcast mask). The bench's run ``rejoin`` holds
three cases, and each fails on the design before the change.

The change moves the data and load enable of the register block's 560 configuration flops from the
bus to the command register, so it was taken by a new layout of both levels rather than a metal-only
ECO (Novarupta-OVL specification, Late changes). The partition's RTL and flow did not change: it is
rebuilt from the same inputs, its committed views are unchanged byte for byte, and its figures equal
release 2.0's. Outlines, macro places, bumps and the floorplan are those of release 2.0. The top's
pins keep their edges, layers and regions, but the pin placer put 289 of 2,711 at other places
along the west and south edges (95 AHB, clock, reset, scan and power-control pins; 194 descriptor
and result pins of pipes 4 to 7), as it did between releases 1.1 and 2.0. The new abstract is in
``views/``.

The top draws the same as release 2.0 at the README's scale (``ovl_top_release1.png``, equal byte for
byte). Its global-route congestion (``make pictures-ovl_top``, scaled down):

.. image:: ovl_top_congestion_release21.png
   :width: 480

The first route: one short
--------------------------

The first build's route left one violation::

    violation type: Short
        srcs: net:net1955 inst:u_pipe6
        bbox = (416.0530, 171.1360) - (416.1220, 171.1680) on Layer M6
    [WARNING DRT-9910] 1 violations are left after 6 rounds; this layout does not close.

``net1955`` drives pipe 6's ``pipe_rst_n``, an M5 pin 0.024 um wide on the partition's north edge,
with neighbours on every M5 track. The route reached it from M7 through an M6 via, whose landing
lies inside the partition's M6 obstruction. The M5 track in front of the pin was taken by
``_09576_``, the trunk's last leg from ``u_clock_gate6`` to pipe 6's clock pin, which jogs on M6 at
y 171.28 um and rises on that track. The trunk is routed alone ahead of every other net and then
held (record "Spine alignment: the fourth attempt"), so it never saw that the pin needed the track.

Routing the net again, and then the net with the 53 nets that have a shape within 1 um of the
marker, left the same short each time (18 and 16 rounds), since the router does not move held
metal. The fix is in the trunk's own route: every partition pin other than the clock keeps an
obstruction 2 um outward on its own layer while the trunk is routed (5,696 lanes), and the lanes go
before the signal route. The route is then clean, with the same timing (setup -17.1 ps and -830.9
ps TNS at SS, hold +13.8 ps at FF, before the trim), and the trim's clock alignment on the top's
views stays at 11.9 ps (SS) and 8.7 ps (FF).

What was built
--------------

A fresh clone of the repository at commit 268ce80, with ``build/`` a link to an empty folder, ran
``make -j3 all`` (16:20 to 16:31: both levels from synthesis to GDS, views, the top's bump sources,
power intent check and pictures). Its final DEFs and netlists equal, by SHA-256, those of the
development build from which the views and figures were committed. Later commits change documents,
records and the wording of the pending row only. Every layout stage ran at four threads.

Runs
----

The sign-off runs are the command's release runs (``SIGNOFF_FLAGS=--release``) on that clone, one
whole run at a time. The record run of the top ran before, on the development build, as a partial
run with ``--record`` (lock, rebuilt, design, size, placement, routing, slack, power, corners); the
partition's figures did not move, so its rows in ``runs/signoff.csv`` stand.

=============================================== ============== ======== ======== ==========================
Run                                             Command        Start    Minutes  Verdict
=============================================== ============== ======== ======== ==========================
``ovl_top`` record run                          ``signoff run  16:10    9        SIGNOFF PARTIAL, 9 figures
                                                --only``
``ovl_pipe`` release run                        ``make         16:31    14       SIGNOFF PASS, 30 passed
                                                signoff-ovl_
                                                pipe``
``ovl_top`` release run                         ``make         16:45    76       SIGNOFF PASS, 31 passed
                                                signoff-ovl_
                                                top``
``make checks`` but ``targets``, and            make           17:02    7        all pass but ``alignment``
                                                                                 (listed); 14 of 14 bad
                                                                                 inputs fail
``checks-selftest``, beside the top's run
``make checks-targets``, after the top's run    make           18:02    1        PASS
``.ci/run``, clean clone, empty ``HOME``        ``.ci/run``    16:45    14       11 passed, 0 failed
=============================================== ============== ======== ======== ==========================

Partition
---------

::

    PASS  coverage     6 of 6 items passed, 375 s
    PASS  rtl          7 of 7 items passed, 436 s
            note: not a full proof: 94 of 13177 compare points rest on 20000 random cycles (u_endpoint.g_way[1].u_sram.u_mem/addr_in[0], ...)
    PASS  ir           2 of 2 items passed, 620 s
    PASS  drc          3 of 3 items passed, 641 s
            note: the deck ran on 58 of the die's 289 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 653 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_lookups_per_us=530.22 bench_latency_cycles=12 synth_cells=15217 die_area_um2=26227 core_area_um2=25532 cell_area_um2=3204.6 wire_length_um=3.109e+05 power_mw=46.05 period_ns=0.943 setup_slack_ns=0.030795 hold_slack_ns=0.008626 timed_endpoints=18646 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS ovl_pipe: 30 passed; not applicable: frozen, antenna, levels, faults

Setup +30.8 ps, hold +8.6 ps, 46.05 mW, drop 0.198 %, mutants 100 % of all and of control,
coverage 100 % of lines and branches, DRC none outside the stock rules: all as in release 2.0. The
partition's bench leaves out ``rejoin``, which exercises the top's logic.

Top
---

The release run of ``ovl_top`` (every check, the release bars applied; ``patience`` 8)::

    PASS  equiv        6 of 6 items passed, 262 s
    PASS  rtl          7 of 7 items passed, 700 s
            note: not a full proof: 48 of 26064 compare points rest on 20000 random cycles (u_table_ctrl.u_engine.hash[0][0], ...)
    PASS  ir           3 of 3 items passed, 963 s
    PASS  mutants      2 of 2 items passed, 2297 s
            note: survivor 99 (control): rtl/ovl_ahb_bridge.sv:118: u_ahb_bridge.take stuck at 0 as the condition of 'ack_error <= 1'b0;', in the logic of u_ahb_bridge.ack_error
    PASS  drc          3 of 3 items passed, 3544 s
            note: the deck ran on 566 of the die's 2829 windows; --seed draws others
            note: 666785 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  clocks       16 of 16 items passed, 4528 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lookups_per_us=530.22 bench_latency_cycles=12 synth_cells=28257 die_area_um2=2.7507e+05 core_area_um2=2.7273e+05 cell_area_um2=5875 wire_length_um=5.8758e+05 power_mw=383.97 period_ns=0.943 setup_slack_ns=0.063054 hold_slack_ns=0.013079 timed_endpoints=36617 exceptions=17 excepted_endpoints=384 max_delays_ns=0.943
    SIGNOFF PASS ovl_top: 31 passed; not applicable: frozen, antenna, faults

Every check passed, the bench's twelve runs among them (``rejoin`` the new one). Mutants 100 % of
all and 95 % of control (the AHB bridge's survivor, as before); coverage 99.94 % of lines and
99.87 % of branches (the sweep's configuration arm, ``rtl/ovl_restore_sweep.sv:219``, as before).
Setup +90.2 ps in ``shift``. The drop is 1.54 % on VDD, 1.58 % on VDD_SW and 1.89 % on VSS
(limit 2.0 %), each partition at 46.05 mW. The worst VDD and VSS points lie together in the spine
at x 244 um, y 188 um, at the east side of the keep-out beside the column clock buffer
``clkbuf_1_1_0_clock_column_1_out``, where release 2.0's worst was a hold-buffer group in the south
strip near x 245 um; VSS rises by 0.40 points and leaves 0.11 points to the limit. The design checks
on the clone: scan shift through every chain (the partition's four of 974 flops, the top's of 9,608
to 9,609 and 143), with 28 spare flops in each partition and 46 at the top off the chains; no
unknown control output after reset (29,242 samples); the off state with no unknown past a clamp
(39,202 samples, 53,529 results) and with time-outs and a withdrawal (20,517 samples, 36,304
results); flat setup +31.9 ps and hold +8.0 ps; the hand-off SDCs within 0.002 ps of sign-off at
every port; the targets (SLVT 2.5 % and 11.9 %, the partition 55.9 % full routed, channels 10.04
um, drop as above); and 14 of 14 bad inputs fail, the four new ones on an earlier run's files among
them. The bench passes in both simulators, ``rejoin`` and ``timeout_reset`` included.

Timing and power against release 2.0
------------------------------------

Top figures are the sign-off command's (partitions by their views); flat figures, insertion delay,
skew and alignment are ``checks-flat`` with ``checks-alignment`` on each release's build.

=================================== ================ ================
Figure                              Release 2.0      Release 2.1
=================================== ================ ================
Top setup, SS, ``func``             +59.3 ps         +63.1 ps
Top setup, SS, ``shift``            +94.8 ps         +90.2 ps
Top hold, FF                        +13.0 ps         +13.1 ps
Top route before the trim, SS       +14.0 ps         -17.1 ps
Flat setup, SS                      +31.9 ps         +31.9 ps
Flat hold, FF                       +9.9 ps          +8.0 ps
Top insertion and skew, SS          638.7 / 14.9 ps  631.8 / 12.9 ps
Top insertion and skew, FF          376.2 / 17.9 ps  369.2 / 13.7 ps
Partition insertion and skew, SS    252.3 / 36.5 ps  252.8 / 36.5 ps
Partition insertion and skew, FF    146.6 / 25.8 ps  146.7 / 25.8 ps
Spine alignment, SS / FF            16.4 / 16.9 ps   17.2 / 14.7 ps
Power, top                          384.73 mW        383.97 mW
Drop, VDD / VDD_SW / VSS            1.53 / 1.58 /    1.54 / 1.58 /
                                    1.49 %           1.89 %
SLVT share, top                     5.2 %            11.9 %
Cells, top, synthesized / final     28,536 / 41,428  28,257 / 41,409
=================================== ================ ================

The top's route reads worse before the trim (-17.1 ps against +14.0 ps), so the trim's flavour
repair and its pass over the output ports gave 2,373 cells their fastest flavour, and SLVT cells
rise from 5.2 to 11.9 % of the top's (limit 28 %) for a setup of +63.1 ps after it. The spine
alignment moves around its limit as the top's trunk is laid out anew: its worst pair is now
``u_pipe3/bc_data[78]`` at SS (17.2 ps) and ``u_pipe0/lrn_data[43]`` at FF (14.7 ps), and the row
stays in ``signoff/pending`` with these figures.

Not run, or open
----------------

Release 2.1 was not tried as a metal-only ECO. The partition's release run and the top's record run
ran at 268ce80 like the rest. The spine alignment row stays open. The pins that moved along the
west and south edges change the abstract that chip integration reads.
