Release 2.0
===========

Release 2.0 is the next base layout of both levels, as a block gets at a full-mask spin: the
partition and the top laid out again from the current RTL, the power-good time-out in the top's
netlist from synthesis on, through the normal flow with no ECO stage and no ``[frozen]`` table. It
adds spare cells at both levels for later changes in metal alone, and a fourth attempt at the
spine alignment (record "Spine alignment: the fourth attempt"). Outlines, pins and pin order,
bumps, macro places and the floorplan are those declared at the freeze. The partition's abstract
is unchanged; its timing views are renewed.

The top and the partition of release 2.0, and release 1.1's top (the top's picture shows the
partitions, the grid and the spine at a scale where the two releases draw alike):

.. image:: ovl_top_release1.png
   :width: 480

.. image:: ovl_pipe_release2.png
   :width: 360

The top's global-route congestion (``make pictures-ovl_top``, scaled down), and release 1.1's base:

.. image:: ovl_top_congestion_release2.png
   :width: 480

.. image:: ovl_top_congestion3.png
   :width: 480

Spare clusters (``scripts/spare_picture.py`` through ``make pictures-ovl_top``):

.. image:: ovl_top_spares.png
   :width: 480

.. image:: ovl_pipe_spares.png
   :width: 360

What was built
--------------

A fresh clone of the repository at commit 4831083, with ``build/`` a link to an empty folder, ran
``make -j3 all`` (21:42 to 22:06: both levels from synthesis to GDS, the top's bump sources, power
intent check and pictures). Its final DEFs and netlists equal, by SHA-256, those of the development
build from which the views and figures were committed. The clone then checked out a473b60 (the
partition's figures in ``runs/signoff.csv``, the partition's power in the top's configuration) and
ran the partition's release run, and then 0bcf665 (the top's figures and the pending row) and ran
the top's. Neither checkout changes a build input, so nothing was rebuilt, and every result of the
clone equals a clean build of 0bcf665. Later commits change documents and records, and drop a
message filter from the held-trunk script, which changes only a log. Every
layout stage ran at four threads.

Runs
----

The steps of ``make signoff`` ran on that clone as separate make targets, each sign-off with
``SIGNOFF_FLAGS=--release``, so that each is the sign-off command's release run; one whole sign-off
runs at a time on the machine. The record runs ran before, on the development build: the
partition's whole sign-off with ``--record`` (SIGNOFF PASS, 29 checks, record not applicable), and
a partial run of the top with ``--record`` (lock, rebuilt, design, size, placement, routing, slack,
power, corners), since the command refuses ``--record`` beside ``--release``.

=============================================== ============== ======== ======== ==========================
Run                                             Command        Start    Minutes  Verdict
=============================================== ============== ======== ======== ==========================
``ovl_pipe`` record run                         ``make         21:03    27       SIGNOFF PASS, 29 passed
                                                signoff-ovl_
                                                pipe``
``ovl_top`` record run                          ``signoff run  22:05    19       SIGNOFF PARTIAL, 9 figures
                                                --only``
``ovl_pipe`` release run                        ``make         22:06    21       SIGNOFF PASS, 30 passed
                                                signoff-ovl_
                                                pipe``
``ovl_top`` release run                         ``make         22:27    154      SIGNOFF PASS, 31 passed
                                                signoff-ovl_
                                                top``
``make checks`` but ``targets``, and            make           22:29    14       all pass but ``alignment``
``checks-selftest``, beside the top's run                                        (listed); 10 of 10 bad
                                                                                 inputs fail
``make checks-targets``, after the top's run    make           01:02    1        PASS
=============================================== ============== ======== ======== ==========================

The continuous-integration script (``.ci/run``) ran on a clean clone of ff4239d beside the top's
release run, with an empty ``HOME``: 10 passed, 0 failed, in 19 min.

Partition
---------

::

    PASS  rtl          7 of 7 items passed, 581 s
            note: not a full proof: 94 of 13177 compare points rest on 20000 random cycles (u_endpoint.g_way[1].u_sram.u_mem/addr_in[0], ...)
    PASS  mutants      2 of 2 items passed, 1230 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_lookups_per_us=530.22 bench_latency_cycles=12 synth_cells=15217 die_area_um2=26227 core_area_um2=25532 cell_area_um2=3204.6 wire_length_um=3.109e+05 power_mw=46.05 period_ns=0.943 setup_slack_ns=0.030795 hold_slack_ns=0.008626 timed_endpoints=18646 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS ovl_pipe: 30 passed; not applicable: frozen, antenna, levels, faults

