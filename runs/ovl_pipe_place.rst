ovl_pipe: placement on the first RTL
====================================

.. image:: ovl_pipe_place.png
   :width: 400

The partition was synthesized, floorplanned, swapped to scan flops, globally placed with timing,
stitched into four chains and placed with repair. Synthesis gave 13,742 cells of which 3,814 are
registers, 2,401.5 um2 of cells with scan flops and 8,143.7 um2 of SRAMs. At 53% this sets a core of
136.2 x 146.1 um, whose height is the two SRAM rows (126 um) and a north band of 20 um.

Global placement left a setup miss of 214 ps, on long unbuffered wires to the ports and the chain
ends. Port buffers and repair cleared it.

============== ================ =============== ============
Figure         Floorplan        Global place    Placement
============== ================ =============== ============
Cells          13,732           15,090          15,506
Cell area      2,401.5 um2      2,507.2 um2     2,549.7 um2
Utilization    53.44 %          53.97 %         54.18 %
SLVT share     1.86 %           2.96 %          5.15 %
WNS            n/a              -0.214 ns       +0.106 ns
TNS            n/a              -2.303 ns       0.000 ns
============== ================ =============== ============

The chains hold 953, 954, 953 and 954 flops, all on ``core_clk``. The latest paths after placement
run into the ECMP member offset (stage 8), the MAC macros' address pins (stage 3) and the learn
decision (stage 5), each with over 100 ps to spare::

    u_mac.g_way[0].u_sram.u_mem/addr_in[5] (fakeram_256x128)  868.00  756.68  111.32 (MET)
    u_ecmp.low_product[15]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)     888.60  776.43  112.17 (MET)
    u_ecmp.member_offset[6]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)    876.86  762.00  114.86 (MET)

The placed netlist was proved equal to the RTL with ``scan_en`` held at 0. The reference leaves one
constant unknown, so it was read with unknowns as don't-care.

Not checked: hold, the clock tree and its latency, routing, the fast corner and the power grid's
drop. The RTL was still changing between runs, so the figures above are from the last of several
runs that agreed to within a few picoseconds.
