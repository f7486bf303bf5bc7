Floorplan
=========

The block is one flat level with 40 single-port SRAMs (``fakeram_256x64``,
16.72 x 42 um) and about 17,000 um2 of standard cells with scan. The SRAMs
take half of the core, so the floorplan is built around them: the data flows
from the vector port in the west, through projection and the projected field,
to the gather between the two tile caches, and out of the pixel port in the
east. The fill ports feed both caches from the north.

.. code-block:: text

           north: prev_fill_* pins              next_fill_* pins
      +-------------------------------------------------------------------+
      | north band: fill receive, fan-out, tags, miss and prefetch logic  |
      |    |FF ch FB|P0 ch P1|P2 ch P3|         |N0 ch N1|N2 ch N3|       |
    W |proj| field  |  previous cache | gather, | next cache      |output | E
      |    |        |                 | bilinear|                 |       |
      | south band: hole fill, registers, crossings, clock root, test     |
      +-------------------------------------------------------------------+
           south: scan, resets, core_clk (centre), AHB-Lite, hclk

Outline
-------

Utilization is the standard-cell area with scan over the core area less the
macro area. We start at 58% and keep the aspect ratio at 1.4:1. The flow
computes the outline from the netlist. It adds to the cell area the growth of
every flop that is later swapped for a scan flop (``SDFHx1`` is 0.3645 um2
against 0.2916 um2), and rounds the core height to a pair of rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cell area with scan (estimate until trial synthesis)
     - 17,000 um2
   * - Macro area, 40 x 16.72 x 42 um
     - 28,090 um2
   * - Core, 17,000 / 0.58 + 28,090
     - 283.446 x 202.500 um (57,398 um2)
   * - Die, with a 2.16 um margin for the pins
     - 287.766 x 206.820 um
   * - Utilization
     - 58.0%

Once the RTL is frozen, the die and core are written into the flow settings
as ``DIE_AREA`` and ``CORE_AREA``, and the outline no longer follows the
netlist.

Macro columns
-------------

The SRAM pins are all on M4 along one long edge, so the macros stand in
columns of four, as R0 (pins west) or MY (pins east). Stacked macros stand
0.096 um (two M4 tracks) apart. The pins nearest the top and bottom edges lie
0.048 um inside the macro, and M4 asks 0.072 um between a wire and the wide
obstruction of the next macro, so abutted macros left every wire into those
pins short of spacing. The gap lies inside the row halo.
Two columns face each other across a pin channel, which holds the address,
write-buffer and read registers of the eight banks of that pair. Back-to-back
columns abut, since no pins lie between them.

Each cache pair holds one word-column parity. Bank ``{y[2:0], wx[0]}`` puts
the even banks in the first pair and the odd banks in the second, with rows
0 to 3 in the lower-numbered column. The field pair holds the forward banks
in one column and the backward banks in the other.

A channel is sized from the flops it holds. Each flop is counted at twice the
scan flop area, for its enable, select and buffer cells, at the 65% region
limit over the 168 um column height, plus a 0.54 um row halo on each side:

.. list-table::
   :header-rows: 1

   * - Channel
     - Flops
     - Width
   * - Field pair
     - 1,600
     - 11.76 um
   * - Each cache pair
     - 2,000
     - 14.43 um

Ten columns and five channels take 236.6 um of the 283.4 um width. The rest
is shared by the west, centre and east strips in proportion to their cell
area, and the 34.5 um left above and below the columns is shared by the
north and south bands the same way. The column origins sit on a 2.16 um grid
in y, so that the macro pins fall on M4 tracks and the columns span whole row
pairs, and on a 0.432 um grid in x.

Regions
-------

