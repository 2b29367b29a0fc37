Novarupta-OVL design checks
===========================

The sign-off command judges timing at each level, layout, decks and the testbench on RTL and
netlists. Checks of the project's own cover what it does not: scan shift through every chain,
unknown values after reset, the off state of VDD_SW, timing of the top flat with its partitions,
the alignment of the spine's registers, the hand-off constraints against the sign-off ones, and
the floorplan and power targets that the command does not measure. They read the final
netlists, parasitics and layouts of both levels as the flow last wrote them, and never start the
flow.

``make checks`` runs them all, each to its end, and fails if any failed. Each check prints one line
that starts with ``PASS`` or ``FAIL`` and writes its figures as a table in ``build/checks``. A
missing input, tool or report section, a line that cannot be read, a crash or a time-out fails the
check. A session counts only when its log ends in ``exit 0``, and each check removes its sessions'
logs, figures and tables before it starts, so that nothing of an earlier run is read. ``make checks-selftest`` runs each check once on a deliberately bad input and passes only
if the check fails there for the expected reason.

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - Pass rule
     - Figures
   * - Scan shift
     - ``checks-scan``
     - Every chain of both levels passes 512 bits after exactly its length, and the chains hold
       every scan flop
     - ``build/checks/scan.tsv``
   * - Unknowns after reset
     - ``checks-function``
     - The testbench passes on the netlists and no control output is unknown once the resets
       have acted
     - ``build/checks/function.tsv``
   * - Off state
     - ``checks-offstate``
     - As above with VDD_SW off, and pipes 0 to 3 match the reference model
     - ``build/checks/offstate.tsv``
   * - Hand-off constraints
     - ``checks-handoff_sdc``
     - The hand-off SDC of each level, mode and corner gives the same worst setup and hold slack at
       every port as the sign-off constraints, within 0.1 ps, at SS and FF
     - ``build/checks/handoff_sdc``
   * - Flat timing
     - ``checks-flat``
     - Setup and hold slack of at least 0 in both modes at SS and FF, spine ports within 15 ps
     - ``build/checks/flat.tsv``
   * - Targets
     - ``checks-targets``
     - Each row of the table below is met
     - ``build/checks/targets.tsv``

Cell models
-----------

The netlists are simulated in four states, without timing, with the kit's behavioural cell models
and the SRAM models of the project. The kit gives RVT models only, so the checks write them once
more under the LVT and SLVT names into the build folder. Flops start unknown, since no scan flop has
a reset of its own.

Scan shift
----------

The scan testbench holds ``scan_en`` and ``test_mode`` high, clocks ``core_clk`` and ``hclk``
together at 100 MHz and drives a random stream into every ``scan_in`` at once. Every other input is
low, and ``vdd_sw_good`` is high. The partition is tested alone (four chains) and the top with its
eight partitions (five chains: 0 to 3 through pipes 0 to 7 and then the top's ``core_clk`` flops,
chain 4 on the ``hclk`` flops). Because every flop starts unknown, a chain's output becomes known
in exactly the cycle in which the first bit has passed all its flops, and that cycle gives the
chain's length. The next 512 bits must then equal the stream, complemented when the length is odd,
since SDFH has only QN. The lengths must add up to the number of scan flops in the netlist (at the
top, its own and those of all eight partitions). Spare flops (instances named ``spare*``) are not
counted and lie on no chain, since a later metal change may wire one into either clock domain or
leave it idle. The check reports their number beside the chain lengths.

Pipes 4 to 7 lie on the chains, so a power-control register that closed a clamp while shifting
would stop the stream, and the check fails. The check thereby covers the gating of the clamps by
``test_mode``.

Unknowns after reset
--------------------

The self-checking testbench runs on the final netlists in place of the RTL. The top netlist stands
behind a wrapper with the ports of the RTL. The netlist's scan outputs are the chains' last flops
and stay unknown in mission mode, while the RTL holds them at 0, so the wrapper gives the testbench
0 and the scan check judges them. A monitor beside the testbench samples, at every falling edge of
the clock of each output:

