ovl_pipe: first flow checks
===========================

The first run of the flow checks on a placed partition failed in both of its parts, which showed two
faults of the flow itself.

The constraints check reported that ``*/fakeram*`` matched no library cell and that 184 register
inputs were unconstrained, all of them behind SRAM read data. The layout sessions had read only the
standard-cell libraries, so the SRAMs had no timing arcs and their derate matched nothing. The
SRAM libraries are now read after the standard cells in every layout session.

The supply check reported about 11,000 supply pins on no net. The scan swap and the repair steps
add cells, and these had never been joined to VDD and VSS. Every stage now runs ``global_connect``
before it writes its database.

::

    FAIL constraints: [WARNING STA-0354] cell '*/fakeram*' not found.
    FAIL check_setup: Warning: There are 184 unconstrained endpoints.
    FAIL supply: addr7\[0\]$_DFF_P_/VDD is not on a POWER net
    flow checks: 198 failures

After both fixes the checks are clean in the ``func`` and ``shift`` modes.

The floorplan check first stopped every chain after a few hundred flops, because repair had put
inverter pairs on the chains and the trace went only through buffers. The trace now passes
inverters too.

Both checks were then shown to fail on a damaged copy of the placed database, with the group
SRAM turned to R180, one scan input opened and a constraint naming a missing port::

    FAIL u_ecmp.u_group_sram.u_mem stands R180, allowed R0 MY
    FAIL chain 0 forks or ends off its scan output after 483 flops
    FAIL constraints: [WARNING STA-0366] port 'nosuch_port' not found.
    FAIL check_setup:   bist_start$_SDFF_PP0_/SI
    FAIL macro u_ecmp.u_group_sram.u_mem: orientation R180, allowed R0 MY

The equivalence job was likewise run on a copy of the placed netlist with one AND gate changed to
an OR gate, and ended ``NOT-EQUIVALENT (exit 1)`` after about three minutes of search.

=================== ============ ===========
Check               Before       After
=================== ============ ===========
flow checks, func   198 failures clean
flow checks, shift  not reached  clean
floorplan check     3,305        clean
=================== ============ ===========
