Release 1.0
===========

.. image:: ovl_top_release1.png
   :width: 600

What was built
--------------

A fresh clone of the repository at commit c5918e2, with ``build/`` a link to an empty folder, ran
``make all`` (both levels from synthesis to GDS, the top's bumps, power intent check and pictures)
and then ``make views``. While the partition was being laid out, commit f09fb93 was pulled into the
clone; it changes only ``flow/ovl_top/port_paths.tcl`` (the output-port target, 85 to 95 ps), which
the top's trim stage reads and which was pulled before that stage ran, so every result equals a clean
build of f09fb93. ``make views`` rebuilt the top's Liberty with the new output arcs; they were
committed (4c4199f) and pulled, and the partition's views and the bump sources came out equal to the
committed ones. Later commits change documents, records and ``signoff/pending`` only. Every stage ran
at four threads.

=========================== ========== ==========
Step                        Start      End
=========================== ========== ==========
``make all``                22:42      23:08
``make views``              23:08      23:09
=========================== ========== ==========

The build repeats the earlier release layout (clone at 7030cea) stage by stage: the same cell counts,
placement, tree, routing and trim figures, since its inputs up to the trim are the same and each stage
runs at a fixed thread count. The trim's new step then gave the paths to the output ports their
fastest flavours::

    trim: setup at the slow corner -25.5 ps before flavour repair, 35.6 ps after at a margin of 70 ps; hold at the fast corner 14.0 ps
    trim: output ports: 419 below 95 ps at the slow corner, worst 42.5 ps before and 62.0 ps after (253 still below); 2658 cells took their fastest flavour, 0 kept theirs for hold; hold at the fast corner 14.0 ps
    trim: slew: 1 drivers of pins over their limit took the fastest flavour, 0 pins over after

Between the routed database and the final one, 3,076 cells took another flavour (2,601 RVT to SLVT,
375 LVT to SLVT, the rest among the clock trims and the threshold repair), counted from the two
netlists.

Runs
----

Each whole run used its own output folder under ``build/signoff``, one at a time, with the
partition's first, since the top's ``levels`` check reads its report. The sign-off command refuses
``--record`` beside ``--release`` (a release compares its figures with the record), so the release
runs read the record committed from the earlier release layout, and passed it. The partition's
figures of this run equal that record value for value; of the top's, power (385.01 mW against
384.96 mW) and hold (+10.2 ps against +11.0 ps) moved, so a run of the slack and power checks with
``--record`` wrote this build's figures into ``runs/signoff.csv``, whose other figures equal the
release runs' printed figures.

=============================================== ============== ======== ======== ==========================
Run                                             Command        Start    Minutes  Verdict
=============================================== ============== ======== ======== ==========================
``ovl_pipe`` release run                        ``signoff run  23:17    21       SIGNOFF PASS, 30 passed
                                                --release``
``ovl_top`` release run                         ``signoff run  23:38    132      SIGNOFF PASS, 31 passed
                                                --release``
``ovl_top`` record run, slack and power         ``signoff run  02:00    6        SIGNOFF PARTIAL, 4 figures
                                                --record
                                                --only``
``checks-scan``                                 make           23:12    1        PASS
``checks-function``                             make           23:12    1        PASS
``checks-offstate``                             make           23:13    2        PASS
``checks-flat``                                 make           23:08    2        PASS
``checks-alignment``                            make           02:00    0        FAIL (listed)
``checks-targets``                              make           01:59    1        PASS
``checks-selftest``                             make           23:17    2        PASS, 8 of 8 bad inputs fail
=============================================== ============== ======== ======== ==========================

The continuous-integration script (``.ci/run``) ran on a clean clone of d4b6ec2 beside the top's
release run, with an empty ``HOME``: 10 passed, 0 failed, in 22 min 54 s.

Partition
---------

The release run of ``ovl_pipe`` (every check, the release bars applied)::

    figures: bench_lookups_per_us=530.22 bench_latency_cycles=12 synth_cells=15217 die_area_um2=26227 core_area_um2=25532 cell_area_um2=3154.6 wire_length_um=3.064e+05 power_mw=46.151 period_ns=0.943 setup_slack_ns=0.044672 hold_slack_ns=0.009322 timed_endpoints=18646 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS ovl_pipe: 30 passed; not applicable: frozen, antenna, levels, faults

Mutants 96.7% (control 100%), lines and branches 100%, setup +44.7 ps at SS, hold +9.3 ps at FF,
shift setup +9.10 ns, drop 0.155%, 21,488 cells placed at 55.7% utilization, no DRC marker.

Design checks
-------------

::

    PASS scan: chain lengths ovl_pipe 974/974/974/974, ovl_top 9596/9597/9596/9597/143
    PASS function: 20837 samples, 0 unknown, 3148 results checked
    PASS offstate: 39202 samples, 0 unknown, 53529 results checked
    PASS flat: worst setup 35.6 ps, hold 5.4 ps
    FAIL alignment: SS_func spine alignment 21.7 ps, limit 15 ps

