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
   * - Cell area with scan (126,000-cell netlist, 2,748 um2 of it for scan)
     - 21,739 um2
   * - Macro area, 40 x 16.72 x 42 um
     - 28,090 um2
   * - Core, 21,739 / 0.58 + 28,090
     - 302.832 x 216.540 um (65,575 um2)
   * - Die, with a 2.16 um margin for the pins
     - 307.152 x 220.860 um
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
columns, with no pins between them, stand 0.128 um apart, the rest of the
0.432 um grid step.

Each cache pair holds one word-column parity. Bank ``{y[2:0], wx[0]}`` puts
the even banks in the first pair and the odd banks in the second, with rows
0 to 3 in the lower-numbered column. The field pair holds the forward banks
in one column and the backward banks in the other.

A channel is sized from the flops it holds. Each flop is counted at twice the
scan flop area, for its enable, select and buffer cells, at the 65% region
limit over the 168 um column height, plus a 1.08 um placement halo on each
side. The flop counts are those that placement put into the channels of the
126,000-cell netlist, rounded up: the field registers and readout (about
1,000) and, per cache channel, the read data, write buffers and row words
(1,600 to 2,000 after the clock gates).

.. list-table::
   :header-rows: 1

   * - Channel
     - Flops
     - Width
   * - Field pair
     - 1,000
     - 8.82 um
   * - Each cache pair
     - 2,000
     - 15.49 um

Cells keep 1.08 um off the macros, for access to the M4 pins. Rows stop
0.54 um from them. The platform's default halo of 10 um was cut by the
placer to soft blockages of 4.1 um, which took 8 um from every channel.

Ten columns and five channels take 238.0 um of the 302.8 um width. The rest
is shared by the west, centre and east strips in proportion to their cell
area, and the 48.3 um left above and below the columns is shared by the
north and south bands the same way. The column origins sit on a 2.16 um grid
in y, so that the macro pins fall on M4 tracks and the columns span whole row
pairs, and on a 0.432 um grid in x.

Regions
-------

The strips and bands share the free width and height in proportion to the
cell area that placement put into them on the 126,000-cell netlist, and each
strip first gets the halo of the columns beside it. Every region should stay
at or below 65%. On that netlist the rows hold about 67% on average once
placement has added the scan enable tree, tie cells and repair buffers to
the 58% of the outline, so the centre and the south band run over:

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Cells (um2)
     - Flops
     - Size (um)
     - Density
   * - North band
     - fill receive, request queues, tags
     - 4,677
     - 5,278
     - 302.83 x 26.65
     - 58%
   * - South band
     - hole fill, output FIFO, blend, registers, test
     - 4,554
     - 7,657
     - 302.83 x 21.60
     - 70%
   * - West
     - ingest, projection, forward field registers
     - 957
     - 1,709
     - 9.07 x 168
     - 63%
   * - Field channel
     - field registers and readout
     - 911
     - 1,571
     - 8.77 x 168
     - 62%
   * - Cache channels (4)
     - read data, write buffers, row words
     - 1,495 to 1,863
     - 2,809 to 3,444
     - 13.95 to 16.98 x 168
     - 64 to 66%
   * - Centre
     - gather queue, lookup and output FIFOs, blend
     - 6,161
     - 11,175
     - 53.26 x 168
     - 69%
   * - East
     - pixel output registers
     - 128
     - 239
     - 2.29 x 168
     - 33%

The flop counts include the clock gates. The tag arrays sit in the north
band beside the fill receive logic, and most of the gather queue and FIFOs
in the centre.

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
- M9 straps, 0.8 um wide at a 5.4 um pitch, with VDD and VSS 2.7 um apart,
  run north to south over the whole core and are the block's supply pins.
- Each M9 strap reaches every M2 rail it crosses by a via stack four cuts
  wide. Two cuts gave the stack about as much resistance as the rail.
- Over each SRAM, M5 stripes (0.12 um, 4.18 um pitch, two per net) join the
  macro's M4 supply pins, M8 straps (0.8 um, 10.5 um pitch, two per net) join
  the M5 stripes by stacks of four cut rows, and the M9 straps that cross
  the macro join the M8 straps. A 16.72 um macro is always crossed by at
  least two M9 straps of each net.

M8 stays over the macros. It runs along the rows, so an M8 strap over the
rows would cut the stacks of every rail of the other net beneath it.

The via arrays of the stacks have a 0.098 um cut pitch, and those between M8
and M9 a 0.114 um pitch. The default arrays put V6 cuts 34 nm apart, under
the 45 nm that the stream checks ask for. The M5 to M8 stacks over the
macros take four rows of cuts, so their M6 patch is 0.35 um tall. A stack
as tall as the 0.8 um M8 strap gives a 0.74 um patch, and M6 allows at most
0.64 um across its routing direction.

