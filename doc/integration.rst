Novarupta-OVL integration notes
===============================

Novarupta-OVL is the VXLAN and Geneve overlay forwarding lookup of the 3.2 Tb/s switch, delivered as
one hard block, ``ovl_top``, in ASAP7. It holds eight forwarding pipes, each a hardened partition
``ovl_pipe`` placed eight times, around a spine that holds the AHB-Lite port, learning, the insert
engine and power control. Each pipe takes one 256-bit descriptor every two ``core_clk`` cycles and
returns a 64-bit result 12 cycles later. Pipes 4 to 7 run on VDD_SW, which the board's regulator
turns off for the 1.6 Tb/s product.

The block measures 683.75 x 402.30 um. Its signal pins use M4 on the west edge and M5 on the north
and south edges, and its supplies are M9 pins under the bump pads. Ports, registers and outcomes are
specified in the Novarupta-OVL interface. Sizes, budgets and the floorplan are derived in the
Novarupta-OVL specification.

Views
-----

``make views`` fills one hand-off folder for each level, ``build/ovl_pipe/handoff/`` and
``build/ovl_top/handoff/``, from the final layouts of ``make all``. ``make views-commit`` copies the
LEF and Liberty of both levels to ``views/``, where they are committed, and sign-off holds the
committed copies equal to those of the hand-off.

.. list-table:: Files of ``build/<level>/handoff/``, for ``<level>`` ``ovl_pipe`` and ``ovl_top``
   :header-rows: 1

   * - File
     - Content
   * - ``<level>.gds``
     - Layout. The top's holds the partitions in their instances.
   * - ``<level>.lef``
     - Abstract
   * - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - Timing view of each corner. The top's is timed with the partition's view of the same corner.
   * - ``<level>.v``
     - Final netlist, scan chains stitched
   * - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - Parasitics. The kit's extraction rules hold one model, so the three files of a level are
       copies of one extraction. The top's is a full extraction with couplings of the final layout.
   * - ``<level>_SS.func.sdc``, ``<level>_SS.shift.sdc``, and the same for TT and FF
     - Constraints of each mode at each corner, generated from those of ``constraints/`` on the
       final layout
   * - ``MANIFEST.tsv``
     - Size and SHA-256 of every file, with the built file it copies and the rule, script and inputs
       that built it

The UPF is ``upf/ovl_top.upf``, checked against the final layout by ``make upf-ovl_top``. The bump
map is ``signoff/ovl_top.bumps.toml``, generated from the bump pins of the final layout by
``make bumps-ovl_top``.

The SRAMs of the kit have no layout, so their instances are empty cells in both GDS files, and their
timing views are typical only. Every timing figure of the Liberty views therefore rests on those
models under a 10% derate and is an estimate.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The constraints in ``constraints/`` count every port budget from the mean clock arrival at the
registers of their level, through SDC procedures of the sign-off command. These procedures pick one
register clock pin whose arrival stands for the mean, and the budget counts from the arrival at that
pin. The arrival differs by corner, so ``make views`` writes one file for each mode and corner
with ``flow/common/handoff_sdc.tcl``. The script reads the sign-off constraints on the final layout
and its hand-off parasitics, and writes them out again with each budget as a plain delay from the
clock edge and the clocks propagated. An input's late delay adds the late arrival at that pin and its
early delay the early arrival. An output's late delay subtracts the early arrival and its early delay
the late one. The files need no procedure of the sign-off command. The first line of each names the
script and its inputs, and a comment gives the arrivals used.

.. list-table:: Reference arrivals of the release 1.0 layout in both modes, early and late, derates
   included
   :header-rows: 1

   * - Level
     - Clock
     - SS
     - TT
     - FF
   * - ``ovl_pipe``
     - ``core_clk``
     - 265.4 and 314.8 ps
     - 193.2 and 226.4 ps
     - 152.3 and 177.7 ps
   * - ``ovl_top``
     - ``core_clk``
     - 622.2 and 717.0 ps
     - 457.0 and 525.1 ps
     - 362.1 and 415.2 ps
   * - ``ovl_top``
     - ``hclk``
     - 159.4 and 185.9 ps
     - 118.6 and 137.2 ps
     - 95.4 and 110.1 ps

