007: the synthesized design through detailed routing and GDS
=============================================================

Runs 017 to 020 took the synthesized design from a clean build folder
through every stage to the GDS, on 6 threads. Runs 017 and 018 used the
netlist with the cut-down gather (109,252 cells, 37,994 registers, missed
by 168 ps in synthesis). Run 019 used the next one, with the scale multiply
split (110,352 cells, 38,152 registers, missed by 135 ps), and run 020 the
one with registered tag selects (108,445 cells, 38,633 registers, missed by
148 ps). The outline came out at 298 x 213 um for all of them, at 58%.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage (6 threads, s)
     - Run 017
     - Run 018
     - Run 019
     - Run 020
   * - Floorplan
     - 16
     - 14
     - 14
     - 17
   * - Placement
     - 55
     - 52
     - 46
     - 52
   * - Clock tree and repair
     - 168
     - 177
     - 141
     - 157
   * - Global route and repair
     - 41
     - 38
     - 38
     - 29
   * - Detailed route and fill
     - 59
     - 57
     - 40
     - 35
   * - Finish (extraction, reports, drop, GDS)
     - stopped
     - 53
     - 53
     - 46
   * - Total
     - n/a
     - 393
     - 334
     - 338

The whole flow takes under 7 minutes, so CI's budget is no constraint.
The detailed router starts from 14,000 to 15,000 markers and reaches none
by its fifth iteration, in 32 to 50 s. Run 017's finish ran the extraction
and the reports, but the GDS file target then pulled in the stock file
chain from its own synthesis on, which in a clean build folder reran
synthesis and the floorplan. The finish now runs the merge step directly.

Hold buffers
------------