No M9 strap may cross the edge of a macro column. A strap over the end of
the M8 straps gets a partial via array, and over the seam of back-to-back
columns it lands vias on both macros 0.13 um apart, either of which breaks
V8 cut spacing and M8 minimum step. The macro placement moves each column,
or back-to-back pair, by the least step of 0.432 um that keeps its edges
0.25 um clear of every strap, by at most 3 um. The channels on either side
change width by as much.

The 5.4 um pitch costs horizontal routing, because every stack leaves metal
on M4 and M6 over each rail. On the 126,000-cell netlist the global route
overflow doubled against 7.2 um.

The static drop target is 3% per rail with every SRAM drawing 3 mW. The
flow's finish reports the drop with that SRAM power, the cells' power at the
slow corner and sources along the M9 pins. On the 126,000-cell netlist
after the clock tree it gives 15.4 mV (2.4%) on VDD and 18.4 mV (2.9%) on
VSS. The worst spots are the densest rows and the ends of the channel rows.
On the trial the worst was two SRAM clock tap buffers on one spot, so a tap
buffer keeps 2 um from every other tap buffer. The SRAM grid has
no halo, because with one the stack of a strap that lies over the end of a
channel row was dropped, and the last 5 um of the row were fed from one
side. The east strip is at least one strap pitch wide beyond its halo, or
the grid removes its rows.

Clock
-----

The ``core_clk`` pin is at the centre of the south edge, and the tree grows
from there. The SRAM clock pins are taken off the clock net before the tree
is built. Each macro then gets a buffer of its own, driven from the tree
buffer input whose arrival, with the buffer and the wire to the macro, comes
nearest to 50 ps ahead of the mean flop arrival at the fast corner and to
the same share of the mean at the slow corner. That meets the macros' 50 ps
input hold with few buffers and keeps the lead that the input paths lose at
the slow corner near 100 ps. A tap aimed at the fast corner alone comes off
the top of the tree with a long wire, which does not slow down with the
cells, and led by up to 160 ps at the slow corner. A tree net takes at most
six such buffers, because more load there moves every flop. ``hclk`` clocks
only the registers in the south band.

Every register on a port path must arrive within 37 ps (5% of the period)
of the mean flop arrival at each corner. The tree is balanced, so the north
registers need no branch of their own. Clock gates whose enables a port
reaches are not port registers: a gate leads its flops by the tree below it.
The flow prints the SRAM lead and the port registers' distance from the mean
after the tree and at the finish.

The scan chains are stitched by location before the tree, and reordered
once it is built, so that the flops of one leaf follow each other and the
leaves go from the latest fast-corner arrival to the earliest in 4 ps steps.
A shift path then never captures on a leaf more than one step later than it
launches, and few shift paths need hold buffers.

Port cells
----------

Before the tree is built, every core input bit that reaches a single flop,
through its port buffer at most, has that flop moved beside its pin, so that
the wire lies in the register-to-register path and not in the input budget.
The synchronizers that gate the fill and pixel handshakes in reset, with the
gates that they drive, are moved to the mean of their ports, and the vector
port's synchronizer to ``vec_ready``. Their reset pins would otherwise pull
them towards ``core_rst_n`` in the south band, 218 um from the north fill
ports. Only their flops are moved and followed to their loads: placement's
tie repair names a shared tie cell after one of them, which also drives the
set pins of the other synchronizers, and when it was taken for a flop the
fill ports' second stages went to the pixel port and their gates missed by
146 ps after routing (run 031). Port buffers are kept from later repair, which took out the buffer of
``pix_ready`` once. Each scan output gate drives its port through a buffer
beside the pin and takes ``test_mode`` from a buffer of its own.

The input registers beside their pins have short input paths, and hold
repair puts two or three hold buffers on many of them. The port buffers in
front of them are not moved with them, and many stay 20 to 84 um away, where
global placement put them for the register's first place (134 of the
``next_fill_rsp_data`` buffers are over 20 um from their pins, in run 025).
On the base of run 025 these paths met setup by 5.0 ps, and with the kit
update's slower wires they were the ECO's worst setup paths. On run 028 they
meet it by 12.6 ps on the base and remain the ECO's worst at +10.0 ps
(``runs/028-row-a21-signoff.rst``). Run 026 moved the
buffers with their registers. The input paths then lost the wire that had
given them their hold time, hold repair put about one more hold buffer on
each moved port, and the sign-off slack check read -2.4 ps of setup at SS on
``next_fill_rsp_data[140]``, against +5.0 ps for run 025. The change was not
adopted (``runs/026-port-buffers-at-pins.rst``).

Closing after routing
---------------------

