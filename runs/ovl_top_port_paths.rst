Output ports in flat timing: a trim step
=========================================

Why
---

Flat timing of the release layout (commit 7030cea) failed setup at SS by 13.6 ps on
``res_p4_data``, while the top's own analysis of the same layout read +41.9 ps on that port, and
sign-off +44.9 ps as the top's worst. The path is the result clamp register of ``u_pipe4``, two
inverters, three repeaters across the south strip, the clamp gate, three hold buffers and the output
buffer.

Cause
-----

The budgets of the top's ports count from a reference register at the mean clock arrival
(the sign-off command's SDC procedure). At the top that is one of the top's own registers, on the
same column tree as the register that launches the path; in the flat netlist it is a partition
register, which shares only the trunk. The common-path credit falls with it:

======================== ============ ============ ================ ================
Port                     Top (ps)     Flat (ps)    Credit, top (ps) Credit, flat (ps)
======================== ============ ============ ================ ================
``res_p4_data[7]``       +41.9        -13.6        68.3             28.1
``vdd_sw_req``           +87.4        +13.6        86.7             28.1
======================== ============ ============ ================ ================

So flat timing reads an output port driven by a top register up to 74 ps tighter than the top's own
analysis, which the trim's threshold repair (aimed at 70 ps for the whole design) cannot see. The
hold buffers behind the clamps came from hold repair at global route (82 hold buffers after the
tree stage, 2,915 after global route); after routing and the trim the result ports of ``u_pipe4``
keep 56 ps of hold at FF at the top, so their buffers can take faster flavours.

Runs
----

Each run below loaded the routed and trimmed release layout with its extracted parasitics in a
session of the router, applied the step (``flow/ovl_top/port_paths.tcl``), wrote the netlist, and ran
flat timing (``checks/flat_timing.tcl``) on that netlist with the release layout's parasitics for
``func`` at SS and FF. Swapping flavours keeps footprints and pins, so the parasitics stand.

=============================== ============ ====== ============ =========== ============ ==========
Run                             Ports below  Swaps  Worst port   Top hold FF Flat setup   Flat hold
                                                    at top (ps)  (ps)        SS (ps)      FF (ps)
=============================== ============ ====== ============ =========== ============ ==========
before (release layout)         n/a          0      39.4         12.7        -13.6        +5.4
hold and output buffers of      n/a          2,377  n/a          n/a         +10.3        +5.4
every result port, flat only
target 75 ps                    390          2,514  59.0         12.7        +13.6        n/a
target 85 ps                    396          2,544  59.0         12.7        +13.6        +5.4
target 95 ps                    420          2,663  59.0         12.7        +35.6        +5.4
=============================== ============ ====== ============ =========== ============ ==========

At 75 and 85 ps the worst flat path moved to ``vdd_sw_req`` (+87.4 ps at the top, so above both
targets). At 95 ps its register, gate and buffers took their fastest flavours too, and flat setup
at SS is set by an internal path of the top (``u_table_ctrl.u_broadcast.stage_data``, +35.6 ps, as in
the top's own analysis). No swap was refused for hold. The second row swapped cells in the flat
timer only, to size the gain before the step was written.

The step now runs in the trim stage with a target of 95 ps. The release build that follows records
what it did on its own layout.
