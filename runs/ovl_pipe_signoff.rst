ovl_pipe: whole sign-off
========================

The first whole sign-off ran on the routed partition of the run record "ovl_pipe: clock tree, routing
and GDS". The layout
checks (placement, grid, macros, routing, drc, lvs) passed, and so did equivalence, the RTL
comparison, crossings, the constraints and setup and hold at every corner of both modes, with
+44 ps of setup and +9.6 ps of hold. It failed on two faults of the partition's own and on a
missing record.

The electrical check found 126 pins over the 320 ps slew limit at SS, all on the scan enable's
nets, the worst at 594 ps::

    fail slew/func/SS: 126 pins over; worst rebuffer179/A 0.5937 ns (at most 0.32), rebuffer180/A 0.5911 ns (at most 0.32)

Mission mode holds ``scan_en`` and ``test_mode`` by case analysis, and the timer then carries no
slew on their nets, so repair left the scan enable's 3,896 loads behind a few small buffers and the
flow's own slew count showed nothing. Sign-off counts slew on constant nets too. Repair behind the
tree and at global routing now lifts the case analysis of the ports listed in the block's settings,
and the flow's slew count and the ECO stage count those nets as well.

The structure check found 40 descriptor inputs that nothing reads. The member offset takes only the
upper half of the flow hash (descriptor bits 231:216), and bits 255:232 are reserved, so bits
215:200 and 255:232 stay unread as the interface defines. They are listed under ``[[allow]]`` with
that reason.

The record check needs a row in ``runs/signoff.csv``, written by a run with ``--record``.

The bench, coverage, mutants, gatesim, power, ir and goals checks could not run in the first
whole run, because the design description then listed the testbench's files without its interface
and bench package.

The second whole run, on the layout rebuilt from the clock tree with the scan enable's trees and
with ``--record``, passed 25 checks, with the bench, coverage, mutants and goals now running
(530.22 lookups per us, a latency of 12 cycles). It failed three:

- power and ir stopped on the configuration, since ``power.macro_mw`` takes only additions above
  zero and the first values took power back from the smaller SRAMs (see below). With only the MAC
  ways' addition, ``--only power,ir`` passed: 45.99 mW on the workload at TT, and a drop of 0.155%
  on both rails, at the endpoint SRAM u_endpoint.g_way[1].
- gatesim failed on all 18 netlist runs, for faults outside the partition. From an all-ones start
  every test but ahb stops at the table control's single_owner assertion, which is on before reset
  has acted, and the ahb test fails on both netlists from random starts too::

      fail synth/test=workload fails from ones: %Error: ovl_engine_schedule.sv:38: Assertion failed in ovl_tb.dut.u_table_ctrl.u_schedule.single_owner
      fail final/test=ahb fails from seed1, seed2, seed3, ones: BENCH FAIL (12 errors), after: cycle 3165: error responses: unmapped, not a word, not aligned

  Both faults went to their owners, and a pending row stood for them.

The third whole run followed a change of the RTL's assertions (each now waits until reset has been
seen), which make answered with a new synthesis and layout. Both came out with the same cells,
area and slacks as before. Every check passed but gatesim, whose 18 netlist runs all passed now,
so that it failed only on the pending row that no longer covered anything. The row was removed,
and the fourth whole run, on the same layout and configuration, ended ``SIGNOFF PASS ovl_pipe: 29
passed`` (frozen, antenna, rebuilt, levels and faults do not apply to the partition).
Power read 46.04 mW (46.13 mW in the fourth run, on the bench as it then stood) and the drop
0.155%. Coverage reached 99.0% of lines and 98.1% of branches, and
the bench caught 90% of both sets of mutants.

=========================== ==================== ====================
Check                       First layout         Second layout
=========================== ==================== ====================
electrical                  126 pins over slew   pass
structure                   40 unread inputs     pass
slack, setup at SS          +0.044 ns            +0.042 ns
slack, hold at FF           +0.010 ns            +0.009 ns
clock latency at SS         n/a                  295 ps
clock skew, port skew       n/a                  34 ps, 26 ps
clock slew at TT            n/a                  28 ps
drc, lvs, routing           pass                 pass
power, ir                   could not run        46.04 mW, 0.155%
gatesim                     could not run        18 of 18 runs pass (third run)
=========================== ==================== ====================

Fifth run
---------

