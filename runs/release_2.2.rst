Release 2.2
===========

Release 2.2 is release 2.1 with one functional change at the top and a fifth attempt at the spine
alignment, with the top laid out again from the current RTL. The partition did not change: it is
rebuilt from the same inputs, and its views and figures equal release 2.1's.

Pipes that kept copied rows
---------------------------

A pipe other than pipe 0 joined the mask directly, without a restore sweep, while no table write had
been sent since pipe 0 last joined and no configuration write had been made since ``core_rst_n``.
That took every pipe's tables to be empty, which two cases broke:

* Pipes 4 to 7 powered up at reset configuration with rows written, and a BIST of pipes 0 to 3
  started during their sweep. The sweep stopped and pipes 4 to 7 left the mask, holding the rows
  that it had copied. Pipe 0 came back with empty tables, and pipes 4 to 7 joined with it
  directly, so those rows could still hit in pipes 4 to 7 alone.
* Pipes 1 to 3 held rows in the mask while pipe 0 alone was tested. Pipe 0 came back empty and
  pipes 1 to 3 kept every row.

Each pipe now carries a flag, set when a row is written to it (by a table command, an insert or a
sweep) and cleared while the pipe is out of use, that is through its reset or its BIST, after which
it clears its tables. A flagged pipe joins only through a sweep, and a flagged pipe still in the
mask when pipe 0 joins leaves the mask in that cycle and returns through a sweep (Novarupta-OVL
interface, Pipe service and the broadcast mask). The bench's run ``rejoin`` has both cases. On the
design before the change the first reads 16 of 64 rows wrong in each of pipes 4 to 7 with seeds 1
and 2 (cut 1,623 and 2,600 cycles into the sweep) and 6 with seed 3 (575 cycles), and the second
reads all 10 rows wrong in pipes 1 to 3; on the new design the run passes with seeds 1 to 3 in
Verilator and in the four-state simulator. The run now takes 11.1 s, so the bench's runs without
``timeout_reset`` take 41.5 s in Verilator, against the specification's figure of about 40 s.

Spine alignment: the fifth attempt
----------------------------------

Release 2.1's layout read 17.2 ps at SS (``u_pipe3/bc_data[78]``) and 14.7 ps at FF pair by pair in
flat timing, while the top's own figure after its trim read 11.9 ps and 8.7 ps. Two faults in the
top's figure hid the difference:

* It compared the top's registers at a partition's ports with the mean latency of all 380
  spine-port registers of the partition, which spread over 14.1 ps at SS and 15.3 ps at FF. Flat
  timing pairs each port's registers with that port's own registers inside.
* It read the partition's insertion at the fast corner at the slow corner's clock slew (24.1 ps
  where the fast corner gives 12.9 ps), because a pin's slew property is the largest over the
  corners. The fast corner's partition registers then stood 2 to 3 ps later than flat timing puts
  them.

The partition's view session now writes, beside each view, the lowest and highest clock latency of
the registers behind each of its spine ports. The top pairs its own registers with them port by port,
at each corner's slew, and its figure lies within 0.7 ps of flat timing for every partition at
both corners. The trim judges the trunk, the taps and each partition's own clock cells by that
pairing, and also takes flavours for the column pads and, round by round, for the leaf buffers
that clock the top registers of the worst pair. The tree stage reads the corrected slew as well,
which changed the clock tree.

Flat timing of mission mode (``make checks-flat checks-alignment``), worst pair:

============================================================= ============================ ============================
Layout                                                        SS                           FF
============================================================= ============================ ============================
Release 2.1                                                   17.2 ps, u_pipe3/bc_data[78] 14.7 ps, u_pipe0/lrn_data[43]
First layout of the current RTL, pairing read at one slew     14.9 ps, u_pipe6/bc_data[21] 17.2 ps, u_pipe2/bc_data[93]
Release 2.2 tree, pairing at each corner's slew, no leaf step 15.6 ps, u_pipe0/mbist_fail[6] 17.3 ps, u_pipe2/bc_data[93]
Release 2.2                                                   15.6 ps, u_pipe0/mbist_fail[6] 16.4 ps, u_pipe2/bc_data[113]
============================================================= ============================ ============================

Each partition's worst pair in release 2.2 (flat timing)::

    flat: func SS: u_pipe0 worst pair 15.6 ps at mbist_fail[6]
    flat: func SS: u_pipe2 worst pair 13.4 ps at bc_data[21]
    flat: func SS: u_pipe6 worst pair 14.2 ps at bc_data[21]
    flat: func FF: u_pipe0 worst pair 15.2 ps at lrn_data[72]
    flat: func FF: u_pipe2 worst pair 16.4 ps at bc_data[113]
    flat: func FF: u_pipe7 worst pair 15.0 ps at lrn_valid

