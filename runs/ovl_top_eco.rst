ovl_top: power-good time-out as an ECO
======================================

Why
---

Release 1.0's power sequencer waited for ``vdd_sw_good`` without limit after a power-up request, and
ignored a write to ``PWR_CTRL`` until the sequence ended, so a regulator fault on the board needed
``core_rst_n``, which also resets pipes 0 to 3 and the tables. The RTL change (commit 4b0feac) adds
``PWR_TIMEOUT`` and a withdrawal of a waiting power-up (Novarupta-OVL interface, Power control). It
goes into release 1.0's routed and trimmed top as a functional ECO, so that what was signed off
stays where it was (Novarupta-OVL specification, Late changes). The partition is not changed.

Base
----

The top's layout is built from release 1.0's RTL, kept in ``rtl/release_1.0/``. Its synthesis is
byte for byte release 1.0's, and so is the trimmed database that the flow builds from it:
``build/ovl_top/8_trim.def`` has the SHA-256 ``f11ddbd4...f972c`` of release 1.0's final DEF,
rebuilt twice in this work from committed files. The partition's final DEF, GDS, LEF and Liberty
views are release 1.0's (SHA-256 ``9c1b2973...3535`` for the DEF, ``94fcd507...60fc`` for the GDS).

How the ECO was found
---------------------

Each row is a build of the ECO stages on the same base, timed by the flow on extracted wires (setup
at SS, hold at FF).

.. list-table::
   :header-rows: 1

   * - Build
     - Setup (ps)
     - Hold (ps)
     - What it showed
   * - A compare of a 26-bit count with the limit; new registers on the nearest register's leaf
     - -212.0
     - +12.8
     - 16 levels of compare before the state register
   * - The wait counted down in steps from the limit taken as it starts (RTL of commit 4b0feac)
     - -105.9
     - +12.8
     - the new registers' leaves launched up to 100 ps after their capturing registers, and the
       step count is a chain of 16 gates
   * - New registers on the leaf that most of the changed registers share
     - -104.7
     - +5.8
     - that leaf grew slow and moved the registers that it already clocked
   * - At most two new registers per leaf; repair of the whole design on estimated wires, base
       cells held
     - +18.2
     - +13.1
     - the repair worked on paths of the base and moved 65,627 fill cells
   * - Buffers between nets of the base and the new cells; only the new cells repaired, on extracted wires after routing
     - +10.0
     - +12.6
     - 25 cells resized
   * - Repair aimed at 35 ps
     - +15.9
     - +12.6
     - a path of the base lost 24 ps to new loads
   * - One new leaf for the new registers; nets of the base on paths under 60 ps left alone
     - +24.8
     - +12.3
     - the ECO's own counter is the worst path
   * - As above, the incremental global route without rip-up of other nets (first build)
     - +17.3
     - +14.1
     - signed off below

The patch
---------

``scripts/eco_cones.py`` compares the new netlist (28,331 cells, 7,408 registers) with release 1.0's
(28,148, 7,361). Of the endpoints whose cone signature differs, 6,514 give equal values over 65,536
random patterns and are left alone; 81 are patched: the 47 new registers and 34 of the base: 12 of
the sequencer (state, request, count, clock enable and done), 21 of the register block (access
state, done and error, the 16 low read data bits, ``power_request`` and the interrupt line), and one
bit of ``u_table_ctrl.u_engine.receive_pending``, whose RTL did not change but whose synthesized
logic differs from release 1.0's on some of the random patterns; the patch takes it, and the proofs
of equivalence hold the result to the new RTL. Five of them were equal over
the patterns but read a new register, which a rare address selects. The cones take 449 cells from
the new netlist; they read 216 register outputs, new registers among them, and 283 nets of the base, 218 of them found by equal values.
702 nets lie on the base's 439 setup paths under 60 ps and are not read.

``9_eco`` adds the 449 cells, the 47 registers (scan flops), 450 buffers that keep the new loads off
the nets of the base, and one clock leaf (a BUFx8 beside ``clkbuf_leaf_85_clock_column_1_out``, on
that buffer's input net), and sweeps 215 cells of the old cones. The new registers join scan chain 3
in front of ``u_regs.counter_high[124]``, which grows from 9,597 to 9,644 flops. 7,871 fill cells
come out where the new cells go; no cell of the base moves. ``11_eco_fix`` resizes 26 of the new
cells and adds one buffer.

First build and its sign-off
----------------------------

The first build (an earlier form of the stages, not kept in the history) routed the ECO's nets with the router's
defaults. ``signoff run signoff/ovl_top.toml`` on it, whole, at ``-j 12``:

.. include:: ovl_top_eco_signoff.txt
   :literal:

Against release 1.0's release run:

.. include:: ovl_top_eco_compare.txt
   :literal:

What moved, and why:

- Setup in ``func`` at SS, 44.9 ps to 38.8 ps: the worst path is still one of the base,
  ``u_table_ctrl.u_service.mask[1]`` to the broadcast stage. Its launching register's clock comes
  later, through the west trunk that the ECO's wires slowed (below; 6.5 ps in the flow's timing of
  an earlier build of the same patch), and its output carries
  one more load, the buffer that feeds the new read-back of the status register. The ECO's own
  paths, the new counter among them, have more slack than this.
