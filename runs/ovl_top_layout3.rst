ovl_top: third layout, designed clock trunk and clamps at the pins
==================================================================

.. image:: ovl_top_route3.png
   :width: 600

The top was laid out again on the partition's views of its fifth sign-off, with the clock trunk of
the specification (Clocking), the clamps in bands at the partition pins and the result clamp
registers driving only their clamps (Power domains and sequencing). Every stage ran at four
threads. Four attempts on the way were judged at placement or global route and dropped.

Attempts that were dropped
--------------------------

================================================ ===================================================
Attempt                                          What the run showed
================================================ ===================================================
result clamp registers fenced in the whole       the fence pushed the descriptor port buffers out of
south strip under each partition                 the strip: global route -2,066 ps at
                                                 ``u_pipe4/desc_data[7]``, -1,424 ps on
                                                 ``res_p7_data``
clamps moved to their pins after global          merged clamps (AO32 of the learning queues) left
placement                                        their registers behind: routed setup -263 ps on
                                                 ``queues[4].u_queue.entry`` feedback
result clamp registers in a 2.7 um band in the   the register's scan input crosses the partition row
strip                                            unbuffered: placement -309.8 ps on the scan hop
                                                 behind it; its clock would cross likewise
a branch of the partition's tree for its         217 of the 380 registers stand behind clock gates;
spine-port registers                             the 163 on the branch spread from 305.0 to 337.1 ps
                                                 at SS against 297.5 to 324.3 ps before
================================================ ===================================================

Clock tree
----------

After the tree, on placement wires, the taps' gates and buffers brought each column's two
partitions to within 0.8 to 1.3 ps of each other, and the padded column trees met the partitions'
spine-port registers within 7.2 ps at SS and 6.6 ps at FF::

    clock tap 1: 1647 spine port registers, 6 pads (2 of them BUFx6f_ASAP7_75t_SL, the last BUFx4_ASAP7_75t_SL), offset +5.8 ps slow, -5.9 ps fast
    clock tap 2: 1079 spine port registers, 8 pads (1 of them BUFx6f_ASAP7_75t_SL, the last BUFx4_ASAP7_75t_R), offset +7.2 ps slow, -6.6 ps fast
    slow: top registers 7218, insertion 743.8 ps, skew 11.4 ps
    slow: worst alignment 9.8 ps (limit 15.0 ps)
    fast: top registers 7218, insertion 431.2 ps, skew 16.6 ps
    fast: worst alignment 9.6 ps (limit 15.0 ps)

Routing made the west half of the trunk 11 ps slower than the east at SS, from its branch buffer
on, and the taps of the west 15 ps later. The trim stage now tries every flavour of each half's
buffers and of each tap against the alignment, before the trees' buffers and the partitions' own
cells; the west half's took the first::

    trim: trunk west: 2 cells, worst alignment 38.6 ps before, 22.4 ps after
    trim: setup at the slow corner -25.6 ps before flavour repair, 24.4 ps after; hold at the fast corner 10.8 ps
    slow: worst alignment 21.2 ps (limit 15.0 ps)
    fast: worst alignment 14.2 ps (limit 15.0 ps)

The partitions' registers at their spine ports spread over 27 ps at SS by themselves, so the pairs
in flat timing stay apart by more than the means suggest::

    flat: func SS: top insertion 684.4 ps, skew 28.2 ps; partition insertion 284.8 ps, skew 35.3 ps
    flat: func SS: 3040 spine ports, worst alignment 32.9 ps at u_pipe2/rb_valid
    FAIL flat: SS_func setup WNS -2.4 ps; SS_func spine alignment 32.9 ps; FF_func spine alignment 23.9 ps

Timing and isolation
--------------------

=========================== ============== ============== ==============
Stage                       Setup SS (ps)  Hold FF (ps)   Alignment (ps)
=========================== ============== ============== ==============
placement (ideal clocks)    +3.7           n/a            n/a
tree                        -50.3          +10.7          9.8 / 9.6
global route                -112.6         +10.0          n/a
detailed route              -9.3           +10.8          n/a
trim                        +24.4          +10.8          21.2 / 14.2
flat timing                 -2.4           +2.0           32.9 / 23.9
=========================== ============== ============== ==============

Global route inserted 3,901 hold buffers, as in the second layout (4,421). The power intent check
passed on this layout, where the second layout had 686 output bits behind always-on buffers::

    power intent: PD_SW holds u_pipe4 u_pipe5 u_pipe6 u_pipe7, 1212 outputs under 8 strategies, clean

Flat timing's setup miss is on ``res_p4_data[41]`` from its clamp register, and its hold figure on
the descriptor inputs of ``u_pipe5``. The port budgets count in flat timing from the mean of all
registers, which the partitions' registers pull 11 ps before the top's spine-aimed registers. The
trim's setup margin rises from 25 to 40 ps and the top's hold margin from 10 to 15 ps for the
release layout, and the partition's spine budgets give up the alignment past 15 ps (Budgets).
