Release 1.1
===========

Release 1.1 adds the power sequencer's power-good time-out and the withdrawal of a waiting power-up
(Novarupta-OVL interface, Power control; Novarupta-OVL specification, Late changes). Release 1.0
waited for ``vdd_sw_good`` without limit, so a regulator fault on the board needed ``core_rst_n``,
which also resets pipes 0 to 3 and the tables. The change goes into release 1.0's routed and
trimmed top as a functional ECO (record "ovl_top: power-good time-out as an ECO"); the partition is
release 1.0's.

The top with the ECO, and release 1.0:

.. image:: ovl_top_eco.png
   :width: 480

.. image:: ovl_top_release1.png
   :width: 480

The spine around the sequencer in release 1.0 and with the ECO (new logic red, buffers on nets of
release 1.0 orange, new registers blue):

.. image:: ovl_top_eco_window_release1.png
   :width: 480

.. image:: ovl_top_eco_window.png
   :width: 480

What was built
--------------

A fresh clone of the repository at commit 1d903a5, with ``build/`` a link to an empty folder, ran
``make -j3 all`` (13:02 to 13:29: both levels from synthesis to GDS, the top's layout from release
1.0's RTL to its trim, the ECO stages, the bump sources, power intent check and pictures) and ``make
views`` (13:29 to 13:31). Commit 0400340 was then pulled; it changes only the ECO's stages (the
trunk keep-out in global routing, and the first ECO stage's dependence on ``eco_hold.tcl``), and
``make -j3 all`` built the ECO stages again and what follows them (13:38 to 13:42), with every
stage before the ECO left as it was. ``make views`` renewed the top's Liberty, which was committed
(3aab93a) and pulled; the partition's views, the top's abstract, the bump sources and the
``[frozen]`` table came out equal to the committed ones. Every result of the clone therefore equals
a clean build of 3aab93a. Later commits change documents, records, ``runs/signoff.csv`` and
``signoff/pending`` only. Every layout stage ran at four threads.

The top's trimmed database, from which the ECO starts, is release 1.0's byte for byte (SHA-256
``f11ddbd4...f972c``). The partition's final DEF has release 1.0's SHA-256 (``9c1b2973...3535``),
its abstract and Liberty in ``views/`` are unchanged since release 1.0 in the history, and its GDS
equals another build's in every shape (KLayout's layout compare), differing only in the writer's
time stamps.

Runs
----

The steps of ``make signoff`` ran on that clone as separate make targets: the partition's whole
sign-off, then the top's (one whole sign-off at a time on the machine), each with
``SIGNOFF_FLAGS=--release``, so that each is the sign-off command's release run. The design checks
(``make checks``) ran beside the partition's run, and again after the top's, since ``checks-targets``
reads the drop from both levels' sign-off reports. The sign-off command refuses ``--record`` beside
``--release``, so a partial run with ``--record`` wrote the top's new figures into
``runs/signoff.csv`` beside them; the release runs compared their figures with release 1.0's
record, which the ECO's figures lie within.

=============================================== ============== ======== ======== ==========================
Run                                             Command        Start    Minutes  Verdict
=============================================== ============== ======== ======== ==========================
``ovl_pipe`` release run                        ``make         13:45    26       SIGNOFF PASS, 30 passed
                                                signoff-ovl_
                                                pipe``
``ovl_top`` release run                         ``make         14:11    155      SIGNOFF PASS, 32 passed
                                                signoff-ovl_
                                                top``
``ovl_top`` record run: lock, rebuilt, design,  ``signoff run  13:45    28       SIGNOFF PARTIAL, 9 figures
size, placement, routing, slack, power, corners --record
                                                --only``
``make checks``, first                          make           13:45    10       all pass but ``alignment``
                                                                                 (listed) and ``targets``
                                                                                 (no sign-off report yet)
``make checks``, after the top's run            make           16:51    5        all pass but ``alignment``
                                                                                 (listed)
