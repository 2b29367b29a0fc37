ovl_top: sign-off
=================

The top was signed off on the routed and trimmed layout of its route record, with the partition's
final views and GDS. Two runs decided what follows.

The first whole run was stopped after 42 minutes. Its DRC cuts the die into 566 windows of the
deck, a fifth of those on the die, and took about three minutes for each on six workers, so the
whole deck would have needed nearly five hours. Before it was stopped, 17 checks had passed,
among them slack, electrical, grid, routing, LVS, equivalence and the RTL check, and two failed:

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 28 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[12], ...
    FAIL  crossings    4 of 5 items passed
            fail unlisted/func: 118 crossings with no [[crossing]] entry: u_ahb_bridge.ack (core_clk) to u_ahb_slave.u_ack_sync.meta (hclk), ...

The slave decodes only HADDR[11:0] and HTRANS[1], so the remaining AHB inputs are listed as unread
with that reason. The AHB crossings were listed by scheme: the request, the acknowledge, the core's
ready flag and the interrupt as synchronizers, and the address, data and flush held across the
handshake as qualified. Both checks pass in the second run.

In the 48 windows that the deck finished, all markers but 85 lie in rules that stock blocks break
too. The others are GCUT.AUX.1 (38, inside placed cells such as SDFHx1 and OR5x1), M4.W.5 (32,
short M4 jogs at cell pins), V1.M2.EN.2 (11), M6.W.5 (2) and one each of M2.A.1, M2.S.2 and
M2.S.6, none of them in the grid. The router's own checker finds none of these, since the
technology LEF does not state them.

The second run took the rebuilt layout and every check but DRC and those of the testbench
(bench, coverage, mutants, gatesim), which another run covers. Structure and crossings pass with
the new entries, and so do lock, rebuilt, size, placement, grid, parasitics, electrical, slack
(both modes at both corners), corners, macros, LVS, the RTL check, routing and equivalence. On
the sign-off's own extraction the worst setup slack is +0.015 ns at SS, into the broadcast trunk's
first stage (``u_table_ctrl.u_broadcast.stage_data[0]``), and the worst hold slack +0.009 ns at FF.

The first power run gave the top 16.34 mW at the workload and each partition nothing, since the
partition's timing views carry no power and its own whole run had not reached a power figure. Its
drop on VDD was 1.20 %, all of it in the south strip, where the hold buffers of the results of
pipe 6 crowd the rails fed over the south row by the VDD lines of M9::

    hold12907  VDD  M1  417.6090  7.8300  0.691613

Each partition now counts at the 45.99 mW of its own power run.
With that, the top's power at the workload is 384.29 mW (16.34 mW of its own cells and 8 x 45.99
mW), and the drop on the bump sources is:

======== ============== ============== ===========================
Rail     Sign-off drop  Early estimate Worst place
======== ============== ============== ===========================
VDD      1.99 %         1.11 %         ``u_pipe1`` (255.9, 311.4)
VDD_SW   2.29 %         1.33 %         ``u_pipe5`` (255.9, 90.9)
VSS      1.88 %         1.21 %         ``u_pipe4`` (84.1, 91.3)
======== ============== ============== ===========================

::

    FAIL  ir           2 of 3 items passed, 1284 s
            fail drop/VDD_SW: 2.2874 % (at most 2), 16 mV at u_pipe5 (255.906, 90.903)

The sign-off draws each partition's whole 46 mW at one node of the instance, where the early
analysis spread it over the partition's supply pins; the worst places are those nodes, near the
middle of each partition. Under that model the top's share of 2.0 % is missed on VDD_SW by 0.29
points. M7 straps at half the pitch over the partitions, which give each partition row twice the
vias onto its M6 pins, are the next change to try; drawing the partitions' current as their own
layouts place it is the other open point.