and 9.7 to 13.8 ps for the others. The pair is back within release 2.0's 16.4 ps at SS and 16.9 ps at
FF, but the 15 ps target is still missed, and ``signoff/pending`` lists the new figures. The trim
shows why it stops there::

    u_pipe0 own clock cells: 1 cells, worst alignment 16.1 ps before, 16.1 ps after
    worst pair: 17.0 ps before, 16.1 ps after 1 swaps: clkbuf_leaf_67_clock_column_1_out BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
    slow u_pipe0: worst pair 16.1 ps at mbist_fail[6], top later by up to 2.0 ps, partition later by up to 16.1 ps
    fast u_pipe0: worst pair 14.9 ps at lrn_data[72], top later by up to 14.9 ps, partition later by up to 10.7 ps

Pipe 0's pairs lean one way at SS and the other way at FF, so no delay in its own leg helps both,
and its driver's next flavour moves it 9.7 ps at SS against 3.0 ps at FF. The leaf buffer of the
register that captures ``mbist_fail[6]`` is shared with registers paired with pipes 2 and 6; its
slower flavour brings pipe 0 to 14.2 ps but pipes 2 and 6 to 19.5 and 20.0 ps. Finer steps need
other sizes or new wiring of the top's leaves, which the trim does not make on routed wires.

The top draws the same as release 2.1 at the README's scale (``ovl_top_release1.png``, equal byte
for byte). Its global-route congestion (``make pictures-ovl_top``, scaled down):

.. image:: ovl_top_congestion_release22.png
   :width: 480

The global route leaves 59 gcell edges over their adjusted capacity, each with free tracks (94 in
release 2.1), and the detailed route is clean. The route reads +12.5 ps of setup at SS before the
trim (-17.1 ps in release 2.1), so the trim's flavour repair gave 2,235 cells their fastest flavour
and the top's SLVT share is 11.1 %. The trim's pads and leaf buffer spread the top's own registers
over 31.7 ps at SS and 21.1 ps at FF (12.9 ps and 13.7 ps in release 2.1); the top's setup and hold
and flat timing stay met with it. The top's pin placer put 247 of 2,711 pins at other places along
their edges (96 on the west edge: AHB, clock, reset, scan and power control; 151 on the south edge:
descriptor and result pins of pipes 4 to 7), as in earlier releases; the new abstract is in
``views/``.

What was built
--------------

A fresh clone of the repository at commit 2c4eb5b, with ``build/`` a link to an empty folder, ran
``make -j3 all`` (22:17 to 22:27: both levels from synthesis to GDS, views, the top's bump sources,
power intent check and pictures). Its final DEFs and netlists equal, by SHA-256, those of the
development build from which the views and figures were committed. Later commits change documents
and records only. Every layout stage ran at four threads.

Runs
----

The sign-off runs are the command's release runs (``SIGNOFF_FLAGS=--release``) on that clone, one
whole run at a time. The record run of the top ran before, on the development build, as a partial
run with ``--record`` (lock, rebuilt, design, size, placement, routing, slack, power, corners); the
partition's figures did not move, so its rows in ``runs/signoff.csv`` stand.

=============================================== ============== ======== ======== ==========================
Run                                             Command        Start    Minutes  Verdict
=============================================== ============== ======== ======== ==========================
``ovl_top`` record run                          ``signoff run  22:04    9        SIGNOFF PARTIAL, 9 figures
                                                --only``
``ovl_pipe`` release run                        ``make         22:27    13       SIGNOFF PASS, 30 passed
                                                signoff-ovl_
                                                pipe``
``ovl_top`` release run                         ``make         22:40    65       SIGNOFF PASS, 31 passed
                                                signoff-ovl_
                                                top``
``make checks`` but ``targets``, and            make           22:42    6        all pass but ``alignment``
``checks-selftest``, beside the top's run                                        (listed); 14 of 14 bad
                                                                                 inputs fail
``make checks-targets``, after the top's run    make           23:46    1        PASS
``.ci/run``, clean clone, empty ``HOME``        ``.ci/run``    22:27    14       11 passed, 0 failed
=============================================== ============== ======== ======== ==========================

Partition
---------

::

    PASS  ir           2 of 2 items passed, 461 s
    PASS  gatesim      20 of 20 items passed, 463 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_lookups_per_us=530.22 bench_latency_cycles=12 synth_cells=15217 die_area_um2=26227 core_area_um2=25532 cell_area_um2=3204.6 wire_length_um=3.109e+05 power_mw=46.05 period_ns=0.943 setup_slack_ns=0.030795 hold_slack_ns=0.008626 timed_endpoints=18646 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS ovl_pipe: 30 passed; not applicable: frozen, antenna, levels, faults

Setup +30.8 ps, hold +8.6 ps, 46.05 mW, drop 0.198 %, mutants 100 % of all and of control,
coverage 100 % of lines and branches, DRC none outside the stock rules: all as in release 2.1. The
partition's bench leaves out ``rejoin``, which exercises the top's logic.

Top
---

