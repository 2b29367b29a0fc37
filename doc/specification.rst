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
     - First estimate
     - Cells synthesized
     - Cells in the final layout
   * - partition
     - ``ovl_pipe``
     - ``u_pipe0`` to ``u_pipe7``
     - VDD for 0 to 3, VDD_SW for 4 to 7
     - 25,000 each
     - 15,217 and 12 macros each
     - 21,488 each
   * - top
     - ``ovl_top``
     - one
     - VDD
     - 15,000
     - 28,140
     - 40,277

VDD_SW is turned off by the board's regulator for the 1.6 Tb/s product, and pipes 0 to 3 then carry
the traffic alone. Both rails have the same voltage and VSS is shared.

The partition contains the hashing, the tunnel and VNI lookup, the inner MAC lookup, the endpoint
lookup and the ECMP member selection. Beside them are the table port, which applies the top's
broadcast messages, the pending shadow, the status counters and the memory BIST controller. The top
contains the AHB-Lite slave, the register block, the learning queues, the pending-insert table, the
insert engine, the broadcast driver, the read-back merge, the power sequencer, the clamps and the
test access registers.

The parameter ``MAC_WAYS`` sets the number of MAC ways, each one 256x128 macro. It was planned at 4,
with 3 to 6 accepted, and is 6. The first synthesis gave 13,055, 13,742 and 15,136 cells at 3, 4 and
6 ways, and 6 came nearest the estimate of 25,000 cells (run record "ovl_pipe: six MAC ways"). A
partition therefore holds 12 macros and the design 96, where the requirements speak of about 80 at
the planned 4 ways. Figures in this document are for 6. The cell counts replace the first estimates
as the planned sizes of both levels, and they are broken down by unit under Cell counts.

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

The MAC read-to-compare path in slots A and B is the critical path. Six 128-bit rows are read and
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
the test access registers that start memory BIST and collect its results.

Each pipe has a two-entry learning queue at the top. The queues are merged along the spine,
round-robin among the pipes, into one request a cycle towards the pending-insert table.

The pending-insert table has eight entries keyed by bridge domain and MAC. Pipe 0's tables are the
master copy. The engine makes in-place updates of moved MACs, inserts into empty ways and cuckoo
displacements. It also runs the restore sweep after power-up and carries out the AHB table commands
and configuration writes.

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

Apart from the AHB slave, which stays at the west end next to its pins, the logic of the top is
placed by timing with no region of its own. In the routed top most of it, the pending-insert table
and the insert engine included, stands in the spine just east of the keep-out, in front of pipes 1
and 5 (run record "ovl_top: clock tree, routing and GDS", Routing).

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

A packet of a moved MAC that comes through its old VTEP after the move's learn request was raised,
but before the move's ``OP_PENDING`` has been applied in that pipe, is compared with the old row and
raises no request. The move stands, so the last learn request wins, not the last packet, until the
MAC sends again. The Novarupta-OVL interface (Outcomes where requests meet) states this outcome.

Table commands and configuration writes are carried out between two inserts, never inside one, and
between two steps of a running restore sweep. The sweep writes all eight pending entries to the
returning pipes' shadows, empty ones as clears, then copies all rows of pipe 0's tables and the
configuration. At ``MAC_WAYS`` = 6 that is 2 x 256 VNI rows, 6 x 256 MAC rows, 2 x 128 endpoint
rows, 256 group rows and 256 member rows (2,816 rows) and 19 configuration values. It ends with an
in-order ``OP_IN_SERVICE`` for each returning pipe whose service bit is set.

Clocking
--------

``core_clk`` enters on the west edge. A trunk of BUFx12f buffers runs from the pin along the spine,
with a repeater at least every 110 um, and splits as an H-tree, first at the middle of the die and
then midway between each pair of columns, into one tap for each column of partitions. The taps
stand on the columns' clock pin lines, so every tap sees the same wires and the same buffers from
the pin. Where the analog keep-out crosses the middle of the spine, the trunk runs midway between
the keep-out and the north row, so that no branch detours around it.

Each tap drives three loads. The north partition's clock pin is reached through a buffer beside the
pin, the south partition's through its clock gate (``ovl_clock_gate``) beside its pin, and the top's
registers of that column through a root buffer, below which the tree builder makes the column's
register tree. A register belongs to the column whose pin line is nearest to it. The gate and the
buffer of a column are sized together, from the gates and buffers of one to three and one to six
drives in the RVT and LVT flavours, so that the registers at the spine ports of both partitions are
reached at the same time at SS and at FF. The slew at the pin counts, since it moves the latency
inside the partition.

The partition's registers at its spine ports are those that its spine inputs reach and those that
reach its spine outputs, 380 in all. The tree builder balances the gated branches (217 of them sit
behind clock gates) coarsely against the free ones, so after the tree every clock buffer between
these registers and the clock pin takes the threshold flavour that makes their spread smallest at
SS and FF together. The choice is made on the placement's estimate and again on the routed wires
before the last repair, since flavours share footprints. It brings the spread from 25 to 31 ps
down to 14.1 ps at SS and 15.3 ps at FF. Their mean clock latency at each corner, and the lowest and
highest latency behind each spine port, are written beside the partition's timing view of that
corner, from the same session, and the top reads them there. Every
column's register tree is then padded between its root and the tree, with BUFx6f buffers, until the
top's registers in it at spine ports are on average as late as the partition registers at the other
end of those ports at SS. The pads then take the LVT or SLVT flavour, and the one next to the root
another size, so that the same holds at FF as closely as the choice allows. The two trees scale
differently between the corners, because the partition's tree and the top's pads have different
mixes of flavours and wire, so a pad flavour is the means to make them track.

