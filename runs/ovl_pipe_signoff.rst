ovl_pipe: whole sign-off
========================

The first whole sign-off ran on the routed partition of ``runs/ovl_pipe_route.rst``. The layout
checks (placement, grid, macros, routing, drc, lvs) passed, and so did equivalence, the RTL
comparison, crossings, the constraints and setup and hold at every corner of both modes, with
+44 ps of setup and +9.6 ps of hold. It failed on three faults of the partition's own.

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

The bench, coverage, mutants, gatesim, power, ir and goals checks could not run, because the
bench did not build: the design description lists the testbench's files without its interface and
bench package. With those two files added, in a copy outside the project, the bench built but each
of its runs failed (``pipe 0 gave no result for a descriptor it must accept``), and the workload
failed on the final netlist as well, so sign-off could give no power and no drop.

=========================== ==================== ====================
Check                       First layout         Second layout
=========================== ==================== ====================
electrical                  126 pins over slew   pass
structure                   40 unread inputs     pass
slack, setup at SS          +0.044 ns            +0.042 ns
slack, hold at FF           +0.010 ns            +0.009 ns
clock skew, port skew       n/a                  34 ps, 26 ps
clock slew at TT            n/a                  28 ps
=========================== ==================== ====================

SRAM power
----------

The specification counts each 256x128 at 4 mW and each other SRAM at 2 mW at one access per cycle,
scaled to its access rate. A MAC way is read in both slots of every descriptor, so at full rate it
is read every cycle (4.0 mW). The VNI, endpoint, group and member SRAMs are read once a descriptor,
every other cycle (1.0 mW). Every fakeram view gives 1.345 pJ on each clock edge, which is
2 x 1.345 pJ x 1.0604 GHz = 2.85 mW, and 0.129 mW of leakage, about 2.99 mW in all at the
workload, whether the SRAM is read or not. ``power.macro_mw`` therefore adds +1.01 mW to each MAC
way and -1.99 mW to each other SRAM, which takes back what the views give beyond the estimate.

Drop
----

With sign-off's workload unable to run, the drop was estimated by the router's grid analysis
(``make ir-ovl_pipe``): logic at an activity of 0.2 at the typical corner, each SRAM at the figure
above, 46.4 mW in all, fed at the partition's M6 pins. The worst drop is 0.26% on VDD and 0.27% on
VSS, against the partition's 0.4% share.

ECO stage
---------

The ECO stage found nothing to mend on the routed layout. To see that its path works, it was run
once on a copy with a hold margin of 15 ps in place of 5 ps: hold repair added 1,231 buffers at
153 endpoints, 2,859 nets were routed again, and the router ended with no marker, with hold at FF
from +9.5 to +17.5 ps and setup at SS unchanged at +35.2 ps.

Not checked: power, drop and the functional checks in sign-off, for the reason above, and timing
against SRAM views other than typical.