The release run of ``ovl_top`` (every check, the release bars applied)::

    PASS  coverage     16 of 16 items passed, 385 s
    PASS  ir           3 of 3 items passed, 870 s
    PASS  rtl          7 of 7 items passed, 1049 s
            note: not a full proof: 48 of 26085 compare points rest on 20000 random cycles (u_table_ctrl.u_engine.hash[0][0], u_table_ctrl.u_engine.hash[0][1], u_table_ctrl.u_engine.hash[0][2] and 45 more)
    PASS  mutants      2 of 2 items passed, 2060 s
            note: survivor 99 (control): rtl/ovl_ahb_bridge.sv:118: u_ahb_bridge.take stuck at 0 as the condition of 'ack_error <= 1'b0;', in the logic of u_ahb_bridge.ack_error
    PASS  drc          3 of 3 items passed, 3314 s
            note: the deck ran on 566 of the die's 2829 windows; --seed draws others
            note: 669755 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  clocks       16 of 16 items passed, 3765 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lookups_per_us=530.22 bench_latency_cycles=12 synth_cells=28232 die_area_um2=2.7507e+05 core_area_um2=2.7273e+05 cell_area_um2=5886.8 wire_length_um=5.911e+05 power_mw=384.22 period_ns=0.943 setup_slack_ns=0.077039 hold_slack_ns=0.013587 timed_endpoints=36645 exceptions=17 excepted_endpoints=384 max_delays_ns=0.943
    SIGNOFF PASS ovl_top: 31 passed; not applicable: frozen, antenna, faults

Every check passed, the bench's twelve runs among them (``rejoin`` with its two new cases).
Mutants 100 % of all and 95 % of control (the AHB bridge's survivor, as before, and none in the
service mask); coverage 99.94 % of lines and 99.87 % of branches (the sweep's configuration
arm, ``rtl/ovl_restore_sweep.sv:219``, as before). Setup +80.3 ps in ``shift``. The drop is 1.31 %
on VDD (at ``u_pipe3``), 1.58 % on VDD_SW (at ``u_pipe6``) and 1.49 % on VSS (at ``u_pipe1``),
limit 2.0 %, each partition at 46.05 mW. The top's registers at its ports stand up to 27.1 ps from
their mean arrival (6.3 ps in release 2.1), which the clocks check allows; the column pads and the
leaf buffer that the trim chose for the spine alignment move whole groups of the top's registers.
The design checks on the clone: scan shift through every chain (the partition's four of 974 flops,
the top's four of 9,610 and one of 143, the eight new flags among them), with 28 spare flops in
each partition and 46 at the top off the chains; no unknown control output after reset (29,242
samples); the off state with no unknown past a clamp (39,202 samples, 53,529 results) and with
time-outs and a withdrawal (20,517 samples, 36,304 results); flat setup +31.9 ps and hold +7.6 ps;
the hand-off SDCs within 0.002 ps of sign-off at every port; the targets (SLVT 2.5 % and 11.1 %,
the partition 55.9 % full routed, channels 10.04 um, drop 1.58 % at the top); and 14 of 14 bad
inputs fail. The bench passes in both simulators, ``rejoin`` and ``timeout_reset`` included.

Timing and power against release 2.1
------------------------------------

Top figures are the sign-off command's (partitions by their views); flat figures, insertion delay,
skew and alignment are ``checks-flat`` with ``checks-alignment`` on each release's build.

=================================== ================ ================
Figure                              Release 2.1      Release 2.2
=================================== ================ ================
Top setup, SS, ``func``             +63.1 ps         +77.0 ps
Top setup, SS, ``shift``            +90.2 ps         +80.3 ps
Top hold, FF                        +13.1 ps         +13.6 ps
Top route before the trim, SS       -17.1 ps         +12.5 ps
Flat setup, SS                      +31.9 ps         +31.9 ps
Flat hold, FF                       +8.0 ps          +7.6 ps
Top insertion and skew, SS          631.8 / 12.9 ps  645.7 / 31.7 ps
Top insertion and skew, FF          369.2 / 13.7 ps  376.3 / 21.1 ps
Partition insertion and skew, SS    252.8 / 36.5 ps  253.6 / 36.5 ps
Partition insertion and skew, FF    146.7 / 25.8 ps  146.9 / 25.8 ps
Spine alignment, SS / FF            17.2 / 14.7 ps   15.6 / 16.4 ps
Port skew at the port registers     6.3 ps           27.1 ps
Power, top                          383.97 mW        384.22 mW
Drop, VDD / VDD_SW / VSS            1.54 / 1.58 /    1.31 / 1.58 /
                                    1.89 %           1.49 %
SLVT share, top                     11.9 %           11.1 %
Cells, top, synthesized / final     28,257 / 41,409  28,232 / 41,131
=================================== ================ ================

Not run, or open
----------------

Release 2.2 was not tried as a metal-only ECO on release 2.1: the alignment work needed the top's
clock tree and trim built anew. The partition's release run and the top's record run ran at
2c4eb5b like the rest; ``make model`` was not run again, since no protocol model covers the
service mask. The spine alignment row stays open at 15.6 ps (SS) and 16.4 ps (FF). The top's port
registers now stand 27.1 ps from their mean at worst, against the 30 ps that sign-off's clocks
check allows. The pins that moved along the west and south edges change the abstract that chip
integration reads. ``rejoin``'s cut falls within the sweep's VNI rows for every seed that its wait
of 0 to 3,000 cycles allows, so the case does not reach rows of the later tables.