The registers on the two sides of each spine port must be within 15 ps of each other at each
corner. Port budgets at both levels count from the mean clock arrival at the registers of that
level, so the top's clock delay to a partition is inside the budget only if this rule holds. Sign-off
of each level alone cannot see it, so flat timing across the hierarchy at SS and FF checks it pair by
pair, and the flow reports it after the tree and after routing the same way, port by port against
the latencies written beside the partition's views, at each corner's own clock slew at the pin. On
the routed wires the trim takes threshold flavours, by that figure, for the trunk's halves and taps,
the column pads, each partition's buffer or gate and, round by round, the leaf buffers that clock
the top's registers of the worst pair, one or two swaps at a time. Between those rounds every leaf
buffer at the spine ports may take a flavour that narrows the ports' gaps beyond 10 ps without
raising the worst pair. A flavour moves a leaf buffer by 5 to 10 ps at SS, and a buffer that
already has the slowest flavour cannot move later, which bounds what the trim can do.

The trunk is routed alone before any signal net, then held as special metal, with obstructions on
the next track beside each run of 5 um or more, while every other net is routed, and its own wires
are put back as ordinary routing afterwards. Routed with the signals, its west half came out 13.6 ps
behind the east at SS, because the router moved it aside; held, 9.1 ps.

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
through the restore sweep, or directly while every table is still empty, as the Novarupta-OVL
interface (Pipe service and the broadcast mask) states.

The exact outcomes are given in the Novarupta-OVL interface (Clocks and resets).

Crossing model
~~~~~~~~~~~~~~

The AHB crossing is checked with rumur by a Murphi model of the slave and the bridge, described
with the other models in Protocol models. It holds their registers under their RTL names, with one
rule for each ``hclk`` edge and one for each ``core_clk`` edge, and two or three ``core_clk`` edges
between two ``hclk`` edges, as the two periods allow. Every two-flop synchronizer (request,
acknowledge, ``core_up``, interrupt and both resets) is modelled flop by flop, and its first flop may
keep the old value once after its input changes, which adds one cycle at random. Either reset may be
asserted at any edge, during any part of an access, within a budget of pulses per run. ``hresetn``
is held low for at least three ``hclk`` edges, the minimum that the Novarupta-OVL integration notes
(Clocks and resets) give, and ``core_rst_n`` for at least five ``core_clk`` edges.

The AHB master makes reads, writes and transfers that must be refused (not a word), and it may start
one in the first cycle after ``hresetn`` rises. While the slave has no data phase, ``ahb_hready`` comes
from the default slave and is high. The master drives no write data while it is in reset. The register
block takes any number of cycles, may carry out a write before it answers, and answers OKAY or ERROR.
Addresses and data carry the number of the access that drove them, so a value that reaches the wrong
access is seen. The checks are:

* A read returns its own data, and an OKAY response follows an OKAY answer of the register block to
  that same access, so no access is completed by an earlier access's acknowledge.
* A write reported OKAY was carried out exactly once, and no write is carried out twice or with data
  that is not its own, a write cut by ``hresetn`` included.
* ERROR goes only to a refused transfer, to an access that the register block refused, and to an
  access during which the core side was not up, and it always has its first cycle.
* The request payload holds while the request is high. Neither it nor ``ack_rdata`` and ``ack_error``
  is sampled at the first edge of the other clock after it changes, since the held buses are bounded
  by one ``core_clk`` period.
* ``ahb_irq`` equals the core's interrupt once that has been steady for four ``hclk`` edges.
* Every access is answered and the handshake returns to idle, with fair choices. Rumur checks this as
  reachability from every state, and the environment may give up its remaining resets at any state.

The first runs of the model failed on the RTL in three cases, and the RTL was changed for each. The
testbench run ``crossing`` repeats the three cases on the whole design.

1. A read is in its data phase when ``hresetn`` falls for three ``hclk`` edges. The reset
   synchronizer can take the first low sample as high, so the slave enters reset only after the
   master has left it and still holds the read. The master's first transfer, which the default
   slave's ready lets pass on the bus, was then completed with the old read's response. An address
   phase seen while ``hrst_n`` is low now replaces the held access, with its own address, kind and
   response (``ahb_hresetn_three_edges``). The testbench drives a two-edge pulse, which is what the
   slave sees.
2. A write's first data cycle meets ``hresetn``. The slave could send the request in the two cycles
   before its synchronized reset arrived, with the value on ``ahb_hwdata`` during the reset, and the
   register was written with data that the master never sent. The slave now holds the data of the
   first data cycle in ``wdata`` and sends a write's request only when ``data_age`` has counted three
   more ``hclk`` edges, by which time such a reset has dropped the access (``ahb_cut_write_data``).
   Each write takes three ``hclk`` cycles longer.
3. The register block refuses an access, and ``core_rst_n`` is asserted while the acknowledge is on
   its way to the slave. The bridge returned to ``BRIDGE_IDLE`` and cleared ``ack_error`` there,
   while the slave could still see the synchronized acknowledge, so the access could end with OKAY.
   ``ack_error`` now clears when the bridge takes a request (``ahb_refusal_at_core_reset``).

Each earlier behaviour stays in the model as a broken rule that must fail (``BROKEN`` 5, 6 and 7).
The other failing runs remove the flush handshake after a reset, cut either synchronizer of the
handshake to one flop whose readers may disagree while it settles, leave the acknowledge set when
the bridge returns to idle, and lower the interrupt bound to three edges. The results below are from
``make model-ahb`` on 4 threads, which takes about 10 minutes; ``ahb_hresetn_liveness`` is from the
same command run alone for that row, after its accesses went from two to three. Liveness is checked
only in the two liveness runs and in ``ahb_ack_not_cleared``, because rumur's liveness pass runs on one
thread. With three accesses, ``ahb_core_reset_liveness`` had not ended its liveness pass at the
300 s limit (2 threads, 822,966 constraints left), so it stays at two.