- Hold at FF, 10.2 ps to 9.9 ps: a descriptor input of a partition, as in release 1.0.
- Setup in ``shift``, 65.7 ps to 62.1 ps: ``vdd_sw_good`` into its synchronizer, an input whose
  budget counts from the mean clock arrival of the top's registers, which the new leaf and the
  slower trunk moved.
- Power +0.1 mW and the drop unchanged: the new logic is small and idle at the workload.

The project's checks on that build: scan shift passes (chain 3 at 9,644 flops), unknowns after reset
pass (29,242 samples), both off-state runs pass (39,202 and 20,517 samples, no unknown past a clamp,
53,529 and 36,304 results checked), the hand-off SDCs agree with sign-off within 0.002 ps at every
port, flat timing passes (setup +14.2 ps at SS on the new counter, hold +6.2 ps at FF).

The spine alignment moved from 21.7 ps to 23.0 ps at SS (``u_pipe2/bc_data[130]``). The cause is on
the clock trunk: its wires are unchanged, but the ECO's new and rerouted wires nearby add 1.6 fF to
``clock_trunk_2`` and 1.2 fF to ``clock_trunk_west_0`` (extraction of release 1.0's database gives
the old values), which makes the west trunk 4.6 ps slower, and the top's registers behind it move
away from the partitions' by 1.3 ps. Blockages at the trunk's non-default spacing, on its layer and
the layers above and below, did not bring it back (22.8 ps) and were dropped.

The router also moved the wires of 475 nets whose connections the change did not touch.

Held nets
---------

Commit 38e5314 holds every net that the change did not touch during both ECO routes: it is made
special, which the router takes as fixed metal, and plain again afterwards. Nets with M1 or M2
shapes over a new cell stay free (about 640), since they would shut its pins in; a net named in a
violation is freed for a second round. On the same patch: 166 untouched nets moved, router
violations 0, flow setup +17.6 ps and hold +14.1 ps, flat timing +17.6 ps and +5.5 ps, spine
alignment 22.5 ps. A clean clone of that commit built both levels and their views in 28 min at four
threads, with the same trimmed database (``f11ddbd4...``), the same ``[frozen]`` table as the
committed one and the same figures. Sign-off on it in two runs: all but the function checks, the
decks and the clock audit (stopped after 33 min, in the audit), then the function checks and DRC
(stopped after 67 min, in DRC, before it ended):

.. include:: ovl_top_eco_held.txt
   :literal:

Its worst slacks in sign-off's own timing: setup +37.2 ps at SS in ``func`` (the path of the first
build, ``u_service.mask[1]`` to the broadcast stage), +58.8 ps in ``shift`` (``vdd_sw_good`` into
its synchronizer, whose budget counts from the mean clock arrival, which the new leaf moved), hold
+10.1 ps at FF. The views in ``views/`` are this build's. The project's checks on it: scan shift,
unknowns after reset (29,242 samples), both off-state runs (39,202 and 20,517 samples, no unknown
past a clamp), flat timing (+17.6 ps, +5.5 ps) and the hand-off SDCs (within 0.002 ps) pass; the
spine alignment fails at 22.5 ps, as listed.

Keep-out beside the clock trunk
-------------------------------

Both builds above moved the spine alignment from 21.7 ps to 22.5 ps or more. Clock arrivals in
flat timing at SS, the ECO against release 1.0, show where: nothing changes up to the trunk's last
repeater before its middle, the segment into the middle buffer (``clock_trunk_2``) comes 1.03 ps
later, and the halves 2.34 ps (west) and 1.71 ps (east) later, so that the top's registers behind
the west half drift from the partitions' registers behind the east half. Parallel runs on M6
within 0.3 um of the trunk's wires, counted from the two databases, put the cause on a few of the
ECO's own nets: ``eco_net_106`` along ``clock_trunk_2`` for 14.3 um and along ``clock_trunk_west_1``
for 11.8 um, the buffered base nets ``eco_iso_net_33``, ``266``, ``370``, ``401`` and ``158``
along the same segments, most of them one track from the trunk. The trunk is held as fixed metal
during the ECO's route, so the router no longer keeps its double spacing from it.

