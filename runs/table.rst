Runs
====

Trial runs use the stand-in netlist (40 macros and about 13,000 cells of
registers and XOR logic) with the outline sized for 17,000 um2 of cells
(``FLOORPLAN_CELL_AREA=17000``), in ``build/flowtrial/``. Their timing is that
of the stand-in logic, not of the design. WNS and TNS are setup at the slow
corner and hold is the worst hold slack at the fast corner, both as the flow
reports them after repair. Overflow is the global router's last count, and
DRC the detailed router's.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 001
     - trial
     - finish failed at extraction
     - n/a
     - n/a
     - n/a
     - n/a
     - 30 shorts, 30 spacing (M4)
     - n/a
     - :doc:`001-trial-detailed-route`
   * - 002
     - trial
     - CTS, SRAM taps by fast arrival
     - -60.8
     - -307
     - 10.0
     - n/a
     - n/a
     - n/a
     - :doc:`002-sram-clock-taps`
   * - 003
     - trial
     - GDS, M9 at 7.2 um
     - -8.8
     - -32
     - 10.0
     - 3 tracks
     - 177 (V8, M8, supply)
     - 32,544
     - :doc:`003-supply-grid`
   * - 004
     - trial
     - GDS, M9 at 10.8 um
     - -20.3
     - -79
     - 10.1
     - 3 tracks
     - 0
     - 32,623
     - :doc:`003-supply-grid`
   * - 005
     - trial
     - GDS, repair cells barred at the floorplan, fill without DECAPx1 SLVT
     - -32.9
     - -125
     - 10.4
     - 1 track
     - 0
     - 32,597
     - :doc:`003-supply-grid`

Run 005 took 100 s on 8 threads: floorplan 6 s, placement 11 s, tree 11 s,
global route 6 s, detailed route 5 s and the finish with the GDS 61 s. It
holds no cell that the kit update bans. The flow's drop analysis gave 19.6 mV
on VDD (3.1%) and 22.3 mV on VSS (3.5%) at the slow corner. The sign-off
checks of placement, macros, grid and routing passed on run 004.