Sign-off removes the common-path pessimism between a port's launching register and the register that
stands for the mean, so each output budget is given back the derate spread of the clock path that
the two share. The hand-off files carry this credit in each output delay, split by port. It reaches
25.5 ps in the partition (at FF) and 85.9 ps at the top (at SS). Flat timing at chip level does not
give this credit, because a capturing register outside the block shares none of its tree. Where
several registers launch paths to one port, as at the clamped results of pipes 4 to 7, the port
takes the credit of its worst path. Its worst slack is then the same as in sign-off, and its other
paths can differ.

``make views-sdc-check`` times every port of both levels in each mode at SS and FF, once with the
sign-off constraints and once with the hand-off files, and fails when the worst setup or hold slack
at a port differs by more than 0.1 ps or is timed by only one of them. On the release 1.0 layout the
two agree within 0.002 ps at every port, 671 timed of 715 in the partition and 2,358 of 2,711 at the
top, and a run at TT agrees within 0.001 ps; on the layouts of releases 1.1 and 2.0 to 2.3 they
agree within 0.002 ps as well. ``make checks`` runs this check, and its self-test moves one budget
by 1 ns and sees it fail. The numbers hold for the layout that they were generated from, so ``make
views`` writes them again after every new layout.

Pins
----

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Count
   * - north
     - M5
     - ``desc_pN_valid``, ``desc_pN_data``, ``res_pN_valid``, ``res_pN_data`` of pipes 0 to 3, each
       pipe's over its own partition
     - 1,288
   * - south
     - M5
     - the same of pipes 4 to 7
     - 1,288
   * - west
     - M4
     - ``ahb_h*``, ``ahb_irq``, ``hclk``, ``hresetn``, ``core_clk``, ``core_rst_n``,
       ``vdd_sw_req``, ``vdd_sw_good``, ``scan_en``, ``test_mode``, ``scan_in[4:0]``,
       ``scan_out[4:0]``
     - 132
   * - east
     -
     - none
     - 0

Input and output delays count from the mean arrival of the clock at the top's registers, not from
the clock pin. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 10 fF.

.. list-table:: Pin budgets in ``func``
   :header-rows: 1

   * - Pins
     - Dir
     - Width
     - Clock
     - Delay outside, max
     - Delay outside, min
   * - ``desc_pN_valid``, ``desc_pN_data``
     - in
     - 1, 256 per pipe
     - ``core_clk``
     - 0.38 ns
     - 0
   * - ``res_pN_valid``, ``res_pN_data``
     - out
     - 1, 64 per pipe
     - ``core_clk``
     - 0.47 ns
     - 0
   * - ``ahb_h*`` inputs
     - in
     - AHB-Lite, 32-bit data
     - ``hclk``
     - 0.9 ns
     - 0
   * - ``ahb_h*`` outputs, ``ahb_irq``
     - out
     - AHB-Lite, 32-bit data
     - ``hclk``
     - 0.9 ns
     - 0
   * - ``vdd_sw_req``
     - out
     - 1
     - ``core_clk`` register
     - 0.47 ns
     - 0
   * - ``core_rst_n``, ``vdd_sw_good``
     - in
     - 1, 1
     - asynchronous
     - 0.943 ns from the pin to the first synchronizer stage
     - no hold check
   * - ``hresetn``
     - in
     - 1
     - asynchronous
     - 0.943 ns from the pin to the first synchronizer stage
     - no hold check
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 4, 4
     - ``core_clk``
     - 0.38 ns in, 0.47 ns out
     - 0
   * - ``scan_in[4]``, ``scan_out[4]``
     - in, out
     - 1, 1
     - ``hclk``
     - 0.9 ns
     - 0
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - 0 in ``func``, 1 in ``shift``
     -

``res_p4_data`` to ``res_p7_data`` and their valid bits are 0 while their pipes are clamped. In
``shift`` both clocks run at 10 ns with the same port delays.