``make checks-selftest``                        make           16:59    2        PASS, 9 of 9 bad inputs fail
``make release-1.0``                            make           14:22    2        release 1.0's DEF, SHA-256
                                                                                 ``f11ddbd4...``, and GDS
=============================================== ============== ======== ======== ==========================

The continuous-integration script (``.ci/run``) ran on a clean clone of 7b74310 beside the
partition's release run, with an empty ``HOME``: 10 passed, 0 failed, in 22 min.

Partition
---------

::

    figures: bench_lookups_per_us=530.22 bench_latency_cycles=12 synth_cells=15217 die_area_um2=26227 core_area_um2=25532 cell_area_um2=3154.6 wire_length_um=3.064e+05 power_mw=46.151 period_ns=0.943 setup_slack_ns=0.044672 hold_slack_ns=0.009322 timed_endpoints=18646 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS ovl_pipe: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals release 1.0's release run value for value. Its mutants are now all caught
(100 %, against 96.7 % in release 1.0): the memory BIST mutant falls to the March read counts at the
SRAM models, a change of the bench and not of the partition.

Top
---

The release run of ``ovl_top`` (every check, the release bars applied; ``patience`` 8, ten jobs)::

    PASS  equiv        6 of 6 items passed, 256 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4]
    PASS  slack        36 of 36 items passed, 350 s
            note: timed by the project's Liberty views as given, not flat: ovl_pipe
    PASS  frozen       7 of 7 items passed, 354 s
            note: placement: frozen.except allows 215 changes
            note: clock_tree: frozen.except allows 48 changes
    PASS  drc          3 of 3 items passed, 6794 s
            note: the deck ran on 566 of the die's 2829 windows; --seed draws others
            note: 674376 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  clocks       16 of 16 items passed, 9270 s
    PASS  sdc          21 of 21 items passed, 9275 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lookups_per_us=530.22 bench_latency_cycles=12 synth_cells=28323 die_area_um2=2.7507e+05 core_area_um2=2.7273e+05 cell_area_um2=5821.6 wire_length_um=5.9519e+05 power_mw=385.11 period_ns=0.943 setup_slack_ns=0.036211 hold_slack_ns=0.010965 timed_endpoints=36617 exceptions=17 excepted_endpoints=384 max_delays_ns=0.943
    SIGNOFF PASS ovl_top: 32 passed; not applicable: antenna, faults

Every check passed; ``antenna`` (the kit has no antenna rules) and ``faults`` (none listed) do not
apply. Against release 1.0's release run: ``frozen`` now applies and passes (it freezes nothing
in release 1.0); ``levels`` passes on the partition's report of this build; the figures lie within
2 % of the record, and the partial ``--record`` run renewed setup, hold, power, cells, cell area
and wire length in ``runs/signoff.csv`` (timed endpoints, 36,617 here for 36,429 in release 1.0,
are not among what that run renews). Equivalence is a full proof of the ECO netlist against the
new RTL's synthesis: no compare point rests on random cycles (48 of 25,923 did in release 1.0).

============ ======================================== ==================================
Figure       Release 1.1                              Release 1.0
============ ======================================== ==================================
Setup, SS    +36.2 ps (func), +61.2 ps (shift)        +44.9 ps, +65.7 ps
Hold, FF     +11.0 ps                                 +10.2 ps
Power        385.11 mW, 369.2 mW of it in partitions  385.01 mW
Drop         VDD 1.31 %, VDD_SW 1.58 %, VSS 1.49 %    the same
DRC          none outside the stock rules (566 win.)  the same
Mutants      100 % of all, 95 % of control            the same
Coverage     99.94 % of lines, 99.87 % of branches    99.94 %, 99.86 %
Cells        28,323 synthesized, 41,010 placed        28,140, 40,277
============ ======================================== ==================================