Still open after these runs: the timing audit of the second run (clocks, sdc, constrained and
exceptions), which had checked 807 of about 2,700 ports after half an hour and was left running, DRC to
the end, the checks of the testbench, and levels, which fails because the partition's GDS has been
rebuilt since and no run of its own has judged it yet::

    FAIL  levels       0 of 1 items passed, 0 s
            fail ovl_pipe: no run of its own has judged this GDS; see 'signoff help levels'


Second whole run
----------------

The second whole run took the second layout (run record "ovl_top: second layout, denser M7 over the
partitions") with the partition's GDS and views of its fifth sign-off run, at twelve jobs. It took
103 minutes, 51 of them in DRC, and ended::

    SIGNOFF FAIL ovl_top (not signed off): 23 passed; failed: ir, drc, clocks, sdc, constrained, exceptions, levels, record

Every check of the layout, timing, power and function passed on its own items. Three failed only
on the pending rows written before the run, under which nothing failed any more::

    FAIL  ir           3 of 4 items passed, 2266 s
            fail pending/drop/VDD_SW: nothing fails under the pending row ovl_top:ir:drop/VDD_SW: remove the row
    FAIL  drc          3 of 4 items passed, 6151 s
            fail pending/*: nothing fails under the pending row ovl_top:drc: remove the row
            note: the deck ran on 566 of the die's 2829 windows; --seed draws others
            note: 658109 markers lie in 14 rules that stock blocks break too, and are not judged

The rows were removed, and ``--only ir,levels`` then passed (3 of 3 and 1 of 1). The deck found no
marker outside the rules that stock blocks break, so the 85 markers of the first layout's partial
run did not recur. The timing audit behind sdc, exceptions, clocks and constrained stopped at its
time-out of 60 minutes, having walked 1,514 of about 2,700 ports in ``func`` at SS, so the
configuration now sets a patience of 8 and the audit ran again on its own. That run walked every
port of ``func`` at SS, before and after its hold checks, in 104 minutes, and then started ``shift``,
which was still running when the runs had to stop, so the four checks stay open. The record
check found no row of the top in ``runs/signoff.csv``, which a run with ``--record`` then wrote.

============ ======================================== ===============================
Figure       Second whole run                         Limit, or the first layout
============ ======================================== ===============================
Setup, SS    +54.5 ps (func), +157.7 ps (shift)       slack >= 0
Hold, FF     +7.2 ps                                  slack >= 0
Power        384.31 mW, 369.04 mW of it in partitions
Drop, VDD    1.31 % at ``u_pipe3``                    2.0 %
Drop, VDD_SW 1.58 % at ``u_pipe6``                    2.0 % (2.29 % before)
Drop, VSS    1.49 % at ``u_pipe1``                    2.0 %
DRC          none outside the stock rules             85 markers in 48 windows before
Placed cells 42,345 (5,892 um2)
All levels   148,906 cells
============ ======================================== ===============================

Bench, coverage, gatesim and mutants ran again on the bench of the final commits, which reaches
seven more points of the top and excludes the unreachable ones with their reasons: lines and
branches 100 %, 18 of 18 netlist runs, and 30 of 30 mutants of the default draw and 19 of 20 in
control logic caught. The survivor holds ``ack_error`` of the AHB bridge instead of clearing it in
idle; the next acknowledge always loads it again first, so no output can show it.

Timing audit on its own
-----------------------

The four checks behind the timing audit (sdc, exceptions, clocks and constrained) ran on their own
on the second layout, first thing, with a patience of 8 and six jobs, so that the two modes' audits
ran side by side (``--only sdc,exceptions,clocks,constrained``, 16:10 to 18:06). Sampled each minute
from the audit's table, each mode spent about 4 minutes on extraction and timing, 45 minutes on a
first pass over the ports and 60 on a second, about 52 and 39 ports a minute, with no stall between;
the time follows the number of ports, one timing update each. Every item passed, and each check
failed only on its own pending row, under which nothing failed any more::

    FAIL  clocks       16 of 17 items passed, 6940 s
            fail pending/*: nothing fails under the pending row ovl_top:clocks: remove the row
    FAIL  sdc          21 of 22 items passed, 6944 s
            pass unmatched: 0 tighter limits bind nothing
            fail pending/*: nothing fails under the pending row ovl_top:sdc: remove the row
    figures: clock_skew_ns=0.021312 port_skew_ns=0.0086542 clock_slew_ps=29.638 timed_endpoints=36293 exceptions=17 excepted_endpoints=384

The four rows were removed. The constraints needed no change: the audit found no unmatched name, no
exception without its comment and no unconstrained endpoint in either mode.

Release runs
------------

The release layout's first whole run was stopped after three checks had failed on it::

    FAIL  structure    6 of 7 items passed, 69 s
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[4]
    ERROR placement    3 of 4 items passed, 73 s
            error legal: check_placement gave no verdict
    FAIL  electrical   11 of 13 items passed, 435 s
            fail slew/func/SS: 32 pins over; worst u_regs.tbl_rdata[123]$_SDFFE_PP0P_/SE 0.3747 ns (at most 0.32)

The placement check stopped on the isolation bands' placement regions, which the final database
still held (``vector::_M_range_check`` in ``check_placement``; the same check passes on the same
layout with them removed). The feedthrough of the fabric clock's chain, ``scan_out[4] = scan_in[4]``
in the RTL, kept a net named like the port after stitching had moved the port to the chain's output
buffer, so the exported netlist joined the two. A BUFx2 drove 32 scan enable pins around the
keep-out. The trim stage now removes the regions, renames such a net, and gives the driver of any
pin over its slew limit its fastest flavour, with the scan enable's case analysis lifted so that
its slew is seen::

    trim: slew: 1 drivers of pins over their limit took the fastest flavour, 0 pins over after
    trim: net scan_out[4], which the port no longer holds, renamed

The views and bump sources did not change, so the committed ones stand.

The release layout's second whole run, with the trim's fixes, passed every check, in 140 minutes at
12 jobs; the timing audit of both modes took 8,409 s of it::

    PASS  electrical   13 of 13 items passed, 378 s
    PASS  slack        36 of 36 items passed, 382 s
    PASS  ir           3 of 3 items passed, 1621 s
    PASS  drc          3 of 3 items passed, 5230 s
            note: 668814 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  sdc          21 of 21 items passed, 8409 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ovl_top: 30 passed; not applicable: frozen, antenna, faults, record

============ ======================================== ==================================
Figure       Release run                              Second whole run
============ ======================================== ==================================
Setup, SS    +44.9 ps (func), +65.7 ps (shift)        +54.5 ps, +157.7 ps
Hold, FF     +11.0 ps                                 +7.2 ps
Power        384.96 mW, 369.2 mW of it in partitions  384.31 mW
Drop, VDD    1.31 % at ``u_pipe3``                    1.31 %
Drop, VDD_SW 1.58 % at ``u_pipe6``                    1.58 %
Drop, VSS    1.49 % at ``u_pipe1``                    1.49 %
DRC          none outside the stock rules (566 win.)  none outside the stock rules
Mutants      100 % of all, 95 % of control            100 %, 95 %
============ ======================================== ==================================

The surviving control mutant holds ``ack_error`` of the AHB bridge when the bridge takes a request;
the access's own acknowledge loads it again before the slave can read it, except when
``core_rst_n`` cuts that acknowledge, which the crossing run does not reach under this mutant.
The static drop of each rail at the workload's peak, each partition at its run's 46.15 mW, against
2.0% for the top's share of the 3% at 1.25 times peak power. The pictures below are now drawn from
the release 1.0 run (record "Release 1.0"), whose drops equal these to 0.01%:

.. image:: ovl_top_ir_vdd.png
   :width: 500

.. image:: ovl_top_ir_vdd_sw.png
   :width: 500

.. image:: ovl_top_ir_vss.png
   :width: 500
