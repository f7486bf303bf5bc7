004: grid patches, strap pitch and clock tap spacing
====================================================

A sign-off DRC run on the trial flagged 117 markers of one rule in the
checked windows::

  fail rule/M6.W.2: 117 of 'Max. vertical width of M6 : 640nm' at (249.91, 100.51) ...

Every marker sat on the M6 patch of a stack from the SRAM M5 stripes to the
M8 straps. The stack filled the whole 0.12 x 0.8 um crossing, so its V6
array had eight rows and the M6 patch was 0.74 um tall, across the
horizontal direction of M6. The stack now takes four rows (``-max_rows 4``),
and the patch is 0.35 um tall. The M6 patches of the core stacks under the
M9 straps are 0.054 um tall and were not flagged.

The drop of run 005 missed 3% because each cache channel was fed by one M9
strap of each net. Run 006 took the straps to a 7.2 um pitch and moved each
back-to-back pair of macro columns so that its seam lay midway between two
straps, since a strap over the seam had left 177 supply markers in run 003.
It routed with no marker. Its worst VDD drop was a single spot in a cache
channel where two SRAM clock tap buffers stood on top of each other, 4 um
from the one tree buffer that both taps shared::

  ('sram_clock_tap_26', 'VDD', 'M1', 86.346, 110.43, 0.608743)
  ('sram_clock_tap_33', 'VDD', 'M1', 86.346, 110.43, 0.608743)

A tap buffer is now moved on toward its macro, 2 um at a time, until no
other tap buffer lies within 2 um. Run 007 then met the limit, but the
floorplan for the real netlist had moved the columns, and the router left
26 supply markers (14 V8 cut spacing, 6 V8 cut short, 5 M8 minimum step and
one M8 spacing), all at x 203.1 um on the west edge of one single column.

The strap there overlapped the end of the macro's M8 straps by 0.14 um and
got a partial via array. So no strap may cross any column edge, not only a
seam, and the macro placement now moves each column or back-to-back pair by
the least step that keeps its edges 0.25 um clear of every strap, or as
clear as it can. Run 008 took the straps to a 5.4 um pitch, where a pair can
keep 0.36 um clear (0.18 um at 7.2 um), and routed with no marker. The grid
on the synthesized design is in :doc:`006-grid-on-the-design`.

.. list-table::
   :header-rows: 1

   * - Trial figure
     - 005 (10.8 um)
     - 006 (7.2 um)
     - 007 (taps apart)
     - 008 (5.4 um)
   * - M6 stack patch height (um)
     - 0.74
     - 0.35
     - 0.35
     - 0.35
   * - Router markers
     - 0
     - 0
     - 26 (V8, M8)
     - 0
   * - VDD drop (mV)
     - 19.6 (3.1%)
     - 21.3 (3.4%)
     - 14.4 (2.3%)
     - 10.7 (1.7%)
   * - VSS drop (mV)
     - 22.3 (3.5%)
     - 11.3 (1.8%)
     - 12.8 (2.0%)
     - 8.7 (1.4%)

The drops are the flow's own analysis at the slow corner with every SRAM at
3 mW. Runs 007 and 008 use the floorplan settings of the real netlist at the
trial's outline, so the column positions differ from run 006.

Not checked: the sign-off DRC deck was not run again on the new grid, and
the sign-off drop, which takes the typical corner and the workload's
activity, was not run.