Flat timing, ``func`` at SS: the worst paths are the top's own (the broadcast stage registers, as in
its own analysis) and the result ports of ``u_pipe4``, which failed by 13.6 ps on the earlier
release layout::

    u_table_ctrl.u_broadcast.stage_data[0][16]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1591.87 1556.26   35.61 (MET)
    res_p4_data[62] (output)             1086.47 1050.06   36.42 (MET)

and hold at FF, inside ``u_pipe1`` on its descriptor registers (the partition's own worst hold is
+9.3 ps)::

    u_pipe1/source_ip[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  432.40  437.83    5.43 (MET)

The alignment stays at its earlier figures, 21.7 ps at SS (``u_pipe3/bc_data[34]``) and 14.8 ps at
FF (``u_pipe1/lrn_valid``), since the clock network is unchanged; its row stays in
``signoff/pending``.

Top
---

The release run of ``ovl_top`` (every check, the release bars applied; ``patience`` 8, 12 cores,
both modes' timing audits side by side)::

    PASS  drc          3 of 3 items passed, 5169 s
            note: the deck ran on 566 of the die's 2829 windows; --seed draws others
            note: 668814 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  sdc          21 of 21 items passed, 7901 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lookups_per_us=530.22 bench_latency_cycles=12 synth_cells=28140 die_area_um2=2.7507e+05 core_area_um2=2.7273e+05 cell_area_um2=5748.4 wire_length_um=5.8663e+05 power_mw=385.01 period_ns=0.943 setup_slack_ns=0.044904 hold_slack_ns=0.010206 timed_endpoints=36429 exceptions=17 excepted_endpoints=384 max_delays_ns=0.943
    SIGNOFF PASS ovl_top: 31 passed; not applicable: frozen, antenna, faults

============ ======================================== ==================================
Figure       Release 1.0                              Earlier release layout
============ ======================================== ==================================
Setup, SS    +44.9 ps (func), +65.7 ps (shift)        +44.9 ps, +65.7 ps
Hold, FF     +10.2 ps                                 +11.0 ps
Power        385.01 mW, 369.2 mW of it in partitions  384.96 mW
Drop, VDD    1.315 % at ``u_pipe3``                   1.31 %
Drop, VDD_SW 1.579 % at ``u_pipe6``                   1.58 %
Drop, VSS    1.492 % at ``u_pipe1``                   1.49 %
DRC          none outside the stock rules (566 win.)  the same
Mutants      100 % of all, 95 % of control            the same
Coverage     99.9 % of lines, 99.9 % of branches      the same
SLVT share   12.36 % (``checks-targets``)             5.8 %
============ ======================================== ==================================

The faster flavours on the paths to the output ports cost 0.05 mW (leakage 0.042 to 0.074 mW at the
power corner) and 0.8 ps of hold at FF; the worst setup is the same internal path. The timing audit
passed in both modes, as on the earlier layout; its one note asks the project's proof for the
mission-mode exception on the scan hops between partitions, which flat timing gives (the scan enable
is held at 0 on all 38,957 scan flops and clock gates).

The static drop of each rail at the workload's peak, each partition at its run's 46.15 mW, against
2.0% for the top's share of the 3% at 1.25 times peak power, drawn by ``scripts/ir_picture.py`` from
this run:

.. image:: ovl_top_ir_vdd.png
   :width: 500

.. image:: ovl_top_ir_vdd_sw.png
   :width: 500

.. image:: ovl_top_ir_vss.png
   :width: 500

The partition's drop pictures drawn from its release run equal those in ``runs/`` byte for byte.

What is left
------------

``signoff/pending`` holds one row, the project's own: the spine alignment, 21.7 ps at SS pair by pair
against 15 ps, missed after three attempts at the clock structure, with the partition's spine
budgets widened for it. The release bars of the sign-off command pass at both levels.

Weaknesses, from the runs' notes and earlier records:

* Two mutants survive, each without a better test so far. At the top, the AHB bridge's error flag
  held on a take (``rtl/ovl_ahb_bridge.sv:118``), visible only when ``core_rst_n`` cuts a refused
  access's acknowledge. In the partition, the memory BIST's enable with ``state[0]`` stuck at 0 in
  its MARCHING compare (``rtl/ovl_mbist.sv:98``): the enable then also stands in the one CHECKING
  cycle, an extra read of the last address that nothing compares, so no port of the design shows
  it. Only a count of the macros' accesses inside the partition would (2,560 for a March C- pass
  over 256 addresses), and the bench reads the design at its ports alone, in RTL and netlist runs.
* Equivalence is a full proof for all but 101 of 13,177 compare points in the partition (SRAM
  address pins) and 48 of 25,923 at the top (the insert engine's hash registers), which rest on
  20,000 random cycles.
* The hand-off SDCs read the sign-off command's SDC procedures.
* The crossing model checks liveness after ``core_rst_n`` at two accesses.
* The clamps are merged gates, not dedicated isolation cells.