The one surviving mutant is the control mutant of the AHB bridge (below). The new logic's mutant in
the draw (``u_power_seq.wait_limited`` stuck at 0) is caught by the ``timeout`` run. The one line
and branch not covered is the sweep's configuration arm (``rtl/ovl_restore_sweep.sv:219``), as in
release 1.0.

The ECO
-------

Counted by ``make eco-counts`` from the trimmed database and the final one (fill and decap apart)::

    cells added 948
    cells removed 215
    cells moved 0
    cells with another master 0
    fill and decap taken out 7871, put in 7496
    nets added 948
    nets removed 215
    nets rerouted, connections changed 539
    nets rerouted, connections unchanged 181

The 948 cells are 449 of new logic, 47 registers (scan flops), 450 buffers between nets of release
1.0 and the new cells, one clock leaf beside ``clkbuf_leaf_85_clock_column_1_out`` and one repair
buffer; the 215 removed are the old cones. The new registers join scan chain 3 in front of
``u_regs.counter_high[124]`` (9,597 to 9,644 flops), and ``checks-scan`` shifts every chain. The
181 nets whose connections are unchanged but whose wires moved are those with M1 or M2 shapes over
the new cells, which the router must move to reach the cells' pins; no other net of release 1.0
changed a wire. Sign-off's ``frozen`` check holds ports, pins, pin order, outline, placement and the
clock tree to release 1.0's database, with the 215 removed cells and the 47 registers and the clock
leaf under ``except``.

Timing against release 1.0
--------------------------

================================== ===================== ===================== ===================================
Figure                             Release 1.0           Release 1.1           Worst path in release 1.1
================================== ===================== ===================== ===================================
Top setup, SS, ``func``            +44.9 ps              +36.2 ps              ``u_service.mask[1]`` to
                                                                               ``u_broadcast.stage_data[0][14]``
Top setup, SS, ``shift``           +65.7 ps              +61.2 ps              ``vdd_sw_good`` into its
                                                                               synchronizer
Top hold, FF                       +10.2 ps              +11.0 ps              ``desc_p1_data[11]`` into
                                                                               ``u_pipe1``
Flat setup, SS                     +35.6 ps              +11.6 ps              ``u_power_seq.wait_cycles[1]`` to
                                                                               ``wait_steps[2]`` (the ECO's own)
Flat setup, SS, a path of 1.0      +39.7 ps              +16.1 ps              ``u_service.mask[1]`` to
                                                                               ``stage_data[0][14]``
Flat hold, FF                      +5.4 ps               +5.7 ps               ``u_pipe1/source_ip[11]``
Spine alignment, SS / FF           21.7 / 14.8 ps        21.7 / 14.7 ps        ``u_pipe3/bc_data[34]`` at SS
================================== ===================== ===================== ===================================

What moved, and why:

- The top's worst setup path is the one that the ECO slowed most among release 1.0's. Flat timing
  of it, release 1.0 against release 1.1, shows where its 23.6 ps went: the register
  ``u_service.mask[1]`` drives one more load, the buffer that feeds the patched read-back of the
  register block's low 16 bits, which read the service mask (+6.1 ps at the register, +4.4 ps at
  the next gate from the slower edge); new wires beside two of its nets add 1.4 fF and 2.3 fF
  (+11.0 ps over the four gates that follow); its launching clock comes 3.3 ps later through the
  trunk, and its capturing clock 1.7 ps later. The patch keeps new
  loads off nets with under 60 ps of slack, but takes register outputs as they are, since each
  register has only one; the read-back's cone changed, so it reads every readable register again.
  That is the margin given away, and its reason.
- Flat setup is now the ECO's own counter: ``wait_cycles`` into ``wait_steps``, eight levels of
  the step count behind a clock leaf that drives the 47 new registers (65.7 ps of slew). The
  ECO's repair may size only its own cells; the flow's timing gave it +16.1 ps, flat timing
  +11.6 ps, the top's sign-off no less than its worst of +36.2 ps.