* at the top: ``res_p*_valid``, ``vdd_sw_req``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_irq``, and
  ``res_p4_data`` to ``res_p7_data``, which the clamps hold at 0,
* at each partition's pins: ``bc_credit``, ``lrn_valid``, ``rb_valid``, ``res_valid``,
  ``mbist_done``, ``mbist_fail`` and ``pipe_ready``.

Sampling starts once ``core_rst_n`` and ``hresetn`` have each been held for 16 cycles of their
clock, and is paused while ``scan_en`` or ``test_mode`` is high, since ``test_mode`` opens the
clamps whatever the rail does. The pins of pipes 4 to 7 count once their own ``pipe_rst_n`` has
been held for 16 cycles of their clock with the rail on. The check runs the testbench's ``resets``
test (``CHECK_FUNCTION_TEST``), which resets each clock domain alone in mid-traffic. It passes when
the testbench passes, no sample is unknown, and the clamp registers read clamped in every reset.

Off state
---------

The same testbench and monitor run the ``power`` test, which powers pipes 4 to 7 down and up at full
rate with learning saturated and drops ``vdd_sw_good`` once while they are on. The rail is taken as
off from the moment ``vdd_sw_good`` is low and every clamp register reads clamped, until
``vdd_sw_good`` rises again. While it is off, every output of ``u_pipe4`` to ``u_pipe7`` is forced
unknown, and so is the D input of every flop inside them, after which their ``core_clk`` pins take
an unknown edge. Each of these pipes therefore holds an unknown state when the rail returns, and
must come back through its reset, memory clear and restore sweep. The testbench compares the results
of every pipe with the reference model, and checks that the clamped results are 0. The check passes
when the testbench passes with at least 1,000 results checked, the monitor sees no unknown control
output, the rail was off at least once, and a flop of ``u_pipe4`` was seen unknown when the rail
returned. The run's plusargs (the test, the rail switched off, the seed and the period) stand in
``tests/cases/offstate_power.args``, and the check fails if that file is missing.

A second run takes the ``timeout`` test in the same way (``tests/cases/offstate_timeout.args``): its
power-ups that time out, with power good low, a withdrawal and power good stuck high keep the rail
off while the sequencer waits, so the clamps must hold pipes 4 to 7 at 0 with the rail off until a
power-up completes. It passes under the same rules with at least 100 results checked, and the check
fails if either run fails.

Flat timing
-----------

