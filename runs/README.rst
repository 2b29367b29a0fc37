Runs
====

Each row is one run of the flow that decided something. Setup figures are at the SS corner with
scan flops, clock gates, OCV derates and uncertainty, on estimated wires and ideal clocks, with the
SRAMs and the partition abstract timed by their own views (typical-only SRAMs with a 10% derate),
so every timing figure here is an estimate. No run has reached the clock tree, so hold, overflow and
DRC are not measured yet.

================================ ============ ========= ======== ====== ======== ===== ===============
Run                              Stage        WNS (ns)  TNS (ns) Hold   Overflow DRC   Cell area (um2)
================================ ============ ========= ======== ====== ======== ===== ===============
`ovl_pipe checks <ovl_pipe_checks.rst>`_ placement    n/a       n/a      n/a    n/a      n/a   2,869
`ovl_pipe place <ovl_pipe_place.rst>`_   placement    +0.106    0.000    n/a    n/a      n/a   2,550
`ovl_top place <ovl_top_place.rst>`_     placement    +0.063    0.000    n/a    n/a      n/a   5,173
================================ ============ ========= ======== ====== ======== ===== ===============
