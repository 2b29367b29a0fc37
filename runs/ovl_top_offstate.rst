ovl_top: off-state simulation of the release netlist
====================================================

The four-state simulation of the release build's final netlists (both levels, ``checks-offstate``,
Novarupta-OVL design checks, Off state) ran the testbench's ``power`` test with VDD_SW switched off,
from the plusargs in ``tests/cases/offstate.args``. The rail was off three times: at power-down,
after the drop of ``vdd_sw_good`` while the pipes were on, and at the second power-down. Every output
of pipes 4 to 7 and every flop inside them was forced unknown while it was off::

    rail off at 2000: pipes 4 to 7 forced unknown
    rail on at 708000
    rail off at 7600000: pipes 4 to 7 forced unknown
    rail on at 7842000
    rail off at 18432000: pipes 4 to 7 forced unknown
    rail on at 20553000
    BENCH PASS
    FIGURE monitor_samples 39202
    FIGURE monitor_unknowns 0
    FIGURE monitor_rail_off_spans 3
    FIGURE monitor_clamp_reset_errors 0
    FIGURE monitor_unknown_state_spans 3
    MONITOR PASS
    PASS offstate: 39202 samples, 0 unknown, 53529 results checked

No unknown passed a clamp in 39,202 samples of the control outputs, the testbench checked 53,529
results of every pipe against the reference model, pipes 0 to 3 among them while pipes 4 to 7 were
off, and each switched pipe came back from an unknown state through its reset and the restore sweep.
The simulation has no timing, so it does not show what happens while a rail collapses within the
synchronizer's cycles (Novarupta-OVL integration notes, the loss of ``vdd_sw_good``).