.. list-table:: Clock latency, pin to registers
   :header-rows: 1

   * - Clock
     - Corner
     - Top's registers, mean
     - Skew at the top
     - Partition clock pins
     - Inside a partition, mean
     - Run
   * - ``core_clk``
     - SS
     - 640.2 ps
     - 17.6 ps
     - 370.5 to 376.9 ps
     - 252.6 ps
     - release 2.3 build after the trim, ``checks-flat``
   * - ``core_clk``
     - FF
     - 368.5 ps
     - 16.3 ps
     - 213.3 to 217.5 ps
     - 146.6 ps
     - release 2.3 build after the trim, ``checks-flat``
   * - ``core_clk``
     - TT
     - 480.4 ps (sign-off's mean clock arrival)
     - 12.6 ps at the port registers (sign-off, worst corner)
     -
     -
     - ovl_top release 2.3
   * - ``hclk``
     - SS, TT, FF
     - 144.5 ps, 109.9 ps, 90.3 ps
     - included above
     -
     -
     - ovl_top release 2.3

Clocks and resets
-----------------

``core_clk`` clocks the pipes and all of the top except the AHB slave, and ``hclk`` clocks only the
AHB slave. The two are asynchronous and cross only through the slave's four-phase handshake. The
top's clock tree reaches each partition early by the partition's own insertion delay, so the chip
needs to deliver only one ``core_clk`` at the west pin.

Both resets pass a two-flop synchronizer and then act as synchronous resets, so each clock must run
while its reset is low. The reset of the pipes passes two more registers, so ``core_rst_n`` must
stay low for at least five ``core_clk`` edges, and 16 cycles give margin. Until then every
``core_clk`` register, the clamp register and the ``vdd_sw_req`` register included, holds an unknown
value. The board must therefore ignore ``vdd_sw_req`` until the chip's reset has been applied with
the clock running. ``hresetn`` needs at least three ``hclk`` edges.

After ``core_rst_n`` is released, pipes 0 to 3 leave reset about 22 cycles later and raise
``pipe_ready`` 258 cycles after that, so they are ready about 0.3 us after the release. AHB
transfers in the first few ``hclk`` cycles after the release end with ERROR, and the slave then
completes a flush handshake before its first access, as the Novarupta-OVL interface (Clocks and
resets) states.

Power
-----

.. list-table:: Power domains
   :header-rows: 1

   * - Domain
     - Supply
     - Contents
     - Bumps
   * - PD_TOP
     - VDD
     - the top's logic, port buffers and clamps, ``u_pipe0`` to ``u_pipe3``
     - over the spine and the north row
   * - PD_SW
     - VDD_SW
     - ``u_pipe4`` to ``u_pipe7``
     - over the south row

VSS is shared and both rails are at the same voltage, so the UPF (``upf/ovl_top.upf``) has no level
shifters, no power switches and no retention. Its power states are all on, and VDD_SW off with VDD
on. Every output of a switched pipe passes an AND gate on VDD in the top, which the UPF names as its
isolation, clamping to 0. The results have one clamp enable per pipe and the spine outputs another,
each from its own register of the power sequencer (``result_clamp_n`` and ``spine_clamp_n``, low to
clamp). The result clamps stand in the south edge strip and the spine clamps in the spine.

Software powers pipes 4 to 7 up and down through ``PWR_CTRL`` and follows the sequence in
``PWR_STATUS`` bits 2:0 and ``IRQ_STATUS`` bit 1, whose fields the Novarupta-OVL interface (Register
map, Power control) gives. Cycles are of ``core_clk``.

.. list-table:: Power-up, after a write of 1 to ``PWR_CTRL`` in state 0
   :header-rows: 1

   * - State
     - What happens
     - Ends
   * - 1, waiting for power good
     - ``vdd_sw_req`` rises once the synchronized ``vdd_sw_good`` (``PWR_STATUS`` bit 4) reads low.
       The wait is bounded by ``PWR_TIMEOUT``, taken as the state is entered.
     - when ``vdd_sw_good`` has risen and passed the synchronizer; or, back to state 0, after
       ``PWR_TIMEOUT`` x 1,024 + 1 cycles without it, or one cycle after a write of 0 to
       ``PWR_CTRL``
   * - 2, resets held with clocks running
     - The partition clocks of pipes 4 to 7 open with their resets held. The resets are released
       after 21 cycles, and the clamps one cycle later (``PWR_STATUS`` bit 5 falls).
     - after 22 cycles
   * - 3, clearing and restoring
     - The pipes clear their tables and raise ``pipe_ready`` 258 cycles after their reset. They join
       the broadcast mask, inserts pause, the pending entries go to their shadows and the restore
       sweep copies pipe 0's 2,816 table rows and the configuration.
     - when the sweep ends. ``IRQ_STATUS`` bit 1 is set.
   * - 4, on
     - Each returning pipe whose ``SERVICE`` bit is set enters service.
     -

.. list-table:: Power-down, after a write of 0 to ``PWR_CTRL`` in state 4
   :header-rows: 1

   * - State
     - What happens
     - Ends
   * - 5, draining
     - Pipes 4 to 7 are sent ``OP_OUT_OF_SERVICE`` and leave the mask, and a running sweep stops.
     - at least 8 cycles later, once their credit counters are full and no read to them is
       outstanding
   * - 6, resets held before the clocks are gated
     - The clamps close as the state is entered (``PWR_STATUS`` bit 5), and the resets are asserted
       one cycle later. The partition clocks are gated 20 cycles after that.
     - 22 cycles after the clamps close
   * - 0, off
     - ``vdd_sw_req`` falls one cycle after the clocks are gated. ``IRQ_STATUS`` bit 1 is set.
     -

If the synchronized ``vdd_sw_good`` is low in states 2 to 5, the clamps close at the next edge,
pipes 4 to 7 leave service and the mask, reads to them end with ERROR, and the sequencer enters
state 6 and finishes as above. The event sets ``IRQ_STATUS`` bit 0 and clears ``PWR_CTRL`` bit 0, so
the pipes stay off until software writes 1 again.

.. list-table:: A power-up that does not complete, from state 1
   :header-rows: 1

   * - Event
     - What happens
     - Software sees
   * - No power good within ``PWR_TIMEOUT`` steps of 1,024 cycles (0x400 at reset, 0.99 ms at
       1.06 GHz), or power good that never fell, so that ``vdd_sw_req`` never rose
     - ``vdd_sw_req`` falls and the sequencer returns to state 0. The clamps stay closed and
       pipes 4 to 7 stay in reset with their clocks gated. ``PWR_CTRL`` bit 0 is cleared one cycle
       later.
     - ``IRQ_STATUS`` bits 4 and 1, ``PWR_STATUS`` bit 7 until the next power-up starts
   * - A write of 0 to ``PWR_CTRL``
     - The same, without the error flag
     - ``IRQ_STATUS`` bit 1

A regulator fault on the board therefore needs no ``core_rst_n``: software reads the flag, mends or
waits for the regulator, and writes 1 to ``PWR_CTRL`` again. A ``PWR_TIMEOUT`` of 0 waits without
limit, as release 1.0 did. A write to ``PWR_CTRL`` in any other state takes effect when the sequence
ends.

Loss of ``vdd_sw_good``
~~~~~~~~~~~~~~~~~~~~~~~

When VDD_SW is lost while pipes 4 to 7 are on, the clamps must be closed before the rail leaves its
valid range, since the outputs of those pipes are unknown from then on. The clamps close on a path of
registers clocked by ``core_clk`` at 1.06 GHz (943 ps).

.. list-table:: ``vdd_sw_good`` falling to the clamps closed, worst case
   :header-rows: 1

   * - Step
     - Time
   * - pin to the first synchronizer stage (``u_power_seq.u_good_sync``), SS, ovl_top sign-off 2
     - 62 ps
   * - setup of that stage and the wait for the edge that takes the change
     - at most 26 ps and 1 cycle
   * - second stage, after which ``PWR_STATUS`` bit 4 reads 0
     - 1 cycle
   * - the sequencer sets all eight clamp registers
     - 1 cycle
   * - clamp register through the ``test_mode`` gate and the enable nets to the clamps in the south
       strip and the spine, timed as part of paths to the result ports and the top's registers
     - under 1 cycle
   * - total
     - under 4 cycles and 88 ps, 3.9 ns

A change that lands in the first stage's setup and hold window can resolve to the old value, and the
next edge then takes it, so the wait is at most one cycle and the setup time in every case. Rounded
up to whole cycles, the board must drop ``vdd_sw_good`` at least 5 ``core_clk`` cycles (4.7 ns)
before VDD_SW leaves its valid range, and ``core_clk`` must be running, because the clamps close
only on its edges.

If good falls later, the rail collapses with the clamps open, and unknown values pass them while
they close. The results of pipes 4 to 7 at the ports can carry a false valid result. A learning queue
can take a learn request of unknown content, which the insert engine then writes into the MAC tables
of every pipe in the mask, pipes 0 to 3 included, where it stays until it is overwritten. A table
read that waits for one of those pipes can complete with unknown data in ``TBL_RDATA``, a credit
counter can take a false credit before the pipe's reset holds it full, and ``STATUS`` and
``MBIST_STATUS`` can take false bits. The off-state check of the Novarupta-OVL design checks does not
cover this, because it takes the rail as off only once every clamp register reads clamped.

Bump map
~~~~~~~~

Bumps stand on a 50 um grid of 13 columns (x = 41.9 to 641.9 um) and 8 rows (y = 26.15 to
376.15 um, row 0 in the south), VSS at every other site in a checkerboard. Each bump is modelled as
source points on the M9 straps under a 16 um pad, and it appears as three M9 pins of its net in the
final layout. The south strip's VDD, which feeds its port buffers and clamps, is carried over the
south row on M9 straps of its own, so no VDD bump stands there.

.. list-table:: Bumps by net, release layout
   :header-rows: 1

   * - Net
     - Bumps
     - Rows
   * - VSS
     - 52
     - 0 to 7
   * - VDD
     - 33
     - 3 to 7 (spine and north row)
   * - VDD_SW
     - 19
     - 0 to 2 (south row)
   * - total
     - 104
     -

The bump script writes each bump's site, place, net and region as a table, kept for the release
layout as ``runs/ovl_top_bumps.csv``, and draws the die with the partition outlines
(``runs/ovl_top_bumps.png``, in the run record "ovl_top: release layout").

Board requirements
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - VDD, VDD_SW
     - One voltage for both, 0.7 V in the UPF. Timing is closed at 0.63 V (SS).
   * - Power at the workload
     - VDD 200.6 mW (the top's cells 16.4 mW and pipes 0 to 3 at 46.05 mW each) and VDD_SW
       184.2 mW, from the top's release 2.3 sign-off at the testbench's workload, which is the peak
   * - Drop outside the block
     - The specification's drop limits count from the bumps, so the package and board must deliver
       each rail at the bumps within the voltage of the corner.
   * - ``vdd_sw_req``
     - The regulator turns VDD_SW on while it is high and off once it falls. It is held high while
       ``test_mode`` is 1, and is unknown until reset has acted.
   * - ``vdd_sw_good``
     - Rises only while VDD_SW is in regulation. Falls when VDD_SW is turned off, and ahead of a
       loss of the rail as Loss of ``vdd_sw_good`` requires.
   * - ``core_clk``
     - 1.06 GHz at the west pin, running during ``core_rst_n`` and while pipes 4 to 7 are on. 100 MHz
       from the tester in ``shift``.
   * - ``hclk``
     - 500 MHz, asynchronous to ``core_clk``. 100 MHz from the tester in ``shift``.
   * - ``core_rst_n``, ``hresetn``
     - Low for at least 16 cycles of their clock, with the clock running
   * - Test
     - VDD and VDD_SW on, ``test_mode`` high throughout

Test access
-----------

Every flop of both levels is a scan flop, swapped in and stitched by location during layout, and
every clock gate is open while ``scan_en`` or ``test_mode`` is 1. The spare flops (Spare cells) are
the exception: they lie on no chain. Shift is timed in ``shift`` at
100 MHz, and capture at speed is timed as ``func``.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clamps and ``vdd_sw_req``
   * - ``func``
     - 0
     - 0
     - from the power sequencer
   * - ``shift``
     - 1
     - 1
     - clamps open, ``vdd_sw_req`` high

.. list-table:: Scan chains of ``ovl_top``
   :header-rows: 1

   * - Chain
     - Clock
     - Route
     - Flops
   * - 0 to 3
     - ``core_clk``
     - ``scan_in[N]``, chain N of pipes 0 to 7 in turn, then a quarter of the top's ``core_clk``
       flops, to ``scan_out[N]``
     - 9,596 or 9,597
   * - 4
     - ``hclk``
     - ``scan_in[4]`` through the AHB slave to ``scan_out[4]``
     - 109

Each partition has four chains of 974 flops. The chains hold all 38,495 scan flops of the design,
and every chain shifts in the scan check of the Novarupta-OVL design checks. No chain mixes the two
clocks or ends on the first stage of a synchronizer.

Each partition's memory BIST controller runs March C- on its 12 macros in parallel, 2,560 cycles
(about 2.4 us) for the 256-row macros, and then clears every table. It runs only on a pipe out of
service, and on pipe 0 only while every pipe is out of service.

.. list-table:: Test access registers
   :header-rows: 1

   * - Offset
     - Name
     - Use
   * - 0x030
     - ``MBIST_START``
     - Write a 1 for each pipe to test. A start that breaks the rule above is refused with ERROR.
   * - 0x034
     - ``MBIST_STATUS``
     - 7:0 finished, 15:8 any macro failed, 23:16 running
   * - 0x040 + 4N
     - ``MBIST_FAILN``
     - 11:0 one fail bit for each macro of pipe N, as of its last finished run
   * - 0x028
     - ``IRQ_STATUS``
     - bit 2 set when a BIST run finishes

Spare cells
-----------

Both levels carry spare cells for changes in metal alone. They stand in clusters that the flow
places after global placement (``flow/common/spares.tcl``), each cluster with the same kit, every
input tied low through a tie cell of its group and every output open. The spare gates and their
tie cells are ``dont_touch``, so timing repair leaves them. The spare flops and clock gates are
not, because the tree builder stops on a ``dont_touch`` register, and their clock pins are tied low,
so no clock tree and no scan chain reaches them. A change that uses a spare flop must wire its
clock from the nearest leaf of the right domain and may put it on no chain, or the scan check's
counts change. Each partition's spares are inside it, on its own supply (VDD_SW for pipes 4 to 7).
All cells are RVT.

.. list-table:: Kit of one cluster
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - two-input gates
   * - ``AND2x2``, ``OR2x2``, ``XOR2x2``
     - 1 each
     - two-input gates
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - complex gates
   * - ``AO22x1``
     - 1
     - 2:1 mux with an inverter on the select (the kit has no mux cell)
   * - ``INVx2``, ``INVx4``
     - 2, 1
     - inverters of two drives
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - buffers of two drives
   * - ``SDFHx1``
     - 2
     - scan flop, used as a plain flop with SE tied low
   * - ``ICGx1``
     - 1
     - clock gate
   * - ``TIELOx1``
     - 4
     - ties, one for each five cells

The partition holds 14 clusters (336 cells, 1.5% of its 21,899 cells before fill) on an even grid of
five columns and four rows over its standard-cell area, where the SRAMs leave room: at x 21.9, 81.0
and 140.0 um in rows at y 25.6, 62.5 and 99.5 um, and at x 21.9, 51.4, 81.0, 110.5 and 140.0 um at y
136.4 um. The top holds 23 clusters (552 cells, 1.4% of its 40,741) in the spine: 15 on a grid of 16
columns, alternately at y 187.2 and 215.2 um from x 28.0 to 655.7 um, 42 um apart, with the column
in the keep-out left out, and two more beside each of the register block (253.4 um, y 217.7, and
245.4 um, y 225.7), the power sequencer (303.4 and 311.4 um, y 201.0), the insert engine (265.9 and
273.9 um, y 191.2) and the broadcast stage (313.2 and 321.2 um, y 194.5). The places, those of
release 2.3, are each cluster's centre before legalisation; the cells stand within a few micrometres
of it, and the flow's report ``build/<level>/4_place.spares.rpt`` lists them.

Software bring-up
-----------------

Registers are listed in the Novarupta-OVL interface (Register map). After ``core_rst_n``:

1. Read ``ID`` until it answers 0x4F564C01, then wait until ``STATUS`` bits 19:16 show
   ``pipe_ready`` of pipes 0 to 3. ``PARAMS`` reads 0x886 (6 MAC ways, 8 pipes, 8 pending entries).
2. Memory BIST, if wanted, runs now, while every pipe is out of service. Write 0x0F to
   ``MBIST_START`` so that pipes 0 to 3 are tested together, since a test of pipe 0 alone leaves
   pipes 1 to 3 untested. Then read ``MBIST_STATUS`` and
   ``MBIST_FAILN``.
3. Write the local VTEP addresses (``LOCAL_VTEPN``) and their valid bits (``LOCAL_VTEP_VALID``), and
   the UDP ports if they differ from 4789 (``VXLAN_PORT``) and 6081 (``GENEVE_PORT``). These writes,
   like table writes, get ERROR while pipe 0 is out of the mask, so they follow the end of its BIST.
4. Load the VNI, MAC, endpoint, group and member tables row by row through ``TBL_ADDR``,
   ``TBL_WDATA0`` to ``TBL_WDATA3`` and a write of 2 to ``TBL_CMD``. A row's index follows from the
   H3 constants of the Novarupta-OVL interface (Descriptors and results). MAC rows can instead be
   left to hardware learning.
5. Write ``SERVICE``: one bit for each pipe to put in service, and bit 8 to enable learning. Bits of
   pipes 4 to 7 can be set now, and those pipes enter service at the end of their restore sweep.
6. Power up pipes 4 to 7 by writing 1 to ``PWR_CTRL``, and wait for ``IRQ_STATUS`` bit 1 or for
   ``PWR_STATUS`` bits 2:0 to read 4.

``IRQ_ENABLE`` selects which events drive ``ahb_irq``: the loss of VDD_SW good, the end of a power
sequence, the end of memory BIST, a dropped insert and a power-good time-out. Where the board's
regulator takes longer than about a millisecond to raise its good signal, write the time-out into
``PWR_TIMEOUT`` before step 6. To turn pipes 4 to 7 off, write 0 to
``PWR_CTRL`` and wait for ``IRQ_STATUS`` bit 1.

Open items
----------

Release 2.3 is the build of both levels from a clean clone that passed the sign-off command's
release run at both levels (record "Release 2.3"): release 2.2 with writes in the cycle of a direct
join and pipes that leave the mask when pipe 0 joins handled by the service mask, the top laid out
again from the current RTL, with spare cells (Spare cells). The top's pins keep their edges and
regions, but 284 of 2,711 moved along their edges against release 2.2, so the abstract in
``views/`` must be read again. One target of the design checks is missed at FF and listed with its
figure in ``signoff/pending``; the requirements let it stand after three attempts, and three more
also missed it, so the design is released but not signed off in full.

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Registers on both sides of the spine ports within 15 ps
     - 14.2 ps at SS (met) and 16.0 ps at FF pair by pair in release 2.3 (15.6 ps and 16.4 ps in
       release 2.2, 17.2 ps and 14.7 ps in release 2.1), after the sixth attempt (record "Release
       2.3"). The partition's spine budgets still give up 20 ps of setup and 10 ps of hold for it
       (Novarupta-OVL specification, Budgets), and flat timing across both levels meets setup
       (+31.9 ps at SS) and hold (+9.9 ps at FF) with it.
   * - SDC for tools other than the sign-off command
     - Produced for each mode and corner, and held equal to the sign-off constraints port by port
       (Views, Hand-off constraints). Its output budgets carry sign-off's common-path credit.
   * - Later changes
     - As a metal-only ECO with the spare cells, in the form that the Novarupta-OVL specification
       (Late changes) gives, or as a new layout, as releases 2.1 to 2.3 were. No metal-only ECO
       has been made.

The top's drop, DRC, scan shift and off-state simulations of release 2.3 are in its record; the
off-state runs include time-outs and a withdrawal. The committed views are those of the release 2.3
build, and sign-off holds them equal to the rebuilt ones.
