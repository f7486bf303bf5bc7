001: first detailed route of the trial
======================================

The trial netlist was taken from global route through detailed route and the
finish in ``build/flowtrial/``. On 8 threads the whole flow took 66 s, of
which detailed routing took 24 s.

The router ended with 30 M4 spacing markers and 30 M4 shorts, three in each
of the ten macro columns, and the finish stopped at extraction::

  Violations left: 30 Metal Spacing on M4, 30 Short on M4.
    3 at ( 38.45 57.12 ) - ( 38.52 57.19 ): pins or wires hemmed in by obstructions or supply wires
  [WARNING RCX-0572] Net _07469_ touches metal of another net.
  [ERROR RCX-0577] 15 faults of the layout; no parasitics are kept.

Every marker sat on a line where two stacked macros abutted. The macro's
lowest pin (``rd_out[0]``) and its highest shapes lie 0.048 um inside its
edges, and M4 asks 0.072 um between a minimum wire and wide metal, which the
neighbour's full-size M4 obstruction is. No wire into such a pin can meet
the rule while the next macro abuts.

Fix: stacked macros now stand 0.096 um apart (two M4 tracks, so the pins
stay on track). The gap lies inside the 0.54 um row halo, so no row or cell
enters the column. The column is 0.29 um taller.

.. list-table::
   :header-rows: 1

   * - Figure
     - Abutted
     - 0.096 um apart
   * - Router markers
     - 60
     - 0
   * - Finish
     - failed at extraction
     - GDS written
   * - Flow time to GDS (8 threads)
     - n/a
     - 99 s

Also found: the banned cell list reached the flow with its line breaks
removed, so repair used ``HB1xp67`` as port buffers and ``INVxp33`` in the
clock tree. The list is now read into make and passed with spaces.

Not checked: the floorplan check still asks for abutted columns and counts
the gap as a fault.
