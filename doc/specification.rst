Novarupta-OVL specification
===========================

Novarupta-OVL is the VXLAN and Geneve overlay forwarding lookup of a 3.2 Tb/s switch. Each of the
eight forwarding pipes of the switch terminates tunnels in a separate partition. A pipe takes a
256-bit parsed-header descriptor at most every two core cycles and returns a 64-bit result that
carries the next hop, the bridge domain, and the hit and learn flags. Unknown or moved inner source
MACs are learned in hardware and written to the tables of all powered pipes. The design is
implemented in ASAP7 at 1.06 GHz and closed at SS, 0.63 V, 100 C with 5% OCV, with hold also checked
at FF.

Ports, registers, message formats and the outcomes of colliding requests are specified in the
Novarupta-OVL interface and are not repeated here.

Levels and units
----------------

The design has two levels. The partition ``ovl_pipe`` is one forwarding pipe. It is hardened once
and placed eight times in the top ``ovl_top``.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Supply
     - Cell estimate
   * - partition
     - ``ovl_pipe``
     - ``u_pipe0`` to ``u_pipe7``
     - VDD for 0 to 3, VDD_SW for 4 to 7
     - 25,000 each
   * - top
     - ``ovl_top``
     - one
     - VDD
     - 15,000

VDD_SW is turned off by the board's regulator for the 1.6 Tb/s product, and pipes 0 to 3 then carry
the traffic alone. Both rails have the same voltage and VSS is shared.

The partition contains the hashing, the tunnel and VNI lookup, the inner MAC lookup, the endpoint
lookup and the ECMP member selection. Beside them are the table port, which applies the top's
broadcast messages, the pending shadow, the status counters and the memory BIST controller. The top
contains the AHB-Lite slave, the register block, the learning queues, the pending-insert table, the
insert engine, the broadcast driver, the read-back merge, the power sequencer, the clamps and the
test access registers.

The parameter ``MAC_WAYS`` sets the number of MAC ways, each one 256x128 macro. It is 4, and 3 to 6
are accepted. Figures in this document are for 4.

Two clocks are used. ``core_clk`` runs at 1.06 GHz (0.943 ns) and clocks the pipes and almost all of
the top. ``hclk`` runs at 500 MHz (2.0 ns), is asynchronous to ``core_clk`` and clocks only the AHB
slave. Two modes are timed. In ``func`` both ``scan_en`` and ``test_mode`` are 0. In ``shift`` both
are 1 and the tester drives both clocks at 10 ns (100 MHz) with all rails on.

A pipe accepts one descriptor every two cycles, which is 1 / (2 x 0.943 ns) = 530 M lookups/s.
Minimum VXLAN frames at 400 Gb/s arrive at about 373 M frames/s (134 bytes on the wire each, a
60-byte inner frame inside 54 bytes of outer headers and FCS, plus 20 bytes of preamble and gap), so
the pipe has 42% of headroom over line rate. Latency is 12 cycles (11.3 ns) against a limit of 20.

The pipe
--------

Descriptors are accepted and dropped as the Novarupta-OVL interface (Descriptors and results)
states. The lookup runs as a fixed pipeline. Stages are counted in ``core_clk`` cycles after the
descriptor register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - Descriptor registered next to its pins
   * - 1
     - Two VNI indices, the per-way MAC part of the hash of both inner MACs, local VTEP match
       (16 entries in flops) and UDP port match
   * - 2
     - VNI read and compare in both 256x34 ways, giving the bridge domain
   * - 3
     - MAC indices (MAC part XOR bridge-domain part), presented to the MAC macros
   * - 4
     - Slot A. Destination MAC read and compare in each way, and compare with the pending shadow
   * - 5
     - Slot B. Source MAC read and compare, learn decision, endpoint hash of the remote VTEP
   * - 6
     - Endpoint read and compare in both 128x64 ways, giving the ECMP group
   * - 7
     - Group read (256x32), giving base and count
   * - 8
     - Member offset (flow hash bits 31:16 x count) >> 16
   * - 9
     - Member address (base + offset) mod 256
   * - 10
     - Member read (256x64), giving the next hop
   * - 11
     - Result registered next to its pins