.. list-table:: Crossing model runs
   :header-rows: 1

   * - Run
     - Broken rule
     - Accesses, ``hresetn`` pulses, ``core_rst_n`` pulses
     - States
     - Time
     - Result
   * - ``ahb_hresetn``
     - none
     - 3, 2, 0
     - 818,101
     - 12 s
     - pass
   * - ``ahb_resets``
     - none
     - 3, 1, 1
     - 6,690,628
     - 102 s
     - pass
   * - ``ahb_core_resets``
     - none
     - 3, 0, 2
     - 5,566,529
     - 73 s
     - pass
   * - ``ahb_hresetn_liveness``
     - none
     - 3, 1, 0
     - 290,544
     - 61 s
     - pass
   * - ``ahb_core_reset_liveness``
     - none
     - 2, 0, 1
     - 488,783
     - 83 s
     - pass
   * - ``ahb_irq``
     - none
     - 1, 1, 1, two interrupt changes, no refused transfer
     - 8,514,261
     - 109 s
     - pass
   * - ``ahb_hresetn_three_edges``
     - none
     - 2, 1, 0
     - 119,462
     - 1 s
     - pass
   * - ``ahb_cut_write_data``
     - none
     - 2, 1, 0
     - 119,462
     - 1 s
     - pass
   * - ``ahb_refusal_at_core_reset``
     - none
     - 2, 0, 1
     - 488,783
     - 5 s
     - pass
   * - ``ahb_no_flush``
     - ``BROKEN=1``, no flush handshake
     - 2, 1, 0
     - 54,863
     - 1 s
     - fails, acknowledge data sampled while it changes
   * - ``ahb_ack_one_flop``
     - ``BROKEN=2``, acknowledge synchronizer of one flop
     - 2, 1, 0
     - 39,086
     - 1 s
     - fails, write carried out twice
   * - ``ahb_ack_not_cleared``
     - ``BROKEN=3``, acknowledge not cleared in idle
     - 2, 1, 0
     - 64,248
     - 4 s
     - fails, liveness
   * - ``ahb_req_one_flop``
     - ``BROKEN=4``, request synchronizer of one flop
     - 2, 1, 0
     - 21,842
     - 0 s
     - fails, access that no request carried
   * - ``ahb_address_phase_ignored``
     - ``BROKEN=5``, address phase in reset ignored
     - 2, 1, 0
     - 67,753
     - 1 s
     - fails, access completed by another access's acknowledge
   * - ``ahb_no_data_wait``
     - ``BROKEN=6``, request without the data wait
     - 2, 1, 0
     - 45,003
     - 0 s
     - fails, write carried out with data that is not its own
   * - ``ahb_ack_error_idle``
     - ``BROKEN=7``, ``ack_error`` cleared in idle
     - 2, 0, 1
     - 72,227
     - 0 s
     - fails, acknowledge data sampled while it changes
   * - ``ahb_irq_edges_3``
     - ``IRQ_EDGES=3``, interrupt bound of three edges
     - 1, 0, 0, two interrupt changes
     - 2,825
     - 0 s
     - fails, interrupt does not follow, so four edges is the exact bound

The three runs named after the cases keep the sizes at which they first failed. They are also
covered by the larger runs above them. State counts of the failing runs vary a little between runs,
because the threads reach the first error in a different order.

The model leaves out bursts, IDLE and BUSY transfers, other slaves' wait states and any timing inside a
clock period beyond the sampling rule above. Table commands and the insert engine are a wait of any
length. The model is written from the RTL by hand, so a change to the slave or the bridge must be made
in both. Liveness after ``core_rst_n`` is checked at two accesses only, because it went past five
minutes at three; after ``hresetn`` it is checked at three. Runs at
two accesses with both resets pass with the acknowledge quiet time or the bridge's startup delay cut to
one cycle, and fail with no quiet time. They pass with one to three and with two to four ``core_clk``
edges per ``hclk`` period, and fail with one to four, where a short ``core_up`` low lets the request
payload change while the bridge samples it.

Power domains and sequencing
----------------------------

There are two power domains. The VDD domain holds the top and pipes 0 to 3. The VDD_SW domain holds
``u_pipe4`` to ``u_pipe7`` and is switched off the chip by the board's regulator, so there are no
power switch cells. The UPF describes both domains and names the clamps as the isolation of the
VDD_SW outputs, clamping to 0 and powered from VDD. No level shifters are needed because both rails
have the same voltage, and no state is retained because a returning pipe is restored by the sweep.
The clamp register resets to clamped, so the clamp enable is known before anything else acts.

Every output of ``u_pipe4`` to ``u_pipe7`` goes straight from the partition pin to its clamp, with
no buffer on the way, since an always-on buffer there would see a floating input while the rail is
off. The layout keeps the clamps in a 2.7 um band just outside the partition, along the spine edge
for the spine outputs and in the south strip for the results, and marks the nets up to the clamps
so that no repair step buffers them. The result clamp registers stay in the spine, because their
clock and scan nets would cross the partition row with no row to buffer in. Each drives only its
clamps, since the sequencer's status is taken from the equal spine clamp registers, so its enable
crosses the row once, into a buffer tree among the clamps. The power intent check holds the final
netlist to this, bit by bit.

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
writes for pipes 0 to 3 go on. The hardware clears ``PWR_CTRL`` bit 0, so the pipes stay off until
software writes 1 again, and that power-up follows the normal sequence. The event is flagged in
``IRQ_STATUS``.

The wait for power good is bounded, so that a regulator fault on the board is recovered by
software without ``core_rst_n``, which would also reset pipes 0 to 3 and the tables. If the
synchronized ``vdd_sw_good`` has not been seen on the requested rail within ``PWR_TIMEOUT`` steps of
1,024 ``core_clk`` cycles, or never fell so that ``vdd_sw_req`` never rose, the sequencer drops
``vdd_sw_req``, keeps the clamps asserted and pipes 4 to 7 in reset with their clocks gated, flags
the time-out in ``IRQ_STATUS`` and ``PWR_STATUS``, clears ``PWR_CTRL`` bit 0 and returns to the off
state. A write of 0 to ``PWR_CTRL`` while it waits withdraws the request the same way, without the
error flag. The time-out's reset value, 1,024 steps (1,048,576 cycles, 0.99 ms at 1.06 GHz), is
chosen so that no programming is needed with a regulator whose rail and good signal settle within
about a millisecond of the request, while a fault is still reported within one; the requirements
name no regulator, and software programs a longer wait, up to 63 ms, for a slower one. The count
runs in steps of 1,024 cycles so that a 16-bit field spans that range. A value of 0 waits without
limit, as release 1.0 did.

While ``test_mode`` is 1 the clamps are held open and ``vdd_sw_req`` is held high by gates after the
register bits, so that scan shifts through all partitions with all rails on. The register fields and
sequencer states are given in the Novarupta-OVL interface (Power control).