The areas per region come from the plan's table of instances and flops per
unit and are replaced by the trial synthesis's area per unit. Every region
must stay at or below 65%.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Cells (um2)
     - Size (um)
     - Density
   * - North band
     - fill receive and fan-out, tags, last-use counts, miss and prefetch
     - 3,500
     - 283.45 x 21.54
     - 57%
   * - South band
     - hole fill, configuration and status registers, crossings, test
     - 2,300
     - 283.45 x 12.96
     - 63%
   * - West
     - ingest and projection
     - 700
     - 7.79 x 168
     - 53%
   * - Field channel
     - field read, write-buffer and address registers
     - 1,166
     - 11.76 x 168
     - 65%
   * - Cache channels (4)
     - read and write-buffer registers, first crossbar stage
     - 1,458 each
     - 14.43 x 168
     - 65%
   * - Centre
     - gather queue, crossbar, bilinear and blend
     - 3,300
     - 36.74 x 168
     - 53%
   * - East
     - pixel output registers
     - 200
     - 2.23 x 168
     - 53%

The channel densities are taken over the rows inside the halos. The centre
needs more area than the strip between the caches gives at this outline, so
part of the gather queue is counted in the north band beside its tags.

Pins
----

Pins are spread over the span of their unit, in bus order, on alternate
layers so that neighbours on one layer stand twice as far apart.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Span and pitch
   * - North
     - ``prev_fill_*`` (281), west half
     - M5, M7
     - 141.7 um, 0.50 um
   * - North
     - ``next_fill_*`` (281), east half
     - M5, M7
     - 141.7 um, 0.50 um
   * - West
     - ``vec_*`` (66)
     - M4, M6
     - middle 70% of the height, 2.15 um
   * - East
     - ``pix_*`` (122)
     - M4, M6
     - middle 70% of the height, 1.16 um
   * - South
     - ``core_clk``
     - M7
     - centre of the edge
   * - South
     - ``scan_*``, ``test_mode``, ``core_rst_n`` (37), west of centre
     - M5, M7
     - 111 um
   * - South
     - AHB-Lite, ``hclk``, ``hresetn`` (120), east of centre
     - M5, M7
     - 111 um

The request and handshake pins of each fill port sit next to the centre line,
near the miss logic, and the response data runs out toward the corners.

Power grid
----------

Signals route on M1 to M7, and the supply uses M1, M2, M8 and M9.

- M1 and M2 rails (0.018 um) follow the cell rows.
- M9 straps, 0.8 um wide at a 10.8 um pitch, with VDD and VSS 5.4 um apart,
  run north to south over the whole core and are the block's supply pins.
- Each M9 strap reaches every M2 rail it crosses by a via stack two cuts
  wide, which leaves the M3 to M7 tracks beside it free.
- Over each SRAM, M5 stripes (0.12 um, 4.18 um pitch, two per net) join the
  macro's M4 supply pins, M8 straps (0.8 um, 10.5 um pitch, two per net) join
  the M5 stripes by stacks, and the M9 straps that cross the macro join the
  M8 straps. A 16.72 um macro is always crossed by at least one M9 strap of
  each net.

M8 stays over the macros. It runs along the rows, so an M8 strap over the
rows would cut the stacks of every rail of the other net beneath it.

The via arrays of the stacks have a 0.098 um cut pitch, and those between M8
and M9 a 0.114 um pitch. The default arrays put V6 cuts 34 nm apart, under
the 45 nm that the stream checks ask for.

The static drop target is 3% per rail with every SRAM drawing 3 mW. The
flow's finish reports the drop with that SRAM power, the cells' power at the
slow corner and sources along the M9 pins. The worst drop is in the cache
channels, whose 14.4 um width holds at most one M9 strap of each net.

Clock
-----

The ``core_clk`` pin is at the centre of the south edge, and the tree grows
from there. The SRAM clock pins are taken off the clock net before the tree
is built. Each macro then gets a buffer of its own, driven from the tree
buffer input whose arrival at the fast corner, with the buffer and the wire
to the macro, comes nearest to 50 ps ahead of the mean flop arrival. That
meets the macros' 50 ps input hold with few buffers and gives the read path
the same time. A tree net takes at most six such buffers, because more load
there moves every flop. ``hclk`` clocks only the registers in the south band.

Every register on a port path must arrive within 37 ps (5% of the period)
of the mean flop arrival at each corner. The tree is balanced, so the north
registers need no branch of their own. The flow prints the SRAM lead and the
port registers' distance from the mean after the tree and at the finish.