The hashes are H3, which is linear. The MAC part of each MAC index is therefore computed in stage 1
and the bridge-domain part is folded in with one XOR in stage 3, after the VNI lookup has produced
the bridge domain. The multiply of the member offset takes a whole stage, and the offset is always
below the count.

The MAC read-to-compare path in slots A and B is the critical path. Four 128-bit rows are read and
each is compared against the 57-bit key (bridge domain and MAC) in the same cycle. The macro's
clock-to-output is 0.218 ns in its typical-only model and 0.240 ns with the 10% derate that such a
model carries, which leaves about 0.68 ns of the 0.918 ns (period less setup uncertainty) for the
compare, the way priority and the capturing register. This is an estimate that rests on a
typical-only SRAM model.

Each MAC macro is read twice per descriptor, once in slot A and once in slot B, so at full rate it
has no idle cycle. Each VNI, endpoint, group and member macro is read once per descriptor and is
idle every other cycle at full rate. The table port applies broadcast messages from a four-entry
queue, strictly in order, and returns one credit for each retired message. A message for a MAC macro
uses a cycle in which no lookup reads the MAC macros. If it has waited while four descriptors were
accepted without such a cycle, it takes the next slot B, and that descriptor's source check is
skipped and counted. Destination lookups are never delayed, so the latency is fixed at 12 cycles.
The Novarupta-OVL interface states this latency, so a stage added later for timing must be added
there too.

The pending shadow is the pipe's copy of the top's eight-entry pending-insert table, written by
``OP_PENDING`` messages. The destination key is compared with it in stage 4 and the source key in
stage 5. A pending hit takes precedence over a table hit because it is newer, and a source that hits
a pending entry with the same VTEP raises no learn request.

After ``pipe_rst_n`` is released the memory BIST controller clears all tables by writing 256 rows of
each macro in parallel, and ``pipe_ready`` then rises. The table port retires no message before
that. The pipe accepts descriptors only after it has applied ``OP_IN_SERVICE``, and it retires
``OP_OUT_OF_SERVICE`` only when its lookup pipeline holds no accepted descriptor.

The top
-------

The logic of the top is placed in the spine between the two rows of partitions, on ``core_clk``
except for the AHB slave.

The AHB slave sits at the west end of the spine, next to its pins. It carries each access to
``core_clk`` with a four-phase request and acknowledge handshake. The core side copies address and
data when it takes a request, and the slave holds them stable until the acknowledge has been seen.

The register block holds configuration, status and drop counters, table access, power control and
the test access registers that start memory BIST and collect its results. It sits beside the AHB
slave.

A two-entry learning queue sits beside the spine ports of each pipe. The queues are merged along the
spine, round-robin among the pipes, into one request a cycle towards the pending-insert table.

The pending-insert table has eight entries keyed by bridge domain and MAC. It and the insert engine
sit near pipe 0, whose tables are the master copy. The engine makes in-place updates of moved MACs,
inserts into empty ways and cuckoo displacements. It also runs the restore sweep after power-up and
carries out the AHB table commands and configuration writes.

The broadcast driver sends one 143-bit message bus to all pipes, with one valid and one credit per
pipe. The bus runs as a trunk along the spine with a pipeline register before each pair of
partitions, in the order (0, 4), (1, 5), (2, 6), (3, 7). Each pipe has a credit counter of four, the
depth of its queue, and the top sends a message to a pipe only while it holds a credit for it. The
counter is held full while the pipe's ``pipe_rst_n`` is asserted. The pipe mask comes from power
control and service state, as the Novarupta-OVL interface (Pipe service and the broadcast mask)
states.

Read-back uses one 128-bit path from the pipes to the engine, merged along the spine as a registered
OR, because only one pipe is read at a time.

The power sequencer steps the clamps, the pipe resets, the partition clock gates of pipes 4 to 7 and
the request to the regulator. The clamps are AND gates powered from VDD on all outputs of
``u_pipe4`` to ``u_pipe7``, placed in the spine for the spine ports and in the south edge strip for
the results.

Learning and the insert engine
------------------------------