The ECO's routes now put obstructions along the trunk's M6 wires (``eco_trunk_keepout_create`` in
``flow/ovl_top/eco_hold.tcl``, settings in ``eco_settings.tcl``) and remove them before each
database is written. Each row, one track wide, out to 1 um, is cut back where a wire of another
net already stands, which the ECO does not move. Each row below is a build of the ECO stages on
the same base; the alignment and the trunk's delays are from flat timing at SS in ``func`` (the
alignment computed as ``checks-alignment`` does), the counts from ``scripts/eco_counts.py``.

.. list-table::
   :header-rows: 1

   * - Build
     - Spine alignment (ps)
     - Trunk middle, west, east (ps later than release 1.0)
     - Untouched nets moved
     - What it showed
   * - Held route, no keep-out
     - 22.5
     - +1.03, +2.34, +1.71
     - 166
     - the ECO's wires one track from the trunk
   * - Strips of 0.4 um beside the trunk on each of its layers, not cut
     - not taken
     - not taken
     - not counted
     - 3,510 router violations after three rounds: strips over other nets' wires and pins
   * - Rows of 0.4 um on M6 touching the trunk, cut 0.1 um from other wires
     - 25.4
     - not taken
     - not counted
     - a strip that touches the trunk is a router violation; rows cut whole by one wire leave gaps
   * - As above, starting 0.04 um from the trunk
     - 23.6
     - not taken
     - not counted
     - worse: the ECO's wires took the gaps
   * - No keep-out; fill with a base wire on M1 or M2 over it kept, so that the new cells land
       where no base net has to move
     - 24.0
     - +7.2 to +9.5 at the taps
     - 12
     - 208 more cells: the new cells spread further, and their nets cross and follow the trunk more
   * - Rows one track a row out to 1 um from the trunk's next track, cut 0.05 um from other wires
     - 40.5
     - +37.5, +53.6, +48.3
     - 380
     - the trunk itself was named in the router's violations, freed and routed again
   * - Rows from 0.1 um, cut 0.1 um from other wires; clock nets never freed
     - 22.5
     - +0.62, +1.72, +1.05
     - 174
     - new wires ran between the trunk's parallel wires around the middle, where the rows are cut
   * - As above in detailed routing, and from the next track, cut 0.05 um, in global routing
       (commit 0400340)
     - 21.7
     - +0.73, +1.45, +1.18
     - 181
     - release 1.0's figure and worst port (``u_pipe3/bc_data[34]``, 21.677 ps in both)
   * - The same with fill under base wires kept
     - 23.8
     - +4.07, +8.58, +7.04
     - 7
     - the spread cells' repair nets ran between the trunk's wires

The last form but one is the flow's. The global route reads obstructions only as lost capacity, so
its rows may reach the trunk's next track; the detailed route checks them as metal, so they keep
the trunk's double spacing and 0.1 um from other wires. The keep-out leaves the trunk's halves
0.27 ps apart where they were 0.63 ps apart without it. Keeping fill under the base's wires is the
only form that brings the untouched nets that move near zero (7 and 12), and it costs the
alignment 2.1 ps or more: it is not taken, and the moved nets stay open.

The partition
-------------

The partition's layout and views are release 1.0's (the clean clone rebuilt its final DEF with the
same SHA-256), but its sign-off reads the top's RTL too, since its bench runs the whole design, so
the first build's ``levels`` check failed on the partition's stale report. The partition's whole
sign-off on the clean clone passes with every figure of release 1.0 but one: the memory BIST mutant
is now caught (mutants 100 % against 96.7 %). The top's ``levels`` check then passes:

.. include:: ovl_top_eco_levels.txt
   :literal:

Pictures
--------

The spine around the sequencer in release 1.0, and with the ECO (new logic red, buffers on nets of
the base orange, new registers blue). The block is 47 registers and the logic that reads and
counts them, between the keep-out and the register block.

.. image:: ovl_top_eco_window_release1.png
   :width: 480

.. image:: ovl_top_eco_window.png
   :width: 480

The whole top with the ECO:

.. image:: ovl_top_eco.png
   :width: 480

Open
----

- Closed since: the release run of both levels on a clean build with the trunk keep-out passed,
  and ``runs/signoff.csv`` comes from that build (record "Release 1.1").
- 181 untouched nets still move, those over the new cells' pins (7 with the fill under the base's
  wires kept, at 2.1 ps of alignment, above).
- The AHB bridge mutant survives its new bench case (README, Status).