- Setup in ``shift`` at SS, 65.7 ps to 61.2 ps, on the path of release 1.0: ``vdd_sw_good`` into
  its synchronizer, an input whose budget counts from the mean clock arrival of the top's
  registers, which the later trunk and the new registers' leaf moved.
- The top's clock skew at SS grows from 21.1 ps to 39.0 ps (24.0 ps at FF, from 11.6 ps) and its
  mean insertion from 670 ps to 671.5 ps: the new registers hang on a leaf of their own, one buffer
  deeper than the leaf beside it, whose 47 loads it drives at 65.7 ps of slew. Their paths are
  among those timed above; the latest of them is the flat worst, the ECO's counter.
- Hold at FF gains 0.8 ps at the top and 0.3 ps flat, on the same partition inputs as in release
  1.0; the ECO touches neither path, and the gain was not traced further.
- The spine alignment is release 1.0's, pair and figure: the ECO's routes keep their wires off the
  clock trunk (record "ovl_top: power-good time-out as an ECO", Keep-out beside the clock trunk).

The design checks
-----------------

From the second run of ``make checks``::

    PASS scan: chain lengths ovl_pipe 974/974/974/974, ovl_top 9596/9597/9596/9644/143
    PASS function: 29242 samples, 0 unknown, 3148 results checked
    PASS offstate: 39202 samples, 0 unknown, 53529 results checked
    PASS offstate_timeout: 20517 samples, 0 unknown, 36304 results checked
    PASS flat: worst setup 11.6 ps, hold 5.7 ps
    FAIL alignment: SS_func spine alignment 21.7 ps, limit 15 ps
    PASS targets
    PASS handoff_sdc
    checks failed: alignment

The off-state runs simulate the ECO netlist with VDD_SW switched off whenever power good is low:
the power test, and the time-out test with time-outs at small programmed limits, power good placed
around the expiry, power good stuck high, a withdrawal and a new power-up after them (the time-out
at its reset value runs in the simulator's own set of runs, not here). No unknown passes a
clamp, and pipes 0 to 3 match the model. The hand-off SDCs give every port of both levels the same
worst setup and hold slack as the sign-off constraints, within 0.002 ps, in each mode at SS and FF.
The targets include the drop of each level from its release run (partition 0.155 %, top 1.58 % on
VDD_SW).

What is left
------------

``signoff/pending`` holds one row, the project's own: the spine alignment, 21.7 ps at SS pair by pair
against 15 ps, as in release 1.0, with the partition's spine budgets widened for it. The release bars
of the sign-off command pass at both levels.

Open, and weaknesses, from the runs and earlier records:

* 181 nets of release 1.0 whose connections the ECO did not change still move their wires, those
  with M1 or M2 shapes over the new cells. Keeping fill under the base's M1 and M2 wires brought
  this to 7 and cost the alignment 2.1 ps or more, so it is not taken; counting M2 only over the
  new cells' pins, not over the whole cell, freed 8 fewer (173) and cost 0.4 ps of alignment and
  2.4 ps of the flow's setup, in a build of the ECO stages beside the release run, and is not
  taken either: the rest have M1 over a new cell or M2 over its pins.
* The ECO's loads on register outputs of release 1.0 are not kept off critical paths
  (``u_service.mask[1]`` above).
* The AHB bridge mutant (its error flag held on a take) survives its new bench case, in which
  ``core_rst_n`` cuts the acknowledge of a refused access: the slave reads the flag only behind an
  acknowledge that the bridge raises with a fresh flag, and the flush after the reset never reads
  it, so no port shows the held value.
* Equivalence rests on 20,000 random cycles for 101 of 13,177 compare points in the partition (SRAM
  address pins). At the top the check gives no such note for release 1.1 (48 of 25,923 points in
  release 1.0, the insert engine's hash registers).
* The crossing model checks liveness after ``core_rst_n`` at two accesses.
* The clamps are merged gates, not dedicated isolation cells.