The exact rules for learning, merging, the displacement path and table access are given in the
Novarupta-OVL interface (Learning, Table access, Outcomes where requests meet). In outline, a
request that matches a pending entry is merged into it, with a later VTEP replacing the earlier one.
A request with a new key takes a free entry. New entries and changed VTEPs are written to all
pending shadows. The engine serves pending entries round-robin and one at a time. For a displacement
it reads pipe 0's copy, finds the whole path first (at most eight moves, never visiting one slot
twice), then writes from the empty end backward, so each entry sits in at least one way at all
times. An entry retires, and is cleared in the shadows, when all pipes in the current mask have
returned credits for all messages up to its last table write.

A merge that changes the VTEP after the engine has read the entry sets its redo flag. Each time the
entry's write has been retired while its redo flag is set, the flag is cleared and the entry goes
behind all other waiting entries, to be written again. Table commands and restore steps that wait
are served before it. A MAC that is seen from two VTEPs in turn therefore cannot hold the engine
while other entries wait.

Table commands and configuration writes are carried out between two inserts, never inside one, and
between two steps of a running restore sweep. The sweep writes the pending entries to the returning
pipes' shadows, then copies all rows of pipe 0's tables and the configuration. At ``MAC_WAYS`` = 4
that is 2 x 256 VNI rows, 4 x 256 MAC rows, 2 x 128 endpoint rows, 256 group rows and 256 member
rows (2,304 rows), 19 configuration values and up to eight pending entries. It ends with an in-order
``OP_IN_SERVICE`` for each returning pipe whose service bit is set.

Clocking
--------

``core_clk`` enters on the west edge and is distributed by the top's tree along the spine. The tree
reaches each partition's clock pin early by that partition's insertion delay, taken from its timing
view, so that the registers on both sides of each spine port are within 15 ps of each other at each
corner. The partition clocks of pipes 4 to 7 pass a clock gate (``ovl_clock_gate``) at the top,
which the power sequencer closes at power-down. The gate is part of the top's tree, so its delay
counts in the early arrival at the partition pin. The SRAM clock pins are on the register tree.

Port budgets at both levels count from the mean clock arrival at the registers of that level. The
top's clock trunk delay to a partition is therefore inside the budget only if the partition's
registers are aligned with the top's registers by the 15 ps rule above. Sign-off of each level alone
cannot see this, so flat timing across the hierarchy at SS and FF checks it.

``hclk`` clocks only the AHB slave, and its tree is local to the west end of the spine. Signals
between ``hclk`` and ``core_clk`` are limited to the request and acknowledge of the handshake, each
through a two-flop synchronizer, the address and data that the handshake holds stable, and the
interrupt, which is synchronized to ``hclk``. The held buses are bounded by a maximum delay, not
cut, and are exempt from hold. ``vdd_sw_good`` is asynchronous and passes a two-flop synchronizer in
the ``core_clk`` domain.

Uncertainty is 25 ps for setup and 8 ps for hold in both modes. In ``shift`` both clocks run at 10
ns, and case analysis on ``test_mode`` holds the clamps open and ``vdd_sw_req`` high.

Resets
------

``core_rst_n`` and ``hresetn`` are asynchronous inputs. Each passes a two-flop synchronizer in its
domain and is then used as a synchronous reset, because no ASAP7 scan flop has an asynchronous
reset. The partition reset ``pipe_rst_n`` comes from a top register and is synchronous to
``core_clk``. While the logic behind a port is in reset, the port accepts no transfer.

A reset of ``core_rst_n`` alone returns all ``core_clk`` registers of the top to their reset values,
asserts all pipe resets and the clamps, and drops ``vdd_sw_req``. The AHB slave answers each
transfer with ERROR until the synchronized release has reached it. After release pipes 0 to 3 are
held in reset for at least 16 cycles with their clocks running, then released, and they clear their
tables and raise ``pipe_ready``. Pipes 4 to 7 stay off.

A reset of ``hresetn`` alone returns the AHB slave to idle and drops its handshake request. The core
side finishes any access it has already taken, discards its result and drops its acknowledge.
Registers keep their values.

After ``hresetn``, and after the end of ``core_rst_n``, the AHB slave completes one flush handshake,
a request that carries no access, before it carries out its first access. The core side takes
requests one at a time and acknowledges them in order, so the flush completes only after any older
access has finished. A new access can then never be completed by the acknowledge of an access from
before the reset. A transfer that arrives during the flush is held with wait states.