The top netlist and the partition netlist are linked flat in the router's timer. The top's
parasitics are read once and the partition's once for each of the eight instances. Each
combination of corner (SS and FF cells, the SRAMs' typical view under their derate) and mode
(``func`` and ``shift``) has a session of its own, with that mode's constraints of the top and
propagated clocks. The figures are worst and total negative slack for setup and hold.

In ``func`` the session also measures, for every spine port of every partition (all ports but the
clock, descriptor, result, scan and ``test_mode``), the clock arrival at each register on both sides
of the port. The port's alignment is the largest difference between a register on one side and one
on the other. The log gives the worst port of each partition as well as the worst overall. It also
reports the mean insertion delay and skew of the top's ``core_clk``
registers, and of each partition's registers counted from its clock pin. The flat check fails on
negative slack in any session. The alignment check (``make checks-alignment``) reads the figures of
the two ``func`` sessions and fails on an alignment over 15 ps, or on a missing session. The two are
judged apart, since the alignment is a target of the clock structure that stays listed on its own
when missed, while negative slack is a timing failure. Insertion delay and skew are recorded without
a bound of their own, since the alignment is what the budget asks of them.

Before detailed routing, ``make checks-alignment-grt`` runs the two ``func`` sessions with the
top's netlist and parasitics from its global route (``6_grt``, one estimate for each corner) beside
the routed partition, and judges the alignment from them. Its slack is not a figure, since the trim
has not yet run. The estimate reads the clock wires slower than extraction does, so its alignment
is a comparison between layouts rather than a forecast of the routed figure.

The top's mission-mode exception on the scan hops between partitions names the partitions'
``scan_out`` and ``scan_in`` pins as points the path passes through, so it holds in the flat
netlist too. It rests on ``scan_en`` holding every scan flop on its D input, so in ``func`` the
session reads the constant that case analysis carries to the SE pin of every scan flop and clock
gate. The check fails if any of them is not held at 0.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Level
     - Rule
   * - Signal pins on the edge and layer that the flow's settings name, supply pins on their layer
     - both
     - no pin off
   * - Utilization of cells, taps and macros over the core, fill and decap left out
     - ``ovl_pipe``
     - 52 to 56 %
   * - Channel between partitions in a row
     - ``ovl_top``
     - at most 12 um
   * - SLVT cells among logic cells
     - both
     - at most 28 %
   * - Cells in the keep-out (30 x 30 um, a third of the die from the west edge, centred
       vertically, less 0.5 um on each side for the site grid)
     - ``ovl_top``
     - none
   * - Signal and supply wires and vias on M1 to M6 in the keep-out
     - ``ovl_top``
     - none
   * - Macro orientation, keep-out blockages, chains' clocks (the floorplan check)
     - both
     - clean
   * - Static IR drop of each rail, from the newest sign-off report of the level's final layout
     - both
     - 2.0 % at the top, 0.4 % in the partition

The IR drop is read from the figures of the sign-off reports under ``build/signoff``, and only from
a report whose inputs list the current final layout with its checksum. Where no such report gives
a drop, the row reads "not measured" and fails. Pins are read from the final
layouts. The floorplan check reads each level's placed layout, because pins do not move after the
floorplan.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failure seen
   * - Scan shift
     - The partition netlist with its first scan input tied low
     - ``FAIL scan``: chain 1 of the partition reads 24 flops long, and chain 1 of the top 1,829,
       each with the stream wrong
   * - Scan shift, spare count
     - The partition netlist with its first scan flop (``bist_start``) renamed as a spare
     - ``FAIL scan``: the chains hold 3,896 flops, the netlist 3,895 (and 38,576 against 38,568 at
       the top)
   * - Unknowns after reset
     - The top netlist with the AHB ready register loading an unknown value
     - ``FAIL function``: ``ahb_hreadyout`` unknown
   * - Off state
     - The rail taken off as soon as ``vdd_sw_good`` falls, before the clamps close
       (``+rail_off_early``)
     - ``FAIL offstate``: unknown outputs of pipes 4 to 7 past the open clamps, and unknown results
       of pipes 0 to 3
   * - Flat timing
     - The top's parasitics missing
     - ``FAIL flat``: missing input
   * - Flat timing
     - The top netlist with the first scan flop's SE tied high
     - ``FAIL flat``: scan enable free on 1 scan flop
   * - Targets
     - A small top layout with 14 um channels, a pin on the wrong edge, a cell, a signal wire and a
       strap in the keep-out
     - ``FAIL targets``: each of those rows fails
   * - Spine alignment
     - Mission-mode flat logs that end in ``exit 1``, beside figures that pass
     - ``FAIL alignment``: ``SS_func`` session ended in ``exit 1``
   * - Flat timing
     - A top netlist of seven partitions, with figures that pass left from an earlier run
     - ``FAIL flat``: ``SS_func`` session ended in ``exit 1``, and the old figures are gone
   * - Targets
     - No placed or final layout of either level, with clean floorplan logs left from an earlier run
     - ``FAIL targets``: the partition's floorplan check did not run
   * - Targets
     - A text file in place of the partition's placed database, with a clean floorplan log left
     - ``FAIL targets``: the partition's floorplan check failed, its session ended in ``exit 1``

What is not checked
-------------------

The simulations have no timing, so they show neither races nor hold faults. The off state does not
model the cycles between a loss of ``vdd_sw_good`` and the clamps closing through the synchronizer,
in which a failing rail would still drive the clamps' inputs. The SRAM contents of pipes 4 to 7 keep
their values while off, which the memory clear after power-up overwrites. Flat timing uses the
routed parasitics of the flow, with one set of RC rules for both corners.