The partition was built again from a clean checkout on the current RTL and bench, and every stage
came out as before (21,033 cells, routed setup +35.1 ps at SS and hold +9.5 ps at FF on the
router's extraction). The fifth whole run, at eight jobs in 17 minutes 45 seconds, ended::

    PASS  slack        36 of 36 items passed, 142 s
    PASS  mutants      2 of 2 items passed, 1059 s
    SIGNOFF PASS ovl_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +41.8 ps at SS and hold +9.1 ps at FF, power 46.13 mW and the drop 0.156%. The bench of
the last commits caught 96.7% of the default draw of mutants and all 20 in control logic. Three
points were not reached: a no-operation and the unused code 7 at the table port, which the top
never sends with valid high, and the default arm of the tunnel settings, whose registers are
clocked only for the three indices that the case lists. They are now excluded with those reasons,
and ``--only coverage`` reads 100% of lines and branches.

SRAM power
----------

The specification counts each 256x128 at 4 mW and each other SRAM at 2 mW at one access per cycle,
scaled to its access rate. A MAC way is read in both slots of every descriptor, so at full rate it
is read every cycle (4.0 mW). The VNI, endpoint, group and member SRAMs are read once a descriptor,
every other cycle (1.0 mW). Every fakeram view gives 1.345 pJ on each clock edge, which is
2 x 1.345 pJ x 1.0604 GHz = 2.85 mW, and 0.129 mW of leakage, 2.98 to 2.99 mW in all on the
workload whether the SRAM is read or not (sign-off's power report). ``power.macro_mw`` adds
4.0 - 2.99 = 1.01 mW to each MAC way, which then stands at 4.00 mW. The other SRAMs' views
already give more than their 1.0 mW, and sign-off refuses a negative addition, so they get nothing
and stand 1.99 mW over the estimate each, 11.9 mW in all, which makes the drop a little pessimistic.

Drop
----

Before the workload ran, the drop was estimated by the router's grid analysis (``make
ir-ovl_pipe``): logic at an activity of 0.2 at the typical corner, each SRAM at its estimate,
46.4 mW in all, fed at the partition's M6 pins. That gave 0.26% on VDD and 0.27% on VSS. Sign-off,
on the workload's activity at 45.99 mW, reads 0.155% on both rails against the partition's 0.4%
share, worst at the endpoint SRAM in the middle of the table row.

ECO stage
---------

The ECO stage found nothing to mend on the routed layout. To see that its path works, it was run
once on a copy with a hold margin of 15 ps in place of 5 ps: hold repair added 1,231 buffers at
153 endpoints, 2,859 nets were routed again, and the router ended with no marker, with hold at FF
from +9.5 to +17.5 ps and setup at SS unchanged at +35.2 ps.

Not checked: gatesim of the partition apart from the top's faults, since every netlist run stops
on them first, and timing against SRAM views other than typical. Power and drop rest on the SRAMs'
estimates, so they are estimates too.

Release run
-----------

The release build cloned the repository afresh and built both levels from synthesis. The partition
now has the re-derived spine budgets (specification, Budgets), so synthesis gave 15,217 cells
instead of 15,124.

Its first whole run failed on one goal: the outline that the floorplan derived from those cells had
grown to 26,235 um2, past the 26,227 um2 declared at freeze::

    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 26235 (at most 26227)
    SIGNOFF FAIL ovl_pipe (not signed off): 28 passed; failed: goals

The floorplan now takes the declared core, 159.732 x 159.840 um, and only reports the utilization
that the netlist would give (53.0 %). The second whole run, on the rebuilt partition, passed, in 14
minutes and 32 seconds at 12 jobs::

    SIGNOFF PASS ovl_pipe: 29 passed; not applicable: frozen, antenna, levels, faults, record

============ =================================== ==============================
Figure       Release run                         Fifth run
============ =================================== ==============================
Setup, SS    +44.7 ps (func), +9.10 ns (shift)   +41.8 ps
Hold, FF     +9.3 ps                             +9.1 ps
Power        46.15 mW, 1.56 mW leakage           46.13 mW
Drop         0.155 % on VDD and VSS              0.156 %
Mutants      96.7 % of all, 100 % of control     96.7 %, 100 %
Coverage     100 % with 3 points left out        100 %
Die          26,226.5 um2                        26,226.5 um2
Cells        15,217 synthesized                  15,124
============ =================================== ==============================

The bench of this run includes the crossing run, and the views that sign-off held equal to the
committed ones (rebuilt, 4 of 4) are those in ``views/``. The static drop at the workload's peak:

.. image:: ovl_pipe_ir_vdd.png
   :width: 400

.. image:: ovl_pipe_ir_vss.png
   :width: 400