A reset of ``pipe_rst_n`` alone returns that pipe's lookup pipeline, table-port queue, pending
shadow, configuration flops, counters and in-service flag to reset. Its credit counter at the top is
held full meanwhile, and its tables are cleared after release. The pipe resets are driven by the
power sequencer, so apart from ``core_rst_n`` only pipes 4 to 7 are reset alone, and they return
through the restore sweep.

The exact outcomes are given in the Novarupta-OVL interface (Clocks and resets).

Power domains and sequencing
----------------------------

There are two power domains. The VDD domain holds the top and pipes 0 to 3. The VDD_SW domain holds
``u_pipe4`` to ``u_pipe7`` and is switched off the chip by the board's regulator, so there are no
power switch cells. The UPF describes both domains and names the clamps as the isolation of the
VDD_SW outputs, clamping to 0 and powered from VDD. No level shifters are needed because both rails
have the same voltage, and no state is retained because a returning pipe is restored by the sweep.
The clamp register resets to clamped, so the clamp enable is known before anything else acts.

Power-down runs four steps when software clears ``PWR_CTRL`` bit 0.

1. Pipes 4 to 7 are sent ``OP_OUT_OF_SERVICE`` and leave the broadcast mask, and a running restore
   sweep is stopped. A pipe retires that message only when its lookup pipeline is empty, so every
   descriptor it has accepted returns its result before the clamps close. The step ends when the
   leaving pipes' credit counters are full and no read to them is outstanding.
2. The clamps are asserted.
3. The pipe resets are asserted for at least 16 cycles, and then the partition clocks are gated.
4. ``vdd_sw_req`` falls.

Power-up runs the steps in reverse. ``vdd_sw_req`` rises only after the synchronized ``vdd_sw_good``
has been seen low, and the sequencer then waits for it to rise. The partition clocks are opened with
the resets held for at least 16 cycles, because the resets are synchronous and need clock edges.
Then the resets and the clamps are released. When ``pipe_ready`` rises the pipes join the mask,
inserts pause, and the restore sweep runs.

If ``vdd_sw_good`` falls while the pipes are on, the clamps are asserted at once, pipes 4 to 7 leave
service and the mask at once, reads to them end with ERROR, their resets are asserted, and the
sequencer continues from step 3. Their credit counters are then held full, so inserts and table
writes for pipes 0 to 3 go on, and a later power-up follows the normal sequence. The event is
flagged in ``IRQ_STATUS``.

While ``test_mode`` is 1 the clamps are held open and ``vdd_sw_req`` is held high by gates after the
register bits, so that scan shifts through all partitions with all rails on. The register fields and
sequencer states are given in the Novarupta-OVL interface (Power control).

Test
----

All flops at both levels are scan flops. Each partition has four chains of near-equal length,
stitched by location after global placement. The partition's ``scan_out`` is 0 in the RTL. The top
has the five chains of the Novarupta-OVL interface (Ports of ovl_top). Chains 0 to 3 run on
``core_clk`` through the core registers of the top and then through chain N of each pipe from 0 to
7. Chain 4 runs on ``hclk`` through the AHB slave. No chain mixes ``core_clk`` and ``hclk``, and no
chain ends on the first stage of a synchronizer.

Clock gates are ``ICGx*`` cells behind the wrapper ``ovl_clock_gate``. Their test enable is the OR
of ``scan_en`` and ``test_mode``.

Each partition has a memory BIST controller that runs March C- on all its macros in parallel through
the SRAM wrappers. March C- makes 10 accesses per row, so the 256-row macros take 2,560 cycles
(about 2.4 us), after which the tables are cleared. BIST runs only on a pipe that is out of service,
and on pipe 0 only while all pipes are out of service. The test access registers at the top start it
and collect done and one fail bit per macro, as the Novarupta-OVL interface (Memory BIST) states.

Floorplan
---------

Partition
~~~~~~~~~

The partition is one hard macro. It is placed R0 in the north row and MX in the south row, so its
north edge is the outer edge, with the descriptor and result pins, and its south edge faces the
spine, with all other pins. Macro pins are on the macros' west edge on M4, so macros stand only R0
or MY, with pins facing logic.