Mutants 100 % of all (30) and of control (20); coverage 100 % of lines (519) and branches (156);
drop 0.198 % on VDD and 0.155 % on VSS; DRC none outside the stock rules (58 windows). The ``rtl``
check rests on random cycles for 94 of 13,177 compare points (101 in release 1.1), SRAM address
pins among them, and ``equiv`` is a full proof.

The partition's setup falls from +44.7 to +30.8 ps. Its worst path is, as in release 1.1, an SRAM
read into a memory BIST fail register (``u_mac.g_way[3]`` into ``u_mbist.fail[5]``; ``g_way[4]``
into ``fail[6]`` in release 1.1). These registers sit at a spine port and were the latest of the
380, so the spine pass took them about 13 ps earlier, to the others, while the SRAM's clock stayed
(the capture clock arrives at 264.3 ps against 277.7 ps, the SRAM's at 334.6 ps against 331.9 ps).
That is the price of the partition's spine spread falling from 23.8 to 14.1 ps at SS. Hold stays
at +8.6 ps (+9.3 ps).

Top
---

The release run of ``ovl_top`` (every check, the release bars applied; ``patience`` 8)::

    PASS  equiv        6 of 6 items passed, 524 s
            note: compared only with scan_en = 0, test_mode = 0
    PASS  rtl          7 of 7 items passed, 1060 s
            note: not a full proof: 48 of 26064 compare points rest on 20000 random cycles (u_table_ctrl.u_engine.hash[0][0], ...)
    PASS  ir           3 of 3 items passed, 1645 s
    PASS  mutants      2 of 2 items passed, 3835 s
            note: survivor 99 (control): rtl/ovl_ahb_bridge.sv:118: u_ahb_bridge.take stuck at 0 as the condition of 'ack_error <= 1'b0;', in the logic of u_ahb_bridge.ack_error
    PASS  drc          3 of 3 items passed, 7739 s
            note: the deck ran on 566 of the die's 2829 windows; --seed draws others
            note: 655759 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  clocks       16 of 16 items passed, 8678 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lookups_per_us=530.22 bench_latency_cycles=12 synth_cells=28536 die_area_um2=2.7507e+05 core_area_um2=2.7273e+05 cell_area_um2=5908.8 wire_length_um=5.9683e+05 power_mw=384.73 period_ns=0.943 setup_slack_ns=0.05932 hold_slack_ns=0.012987 timed_endpoints=36617 exceptions=17 excepted_endpoints=384 max_delays_ns=0.943
    SIGNOFF PASS ovl_top: 31 passed; not applicable: frozen, antenna, faults

Every check passed; ``frozen`` no longer applies, since the base freezes nothing, and ``antenna``
(the kit has no antenna rules) and ``faults`` (none listed) do not apply. Mutants 100 % of all and
95 % of control (the AHB bridge's survivor, as in release 1.1); coverage 99.94 % of lines and
99.87 % of branches (the sweep's configuration arm, ``rtl/ovl_restore_sweep.sv:219``, as before).
The drop is 1.53 % on VDD, 1.58 % on VDD_SW and 1.49 % on VSS, each partition at 46.05 mW. The
design checks on the clone: scan shift through every chain (the partition's four of 974 flops, the
top's of 9,608 to 9,609 and 143), with 28 spare flops in each partition and 46 at the top off the
chains; no unknown control output after reset (29,242 samples); the off state with no unknown past
a clamp (39,202 samples, 53,529 results) and with time-outs and a withdrawal (20,517 samples,
36,304 results); flat setup +31.9 ps and hold +9.9 ps; the hand-off SDCs within 0.002 ps of
sign-off at every port; the targets (SLVT 2.5 % and 5.2 %, the partition 55.9 % full routed,
channels 10.04 um, drop as above).

Timing and power against releases 1.0 and 1.1
----------------------------------------------

Top figures are the sign-off command's (partitions by their views); flat figures, insertion delay,
skew and alignment are ``checks-flat`` with ``checks-alignment`` on each release's build.

=================================== ================ ================ ================
Figure                              Release 1.0      Release 1.1      Release 2.0
=================================== ================ ================ ================
Top setup, SS, ``func``             +44.9 ps         +36.2 ps         +59.3 ps
Top setup, SS, ``shift``            +65.7 ps         +61.2 ps         +94.8 ps
Top hold, FF                        +10.2 ps         +11.0 ps         +13.0 ps
Partition setup, SS                 +44.7 ps         +44.7 ps         +30.8 ps
Partition hold, FF                  +9.3 ps          +9.3 ps          +8.6 ps
Flat setup, SS                      +35.6 ps         +11.6 ps         +31.9 ps
Flat hold, FF                       +5.4 ps          +5.7 ps          +9.9 ps
Top insertion and skew, SS          669.6 / 21.1 ps  671.5 / 39.0 ps  638.7 / 14.9 ps
Top insertion and skew, FF          388.7 / 11.6 ps  389.7 / 24.0 ps  376.2 / 17.9 ps
Partition insertion and skew, SS    275.1 / 32.7 ps  275.1 / 32.7 ps  252.3 / 36.5 ps
Partition insertion and skew, FF    159.1 / 26.8 ps  159.1 / 26.8 ps  146.6 / 25.8 ps
Spine alignment, SS / FF            21.7 / 14.8 ps   21.7 / 14.7 ps   16.4 / 16.9 ps
Power, partition / top              46.15 / 385.01   46.15 / 385.11   46.05 / 384.73
                                    mW               mW               mW
Drop, VDD / VDD_SW / VSS            1.31 / 1.58 /    the same         1.53 / 1.58 /
                                    1.49 %                            1.49 %
=================================== ================ ================ ================

The ECO's losses are back. The top's skew at SS falls from 39.0 to 14.9 ps, since the time-out's
registers are on the column trees like every other register and the trunk is held; flat setup
rises from +11.6 to +31.9 ps, where its worst path is now inside the partitions (an SRAM read into
``u_table_port.read_data[123]``, the partition's own); and ``u_service.mask[1]`` has +74.1 ps in
flat timing at SS (+16.1 ps in release 1.1, +39.7 ps in release 1.0), no longer driving an ECO's
buffer. The top's worst setup path in ``func`` is a scan input into ``u_pipe0`` (+59.3 ps), in
``shift`` ``vdd_sw_good`` into its synchronizer (+94.8 ps), and its worst hold path
``u_service.mask[7]`` to ``mask[6]`` (+13.0 ps).

Margin given away, with its reason: the partition's setup (13.9 ps) and hold (0.7 ps) to the spine
pass, as above; the partition's skew over all its registers rises from 32.7 to 36.5 ps at SS for
the same reason, since the pass aligns the spine-port registers and not the rest; and the
alignment at FF, 16.9 ps against 14.7 ps, since the top now follows a partition whose spread is
smaller at SS but not at FF (record "Spine alignment: the fourth attempt"). The top's skew at FF
(17.9 ps) lies between release 1.0's and 1.1's. The top's drop on VDD rises from 1.31 to 1.53 %
(limit 2.0 %): its worst point is now a dense group of hold buffers that the top's repair placed
in the south edge strip near x 245 um (``hold13972`` and its neighbours).

Spare cells
-----------

============ ======== =========== ==============================================================
Level        Clusters Cells       Places
============ ======== =========== ==============================================================
``ovl_pipe`` 14       336 (1.5 %) an even grid of 5 x 4 over the standard-cell area, where the
                                  SRAMs leave room
``ovl_top``  23       552 (1.3 %) a staggered grid of 16 over the spine (15 clear of the
                                  keep-out), and two each beside the register block, the power
                                  sequencer, the insert engine and the broadcast stage
============ ======== =========== ==============================================================

Each cluster holds 24 cells: two each of ``NAND2x1``, ``NOR2x1``, ``INVx2`` and ``SDFHx1``, one
each of ``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x2``,
``AO22x1``, ``INVx4``, ``BUFx2``, ``BUFx4`` and ``ICGx1``, and four ``TIELOx1``. The scan check
counts 28 spare flops in each partition and 46 at the top apart from the chains, the flow check
allows exactly the spares' clock pins to be unclocked, and the floorplan check fails a spare flop
on a chain. Equivalence, structure, crossings, parasitics, DRC and the off-state simulation pass
with them. The first run of the partition's sign-off with spares failed its netlist checks,
because each tie net had its cell's name, which the netlist readers refuse; the nets were renamed
before this build.