Global routing ends with the flow's repair against estimated wires, and
detailed routing can move a path by tens of picoseconds from that estimate.
On the netlist of row A22 (run 029) the worst setup path went from +0.8 ps
at global route to -26.2 ps at the flow's final report, and the sign-off
slack check read -17.1 ps: the enables of four ``ICGx8DC`` gates of the
previous-frame cache's lookup register, launched from ``select_strip``
through the lookup. These gates sit about 110 ps higher in the tree than
the registers that launch their enables, and the DC gates need about 85 ps
of enable setup at SS, against 45 to 55 ps for ``ICGx4`` and ``ICGx5``.
Repair sizes no clock gate.

The route stage therefore ends with a closing step (``flow/route_repair.tcl``,
run from the router's hook). It extracts the routed design and times both
corners. A DC clock gate whose enable misses the 15 ps setup margin takes
``ICGx5`` of its flavour (same pins, narrower). The last gate and buffers of
each vector, fill and pixel output that leaves the block through logic after
its last register are moved to their pin (``flow/port_gates.tcl``), with every
other cell locked, and the nets of moved and swapped cells are routed again.
A fill input register that misses the setup margin loses the hold buffers
on its input chain that the fast corner does not need for the 6 ps hold
margin, and the nets they joined are routed again (see below).
Where setup or hold is then missed, input buffers on failing paths are
freed, and the routed repair of the tool include repairs setup at 15 ps and
hold at 6 ps with the flow's dont-use list, routes the touched nets again
and takes back a round that loses. Where it leaves a DC clock gate's enable
short, that gate is swapped too, its nets are routed again, and the repair
runs once more. A design that meets both as routed is left alone.

The output gates move because the placer puts such a gate between its
inputs. On run 029 the gate of ``next_fill_rsp_ready`` and its port buffer
stood 60 um south of the pin, between the fill reset synchronizer beside the
pin and a cache register 75 um away, and the path from the synchronizer ran
127 um of wire over 6 um, 9.5 ps short at SS with the flow's dont-use list.
Every input of such a gate has to reach the pin anyway, so at the pin no
path from an input to the port is longer than its own distance. Four
outputs qualify on the netlist of row A22 (``next_fill_req_valid``,
``next_fill_rsp_ready``, ``pix_valid`` and ``vec_ready``, 11 cells). The walk
back from a pin passes buffers and inverters, clock inverters among them,
which repair also uses on data paths. Moved at
the placement instead, in a scratch layout, the same netlist routed 46 ps
short on other paths, so the move is made on the routed database, which
keeps the placement that the earlier steps were timed on.

The closing times the fill and vector inputs 10 ps later than their
budgets. A sign-off slack run on a closed layout without this margin failed
six fill input endpoints by up to 5.9 ps where the flow read +0.3 ps or
more: sign-off's extraction loads the port nets more, and on
``next_fill_rsp_data[253]`` the port's driver took 7.6 ps more of the 9.6 ps
difference. The constraints themselves are not changed.

The closing step of run 029 gave its repair no dont-use list, and the
router's step sets none, so repair used 322 cells that the kit update bans,
299 of them hold buffers, where every earlier step of the flow bars them.
The base signed off, but the ECO stage then swapped them and ended 18.1 ps
short of setup (``runs/029-row-a22-signoff.rst``): a drive-1 SLVT reset
synchronizer on the ``next_fill_rsp_ready`` path became LVT, and drive-1
SLVT cells on the previous-frame cache's lookup paths became LVT. With the
dont-use list alone the step's own rounds of repair, legalization and
detailed routing stopped 9.4 ps short on the detoured output path, and 5.5
ps short once the output gates were at their pins; the routed repair of the
tool include reached +0.3 ps of setup and +1.9 ps of hold in the step's view
on the same layout, and the flow's final report read +1.69 ps and +0.60 ps. At the fill input registers it keeps less hold than its
margin where more hold would cost the setup margin (1.5 ps at some ends),
because the window between their two budgets is narrow.

Repair before routing aims 20 ps above hold. A fill input register whose
clock comes late at FF but early at SS against the mean arrival that the
port budgets count from, as at the end of a long clock wire, takes that
margin in buffers that cost two to three times their delay in setup at SS.
On a layout of run 035 that was not adopted, the register of
``prev_fill_rsp_data[190]`` held six hold buffers, +19.1 ps of hold at FF
and -18.5 ps of setup at SS, and 202 of the 327 failing ends were such
registers. The closing step now takes hold buffers off the input chain of a
fill input register under the setup margin, as long as the fast corner keeps
the hold margin without their delay. Tried outside the flow on that layout's
final database, it took 243 buffers off and left the register above at +10.1
ps of setup and +7.6 ps of hold. In the flow it runs before the routed repair,
and on that layout it found none: the repair itself added those buffers,
against a hold miss of -17.7 ps at FF as routed, and the step does not hold
the repair back. On the adopted layout of run 035 it took 41 buffers off.
