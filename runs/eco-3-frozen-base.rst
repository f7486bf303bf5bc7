ECO run on the frozen base
==========================

The ECO stage ran with ``make eco`` on the routed base of run 022, with the
kit update that ``eco/kit_update.tcl`` derives from the installed kit (65
banned cells, capacitance up 10% on M1 to M4 and 6% on M5 to M7 in both the
placer's layer RC and the extraction rules). It took 45 s in the router on 4
threads. The base held no banned cell, because synthesis and the layout flow
bar them from the start, so the stage only repaired timing for the higher
wire capacitance: 208 cells changed, 900 added and 2,118 nets routed again,
with no router marker.

From ``figures.txt``, slow corner, router extraction with the updated rules::

    slow_setup_wns_before -49.1
    slow_setup_wns_after -44.8
    fast_hold_wns_before 2.4
    fast_hold_wns_after 2.8
    banned_after 0

The sign-off run of the ECO database (``-D variant=eco``, 3 jobs) reported,
among its first checks::

    PASS  frozen       5 of 5 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  slack        40 of 42 items passed
            fail setup/func/SS: -0.036799 ns ... 328 of 82703 endpoints miss
            fail output_setup/func/SS: -0.010638 ns ... to next_fill_rsp_ready
    FAIL  electrical   12 of 19 items passed
            fail slew/func/SS: 37 pins over; worst scan_out_gate_1/B 0.6883 ns

The frozen check holds the outline, the pins and the macro placement to the
base, and the cell views without banned cells read the database, so no banned
instance is left. The slack and slew misses are the base's (run 022) and stand
in ``signoff/pending``. The run had not finished its DRC, clock, gate-level
simulation and mutant checks when this record was written; their results are
not recorded here.