.. list-table::
   :header-rows: 1

   * - Table
     - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - VNI
     - 256x34
     - 2
     - 8.93 x 42
     - 750.1
   * - MAC
     - 256x128
     - 4
     - 16.72 x 84
     - 5,617.9
   * - endpoint
     - 128x64
     - 2
     - 16.72 x 21.6
     - 722.3
   * - group
     - 256x32
     - 1
     - 8.36 x 42
     - 351.1
   * - member
     - 256x64
     - 1
     - 16.72 x 42
     - 702.2
   * - total
     -
     - 10
     -
     - 8,143.7

The MAC ways stand in one row along the south edge, nearest the broadcast pins, as two facing pairs.
Way 0 (MY) and way 1 (R0) face one compare channel, and way 2 (MY) and way 3 (R0) another. A compare
channel is at least 14 um wide, because narrower rows beside a macro get no taps, and it must hold
the hold buffers that the macro inputs need. The MAC row is then at least 2 x (16.72 + 14 + 16.72)
= 94.9 um wide and 84 um tall.

The six smaller macros stand side by side in a 42 um row above the MAC row, in data-flow order (VNI,
endpoint, group, member). They face three channels, VNI way 0 with way 1, endpoint way 0 with way 1,
and group with member, which takes 76.4 um of macros and 42 um of channels, 118.4 um in all.

A north band of at least 20 um stays free of macros for the descriptor and result registers. The
height is therefore at least 84 + 42 + 20 = 146 um, and 150 um is taken, which leaves a 24 um band.

The logic is estimated at 25,000 cells of about 0.16 um2, or 4,000 um2. At 53% utilization the core
needs (4,000 + 8,143.7) / 0.53 = 22,913 um2, which at 150 um height is 152.8 um wide. Both macro
rows fit this width. The first floorplan takes 156 x 150 um (23,400 um2), which is 51.9% at the
estimate and leaves room for 6% more logic before 53% is reached. Synthesis fixes the outline for
the chosen ``MAC_WAYS``, as width = (logic area + macro area) / (0.53 x 150 um), with the height
kept at 150 um. Each MAC way adds 1,404.5 um2 of macro.

Top
~~~

The top die holds two rows of four partitions around a 60 um spine that holds the logic of the top.
Partitions are 10 um apart in a row, within the channel limit of 12 um. An 8 um strip along the
north and south edges holds the descriptor and result port buffers, and the south strip also holds
the result clamps. With a 2 um margin at the west and east ends the die is

* 4 x 156 + 3 x 10 + 2 x 2 = 658 um wide, and
* 2 x 150 + 60 + 2 x 8 = 376 um tall.

From the south, the south strip spans 0 to 8 um, the south row 8 to 158 um, the spine 158 to 218 um,
the north row 218 to 368 um and the north strip 368 to 376 um. Pipes 0 to 3 stand R0 in the north
row and pipes 4 to 7 MX in the south row, pipe 0 and pipe 4 at the west end. AHB, power control,
clock, reset and scan pins are on the west edge. Descriptor and result pins of pipes 0 to 3 are on
the north edge and those of pipes 4 to 7 on the south edge, in line with their partitions.

The analog keep-out is 30 x 30 um in the spine, centred vertically and a third of the die width from
the west edge. Its centre is at x = 658 / 3 = 219 um and y = 188 um, so it spans 204 to 234 um by
173 to 203 um, in front of pipes 1 and 5. It takes no cells and no routing on M1 to M6.

Crossing past the keep-out
~~~~~~~~~~~~~~~~~~~~~~~~~~

M7 is vertical and M8 and M9 carry power, so no east-west signal can cross over the keep-out. It
must use the two 15 um bands of the spine above and below it. The east-west layers there are M2, M4
and M6. M2 holds the cells' pins and rails and is not counted. The ASAP7 technology LEF gives M4 a
pitch of 0.048 um and M6 a pitch of 0.064 um, so the 30 um of the two bands hold 30 / 0.048 = 625
tracks of M4 and 30 / 0.064 = 468 tracks of M6, 1,093 in all.