Test
----

All flops at both levels are scan flops. Each partition has four chains of near-equal length,
stitched by location after global placement. The partition's ``scan_out`` is 0 in the RTL. The top
has five chains. Chain N of the top, for N from 0 to 3, runs on ``core_clk`` from ``scan_in[N]``
through chain N of each pipe from 0 to 7 and then through a quarter of the top's own ``core_clk``
registers to ``scan_out[N]``. The RTL joins the pipes' chains in that order, and the layout stitches
the top's registers on behind them. Chain 4 runs on ``hclk`` through the AHB slave. No chain mixes
``core_clk`` and ``hclk``, and no chain ends on the first stage of a synchronizer.

The partition has 3,896 registers (run record "ovl_pipe: clock tree, routing and GDS"), so each of
its chains holds 974 flops. The top's synthesis gives 7,218 ``core_clk`` registers and 109 on
``hclk``, so chains 0 to 3 hold about 8 x 974 + 1,805 = 9,597 flops each, which take about 96 us to
load at 100 MHz, and chain 4 holds 109. The hops from one partition's ``scan_out`` to the next
partition's ``scan_in`` carry nothing in ``func``, where ``scan_en`` holds every scan flop on its D
input. They are false paths in that mode and are timed in ``shift`` (run record "ovl_top: clock
tree, routing and GDS", Clock tree).

Clock gates are ``ICGx*`` cells behind the wrapper ``ovl_clock_gate``. Their test enable is the OR
of ``scan_en`` and ``test_mode``.

Each partition has a memory BIST controller that runs March C- on all its macros in parallel through
the SRAM wrappers. March C- makes 10 accesses per row, so the 256-row macros take 2,560 cycles
(about 2.4 us). Its last write pass leaves every row 0, so the tables are clear when it ends. BIST
runs only on a pipe that is out of service, and on pipe 0 only while all pipes are out of service.
The test access registers at the top start it and collect done and one fail bit for each of the 12
macros, as the Novarupta-OVL interface (Memory BIST) states.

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
     - 6
     - 16.72 x 84
     - 8,426.9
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
     - 12
     -
     - 10,952.7

The MAC ways stand in one row along the south edge, nearest the broadcast pins, as three facing
pairs. Way 0 (MY) and way 1 (R0) face one compare channel, way 2 (MY) and way 3 (R0) a second and
way 4 (MY) and way 5 (R0) a third, and the back edges of neighbouring pairs abut. A compare channel
holds at least 14 um of rows, because narrower rows beside a macro get no taps, and it must hold the
hold buffers that the macro inputs need. With the 1 um halo on each side, the macros of a pair are
at least 16 um apart, so the MAC row is at least 6 x 16.72 + 3 x 16 = 148.3 um wide and 84 um tall.

The six smaller macros stand side by side in a 42 um row above the MAC row, in data-flow order (VNI,
endpoint, group, member). They face three channels, VNI way 0 with way 1, endpoint way 0 with way 1,
and group with member, which takes 76.4 um of macros and at least 3 x 16 = 48 um of channels, 124.4
um in all. The table row stands 2.16 um (eight rows) above the MAC row, because the lowest pins of
the table macros otherwise touch the tops of the MAC ways and the router leaves spacing errors
there.

A north band of at least 20 um stays free of macros for the descriptor and result registers, so the
core is at least 84 + 2.16 + 42 + 20 = 148.2 um tall.

The outline is derived by the floorplan script from the synthesized netlist. The core area is the
area of the cells, every flop counted as its scan flop, and of the macros at 53% utilization. The
height is the larger of the stack above and the square root of that area, and the width follows from
the area. At 6 ways the cells take 2,581 um2 and the macros 10,952.7 um2, so the core needs (2,581 +
10,952.7) / 0.53 = 25,536 um2. Its square root, 159.8 um, exceeds the 148.2 um of the macro rows and
the band, so the core is square, about 159.7 x 159.8 um, and the partition with its 1.08 um margins
measures 161.89 x 162.00 um (run record "ovl_top: power grid, bumps and early drop"). Both macro
rows fit this width. The channels come out at 19.8 to 19.9 um in the MAC row and 27.8 um in the
table row, and the north band at 31.6 um (run record "ovl_pipe: six MAC ways"). Each MAC way adds
1,404.5 um2 of macro.

Top
~~~

The top die holds two rows of four partitions around a 60 um spine that holds the logic of the top.
Partitions are 10 um apart in a row, within the channel limit of 12 um. An 8 um strip along the
north and south edges holds the descriptor and result port buffers, and the south strip also holds
the result clamps. A 2 um margin at the west and east ends and the 1.08 um core margin on every side
complete the die. With partitions of 161.89 x 162.00 um the die is

* 4 x 161.89 + 3 x 10 + 2 x (2 + 1.08) = 683.72 um wide, rounded up to the 0.054 um site, 683.75 um,
  and
* 2 x 162.00 + 60 + 2 x (8 + 1.08) = 402.16 um tall, rounded up to whole 0.27 um rows, 402.30 um.

These are the figures of the routed top (run record "ovl_top: clock tree, routing and GDS"). The
partitions stand on whole rows and sites, so from the south the south strip ends at 9.18 um, the
south row spans 9.18 to 171.18 um, the spine 171.18 to 231.12 um and the north row 231.12 to
393.12 um. The partitions start at x = 3.12, 174.96, 346.85 and 518.78 um. Pipes 0 to 3 stand R0 in
the north row and pipes 4 to 7 MX in the south row, pipe 0 and pipe 4 at the west end. AHB, power
control, clock, reset and scan pins are on the west edge. Descriptor and result pins of pipes 0 to
3 are on the north edge and those of pipes 4 to 7 on the south edge, in line with their partitions.
The channels between partitions and the ends of the partition rows hold no cell rows, so every cell
of the top stands on VDD in a strip or in the spine.

The analog keep-out is 30 x 30 um in the spine, centred vertically and a third of the die width from
the west edge. Its centre is at x = 683.75 / 3 = 227.9 um and near y = 201.2 um, and on the site and
row grid it spans 212.92 to 242.92 um by 186.03 to 216.03 um, in front of pipes 1 and 5. It takes no
cells and no routing on M1 to M6, and the rows beside it are removed too, since their rails would
run into its obstructions.

Crossing past the keep-out
~~~~~~~~~~~~~~~~~~~~~~~~~~

M7 is vertical and M8 and M9 carry power, so no east-west signal can cross over the keep-out. It
must use the two bands of the spine above and below it, 15.09 and 14.85 um as built. The east-west
layers there are M2, M4 and M6. M2 holds the cells' pins and rails and is not counted. The ASAP7
technology LEF gives M4 a pitch of 0.048 um and M6 a pitch of 0.064 um, so the 30 um of the two
bands hold about 30 / 0.048 = 625 tracks of M4 and 30 / 0.064 = 468 tracks of M6, 1,093 in all.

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
   * - ``mbist_start``, ``mbist_done`` and 12 fail bits per pipe
     - 84
   * - clock gate and clamp enables of pipes 5 to 7
     - 6
   * - reset of the trunk and merge registers, ``core_clk``
     - 2
   * - scan chains 0 to 3, crossing at least four times each (pipe 0 to 1, 3 to 4, 4 to 5, and
       from pipe 7 through the top's registers to ``scan_out``), ``scan_en``, ``test_mode``
     - 18
   * - total
     - 504

That leaves 96 signals of the planned 600 for change, and about 490 tracks for the via stacks of
the top's grid and for local wiring in the bands. One learn bus and one read-back bus per pipe would
add 5 x (90 + 129) = 1,095 signals, which is why both are merged along the spine.

The global route of the top counted 249 signals whose routes cross both the west and the east edge
of the keep-out within the spine, most of them on M2, M4 and M6 (run record "ovl_top: clock tree,
routing and GDS", Routing). The count follows placement, which put most of the top's logic east of
the keep-out, so it can change from run to run, and the limit of 600 stays the plan's.

Power grid
----------

Partitions bring VDD and VSS out as M6 pins. The grid of the top uses M7 to M9, of which M8 and M9
carry power only, with M5 and M6 straps over the strips and the spine for the top's own cells.
The M7 pairs stand every 10.8 um over the strips and the spine and every 5.4 um over the
partitions, so that each M6 supply pin of a partition meets a via stack every 5.4 um. Over the south row the straps are VDD_SW and elsewhere VDD. The south strip's VDD,
which feeds its port buffers and clamps, is carried over the south row on separate M9 straps.

Bumps sit on a 50 um grid, with VSS at every other site in a checkerboard, VDD_SW over the south row
and VDD elsewhere. With the grid centred on the die there are 13 columns (x = 41.9 to 641.9 um) and
8 rows (y = 26.15 to 376.15 um). Three rows lie over each partition row and two over the spine,
which gives 52 VSS, 33 VDD and 19 VDD_SW bumps, 104 in all (run record "ovl_top: power grid, bumps
and early drop"). Each bump is modelled as source points on the M9 straps under a 16 um pad. Each
rail has a bump at every other site only, which roughly doubles the drop seen with a bump at each
site, so the M8 and M9 straps must be wide and dense.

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
     - 6
     - 4
     - 1
     - 24
   * - 256x34, 128x64, 256x32, 256x64
     - 6
     - 2
     - 0.5
     - 6
   * - total
     - 12
     -
     -
     - 30

The macros take 30 mW per pipe, 120 mW on VDD (pipes 0 to 3), 120 mW on VDD_SW (pipes 4 to 7) and
240 mW for the chip. At 1.25 times peak that is 150 mW on each rail and 300 mW for the chip. The
power analysis adds to each macro only what its Liberty does not already give, so that the total
matches this estimate. The macros' views give about 2.99 mW each at the workload's clock whether
read or not, so each MAC way gets +1.01 mW and each other macro -1.99 mW (run record "ovl_pipe:
whole sign-off", SRAM power). Logic power comes from the activity of the workload run. These figures
rest on the estimates above, not on characterized macros.

Sign-off computes the static drop at the workload's activity, with each partition at the 46.05 mW
of its own run. On the release 2.3 layout the top's grid drops 1.42% on VDD (at a hold buffer by
the south edge, x 256.2 um), 1.58% on VDD_SW (at ``u_pipe6``) and 1.49% on VSS (at ``u_pipe1``),
against its 2.0%, and the partition's 0.198% on VDD and 0.155% on VSS, against its 0.4% (record
"Release 2.3"). The top draws 384.81 mW at the workload, 368.4 mW of it in the partitions.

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
   * - spine ports at the top
     - 0.47 ns
     - 0.448 ns
   * - spine ports at the partition
     - 0.49 ns
     - 0.428 ns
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

Spine-facing ports are registered on both sides. With 0.47 ns outside each, a path from a register
on one side to a register on the other uses at most 2 x 0.448 + 0.025 = 0.921 ns, which leaves 22 ps
of the period for the 15 ps alignment between the registers. The designed clock trunk brought the
registers at the two ends of a port to within 32.9 ps at SS and 23.9 ps at FF pair by pair (flat
timing of the third top layout), so the alignment is missed by up to 17.9 ps, and the partition's
spine budgets give up that excess with margin. Its spine inputs and outputs take 0.49 ns outside,
20 ps more, and their hold budgets widen by 10 ps, to a minimum outside delay of -10 ps on inputs
and -35 ps on outputs, where the outputs already held 25 ps for the top's capturing registers. The
top keeps its 0.47 ns and checks hold with its partitions' views, and flat timing checks both.

The top's port budgets count from a reference register at the mean clock arrival: one of the top's
own registers in its analysis, a partition's register in flat timing. The top's reference shares
most of the clock path of a top register that drives an output port, the flat one only the trunk,
so flat timing credits such a path with less common clock path and reads it up to 74 ps tighter
(``vdd_sw_req`` on the earlier release layout: +87.4 ps at the top, +13.6 ps flat). The trim stage
therefore gives every cell on the worst path to an output port that reads under 95 ps at SS its
fastest threshold flavour, where hold at FF keeps its margin (run record "Output ports in flat
timing: a trim step").

SLVT cells are at most 28% of the cells at each level. After routing they are 2.50% in the partition
(run record "ovl_pipe: clock tree, routing and GDS"). Partitions use M1 to M6. The top routes
signals on M1 to M7 and uses M8 and M9 for power only.

Cell counts
~~~~~~~~~~~

The first estimates were 25,000 cells per partition and 15,000 at the top. The measured counts
replace them as the planned sizes: 15,217 synthesized and 21,488 in the final layout per partition,
and 28,140 synthesized and 40,277 in the final layout at the top. The design then holds 8 x 21,488 +
40,277 = 212,181 cells and 96 macros, where the requirements speak of about 215,000 cells and 80
SRAMs.

Counts are of standard cells. Macros and partition instances are not counted, and neither are fill,
decap and tap cells. The final counts include the cells that the layout adds: port, repair and hold
buffers and the clock tree. All figures below come from the synthesized netlists
(``build/<level>/synth/<level>.v``) and the final netlists (``build/<level>/final/<level>.v``) of
the release build at commit 9ca053b; the release 1.0 build (commit f09fb93) gives the same counts, since
its trim changes threshold flavours only. Its RTL is that of the freeze at c17f634 with two later changes
at the top. The power sequencer's status is taken from its spine clamp registers, and the fixes of
the AHB crossing add a 32-bit write data register and a 2-bit counter to the AHB slave. The
power-good time-out, added after release 1.0, brings the top to 28,323 cells synthesized (47 more
registers among them) against the partition abstract of release 1.0, and to 28,536 against that of
release 2.0. Release 2.1 (commit 268ce80), with configuration writes that need pipe 0 in the mask,
synthesizes the top to 28,257 cells and ends with 21,899 cells in the partition and 41,409 at the
top, of which 336 and 552 are spare cells. Release 2.2 (commit 2c4eb5b) synthesizes the top to
28,232 cells and ends with 41,131 there, and release 2.3 (commit 2dab3a6) to 28,363 and 40,741, of
which 552 are spare in each; the tables below are those of release 1.0. The placed
netlists of the same build (``build/<level>/4_place.v``) hold 17,270 cells in the partition and
34,456 at the top. The tables are printed by ``scripts/unit_cells.py`` with::

    python3 scripts/unit_cells.py build/ovl_pipe/synth/ovl_pipe.v build/ovl_pipe/4_place.v \
      build/ovl_pipe/final/ovl_pipe.v build/ovl_top/synth/ovl_top.v build/ovl_top/4_place.v \
      build/ovl_top/final/ovl_top.v

The netlists keep the hierarchy only in the names of registers and clock gates. The script gives
every other cell to the unit whose registers or macros its output reaches, so the VNI compare, for
example, counts with the partition's stage registers that take its result. A cell that reaches the
registers of several units goes to the unit that drives it, if only one does, and is counted as
shared otherwise. A cell between a port and a partition pin counts as a port feedthrough, and a
two-input gate with one input from an output of ``u_pipe4`` to ``u_pipe7`` counts as a clamp.

.. list-table:: Cells of ``ovl_top`` by unit
   :header-rows: 1

   * - Unit
     - Flops
     - Other cells
     - Synthesized
     - Final layout
     - What it holds
   * - learning queues (``u_table_ctrl.queues``)
     - 1,464
     - 3,000
     - 4,464
     - 4,806
     - two 89-bit entries per pipe (1,424 flops) and their write selection
   * - read-back (``u_readback``)
     - 1,048
     - 1,898
     - 2,946
     - 5,003
     - four 128-bit merge nodes along the spine and a four-row buffer (1,024 flops)
   * - insert engine (``u_engine``)
     - 343
     - 2,453
     - 2,796
     - 2,978
     - the key, its six way hashes, the displacement path of up to eight moves
   * - pending-insert table (``u_pending``)
     - 769
     - 1,974
     - 2,743
     - 2,867
     - eight entries of 57-bit key, 32-bit VTEP and flags, and the match of each request
   * - broadcast driver (``u_broadcast``)
     - 594
     - 1,414
     - 2,008
     - 3,685
     - four 143-bit trunk stages (572 flops) and the choice among the message sources
   * - command service (``u_command``)
     - 563
     - 1,222
     - 1,785
     - 1,884
     - table commands, and the second copy of the configuration (560 flops)
   * - learn merge (``u_merge``)
     - 422
     - 1,356
     - 1,778
     - 2,674
     - four 89-bit merge nodes (356 flops) and the grant among pipes
   * - service mask, credits, restore sweep, schedule
     - 158
     - 798
     - 956
     - 1,018
     - mask and service state, eight credit counters, sweep row counters
   * - shared within table control
     - 0
     - 758
     - 758
     - 1,050
     - mostly the compare of the merged learn request with the pending keys
   * - table control (``u_table_ctrl``), in all
     - 5,361
     - 14,873
     - 20,234
     - 25,965
     -
   * - register block (``u_regs``)
     - 1,487
     - 4,504
     - 5,991
     - 6,433
     - the configuration as software reads it (560 flops), 13 event counters of 32 bits (442 flops
       with their event and carry registers), table-access data (384 flops), the read selection
   * - memory BIST access (``u_mbist_access``)
     - 241
     - 272
     - 513
     - 723
     - done and 12 fail bits per pipe, start and status
   * - AHB slave and bridge (``u_ahb_slave``, ``u_ahb_bridge``)
     - 229
     - 602
     - 831
     - 1,196
     - the transfer on ``hclk``, the handshake, its held address and data, and the write data held
       from the first data cycle (32 flops) with its 2-bit age counter
   * - power sequencer (``u_power_seq``)
     - 39
     - 415
     - 454
     - 1,774
     - state, counters, eight clamp registers, the ``vdd_sw_good`` synchronizer, and the clamps of
       the results (262 gates, see below)
   * - clamps
     - 0
     - 66
     - 66
     - 66
     - clamp gates that stand alone (see below)
   * - reset synchronizers, partition clock gates, shared
     - 4
     - 46
     - 50
     - 462
     -
   * - port feedthroughs
     - 0
     - 1
     - 1
     - 3,658
     - port buffers and hold buffers between the ports and the partitions
   * - total
     - 7,361
     - 20,779
     - 28,140
     - 40,277
     -

Table control alone takes 20,234 of the 28,140 synthesized cells, more than the whole first
estimate, and the register block takes another 5,991. The estimate was not built up from the units,
and it leaves out registers that the plan itself requires:

* the two-entry learning queue of each pipe, 16 entries of 89 bits (1,424 flops),
* the register before every pair of partitions in the broadcast trunk, the learn merge and the
  read-back merge, and the read-back buffer (1,952 flops),
* the keys, VTEPs and flags of the pending table, each key compared with every request (769 flops),
* the configuration twice, once in the register block for software to read and once in command
  service for the restore sweep to send to returning pipes (560 flops each),
* the event counters and table-access data of the register block (826 flops).

These make 6,091 of the 7,361 flops. The selection and comparison logic around them makes most of
the other cells, and the register block's read selection over about 60 words is most of its 4,504.

The clamps are 1,212 bits in the RTL (303 per switched pipe), as the plan estimated. Only 66 of them
stand as gates of their own: ``mbist_fail`` (48), ``scan_out`` (14) and ``rb_valid`` (4). Each of
the 260 result bits and the 2 ``scan_out`` bits that leave at the top's own scan outputs is one
gate that also takes ``test_mode``. These 262 gates count with the power sequencer, whose result
clamp registers drive them, and make most of its 454 cells. Synthesis merged the other 884 clamps
into the cells that take the clamped bits, mostly the write selection of the learning queues and the
OR of the read-back merge, at almost no cost: the queues of the switched pipes have 557 to 559 cells
against 558 for pipe 0. The plan's 2,576 port buffers are not in the synthesized netlist, since
placement adds them (2,577 between the ports and the partitions, 260 of them behind the result
clamps and counted with the power sequencer, and 50 at the other ports).

The final layout adds 12,130 cells: 6,218 repair buffers, 2,915 hold buffers, 2,627 port buffers
and 370 clock buffers, 53 of them in the designed clock trunk. Its logic has 7 cells more than
synthesis gave. The repair buffers lie mostly on the nets that span the spine (broadcast trunk
1,645, read-back 1,591, learn merge 722). Of the hold buffers, 2,195 lie at the result ports, whose
output delay is 0 for hold from the mean clock arrival at the registers. Those of pipes 0 to 3
(1,228) count as port feedthroughs and those of pipes 4 to 7 (967) with the power sequencer, behind
its clamps. Another 443 lie at the read-back merge.

.. list-table:: Cells of ``ovl_pipe`` by unit
   :header-rows: 1

   * - Unit
     - Flops
     - Other cells
     - Synthesized
     - Final layout
     - What it holds
   * - MAC lookup (``u_mac``)
     - 432
     - 4,968
     - 5,400
     - 6,960
     - compare of six 128-bit rows with the 57-bit key in slots A and B, way priority, learn decision
   * - pending shadow (``u_mac.u_pending``)
     - 720
     - 36
     - 756
     - 1,019
     - eight entries of key and VTEP (their compare counts with the MAC lookup)
   * - table port (``u_table_port``)
     - 726
     - 1,334
     - 2,060
     - 2,872
     - four 143-bit queue entries (572 flops), macro write data, the 128-bit read-back register
   * - descriptor, stage, result and broadcast input registers
     - 930
     - 1,643
     - 2,573
     - 4,931
     - the pipeline outside the lookup units, with the stage clock gates
   * - hash (at its stage 1 and 2 registers)
     - 192
     - 801
     - 993
     - 1,104
     - H3 of both inner MACs for six ways
   * - tunnel lookup (``u_tunnel``)
     - 560
     - 132
     - 692
     - 945
     - 16 local VTEP addresses in flops, UDP port registers
   * - VNI lookup (``u_vni``)
     - 0
     - 107
     - 107
     - 169
     - the logic at its macros' inputs
   * - endpoint lookup (``u_endpoint``)
     - 32
     - 208
     - 240
     - 325
     - the VTEP key register and the logic at its macros' inputs
   * - ECMP selection (``u_ecmp``)
     - 113
     - 377
     - 490
     - 613
     - member offset multiply and address
   * - status counters (``u_stats``)
     - 160
     - 589
     - 749
     - 850
     - five 32-bit counters
   * - memory BIST (``u_mbist``)
     - 31
     - 1,046
     - 1,077
     - 1,214
     - March C- over 12 macros: address, data and compare of every read word, fail bits
   * - shared between units
     - 0
     - 76
     - 76
     - 486
     -
   * - port feedthroughs
     - 0
     - 4
     - 4
     - 0
     - ``scan_out`` buffers, replaced when the layout stitches the scan chains
   * - total
     - 3,896
     - 11,321
     - 15,217
     - 21,488
     -

The partition stays below its estimate, at 61% of it synthesized and 86% in the final layout. Its
tables are in the 12 macros, so its logic is the compare, hashing and selection around them and
the pipeline registers. The MAC lookup with its pending shadow is 6,156 cells, 40% of the
synthesized partition, because each of slots A and B compares six 128-bit rows with the key in one
cycle. The final layout adds 6,378 cells and its repair removes 107: 3,675 hold buffers (at the
descriptor register 932, at the MAC lookup and its shadow 949, at the table port 476 and at the
broadcast input register 546), 1,534 repair buffers, 665 port buffers and 504 clock buffers.

Late changes
------------

A change of the RTL after a release goes either into that release's routed layout as an ECO, so
that what was signed off stays where it was, or into a new layout of both levels from the current
RTL, which is signed off in full again. For an ECO, the release's commit keeps its RTL and scripts
as they were, so that ``make`` rebuilds its database. The change is a patch in ``eco/`` that make applies to a copy
of the RTL and tests. The ECO is a script on the release's database, and has its own sign-off
configuration, which includes the release's limits and adds a ``[frozen]`` table of what may move
and its own targets. The base flow of both levels has no ECO stage, so the configuration of a
release names no ECO file.

Both levels carry spare cells for changes in metal alone (Novarupta-OVL integration notes, Spare
cells). A metal-only ECO connects spare gates and flops through new wires, leaves every cell where
it stands, and routes only the nets that it changes, with every other wire held. Spare flops lie on
no scan chain, and one that the ECO takes into use stays off the chains, so the scan check's counts
of the release still hold.

Release 1.1 was the first change made as an ECO, a functional one with new cells on release 1.0,
before the ECO took the form above (its own record and commit, 3aab93a). Its scripts stay in
``eco/release_1.1``, outside the build. Release 2.1 took the next change, to configuration writes,
by a new layout of both levels: the register block's 560 configuration flops take their data from
the command register instead of the bus, which in metal alone would rewire every one of their
inputs. Release 2.2 took the change to the service mask the same way, with a new layout of the top
alone and the partition rebuilt unchanged, since the trim of the top's clock for the spine alignment
changed in the same round. Release 2.3 took the next two mends to the service mask likewise: they
change the service messages, which every broadcast stage register reads, so a patch would have
copied the cones of 916 registers (2,744 cells) into the routed top.

Verification
------------

The reference model and the self-checking top-level testbench are written from this specification
and the Novarupta-OVL interface, independently of the RTL, and check what the ports and registers
show. The one exception is a count of reads and writes that the SRAM models keep in a package of
their own, because a read that no compare uses shows at no port. The testbench tests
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
   * - learning
     - Moves and long displacement paths while lookups hit the same MACs, a path with no empty slot
       within eight moves, a move during an insert of the same MAC, hash collisions that would
       revisit a slot, a packet through the old VTEP while a move is pending, and a MAC seen from two
       VTEPs in turn while other MACs must still be learned.
   * - flood
     - A learning flood with the drop counters and status counters checked.
   * - ecmp
     - Groups with counts 1 to 256, empty groups and extreme flow hashes.
   * - ahb
     - Configuration and table access, and each ERROR response.
   * - resets
     - ``core_rst_n`` alone and ``hresetn`` alone in mid-traffic, ``hresetn`` during a slow table
       access, each followed by an access in the first cycle after the reset ends. Then
       ``core_rst_n`` cuts a refused access (an unmapped read, an unmapped write, a table read of a
       pipe that is off) at each core cycle of its handshake, and the transfers after the reset must
       show their own outcome and the registers' reset values.
   * - power
     - Power-down at full rate with learning active and full queues, power-up in mid-traffic with
       pending inserts, a regulator model with a slow fall of power good, and a loss of power good
       while on followed by further inserts and a later power cycle, and ``core_rst_n`` alone with
       pipes 4 to 7 on.
   * - timeout
     - The wait for power good at limits of 1 and 2 steps. ``vdd_sw_req`` is high for exactly the
       limit with power good low, and a limit written while waiting changes nothing until the next
       power-up. Power good is placed one cycle before the expiry, in its cycle and one cycle after.
       Power good stuck high, and a withdrawal, follow. The tables stay empty, so that a power-up
       needs no restore sweep, and every pipe answers with misses.
   * - timeout_reset
     - The time-out at its reset value, 1,048,576 cycles with power good low, then a power-up
       through the restore sweep with the standard tables.
   * - service
     - Back-to-back descriptors and descriptors before the in-service message, with the drop
       counters checked.
   * - mbist
     - A March C- pass of pipe 0 right after reset, with every other pipe idle, must make exactly
       five reads and five writes of each of its 2,816 rows (10 macros of 256 rows and two of 128),
       as counted at the SRAM models. Then BIST on pipes out of service, table contents after it,
       and refused starts.
   * - rejoin
     - Configuration writes during pipe 0's own BIST (alone and with pipes 1 to 3) and before pipe 0
       is ready after ``core_rst_n`` get ERROR and leave the registers. Pipes 1 to 3 whose BIST ends
       before pipe 0's return through the restore sweep after a configuration write, and pipes 4 to 7
       powered up during the BIST of pipes 0 to 3 return the same way. Every pipe then answers with
       the configuration that the registers show. Pipes 4 to 7 whose restore sweep a BIST of pipes 0
       to 3 cuts, 0 to 3,000 cycles after it starts (by seed), and pipes 1 to 3 that hold rows while
       pipe 0 alone is tested, hold pipe 0's empty tables afterwards, row by row. A configuration
       write and a table write, each stepped one cycle at a time over the direct join of pipes 4 to
       7 after a power-up, reach every pipe. Pipe 1, put in service during a BIST of pipe 0 alone,
       gives no result from pipe 0's join until its sweep has ended and counts each descriptor as
       out of service.

Sign-off takes every run but ``timeout_reset`` and repeats them on the netlists and for each
mutant, so all of them together should take under about 40 seconds in Verilator. The partition's
sign-off also leaves out ``timeout`` and ``rejoin``, which exercise the top's own logic. The wait of
``timeout_reset`` alone takes over two minutes there, so only ``make sim`` runs it, in both
simulators. The short limits of ``timeout`` take the sequencer through the same branches.

The insert, broadcast and pending protocol and one pipe's lookup pipeline are model-checked before
the insert engine's RTL is written. The models, their sizes, what they leave out and the cases they
yield for the testbench are described in Protocol models.

Besides the checks of the sign-off command at both levels, scripts of the project run a scan shift
simulation through all chains at both levels, a short four-state simulation in which no control
output is unknown after reset, a four-state simulation of the final netlist with VDD_SW off in which
no unknown passes a clamp and pipes 0 to 3 match the reference model, and flat timing across the
hierarchy at SS and FF. A check on the placed design holds it to the floorplan and scan targets of
this document.

The testbench runs pass on the RTL in both simulators. The partition's whole sign-off passes,
gate simulation, coverage and mutants included (run record "ovl_pipe: whole sign-off"). At the top,
coverage and mutants pass and the scan shift, unknown, off-state and flat timing checks pass, while
the spine alignment check fails at 21.7 ps pair by pair against 15 ps (Novarupta-OVL design checks).
The top passes the sign-off command's release run, but the design is not signed off in full while
the alignment is listed in ``signoff/pending``.
