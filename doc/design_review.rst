Novarupta-OVL design review
===========================

The review was made on the plan and the requirements alone by readers outside the design, who worked
concrete cases through the plan and reported only faults they could show, and later work that
changes the architecture gets the same review. Rows R1 to R19 come from the review of the first
plan, rows S1 to S5 from the review of the revised plan, rows T1 to T5 from the review of the
designed clock structure of the top and the placement of the clamps, rows R20 to R23 from the review
of the plan for release 2.0, rows U1 and U2 from the review of release 1.1 as a new user builds it,
rows V1 to V3 from the work on release 2.0, rows W1 to W5 from the work on release 2.1, rows W6
and W7 from the work on release 2.2, and rows W8 to W10 from the work on release 2.3. Sections named in the fix column are those of the Novarupta-OVL
specification unless the Novarupta-OVL interface is named. Bench runs are those of the specification
(Verification), and run records are named by their titles. A row is closed when its run passes.

The bench runs pass on the RTL in both simulators, and the runs of Protocol models pass. The
partition's and the top's whole sign-off pass on the release 2.3 build. The scan shift, unknown,
off-state and flat timing checks pass, and the spine alignment check meets 15 ps at SS (14.2 ps) but
fails at 16.0 ps at FF pair by pair (Novarupta-OVL design checks), so the rows that rest on it are
still open.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - With the member index taken as base + (flow hash x count) >> 16 on the whole 32-bit hash,
       hash 0x12345678 and count 4 give offset 18,641, so nearly every flow takes another group's
       next hop.
     - Offset (flow hash bits 31:16 x count) >> 16, always below count, address (base + offset)
       mod 256, count 0 an empty group, and the multiply in a stage of its own (The pipe).
     - bench run ecmp, and the assertion ``offset_below_count`` in ``ovl_ecmp_select``
   * - R2
     - serious
     - At full rate four queued MAC writes take about 40 cycles, but power-down clamped after
       16 cycles and reset the queue, losing up to three credits, so an insert waits for ever or a
       returning pipe comes back short of credits.
     - Power-down step 1 ends only with full credit counters and no read outstanding, completion
       counts the current mask, counters are held full during ``pipe_rst_n``, and a running sweep
       is stopped (The top, Power domains and sequencing).
     - bench run power, Protocol models (``messages_credits_lost``)
   * - R3
     - serious
     - Returning pipes accepted descriptors at ``pipe_ready``, before the restore sweep, and missed
       known MACs and pending entries created while they were off.
     - Returning pipes join the mask when the sweep starts, inserts pause, pending entries reach
       their shadows first, and an in-order ``OP_IN_SERVICE`` ends the sweep (Learning and the
       insert engine).
     - bench run power, Protocol models (``messages_no_shadow_copy``, ``messages_split_sweep``)
   * - R4
     - serious
     - In shift the scan flops of the power-control register drive the clamps and ``vdd_sw_req``
       with pattern data, forcing ``scan_out`` of pipes 4 to 7 to 0 and toggling the regulator
       request.
     - While ``test_mode`` is 1, gates after the register bits hold the clamps open and
       ``vdd_sw_req`` high, with case analysis in shift (Power domains and sequencing).
     - scan shift simulation through every chain at both levels (passes), and bench run ahb, which
       checks that ``test_mode`` holds ``vdd_sw_req`` high
   * - R5
     - serious
     - ``hresetn`` alone during a slow table access lets the old acknowledge complete the first new
       transfer, which returns stale read data or reports a lost write as done.
     - Four-phase handshake with address and data copied when the core takes a request, and a
       guarded first access after ``hresetn``, now the flush handshake of S2 (Resets).
     - bench run resets
   * - R6
     - serious
     - The 84 um MAC macros did not fit a 75 um south half, and stacking the other macros in the
       same columns used 147.6 of 150 um, leaving no north band.
     - MAC ways in one south row of facing pairs (three at 6 ways), the six smaller macros in one
       42 um row above,
       a north band of at least 20 um, channels of at least 14 um, and the outline derived for the
       chosen ``MAC_WAYS`` (Floorplan).
     - run record "ovl_pipe: six MAC ways" (square core of 159.7 x 159.8 um, north band
       31.6 um), and the floorplan check in CI (run record "ovl_pipe: first flow checks")
   * - R7
     - serious
     - ``res_p4_data`` passes a clamp and a port buffer, about 90 ps at SS in RVT, against the
       0.05 ns left to the top, so the top fails by construction.
     - Partition pins get 0.45 ns in and 0.57 ns out, leaving 0.07 ns and 0.10 ns to the top
       (Budgets).
     - run record "ovl_pipe: whole sign-off" (the partition meets its 0.45 and 0.57 ns budgets at
       every corner); run record "ovl_top: sign-off" (slack passes with the partition's views); flat
       timing fails on the scan hops between partitions, not on these ports
   * - R8
     - moderate
     - With (M, V1) pending and its final write issued, a request (M, V2) merges and the entry
       retires on the V1 credits, leaving V1 in the tables until M sends again.
     - A merge that changes the VTEP after the engine has read the entry sets a redo flag, and the
       entry is written again before it retires (Learning and the insert engine).
     - bench run learning, Protocol models (``messages_no_redo``)
   * - R9
     - moderate
     - The source check ignored the pending shadow, so a packet from a moving MAC via its old VTEP
       raised no request and each packet of a new MAC requested again, dropping about 75% of
       requests under load.
     - The source key is compared with the pending shadow too, and a pending hit with the same VTEP
       raises no request (The pipe).
     - bench run flood, and bench run learning for a packet through the old VTEP while a move is
       pending, Protocol models (``pipeline_source_without_shadow``)
   * - R10
     - moderate
     - No signal can cross over the keep-out, and the 1,090 tracks beside it cannot carry about
       1,600 signals with a learn bus and a read-back bus per pipe.
     - Keep-out centred vertically, at most 600 signals past it on M2 to M6, learn requests and
       read-back merged along the spine (Floorplan, Crossing past the keep-out).
     - run record "ovl_top: clock tree, routing and GDS" (Routing), 249 signals past the keep-out
       with the congestion map around it
   * - R11
     - moderate
     - A balanced top tree leaves partition registers 0.2 to 0.3 ns later than the top's, so spine
       ports lose that setup margin and ``bc_data`` misses hold at FF on about 1,200 pins.
     - The top tree reaches each partition clock pin early by its insertion delay, so registers on
       both sides are within 15 ps, and spine ports have hold budgets (Clocking, Budgets).
     - run record "ovl_top: clock tree, routing and GDS" (Clock tree), where the alignment after
       routing is 26.9 ps at SS and 25.9 ps at FF; after the trim of run record "ovl_top: sign-off"
       12.8 ps and 18.1 ps, and 24.0 ps and 26.2 ps pair by pair in flat timing. Hold passes flat at
       FF (+9.2 ps). Open.
   * - R12
     - moderate
     - A bump for each rail at every other site only roughly doubles the drop, and adding 4 or 2 mW
       on top of the macros' Liberty power overstated macro power by half.
     - Wide, dense M8 and M9 straps, the limit shared as 2.0% top and 0.4% partition, macro power
       added net of Liberty, and an early IR check of the top grid (Power grid).
     - estimates in run records "ovl_top: power grid, bumps and early drop" (1.17%, 1.33% and
       1.23% against 2.0%) and "ovl_pipe: whole sign-off" (Drop, 0.26% and 0.27% against 0.4%);
       sign-off's drop at the workload's activity: partition 0.155% (passes), top VDD 1.99%,
       VDD_SW 2.29% (fails), VSS 1.88% (run record "ovl_top: sign-off"). Open.
   * - R13
     - moderate
     - With synchronous resets and the partition clock gated while off, a pipe reset could be
       released without a clock edge, leaving random shadow entries and credits.
     - Clocks open with the resets held for at least 16 cycles before release, and at power-down
       the clocks are gated only after the reset step (Power domains and sequencing).
     - bench run power
   * - R14
     - moderate
     - A power-up soon after power-down saw a stale ``vdd_sw_good`` and released resets on a
       collapsing rail, and a loss of power good while on left the clamps open.
     - The request rises only after power good has been seen low, and a loss of power good while on
       clamps at once and is flagged, with the rest of its handling in S3 (Power domains and
       sequencing). Since release 1.1 the wait in state 1 ends after ``PWR_TIMEOUT``, so a good
       that stays high, or never rises, no longer needs ``core_rst_n``.
     - bench runs power and timeout
   * - R15
     - moderate
     - BIST or a pipe reset emptied a pipe's tables while it stayed in service, an empty pipe 0 let
       an insert overwrite live entries, and table writes right after ``core_rst_n`` were wiped by
       the clear.
     - BIST only out of service and on pipe 0 only with all pipes out, no message retired before
       ``pipe_ready``, and a return through the sweep (The pipe, Test).
     - bench runs mbist and resets
   * - R16
     - moderate
     - A displacement path that visits a slot twice (N to a, A to b, B to a, A to c) writes backward
       into a state where B is in no way.
     - A path never visits one slot twice (Learning and the insert engine).
     - bench run learning (a path whose way rotation meets its own first slot), Protocol models
       (``pipeline_forward_moves``)
   * - R17
     - minor
     - A five-bit one-hot miss code cannot hold six causes.
     - An encoded miss code (Novarupta-OVL interface, Descriptors and results).
     - bench runs workload and ecmp
   * - R18
     - minor
     - Port buffers (2,576) and clamps (about 1,200) alone make a quarter of the top's 15,000-cell
       estimate.
     - Both counted from the port widths and checked at the first synthesis (Budgets).
     - run record "ovl_top: placement with the partition abstract"; the top's synthesis is 28,140
       cells in the release build against the estimate of 15,000 (Cell counts)
   * - R19
     - minor
     - The clamp enable is unknown until reset has acted, and waiting for BIST done on an off pipe
       hangs.
     - The clamp register resets to clamped, checks start after reset, and BIST starts only on
       powered pipes (Power domains and sequencing, Test).
     - off-state simulation (passes), and bench runs mbist and ahb (refused starts)
   * - S1
     - serious
     - A MAC seen from two VTEPs in turn sets its redo flag again after each write, so the insert
       engine rewrites it for ever and no other entry, table command or restore step is served.
     - A redone entry goes behind all other waiting entries after each write, and table commands
       and restore steps are served before it (Learning and the insert engine).
     - bench run learning, Protocol models (``messages_redo_first``)
   * - S2
     - serious
     - After ``hresetn`` during a slow access the acknowledge is still low, so the slave starts a
       new access at once, and the old access's acknowledge then completes it.
     - After ``hresetn``, and after the end of the core reset, the AHB slave completes a flush
       handshake before its first access (Resets).
     - bench run resets
   * - S3
     - serious
     - When VDD_SW power good falls while on, pipes 4 to 7 stay in the mask without returning
       credits, so table updates for pipes 0 to 3 stall and power-down cannot recover.
     - Pipes 4 to 7 leave service and the mask at once, reads to them end with ERROR, their resets
       are asserted, and the sequencer continues from power-down step 3 (Power domains and
       sequencing).
     - bench run power
   * - S4
     - moderate
     - The descriptor and result budgets omit the delay of the top's clock tree to the partitions,
       so the budgets of the two levels need not add up.
     - Port budgets at both levels count from the mean clock arrival at the registers, which holds
       across the levels only with the 15 ps alignment, checked flat (Clocking).
     - flat timing at SS and FF (passes on the release 1.0 build: setup +35.6 ps at SS, hold
       +5.4 ps at FF) and the alignment check (21.7 ps at SS pair by pair). Open on the alignment.
   * - S5
     - serious
     - Power-down step 1 ends on full credit counters, which says nothing of the lookup pipeline, so
       the clamps close on results of descriptors already accepted.
     - Step 1 sends ``OP_OUT_OF_SERVICE``, which a pipe retires only when its lookup pipeline is
       empty, so every accepted descriptor returns its result first (Power domains and
       sequencing).
     - bench run power
   * - T1
     - serious
     - The pads make each column's mean arrival at the top's spine-port registers equal the
       partitions' mean, but neither spread is bounded. The partition's registers at its spine
       ports span 297.5 to 324.3 ps at SS, so a top register at the late end of its tree and a
       ``u_pipe5`` register at the early end of its own can be 23 ps apart with the means equal.
     - The top's registers of a column form one tree below the pads, which the tree builder keeps
       within 8 ps. The partition's registers at the spine ports cannot take a branch of their own,
       because 217 of the 380 stand behind clock gates, so their spread stays and the 15 ps rule is
       checked pair by pair (Clocking).
     - flat timing at SS and FF, pair by pair. Open while the pairs exceed 15 ps.
   * - T2
     - moderate
     - Two of the top's registers on either side of a column border share only the trunk's middle
       buffer, so about 0.39 ns of clock path at SS is not common, and 5% OCV costs up to 39 ps of
       setup and 22 ps of hold on each such path.
     - Accepted with the figures of the routed top and of sign-off, which time these paths with the
       derates and clock reconvergence (Clocking).
     - routed setup and hold of the top, sign-off slack, flat timing
   * - T3
     - moderate
     - With the result clamp register in the south strip, its clock, scan input and scan output
       cross the partition row, 164.5 um with no row to buffer in, so the clock slew at the
       register nears the 60 ps limit and the scan hop from the spine misses setup (placement of
       the layout with the register in the strip, -309.8 ps on the scan input behind it).
     - The result clamp registers stay in the spine. Only their enable crosses, into a buffer tree
       that the repair builds among the clamps in the strip, and the clamps stand in a band by the
       partition's edge (Power domains and sequencing).
     - routed setup of ``res_p4`` to ``res_p7``, sign-off clocks and slack
   * - T4
     - moderate
     - The result budget counts from the mean of all the top's registers, but the pads align only
       the spine-port registers of a column, and the tree allows 20 ps within a column.
     - Every register of a column is on the same padded tree, and each column without spine-port
       registers is padded to the mean of the others (Clocking).
     - flat timing, which times the result ports from the partitions' registers (release 1.0
       build: +36.4 ps at SS on ``res_p4_data``, after the trim's step for the output ports)
   * - T5
     - minor
     - Synthesis merges most clamps into other gates (AO32, AO221, OA21), so the cell at the pin is
       not an AND gate, and some outputs reach two such cells.
     - The merged gate ignores the switched input while the enable is low, which is what isolation
       asks. The power intent check follows every switched bit to each cell that it reaches and
       requires exactly that, and the cells stand in the band by the pin.
     - power intent check of the final netlist
   * - R20
     - serious
     - A clean ``make signoff`` of a new layout fails ``rebuilt`` and ``record`` while the committed
       views and ``runs/signoff.csv`` are release 1.1's, and fails on the ECO's ``[frozen]`` table,
       which a base build never writes.
     - The ECO's include, ``[[rebuilt]]`` entry and make dependency are gone from the base. The
       release layout's views are committed and ``runs/signoff.csv`` renewed by ``--record`` runs
       before the clean ``make signoff`` with the release bars (Late changes).
     - record "Release 2.0"
   * - R21
     - serious
     - Restoring the spine budgets re-synthesizes and re-lays out both levels, so an alignment met on
       the build with the widened budgets would lift the row on a database that is never released.
     - The budgets are restored only when the attempt meets 15 ps, and the row goes only when the
       rebuilt and released database meets it pair by pair with flat timing passing. The fourth
       attempt missed, so the budgets stay widened and nothing was rebuilt for them.
     - record "Spine alignment: the fourth attempt"
   * - R22
     - serious
     - The flow's alignment report compares the top's registers with each partition's mean: 5.3 ps
       after the tree and 12.2 ps after routing in release 1.0, where flat timing read 21.7 ps pair
       by pair.
     - The attempt is judged pair by pair in flat timing at SS and FF. The global-route form of that
       check (``make checks-alignment-grt``) read 58.5 ps on release 1.1's layout, which routes to
       21.7 ps, so the routed and trimmed layout decides, as its route takes under a minute.
     - record "Spine alignment: the fourth attempt"
   * - R23
     - serious
     - A branch of the partition's tree for the ungated spine-port registers spread them further,
       keep-outs alone leave the trunk free to move, and the trim already tries every flavour of
       the trunk's buffers.
     - The partition's clock buffers above all 380 spine-port registers take their flavours after
       the tree and again on the routed wires, and the top's trunk is routed first and held as
       special metal through the signal route, then spliced back (Clocking).
     - record "Spine alignment: the fourth attempt"; 16.4 ps at SS and 16.9 ps at FF, missed
   * - U1
     - moderate
     - With Verilator 5.032 first on ``PATH``, sign-off's bench, coverage, mutants, gate simulation
       and power runs fail: the bench package uses the SRAM models' count package before its
       declaration (PKGNODECL), and once that compiles, 5.032 folds a difference of two like-named
       counts to 0 and keeps a loop's local queues between passes.
     - The count package is included ahead of the bench package, the locals are renamed, and the
       reference model's queues are emptied on each pass. The README names the simulator versions.
     - bench runs at both levels under 5.032 (13 of 13 and 15 of 15 items) and 5.046
   * - U2
     - minor
     - The README said that no compare point of the top rested on random cycles in release 1.1,
       which holds for ``equiv`` but not for ``rtl``, which notes 48 of 26,064 points.
     - The README states each check's notes at both levels and names the check that each comes from.
     - README (Status) and record "Release 2.0"
   * - V1
     - serious
     - The first sign-off with spare cells failed its netlist checks (rtl, equiv, structure,
       crossings, power, gate simulation): each tie net had its cell's name, which the netlist
       readers refuse.
     - Tie nets are named apart from their cells (``spare<N>_low<M>``), and the partition's whole
       sign-off ran before the release run.
     - ovl_pipe and ovl_top release runs of release 2.0
   * - V2
     - moderate
     - Flat timing's partition skew and the flow and floorplan checks stopped or failed on spare
       flops, whose clocks are tied and which lie on no chain.
     - Flat timing counts only clocked registers, the flow check allows exactly the spares' clock
       pins to be unclocked, the floorplan check fails a spare on a chain, and the scan check
       counts spares apart, with a bad input that renames a chained flop as a spare.
     - ``checks-flat``, ``checks-scan`` and its bad input, CI's flow and floorplan steps
   * - V3
     - moderate
     - The alignment on the top's global-route estimate read 58.5 ps on release 1.1's layout, which
       routes to 21.7 ps, and 81.2 ps on release 2.0's, which routes to 16.4 ps, so it cannot gate
       detailed routing.
     - The attempt was judged on the routed and trimmed layout; the estimate's check stays as a
       comparison between layouts and is listed as a weakness.
     - record "Spine alignment: the fourth attempt"
   * - W1
     - serious
     - A configuration write made while pipe 0 was out of the mask (during its own BIST) ended with
       OKAY but never reached pipe 0, which rejoins directly; and pipes that joined in the same
       cycle as pipe 0 after their BIST or a power-up skipped the restore sweep whatever had been
       written. Each such pipe kept reset or stale configuration flops and missed every tunnel of
       its own (miss 1), for good.
     - A configuration write needs pipe 0 in the mask, else it gets ERROR and no register changes;
       a pipe joins directly with pipe 0 only while no configuration write has been sent since
       ``core_rst_n`` (Novarupta-OVL interface, Table access; Pipe service and the broadcast mask).
     - bench run rejoin, which fails on the design before the change in each of its three cases
   * - W2
     - moderate
     - The flat-timing and alignment judges failed a session only on a time-out and read the
       figures beside its log, which nothing removed, so a flat session that stopped on an error
       passed on the previous run's figures; the targets check graded an old floorplan log when
       the placed database was missing.
     - A session counts only when its log ends in ``exit 0``; each check removes its sessions' logs,
       figures and tables first; a floorplan session that did not run fails the targets check.
     - ``checks-selftest-stale`` (four bad inputs), also in CI
   * - W3
     - moderate
     - Routed alone ahead of the signals, the top's trunk took the M5 track in front of pipe 6's
       ``pipe_rst_n`` pin, and the signal route then reached the pin only through an M6 via over
       the partition's obstruction: one short, which rerouting the net and its 53 neighbours did
       not remove.
     - Every partition pin but the clock keeps a 2 um lane on its layer while the trunk is routed.
     - record "Release 2.1"; the top's route has no violation
   * - W4
     - minor
     - With several jobs, the top's floorplan could start before the partition's Liberty views
       were written and stop on a missing view.
     - The floorplan depends on the views as well as the abstract.
     - ``make -j3 all`` of a clean clone, record "Release 2.1"
   * - W5
     - minor
     - The interface stated the condition for skipping the sweep differently from the
       specification, and left six rules to be guessed from the ports: the count of a descriptor
       that is both back-to-back and out of service, when a write and ``OP_IN_SERVICE`` take effect,
       the status counters across BIST, unused row bits, ``ahb_irq`` during ``hresetn`` and what
       "off" means for ``MBIST_START``.
     - Each is stated once where a reader looks for it (Novarupta-OVL interface: Descriptors and
       results, Broadcast messages, Table rows, Clocks and resets, Memory BIST, Outcomes where
       requests meet, Pipe service and the broadcast mask).
     - documents only
   * - W6
     - serious
     - Pipes 4 to 7 whose restore sweep a BIST of pipes 0 to 3 had cut joined the mask directly with
       pipe 0 when it came back with empty tables, and kept the rows that the sweep had copied; pipes
       1 to 3 that stayed in the mask while pipe 0 alone was tested kept every row. Those rows could
       still hit in those pipes alone.
     - A pipe joins directly only while no row has been written to it since its last clear, and a
       pipe still in the mask with rows written leaves it when pipe 0 joins and returns through a
       sweep (Novarupta-OVL interface, Pipe service and the broadcast mask).
     - bench run rejoin, which fails on the design before the change in both new cases
   * - W7
     - moderate
     - The top's clock steps judged the spine alignment against each partition's mean latency and
       read the fast corner at the slow corner's clock slew, so the layout's own figure stood up to
       5 ps better than flat timing pair by pair, and release 2.1 left 17.2 ps at SS.
     - The partition's view carries each spine port's register latencies, the top pairs them port
       by port at each corner's slew, and the trim also takes flavours for column pads and leaf
       buffers; 15.6 ps (SS) and 16.4 ps (FF), the 15 ps still missed and listed.
     - record "Release 2.2"; ``checks-alignment``
   * - W8
     - serious
     - A table or configuration write sent in the cycle in which pipes 4 to 7 joined the mask
       directly after a power-up went to that cycle's mask, without them, while the registers
       that allow a direct join learnt of the write only a cycle later. Those pipes kept port
       4789 after ``VXLAN_PORT`` read 1234, or read 0 for good at a written row.
     - A direct join, and the choice between a direct join and a sweep, also require that no table
       or configuration write is sent in the same cycle (Novarupta-OVL interface, Pipe service and
       the broadcast mask).
     - bench run rejoin, which fails on the design before the change at the step where the write
       meets the join, for the configuration write and for the table write
   * - W9
     - serious
     - A pipe in service that left the mask when pipe 0 joined (pipe 1 put in service during a
       BIST of pipe 0 alone) was taken out of service only at the top. Out of the mask it received
       no ``OP_OUT_OF_SERVICE``, so it answered every descriptor through its restore sweep, from
       tables that the sweep was rewriting, and counted none as out of service.
     - Pipe 0 joins only once every such pipe in service has been sent ``OP_OUT_OF_SERVICE``
       (Novarupta-OVL interface, Pipe service and the broadcast mask).
     - bench run rejoin, which fails on the design before the change with 4,064 results from the
       join to the end of the sweep
   * - W10
     - moderate
     - On the layout of the changed RTL the trim's descent stopped after one swap at 16.9 ps (SS)
       and 16.0 ps (FF) in flat timing, since every flavour of the worst pair's leaf buffer
       overshot the pair and no move on other pairs was tried.
     - The descent also tries two swaps together, and a balance pass tries every leaf buffer at
       the spine ports and keeps a flavour that narrows the ports' gaps beyond 10 ps without
       raising the worst pair; 14.2 ps (SS, met) and 16.0 ps (FF), the FF pair still listed.
     - record "Release 2.3"; ``checks-alignment``
