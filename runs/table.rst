Runs
====

Trial runs use the stand-in netlist (40 macros and about 13,000 cells of
registers and XOR logic) with the outline sized for 17,000 um2 of cells
(``FLOORPLAN_CELL_AREA=17000``). Their timing is that of the stand-in logic,
not of the design. Runs from 009 on take the synthesized design (126,000
cells, and about 110,000 from run 017 on, with the gather cut down) at the
outline computed from its area, in ``build/flow/`` on 6 threads. WNS and TNS are setup at the slow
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
   * - 006
     - trial
     - GDS, M9 at 7.2 um, M6 stack patches cut
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - :doc:`004-grid-width-and-pitch`
   * - 007
     - trial
     - GDS, SRAM taps kept apart, real netlist's floorplan settings
     - -5.9
     - -22
     - 10.0
     - 2 tracks
     - 26 (V8, M8, supply)
     - 32,585
     - :doc:`004-grid-width-and-pitch`
   * - 008
     - trial
     - GDS, M9 at 5.4 um, columns clear of the straps
     - -11.8
     - -45
     - 10.5
     - 13 tracks
     - 0
     - 32,603
     - :doc:`004-grid-width-and-pitch`
   * - 009
     - synthesized
     - placement stopped in scan stitching
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`005-real-netlist-first-runs`
   * - 010
     - synthesized
     - placement, platform macro halo
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`005-real-netlist-first-runs`
   * - 011
     - synthesized
     - global route
     - -260.5
     - -1,317,666
     - 0.8
     - 6,107 tracks
     - n/a
     - n/a
     - :doc:`005-real-netlist-first-runs`
   * - 012
     - synthesized
     - global route, strip halos, M4 derated by region
     - -278.5
     - -1,272,841
     - 0.9
     - 6,941 tracks
     - n/a
     - n/a
     - :doc:`005-real-netlist-first-runs`
   * - 013
     - synthesized
     - clock tree, M9 at 5.4 um, columns clear of the straps
     - -251.2
     - -1,013,584
     - 0.9
     - n/a
     - n/a
     - n/a
     - :doc:`006-grid-on-the-design`
   * - 014
     - synthesized
     - global route, SRAM grid without halo, east strip one pitch wide
     - -260.3
     - -1,407,733
     - 0.8
     - 8,769 tracks
     - n/a
     - n/a
     - :doc:`006-grid-on-the-design`
   * - 015
     - synthesized
     - global route, M9 at 7.2 um, stacks four cuts wide
     - -325.2
     - -1,384,677
     - 0.9
     - 6,616 tracks
     - n/a
     - n/a
     - :doc:`006-grid-on-the-design`
   * - 016
     - synthesized
     - global route, M9 at 5.4 um, stacks four cuts wide
     - -286.4
     - -1,412,354
     - 0.8
     - 13,211 tracks
     - n/a
     - n/a
     - :doc:`006-grid-on-the-design`
   * - 017
     - cut-down gather
     - route, finish stopped in the GDS file chain
     - -88.9
     - -17,273
     - 0.8
     - 2,733 tracks
     - 0
     - n/a
     - :doc:`007-design-through-gds`
   * - 018
     - cut-down gather
     - GDS, scan chains by clock leaf, clock gates out of the port window
     - -90.2
     - -15,752
     - -0.4
     - 3,031 tracks
     - 0
     - 63,408
     - :doc:`007-design-through-gds`
   * - 019
     - scale multiply split
     - GDS, SRAM taps aimed at both corners
     - -84.0
     - -11,629
     - 1.3
     - 1,743 tracks
     - 2 (M2 end of line)
     - 63,604
     - :doc:`007-design-through-gds`
   * - 020
     - registered tag selects
     - GDS, marker step after detailed routing
     - -27.3
     - -241
     - 4.5
     - 631 tracks
     - 0
     - 63,604
     - :doc:`007-design-through-gds`
   * - 021
     - registered tag selects
     - GDS, scan output gates kept from repair
     - -49.8
     - -5,611
     - 0.7
     - n/a
     - 0
     - 63,604
     - :doc:`007-design-through-gds`
   * - 022
     - frozen at 3b1caa6
     - GDS and the whole sign-off run, outline fixed
     - -47.7
     - -2,593
     - 2.5
     - 1,101 tracks
     - 0
     - 63,707
     - :doc:`008-frozen-netlist`
   * - 022 ECO
     - frozen at 3b1caa6
     - ECO on run 022 with the updated rules, and its sign-off run
     - -44.8
     - -4,189
     - 2.8
     - n/a
     - 0
     - 63,707
     - :doc:`eco-3-frozen-base`
   * - 023
     - vector port closed on an edge, bilinear products registered apart
     - GDS, scan output buffers, port gating and input registers at their pins
     - -17.1
     - -257
     - -1.4
     - n/a
     - 0
     - 63,707
     - :doc:`009-second-review-closure`
   * - 024
     - as 023
     - GDS, margins of 15 ps in the flow
     - -14.1
     - -98
     - -2.1
     - 1,640 tracks
     - 0
     - 63,707
     - :doc:`009-second-review-closure`
   * - 025
     - demand misses first in the fill request list
     - GDS, port buffers kept, hold margin 20 ps, the whole sign-off run
     - 2.2
     - 0
     - 3.1
     - 1,623 tracks
     - 0
     - 63,707
     - :doc:`009-second-review-closure`
   * - 025 ECO
     - as 025
     - ECO on run 025 with the updated rules, and its sign-off run
     - -4.1
     - -13
     - 3.2
     - n/a
     - 0
     - 63,707
     - :doc:`009-second-review-closure`
   * - 025 ECO, final
     - as 025
     - ECO with input buffers freed and hold repair of misses only, and its
       whole sign-off run (SIGNOFF PASS)
     - -2.6
     - -2.6
     - 6.9
     - n/a
     - 0
     - 63,707
     - :doc:`010-signoff-base-and-eco`
   * - 026
     - as 025
     - GDS with each input register's port buffer moved beside its pin
       (not adopted); slack from the sign-off slack check, not the flow
     - -2.4
     - n/a
     - 4.2
     - n/a
     - 0
     - 63,707
     - :doc:`026-port-buffers-at-pins`
   * - 027
     - as 025
     - no layout: throughput sweep of 350 uniform pans on the RTL, and two
       trial RTL changes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`027-throughput-sweep`
   * - 028
     - row A21: strip prefetch keep rule and allocation pacing
     - GDS by ``make signoff`` from an empty build folder, and the whole
       sign-off run (SIGNOFF PASS)
     - 4.6
     - 0
     - 5.0
     - 2,182 tracks
     - 0
     - 63,707
     - :doc:`028-row-a21-signoff`
   * - 028 ECO
     - as 028
     - ECO stage on run 028, and its whole sign-off run
     - 6.2
     - 0
     - 2.8
     - n/a
     - 0
     - 63,707
     - :doc:`028-row-a21-signoff`
   * - 029 first
     - row A22: strip prefetch room and window
     - GDS without the closing step; the whole sign-off run stopped on its
       slack check (-17.1 ps on clock gate enables, -0.2 ps on an output)
     - -26.2
     - -152
     - 1.0
     - 1,741 tracks
     - 0
     - 63,707
     - :doc:`029-row-a22-signoff`
   * - 029 trial
     - as 029
     - GDS with the closing step, without its input margin; sign-off slack
       check -5.9 ps on six fill inputs
     - 2.4
     - 0
     - 1.9
     - 1,741 tracks
     - 0
     - 63,707
     - :doc:`029-row-a22-signoff`
   * - 029
     - as 029
     - GDS with the closing step by ``make signoff`` from an empty build
       folder, and the whole sign-off run (SIGNOFF PASS)
     - 1.8
     - 0
     - 0.9
     - 1,741 tracks
     - 0
     - 63,707
     - :doc:`029-row-a22-signoff`
   * - 029 ECO
     - as 029
     - ECO stage on run 029, 18.1 ps short of setup at its extraction; no
       whole sign-off run
     - -18.1
     - -232
     - 1.7
     - n/a
     - 0
     - 63,707
     - :doc:`029-row-a22-signoff`
   * - 030
     - as 029
     - GDS with the closing step's output gates at their pins and routed
       repair by ``make signoff`` from an empty build folder, and the whole
       sign-off run (SIGNOFF PASS, setup +6.9 ps, hold +1.3 ps)
     - 1.7
     - 0
     - 0.6
     - 1,741 tracks
     - 0
     - 63,707
     - :doc:`030-closing-signoff`
   * - 030 ECO
     - as 029
     - ECO stage on run 030 with DC gates swapped and routed repair, and
       its whole sign-off run (SIGNOFF PASS, setup +3.9 ps, hold +1.8 ps)
     - -1.9
     - -10
     - 1.7
     - n/a
     - 0
     - 63,707
     - :doc:`030-closing-signoff`
   * - 031, first
     - RTL mends of rows A23 to A26, 116,037 cells
     - GDS; the fill ports' gating synchronizers moved to the pixel port with
       a tie cell named after one of them, not kept
     - -142.9
     - -17,939
     - -0.8
     - not kept
     - not kept
     - 63,707
     - :doc:`031-rtl-mends-signoff`
   * - 031
     - as 031, first
     - GDS from the clock tree on with flops only moved to the ports, and
       the whole sign-off run (SIGNOFF PASS, setup +13.4 ps, hold +3.5 ps)
     - 9.2
     - 0
     - 2.3
     - 2,235 tracks
     - 0
     - 63,707
     - :doc:`031-rtl-mends-signoff`
   * - 031 ECO
     - as 031
     - ECO stage on run 031, no routed repair needed, and its whole sign-off
       run (SIGNOFF PASS, setup +9.4 ps, hold +5.9 ps)
     - 1.1
     - 0
     - 6.4
     - n/a
     - 0
     - 63,707
     - :doc:`031-rtl-mends-signoff`
   * - 033, first
     - RTL with both throughput mends, 117,483 cells
     - GDS; routed repair stopped at the held cell's clock gate enables
     - -16.9
     - -301
     - 5.9
     - n/a
     - 0
     - 63,707
     - :doc:`033-throughput-mends-signoff`
   * - 033, gates
     - as 033 first, held cell without clock gates
     - GDS; sign-off slack check +5.8 ps, ECO stage on it -6.4 ps
     - -0.6
     - -1.0
     - 0.2
     - n/a
     - 0
     - 63,707
     - :doc:`033-throughput-mends-signoff`
   * - 033, load
     - as 033 gates, held cell load without the keep rule
     - GDS; sign-off slack check missed hold at FF by 0.0007 ns
     - -0.3
     - -0.3
     - 2.6
     - n/a
     - 0
     - 63,707
     - :doc:`033-throughput-mends-signoff`
   * - 033
     - commit ``bac1b1b``, odd bank step, 117,510 cells
     - GDS in a fresh clone, and the whole sign-off run (SIGNOFF PASS,
       setup +8.1 ps, hold +4.4 ps)
     - 5.6
     - 0
     - 0.9
     - 2,192 tracks
     - 0
     - 63,707
     - :doc:`033-throughput-mends-signoff`
   * - 033 ECO
     - as 033
     - ECO stage on run 033, no routed repair needed, and its whole sign-off
       run (SIGNOFF PASS, setup +4.3 ps, hold +6.3 ps)
     - 1.6
     - 0
     - 5.0
     - n/a
     - 0
     - 63,707
     - :doc:`033-throughput-mends-signoff`
   * - 034, first
     - RTL with the window port, 126,833 cells
     - GDS; closing left the queued cell's clock gate enables short
     - -7.5
     - -34
     - 1.9
     - 6,871 tracks
     - 0
     - 63,707
     - :doc:`034-window-port-signoff`
   * - 034, gates
     - as 034 first, queued cell and strip registers without clock gates
     - GDS; the next image's lookup short after placement moved it
     - -69.4
     - -8,760
     - 4.4
     - 7,561 tracks
     - 0
     - 63,707
     - :doc:`034-window-port-signoff`
   * - 034, narrow
     - commit ``94f8a41``, narrower lookup cells, pipelined port, 127,297 cells
     - GDS; hold short at FF
     - -0.2
     - -0.2
     - -5.7
     - 3,196 tracks
     - 0
     - 63,707
     - :doc:`034-window-port-signoff`
   * - 034
     - commit ``69a64ae``, as 034 narrow with the queued cell without clock
       gates, 126,693 cells
     - GDS in a fresh clone with the closing step's slew margin, and the whole
       sign-off run (SIGNOFF PASS, setup +10.8 ps, hold +6.7 ps)
     - 2.4
     - 0
     - 7.2
     - 4,429 tracks
     - 0
     - 63,707
     - :doc:`034-window-port-signoff`
   * - 034 ECO
     - as 034
     - ECO stage on run 034, routed repair to -2.5 ps in its own view, and its
       whole sign-off run (SIGNOFF PASS, setup +5.2 ps, hold +7.1 ps)
     - -2.5
     - -4.6
     - 8.1
     - n/a
     - 0
     - 63,707
     - :doc:`034-window-port-signoff`
   * - 035, first
     - commit ``bd1c981``, early fills, 133,167 cells
     - GDS; hold short of the closing step's margin at FF
     - 2.8
     - 0
     - 0.4
     - 3,512 tracks
     - 0
     - 63,707
     - :doc:`035-early-fill-signoff`
   * - 035, folded
     - commit ``fd58136`` (not adopted), stamp read over the array's sets and
       the early-fill bar folded into each set, 128,624 cells
     - GDS; fill input registers short after hold buffers
     - -18.5
     - -1,618
     - 7.7
     - n/a
     - 0
     - 63,707
     - :doc:`035-early-fill-signoff`
   * - 035
     - commit ``e310814``, as 035 first with the closing step's hold trim
     - GDS in a fresh clone, and the whole sign-off run (SIGNOFF PASS,
       setup +0.7 ps, hold +3.1 ps)
     - 2.85
     - 0
     - 3.14
     - 3,512 tracks
     - 0
     - 63,707
     - :doc:`035-early-fill-signoff`
   * - 035 ECO, first
     - as 035
     - ECO stage at commit ``e310814``, +1.3 ps in its own view, and its whole
       sign-off run (SIGNOFF FAIL, setup -1.5 ps on two outputs from
       ``core_rst_n``)
     - 1.3
     - 0
     - 4.0
     - n/a
     - 0
     - 63,707
     - :doc:`035-early-fill-signoff`
   * - 035 ECO
     - as 035
     - ECO stage on run 035 (commit ``f0acd51``), repair to +9.1 ps in its own
       view, and its whole sign-off run (SIGNOFF PASS, setup +8.5 ps, hold +4.1 ps)
     - 9.1
     - 0
     - 4.0
     - n/a
     - 0
     - 63,707
     - :doc:`035-early-fill-signoff`

Run 005 took 100 s on 8 threads: floorplan 6 s, placement 11 s, tree 11 s,
global route 6 s, detailed route 5 s and the finish with the GDS 61 s. It
holds no cell that the kit update bans. The flow's drop analysis gave 19.6 mV
on VDD (3.1%) and 22.3 mV on VSS (3.5%) at the slow corner. The sign-off
checks of placement, macros, grid and routing passed on run 004.

On the synthesized design with 6 threads, the stages took 19 to 22 s for
the floorplan, 64 to 80 s for placement, 172 to 205 s for the clock tree
and 63 to 76 s for global routing, about 6 minutes in all. Detailed routing
and the finish were not run on it. In run 016 the tree builder took 105 s
and the repair after it 72 s, global placement 50 s, and global routing 33 s
with 30 s of repair after it.

On the cut-down netlists (runs 017 to 020) the whole flow through the GDS
takes 334 to 393 s, with 35 to 57 s of detailed routing and 46 to 53 s for
the finish.