Tracing every hold buffer chain from its driver, back through buffers and
inverters, to the pin it feeds sorts the buffers by path (figures after the
global route's repair)::

  sram->flop_D   ends 1026 buffers 2835     run 018
  port->flop_D   ends  454 buffers 1338
  flop->flop_SI  ends  582 buffers  650

The scan chains are stitched by location before the tree exists, so in the
tree database of run 016, 5,601 of the 7,100 hold buffer chains ended on a
scan input, and all but one of them crossed from one clock leaf to another. The chains are now reordered after the tree: the
flops of a leaf follow each other, and the leaves go from the latest
fast-corner arrival to the earliest in 4 ps steps, one pass up or down the
chain's strip per step. Links across leaves fall from about 31,000 to 4,300
and the shift paths with hold buffers from 5,600 to about 500.

The SRAM read paths were the largest group. The taps were aimed at 50 ps
ahead of the flop mean at the fast corner only, and the best such taps came
off the second and third tree levels with long wires to the macros. Wire delay does not grow with
the cells at the slow corner, so the macros led by up to 161 ps there, and a
read at 218 ps into a late flop failed hold. The taps now aim at both
corners (50 ps at the fast corner, the same share of the mean at the slow
one), which picks deeper taps near the macros. The read paths need no hold
buffer any more, and the slow-corner lead that the SRAM input paths lose
from their setup drops from 161 to 131 ps after the tree.

.. list-table::
   :header-rows: 1

   * - Hold buffers by path
     - Run 018
     - Run 019
   * - SRAM read data to flops
     - 2,835
     - 0
   * - Input ports to their registers
     - about 2,250
     - about 1,750
   * - Shift paths
     - 650
     - 600
   * - Other register to register paths
     - about 1,000
     - about 530
   * - SRAM inputs
     - 0
     - 52
   * - All, after the clock tree
     - 2,389
     - 1,989
   * - All, after the global route
     - 6,825
     - 3,307

Run 016 had 8,928 after the clock tree, and 7,000 to 9,700 in the runs
before it.

The input port paths are what remains. Their budgets count from the mean
flop arrival with a minimum input delay of 0, and the early and late
derates on the reference and capture clock paths (about 190 ps each at the
fast corner) leave each fill response bit needing 60 to 70 ps of delay at
the fast corner. Five or six buffers do that, and take about 190 ps from the
259 ps that the port's 65% budget leaves for setup at the slow corner.

East port window
----------------

The east port registers that arrived 46 to 91 ps early were all clock gates
whose enables ``pix_ready`` reaches. A gate's clock pin leads its flops by
the tree below it, so the arrival report no longer counts gates as port
registers. The port flops themselves lay within -16 to +15 ps of the mean
in every run from 017 on. A first attempt in run 017 delayed the early
leaves by a buffer each, which moved the gates and pushed 124 pixel data
flops 45 to 53 ps late. It was taken out.

.. list-table::
   :header-rows: 1

   * - Port registers from the flop mean (slow corner, finish, ps)
     - Run 017
     - Run 018
     - Run 019
   * - North
     - -13.7 to 42.6
     - -13.3 to 27.5
     - -14.0 to 19.0
   * - West
     - -8.8 to 21.8
     - -6.7 to 20.1
     - -12.3 to 1.3
   * - East
     - -18.6 to 53.9
     - -15.7 to 5.8
     - -16.3 to 14.7

Timing and routing
------------------

.. list-table::
   :header-rows: 1

   * - Stage (slow corner, ps)
     - Run 018
     - Run 019
     - Run 020
   * - Floorplan repair, WNS / TNS
     - -39.7 / -818
     - -69.0 / -4,682
     - -58.2 / -2,309
   * - Clock tree, WNS / TNS
     - -82.4 / -13,950
     - -65.0 / -8,370
     - -82.3 / -12,898
   * - Clock tree, hold WNS
     - 0.84
     - 1.91
     - 2.22
   * - Global route overflow, tracks
     - 3,031
     - 1,743
     - 631
   * - Global route, WNS / TNS
     - -92.9 / -16,290
     - -88.1 / -14,379
     - -41.7 / -373
   * - Global route, failing endpoints
     - 523
     - 475
     - 42
   * - Finish, WNS / TNS
     - -90.2 / -15,752
     - -84.0 / -11,629
     - -27.3 / -241
   * - Finish, hold WNS
     - -0.38
     - 1.29
     - 4.49
   * - Router markers
     - 0
     - 2
     - 0
   * - Signal wire length, um
     - 1,343,600
     - 1,322,842
     - 1,280,257
   * - Worst drop VDD / VSS, mV
     - 17.9 / 17.1
     - 20.4 / 19.3
     - 15.0 / 18.6

The overflow is less than a quarter of the earlier netlist's, since the tag
fan-out is gone from the north band. The failing endpoints of run 018 at
the finish were the fill response registers (219, above), the blend lanes
(268, ``u_sample_stage.out_data`` through the bilinear adder tree to
``u_blend_out.g_lane[*].u_prev`` and ``u_next``, -57 ps), clock gate enables
(83, the worst at -90 ps from ``u_tags.retry_turn`` to ``clockgate$_489``)
and the tag logic (53). None of these is a layout effect that the flow can
remove.

Run 019 ended with two end-of-line keep-out markers on M2 at (154.81,
101.36) um, where the ``A1`` pin of an ``OAI31xp67`` abuts the pin of the
scan flop ``u_cache_prev.u_queue.release_rows[7]``. The router's last
iterations moved between one and 42 markers and then gave up on the spot,
since the row is full for 3 um either way. A step after detailed routing
now moves each cell at such a marker to the nearest free spot in its row
or the next, with the row's orientation, strips its nets and routes again
inside the guides. On run 019's routed database that moved both cells a
row away and left no marker, in 4 s. Run 020 had no marker, so the step
did nothing there.

Run 020 gains most from the RTL changes between the netlists. Its worst
endpoints after the clock tree and the global route are the fill ports'
``prev_fill_rsp_ready`` and ``next_fill_rsp_ready`` outputs.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Result
   * - Placement, macros, grid, routing
     - 018
     - pass (58, 337, 106 and 917 s), wire length 1,343,600 um, core 63,408 um2
   * - Electrical
     - 019
     - pass, 19 of 19 (838 s)
   * - Slack
     - 019
     - fail in setup at the slow corner: -72.9 ps, 381 of 81,619 endpoints, -7.80 ns in all; hold passes at every corner and in shift
   * - Clocks
     - 019
     - see below

The sign-off WNS is 11 ps better than the flow's own figure (-84.0 ps).
Its worst path is again a tag array's ``retry_turn`` to a clock gate
enable.

The scan shift check failed on run 020 at every chain's end: the chains
traced through all 2,401 or 2,402 flops, but repair had swapped the inputs
of each scan output gate and rebuffered ``test_mode`` through inverter
pairs. The gates and their ``test_mode`` net are now kept from repair, and
the check passes on run 021 (same netlist as 020, 17 chains, shift
simulation included). Run 021 ended at -49.8 ps (TNS -5,611 ps, hold 0.68
ps, 4,478 hold buffers, no marker, 12.6 / 13.8 mV), against -27.3 ps for run
020. Whether the untouched ``test_mode`` net or placement alone makes the
difference was not looked into.

Not checked: the drop of run 019 exceeds the flow's 3% aim (the sign-off
limit is 5%) after the SRAM taps moved, while run 020 meets it. The
sign-off layout checks were not run on runs 019 and 020, and the drop with
the workload was not run at all.
