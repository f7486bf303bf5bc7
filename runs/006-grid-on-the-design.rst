006: supply grid on the synthesized design
==========================================

The flow's drop analysis was run on the clock tree database of each run of
the synthesized design, with the finish hook's settings (slow corner, the
timer's default activity, every SRAM at 3 mW, sources along the M9 pins).
The cells then draw about 150 mW and the SRAMs 120 mW, four times the
trial's cell power (37 mW), so the trial's margins did not carry over.

At the 7.2 um pitch (run 012) the worst spots were at the far ends of
channel rows, for example the VSS rail of a next-cache channel from x 222.0
to 237.9 um, fed only by the straps at 228.1 and 235.3 um. At 5.4 um (run
013) the worst VDD spot was again a row end::

  ('_197850_', 232.821, 29.97, 0.031323)
  M2:222.912-234.468 with stacks at 223.5 and 228.9, none at 234.3

The strap at 234.36 um crosses the last 0.5 um of that row, but its stack
was dropped because it fell within the SRAM grid's halo, so the last 5.4 um
of the row were fed from one side. The SRAM grid now has no halo (run 014).
The rows still end 0.54 um from the macro, and the stacks beside a macro
then stand 0.25 um or more from it. Run 014 also widened the east strip to
one strap pitch beyond its halo: at 5.4 um the grid had removed its 626 row
slivers, which no strap of full width reached, with their end caps.

In run 014 the worst spots moved into the densest rows of the south band,
midway between straps. There the stack carries about as much resistance as
the rail: two cuts on each of seven via levels make about 40 ohm, against
about 25 ohm of 2.7 um of M1 and M2 rail. The stacks from M2 to M9 now take
four cuts in a row. They block two more M3, M5 and M7 tracks each, on
layers that run at 25 to 54% of their capacity.

Run 015 tried the four-cut stacks at 7.2 um, which costs less routing. Its
worst spots were channel row ends again, now up to 7 um from the nearest
strap of the net that lies inside the row::

  ('_200809_', 230.364, 25.11, 0.033518)
  ('PHY_EDGE_ROW_84_8_Right_8518', 230.526, 25.11, 0.033518)

The pitch costs horizontal routing. Each stack leaves metal on M4 and M6
over every rail, about 0.15 um long, so every fifth M4 track and every
fourth M6 track is cut at each strap. Run 014 at 5.4 um ended global routing
with 8,769 tracks of overflow after repair, against 6,941 (run 012) and
6,616 (run 015) at 7.2 um, with M4 and M6 taking the difference. Run 016
took the four-cut stacks back to 5.4 um. It meets 3% on both nets, with
0.5 mV to spare on VSS, and no pin of the 180,000 is over the limit, but its
overflow doubled, on every layer from M2 to M6::

  M2   499709   229467   45.92%   7 / 0 / 5327
  M3  1023108   566177   55.34%   0 / 3 / 1220
  M4   980166   456128   46.54%   3 / 0 / 3199
  M6  1308030   534771   40.88%   2 / 0 / 3515

The committed grid is that of run 016, the only one that meets the drop
limit on this netlist. Its routing cost is the open point: at 7.2 um with
four cuts the drop would meet the limit too if a strap of each net stood
inside the end of every channel row, which the column placement does not
yet aim for. Single runs differ by up to 20% in overflow from placement
alone (runs 011 and 012), so the figures above order the grids only
roughly.

.. list-table::
   :header-rows: 1

   * - Figure (synthesized design)
     - 012
     - 013
     - 014
     - 015
     - 016
   * - M9 pitch (um)
     - 7.2
     - 5.4
     - 5.4
     - 7.2
     - 5.4
   * - SRAM grid halo (um)
     - 0.54
     - 0.54
     - none
     - none
     - none
   * - Cuts per stack level
     - 2
     - 2
     - 2
     - 4
     - 4
   * - VDD drop (mV)
     - 22.6 (3.6%)
     - 31.3 (5.0%)
     - 24.0 (3.8%)
     - 33.5 (5.3%)
     - 15.4 (2.4%)
   * - VSS drop (mV)
     - 26.3 (4.2%)
     - 15.4 (2.4%)
     - 22.5 (3.6%)
     - 27.4 (4.3%)
     - 18.4 (2.9%)
   * - Overflow after repair (tracks)
     - 6,941
     - not routed
     - 8,769
     - 6,616
     - 13,211

The trial routed with no router marker at 5.4 um with no halo (run 008, and
again with the east strip), and at 7.2 um with four cuts and columns 0.14 um
clear of the straps.

Not checked: the sign-off drop (typical corner, the workload's activity) and
the sign-off DRC deck on the new grid. The design was not detail-routed.
