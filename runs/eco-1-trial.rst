ECO 1: first runs on a trial layout
===================================

The ECO stage was first run on a layout of our own: the trial netlist
(13,058 cells and the 40 SRAMs, synthesized for area with no path timed)
taken through the flow at the full outline (``FLOORPLAN_CELL_AREA`` of
17,000 um2) with 4 threads. The router left 60 spacing violations at SRAM
pins on M4, and the base extraction refused 15 shorted nets, so extraction
in the ECO keeps its result despite faults of the start. The base held 949
banned instances, mostly ``INVxp33_ASAP7_75t_R`` (365), ``INVx1_ASAP7_75t_SL``
(199) and ``DECAPx1_ASAP7_75t_SL`` (144).

Runs
----

Run A swapped every drive-1 SLVT cell for its LVT twin and repaired on
global-route estimates. Run B repaired on the extraction with the updated
rules instead, and kept SLVT at the next drive up for cells with under 5%
of the period of setup slack.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Base
     - Run A
     - Run B
   * - Banned instances
     - 949
     - 0
     - 0
   * - Setup WNS / TNS, SS
     - -275.0 / -6,812.6
     - -440.7 / -13,281.4
     - -462.5 / -15,006.1
   * - Hold WNS, SS
     - 6.5
     - 26.1
     - 18.4
   * - Setup WNS, FF
     - 49.5
     - 53.3
     - 43.1
   * - Hold WNS, FF
     - -2.7
     - 9.1
     - 5.0
   * - Cells changed / added
     -
     - 1,402 / 212
     - 1,214 / 597
   * - Nets rerouted
     -
     - 1,311
     - 2,379
   * - Router DRC violations
     - 60
     - 60
     - 60
   * - Time in the router
     -
     - 29 s
     - 26 s

Findings
--------

The worst path is a carry chain of about 50 drive-1 SLVT AOI and OAI cells
in ``u_blend_out``, already 275 ps short in the base. From the slow-corner
report before the swap, and again with every such cell swapped for LVT::

   1.6   21.9   14.9  381.6 v remap17422/Y (OAI21x1_ASAP7_75t_SL)
   17.3    0.1 1230.7 v u_blend_out.b[118]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
                     -275.0   slack (VIOLATED)
                     -466.4   slack (VIOLATED)

LVT added 191 ps to a path of 1,231 ps. ``AOI21`` and ``OAI21`` have no drive 2,
so the chain cannot keep SLVT, and a miss over 10% of the period is out of
reach for repair, which then takes few steps. Repair on global-route
estimates started from -476 ps where the extraction read -275 ps, so it
worked on the wrong paths: repair now times the start's nets on the
extraction and only new nets on their global routes. The timing of this
netlist says little about the design, since it was not synthesized for the
clock.

The sign-off frozen check could not read the base DEF with the updated cell
views (``unknown library cell referenced (DECAPx1_ASAP7_75t_SL)``). The
frozen start is now a frame of the base DEF with its pins and macros only.
On run B that frame passed outline, pins, pin order, ports and placement,
and the base DEF itself failed placement on the same error, as a banned
instance must.

Not checked: equivalence, antennas and the decks, which the later runs on a
routed base will take.