At most 600 signals are planned past the keep-out. Counted from the port widths, with the spine
ports of pipes 1 and 5 taken as east of it, the six pipes east of it need these signals.

.. list-table::
   :header-rows: 1

   * - Group
     - Signals
   * - broadcast trunk, data
     - 143
   * - broadcast valid and credit, one each per pipe
     - 12
   * - learn requests, merged (89 + valid)
     - 90
   * - learn drop pulses for ``LRN_DROPN``
     - 6
   * - learning enable and the ready of the merged stream
     - 2
   * - read-back, merged (128 + valid)
     - 129
   * - ``pipe_ready`` and ``pipe_rst_n``
     - 12
   * - ``mbist_start``, ``mbist_done`` and 10 fail bits per pipe
     - 72
   * - clock gate and clamp enables of pipes 5 to 7
     - 6
   * - reset of the trunk and merge registers, ``core_clk``
     - 2
   * - scan chains 0 to 3, crossing four times each (pipe 0 to 1, 3 to 4, 4 to 5, 7 to
       ``scan_out``), ``scan_en``, ``test_mode``
     - 18
   * - total
     - 492

That leaves 108 signals of the planned 600 for change, and about 490 tracks for the via stacks of
the top's grid and for local wiring in the bands. One learn bus and one read-back bus per pipe would
add 5 x (90 + 129) = 1,095 signals, which is why both are merged along the spine.

Power grid
----------

Partitions bring VDD and VSS out as M6 pins. The grid of the top uses M7 to M9, of which M8 and M9
carry power only. Over the south row the straps are VDD_SW and elsewhere VDD. The south strip's VDD,
which feeds its port buffers and clamps, is carried over the south row on separate M9 straps.

Bumps sit on a 50 um grid, with VSS at every other site in a checkerboard, VDD_SW over the south row
and VDD elsewhere. With the grid centred on the die there are 13 columns (x = 29 to 629 um) and 7
rows (y = 38 to 338 um). Three rows lie over each partition row and one over the spine, which gives
46 VSS, 26 VDD and 19 VDD_SW bumps. Each bump is modelled as source points on the M9 straps under a
16 um pad. Each rail has a bump at every other site only, which roughly doubles the drop seen with a
bump at each site, so the M8 and M9 straps must be wide and dense.

The static IR limit is 3% at 1.25 times peak power. Drop scales with current, so this is 3 / 1.25 =
2.4% at peak power. The levels' drops add, so the limit is shared as 2.0% for the top grid and 0.4%
inside a partition, checked on each of VDD, VDD_SW and VSS. At 0.7 V, the supply of the typical
corner, these are 14.0 mV and 2.8 mV. The top grid is checked early, before routing.

Peak power is all pipes at full rate with learning saturated, with activity from the workload run.
Macro power is estimated at 4 mW per 256x128 macro and 2 mW per other macro at one access per cycle,
scaled by the access rate. The MAC macros are read twice per descriptor, which is every cycle at
full rate. The other macros are read once per descriptor, every other cycle.

.. list-table::
   :header-rows: 1

   * - Macros
     - Count per pipe
     - mW at one access per cycle
     - Access rate
     - mW per pipe
   * - 256x128 (MAC)
     - 4
     - 4
     - 1
     - 16
   * - 256x34, 128x64, 256x32, 256x64
     - 6
     - 2
     - 0.5
     - 6
   * - total
     - 10
     -
     -
     - 22

The macros take 22 mW per pipe, 88 mW on VDD (pipes 0 to 3), 88 mW on VDD_SW (pipes 4 to 7) and 176
mW for the chip, or 220 mW at 1.25 times peak. The power analysis adds to each macro only what its
Liberty does not already give, so that the total matches this estimate. Logic power comes from the
activity of the workload run. These figures rest on the estimates above, not on characterized
macros.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Outside
     - Inside
   * - descriptor at the top
     - 0.38 ns
     - 0.538 ns
   * - descriptor at the partition
     - 0.45 ns
     - 0.468 ns
   * - result at the top
     - 0.47 ns
     - 0.448 ns
   * - result at the partition
     - 0.57 ns
     - 0.348 ns
   * - spine ports, each side
     - 0.47 ns
     - 0.448 ns
   * - AHB, each way on ``hclk``
     - 0.9 ns
     - 1.075 ns

The inside figure is the period less the outside delay and the 25 ps setup uncertainty, for example
0.943 - 0.38 - 0.025 = 0.538 ns. Between the top's descriptor pin and the partition's pin lie the
port buffer and wire, taken as 0.07 ns, so the partition sees 0.38 + 0.07 = 0.45 ns outside and
keeps 0.468 ns for its stage 0 register. Between the partition's result pin and the top's lie, for
pipes 4 to 7, the clamp, and for all pipes the port buffer and wire, taken as 0.10 ns, so the
partition's output budget is 0.47 + 0.10 = 0.57 ns and it keeps 0.348 ns for the result register's
clock-to-output and its wire. A clamp and a port buffer are estimated at about 90 ps at SS in RVT.

Spine-facing ports are registered on both sides, with 0.47 ns outside each. A path from a register
on one side to a register on the other then uses at most 2 x 0.448 + 0.025 = 0.921 ns, which leaves
22 ps of the period for the 15 ps alignment between the registers. Hold on spine ports is budgeted
with a minimum outside delay of 0 at both levels and checked flat at FF.

Partitions are estimated at 25,000 cells and the top at 15,000. At the top, the port buffers alone
are 8 x (257 + 65) = 2,576, one for each descriptor and result port bit. The clamps are 301 per
switched pipe (result 65, ``bc_credit`` 1, learn 90, read-back 129, ``mbist_done`` 1, ``mbist_fail``
10, ``pipe_ready`` 1, ``scan_out`` 4), so 4 x 301 = 1,204. Together they are a quarter of the
estimate for the top, which the first synthesis checks.

SLVT cells are at most 28% of the cells at each level, about 7,000 in a partition and 4,200 at the
top at the estimates. Partitions use M1 to M6. The top routes signals on M1 to M7 and uses M8 and M9
for power only.

Verification
------------

The reference model and the self-checking top-level testbench are written from this specification
and the Novarupta-OVL interface by someone other than the author of the RTL. The testbench tests
both levels, the partition where it stands as ``dut.u_pipe0``. Each result is compared with the
reference model, and each run checks that no output is unknown after reset, that a result appears
only for an accepted descriptor, in order, and 12 cycles after it. The runs are these.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - workload
     - All pipes at one descriptor every two cycles with learning saturated. It prints
       ``FIGURE lookups_per_us`` (the lowest rate among the pipes, at least 530) and
       ``FIGURE latency_cycles`` (the longest latency, at most 20), and gives the activity for power.
   * - learn_moves
     - Moves and long displacement paths while lookups hit the same MACs, a move during an insert of
       the same MAC, hash collisions that would revisit a slot, and a MAC seen from two VTEPs in turn
       while other MACs must still be learned.
   * - learn_flood
     - A learning flood with the drop counters and status counters checked.
   * - ecmp
     - Groups with counts 1 to 256, empty groups and extreme flow hashes.
   * - ahb
     - Configuration and table access, and each ERROR response.
   * - resets
     - ``core_rst_n`` alone and ``hresetn`` alone in mid-traffic, ``hresetn`` during a slow table
       access, each followed by an access in the first cycle after the reset ends.
   * - power
     - Power-down at full rate with learning active and full queues, power-up in mid-traffic with
       pending inserts, a regulator model with a slow fall of power good, and a loss of power good
       while on followed by further inserts and a later power cycle.
   * - service
     - Back-to-back descriptors and descriptors before the in-service message, with the drop
       counters checked.
   * - mbist
     - BIST on pipes out of service, table contents after it, and refused starts.

The insert, broadcast and pending protocol and one pipe's lookup pipeline are model-checked before
the insert engine's RTL is written. The models, their sizes and the cases they yield for the
testbench are described in Protocol models.

Besides the checks of the sign-off command at both levels, scripts of the project run a scan shift
simulation through all chains at both levels, a short four-state simulation in which no control
output is unknown after reset, a four-state simulation of the final netlist with VDD_SW off in which
no unknown passes a clamp and pipes 0 to 3 match the reference model, and flat timing across the
hierarchy at SS and FF. A check on the placed design holds it to the floorplan and scan targets of
this document.
