Specification
=============

Saluzzo-FRC is the frame interpolator of an 8K display processor. It builds
one output frame between a previous and a next frame at a phase ``t`` that is
set per frame. Forward and backward motion vectors are scattered into a
projected field at the output position, holes in that field are filled, and
every output pixel is sampled bilinearly from both frames and blended. The
block is hardened flat as one level, ``frc``, in ASAP7 at 1.35 GHz on the core
clock (SS, 0.63 V, 100 C).

What is seen at the ports and registers, including the exact arithmetic, is
given in Interface and is not repeated here.

Normal operation
----------------

We process a frame in horizontal strips of 64 output rows, which is 32 rows of
2x2 cells. Within a strip the cells go column by column from the left, and top
to bottom within a column. Vector beats arrive in this order, one beat per
output cell, and pixel beats leave in the same order. Strips follow each other
without a gap, so a frame is one continuous stream of cell columns. The last
strip of a frame may be shorter than 32 cell rows (4320 rows is 67.5 strips).

At four lanes a pixel beat carries one cell. One vector beat in and one pixel
beat out per cycle is therefore the rate of 4 pixels per cycle, or 5.4 Gpixel/s
at 1.35 GHz. The active pixels of 8K at 120 Hz (7680 x 4320 x 120) come to
3.98 Gpixel/s, and the difference covers blanking and the short stop at each
frame boundary.

For each vector beat the two projection units compute one candidate each. A
forward vector ``vf`` of previous-frame cell ``c`` puts a candidate at
``c + t*vf``, and a backward vector ``vb`` of next-frame cell ``c`` puts one at
``c + (1-t)*vb``, rounded to the nearest cell. A candidate more than 24 cell
columns (48 pixels) from its source column, outside the strip's rows or
outside the frame's columns is dropped and counted. The horizontal limit keeps
every sample inside the tile cache window. The vertical limit is a known
quality limit at strip edges, which hole fill covers only one cell deep.

Units and pipeline
------------------

The top ``frc`` holds five units, which pass cells to each other over
valid/ready streams (``readout_cell_t``, ``filled_cell_t`` and
``gathered_cell_t`` in ``frc_pkg``).

.. list-table::
   :header-rows: 1

   * - Top-level unit
     - Contains
     - Job
   * - ``frc_front``
     - ``vec_ingest``, ``proj`` (x2), ``field`` (x2)
     - West edge registers and skid buffer, beat decode, frame, strip and
       column counters, scaling by phase, rounding and clipping, scatter over
       a registered segmented bus to 4 field banks per direction,
       read-modify-write, readout with the occlusion flag
   * - ``hole_fill``
     -
     - 3x3 fill and occlusion class on the read-out columns, held in flops
       (2 columns x 32 cells x 2 directions)
   * - ``gather``
     - ``tile_cache`` (x2)
     - Sample positions, block tags, miss requests and prefetch, a 64-cell
       queue between lookup and data read, crossbar, pixel select, fill
       receive path and per-bank write buffers
   * - ``blend_out``
     - ``bilinear`` (2 x LANES), ``blend`` (LANES)
     - 2x2 taps with 1/16-pixel weights on three 10-bit components, blend of
       the two samples by phase and class, east edge output skid buffer
   * - ``ctrl_regs``
     -
     - AHB-Lite slave on ``hclk``, configuration snapshot, status, interrupt

Library cells sit behind one wrapper each: ``sram_256x64`` around
``fakeram_256x64``, ``clock_gate`` around the ICG cell with its test enable,
``sync_2ff`` and ``reset_sync``. The block contains 40 SRAM macros, 8 in the
fields and 32 in the tile caches.

Projection loop
---------------

Each direction takes one candidate per cycle. A field word holds two
vertically adjacent cells, and the macro has no write mask, so every update is
a read-modify-write of the whole 64-bit word. From field address to write-back
the loop takes at most 5 cycles:

#. address and bank select;
#. SRAM read;
#. read register;
#. compare and select, in one cycle (the lower cost wins, and on equal cost
   the stored entry stays);
#. write buffer.

Every word in flight, in the pipeline or in a write buffer, is compared by
address with each new read, and the youngest copy is forwarded to the read
register. Two candidates for one word in flight merge into one write.

The scatter follows "DC-SIMD: dynamic communication for SIMD processors",
section 3.2. Candidates travel to their bank over a registered segmented bus on
which traffic already on the bus has priority. A full bank queue stalls ingest
instead of being sized for the worst case. The stall is raised while the queue
still has one free entry for every cycle between raising the stall and the
bus stopping, because at most one candidate per direction arrives in a cycle.

Field window
------------

Each direction holds 64 cell columns x 32 cell rows, used as a circular buffer
over the column stream. For a cell in column ``column`` and strip row ``row``:

- word row ``wr = row >> 1`` (0 to 15);
- slot column ``col = column mod 64``;
- bank ``(wr + col) mod 4``;
- address ``col*4 + (wr >> 2)``.

The diagonal interleave sends the successive words of one column to successive
banks. In a uniform motion field the two candidates of one word arrive on
consecutive cycles and merge, and a projection read never meets a write-back
in the same bank.

Readout of column ``k`` waits until source column
``min(k+24, last column of the frame)`` has been written back, since no later
candidate can land in it. Projection of source column ``s`` waits until column
``s-40`` has been read out and its clears written, so the 64 slots are never
overrun. In steady state readout runs 25 columns behind projection. At the end
of a frame the last 24 columns are read out without waiting for the next
frame.

Readout writes every word of the column back empty after reading it, also in a
short last strip, because a slot that gets no candidate in the next pass must
read as empty. Clears go through the same per-bank write buffers as
write-backs and are forwarded like them, and a younger write to the same word
cancels a pending clear. After every core reset an initialization sweep writes
all 256 words of the 8 field macros empty (256 cycles, banks in parallel)
while ``vec_ready`` is low, so neither power-up contents nor an earlier frame
can read as valid.

Per direction and cycle the banks see one projection read, at most one
write-back, half a readout and half a clear. That is 3 accesses over 4
single-port banks. Bank priority is write-back, projection read, readout,
clear. Readout has a small prefetch buffer and clears wait in a short queue,
so both absorb bank conflicts instead of stalling ingest.

Occlusion, hole fill and classes
--------------------------------

Forward and backward entries of one output cell are read out in lockstep. The
cell is flagged occluded where both are valid and ``abs(vF + vB)`` exceeds
``OCC_THRESH`` in either component, since the two projections then disagree.
The flag travels with the read-out cell to hole fill.

An empty entry takes the valid 3x3 neighbour of lowest cost. Neighbours beyond
the frame's edges or across a strip boundary do not count. With none, the
entry becomes the zero vector. The class of a cell is normal, covered (only
the forward field is reliable) or uncovered (only the backward field), decided
from validity and occlusion flags in its 3x3 neighbourhood. The tie order and
the class rule are given in Interface, section "Hole fill and class".

Hole fill keeps two read-out columns of both directions in flops, so the 3x3
window needs no SRAM.

Gather and tile caches
----------------------

For output pixel ``q`` the previous-frame sample is at ``q - t*vF`` and the
next-frame sample at ``q - (1-t)*vB``, at 1/16 pixel and clamped to the frame.
The four pixels of a cell share one offset, so each frame needs a 3x3 pixel
footprint per cell, which is 2 word columns x 3 rows, or 6 words.

Each tile cache has 16 banks of 256x64, two pixels per word. Pixel ``(x, y)``
is in word column ``wx = x >> 1`` and bank ``{y[2:0], wx[0]}``, so any 2x3
word footprint reads 6 different banks with no conflict. Successive cells of a
column start 2 rows apart, so no bank is read more often than every other
cycle, and every bank is free at least half the time for fills.

A block is 8 pixels x 8 rows (32 words, 2 per bank). Blocks are direct mapped
by set ``{bx[2:0], by[3:0]}``, which gives 128 sets and a window of 64 pixels
x 128 rows. The bank address is ``{set, wx[1]}``. Tags (13 bits plus valid and
pending) are in flops, split into 4 arrays by ``(bx[0], by[0])``, so the up to
four blocks of one footprint are looked up in one cycle. Each set also has a
7-bit last-use count of the queued cells that reference it.

A miss requests the block, which returns as 8 beats of 256 bits, one row of 8
pixels each, in order. Cells wait in the 64-entry queue between lookup and
data read, and a set is not reallocated while a queued cell still references
it. A block becomes present when its 32 words are written. Each fill beat
writes 2 words into each of 2 banks through 2-word per-bank write buffers,
using bank cycles that the gather leaves free.

A uniform pan enters a new block column every 4 cell columns and then needs 9
blocks (72 beats) at once, which the queue alone cannot hide behind 32-cycle
fills. So when a footprint first enters block column ``B``, the gather also
requests the blocks of column ``B+1`` for the same rows. This spreads the 72
beats over the 128 cycles of 4 cell columns, which is 56% of the fill port.

A strip-start prefetch requests the blocks that the first columns of the next
strip will sample. It is computed from their vectors as they are ingested,
about 25 columns before the gather reaches them. A pending fill counts as a
reference, and a prefetch allocates a set only after the last queued use of
the block it replaces, so a block in flight is never taken over.

With these rules the rate holds for fill latencies up to 32 cycles while the
sample offsets of the cells in flight span at most 48 pixels horizontally.
The 24-column projection limit gives this for all content except opposing fast
motions. Outside it, misses stall the gather and the output stays correct.

At a frame boundary the source images change. The first cell of a frame is
gathered only after the last cell of the previous frame has read the caches,
and then every tag is invalidated. Each fill request carries the frame's
sequence bit, so the fill router can tell the two frames' requests apart. We
estimate the stop at a few hundred cycles (the queue drains, then one fill
latency and the first blocks), against 8.3 million cycles for an 8K frame.

Word and beat formats
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Format
   * - Pixel
     - ``{c2, c1, c0}``, 10 bits each
   * - Field entry (32 bits)
     - ``{vx[9:0], vy[9:0], cost[7:0], valid, 3 spare}``
   * - Field word
     - cell row ``2*wr`` in ``[31:0]``, row ``2*wr+1`` in ``[63:32]``
   * - Cache word
     - ``{4'b0, pixel(2k+1), pixel(2k)}``
   * - Fill beat word ``w``
     - ``rsp_data[64w+63:64w]``
   * - Pixel beat lane ``n``
     - ``pix_data[30n+29:30n]``, lanes in the order (x,y), (x+1,y), (x,y+1),
       (x+1,y+1)
   * - Fill request address
     - ``{seq, by[9:0], bx[9:0]}``

The vector beat is given in Interface, section "Vector beats".

Sizing parameter
----------------

``LANES`` is the number of output pixel lanes, 4 (planned) or 2. The four
pixels of a cell must split evenly over the lanes, so 3 is not supported. At 2
lanes a cell leaves in two beats (top row, then bottom row), ``pix_data`` is 60
bits wide, and ingest accepts one beat every other cycle. Throughput is one
pixel per lane per cycle in both cases. Note that 2 lanes give 2.7 Gpixel/s,
below the 3.98 Gpixel/s of 8K at 120 Hz, so 2 is kept as a fallback in case
the trial synthesis goes past the sign-off capacity of about 110,000 cells.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - Core
     - ``core_clk``
     - 0.74074 ns (1.35 GHz)
     - everything except ``ctrl_regs``
   * - Fabric
     - ``hclk``
     - 2.5 ns (400 MHz)
     - ``ctrl_regs``

The two clocks are asynchronous. Setup uncertainty is 22 ps and hold
uncertainty 8 ps on both. Hold closes at the fast corner as well as at SS.

Configuration crosses to the core as a snapshot taken at frame start by a
four-phase level handshake. The core raises ``cfg_req``, the fabric side
captures FRAME_SIZE and PHASE, holds them stable and answers with
``cfg_done``, and both levels return to 0 before the next snapshot. Every
level passes through ``sync_2ff``. A snapshot valid bit, which ``hresetn``
clears, stops the core from taking a snapshot after a fabric reset until
CFG_VALID is written again. The snapshot travels with its frame down the
pipeline, so the tail of one frame and the head of the next each use their
own phase. Status counters and event bits cross back by the same kind of
handshake.

``core_rst_n`` and ``hresetn`` assert asynchronously and release through
``reset_sync`` in their own domain. Other flops reset synchronously or not at
all, because no ASAP7 scan flop has an asynchronous reset. While the core is
in reset, ``vec_ready``, both ``*_fill_rsp_ready``, both ``*_fill_req_valid``
and ``pix_valid`` are low. These outputs are gated by the synchronized reset,
which asserts at once, because their synchronous-reset flops would otherwise
hold a ready or valid high for the first edge of the reset. The fill router
and the pixel sink are reset with the core, and a fill beat that arrives with
no request pending is dropped and counted. What each reset does on its own is
given in Interface, section "Resets".

The modes are ``func`` and ``shift``. In ``shift`` both clock ports run at 10
ns (100 MHz), ``test_mode`` and ``scan_en`` are 1, the reset synchronizers
are bypassed by ``test_mode``, and clock gates are enabled through their test
pin. Scan is full mux-D, with 16 chains in the ``core_clk`` domain (about
2,100 flops each at the planned flop count) and 1 in the ``hclk`` domain, so
no chain crosses a clock. Scan outputs are gated by ``test_mode`` and are
constant in ``func``. The SRAM chip enables are held off while ``scan_en``
is 1. Chains are stitched after placement, ordered by location.

Ports and budgets
-----------------

Every fill and pixel port, in and out, is registered at its edge. The fill
response is registered at the north edge and reaches its 16 banks through two
more register stages. ``*_fill_rsp_ready`` comes from a register, so a
2-entry skid buffer behind the edge register absorbs the beats in flight when
it falls. Both fill channels are plain valid/ready handshakes with responses
in request order. The 32-cycle fill latency is the design assumption for full
throughput, not a bound on the router.

The outside budget is the input and output delay that the constraints set.
The inside figure is what remains for the path between the pin and the port
register, after the setup uncertainty (22 ps) and a 5% derate of what is left.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget
     - Outside (ps)
     - Inside (ps)
   * - Previous-frame fill (``prev_fill_*``)
     - north, west half
     - 65% of ``core_clk``
     - 482
     - 225
   * - Next-frame fill (``next_fill_*``)
     - north, east half
     - 65%
     - 482
     - 225
   * - Vector ingest (``vec_*``)
     - west
     - 40%
     - 296
     - 401
   * - Pixel output (``pix_*``)
     - east
     - 45%
     - 333
     - 366
   * - AHB-Lite and ``irq``
     - south
     - 50% of ``hclk``
     - 1,250
     - 1,167
   * - Test, clocks and resets
     - south
     - 1.25 ns in ``shift``
     - 1,250
     - 8,292

The fill row shows why the north edge is registered. 65% of 740.7 ps is
481.5 ps outside, which leaves 259.2 ps. Less the 22 ps uncertainty this is
237.2 ps, and after the 5% derate about 225 ps. On the input side the port
register's setup (about 25 ps for SDFHx1 at SS) leaves about 200 ps for the
input wire and buffering. On the output side its clock-to-output (about 70 ps)
leaves about 155 ps to reach the pin. Any lateness of the register's clock
comes out of the same figure, which is why the north registers take an early
clock branch.

The port list and the pin function are in Interface. The pin counts are 562 on
the north edge (281 per fill port), 66 on the west, 122 on the east at four
lanes, and 154 on the south (114 AHB-Lite, 36 test and 4 clock and reset),
904 in all.

Floorplan
---------

Utilization is standard-cell area (synthesized, with scan) over core area less
macro area, 58% at the first floorplan. The 40 macros are 16.72 x 42 um each,
28,090 um2 in all. With about 17,000 um2 of cells (see "Timing and size
budget") the core is 17,000 / 0.58 + 28,090, about 57,400 um2. At 1.4:1 that
is about 284 x 203 um. These are planning figures. The outline is recomputed
from the trial synthesis, fixed at RTL freeze and never grown afterwards. The
outline, the pins and the macro placement also stay fixed through the
kit-update ECO.

::

        north: prev_fill_* pins                next_fill_* pins
     +---------------------------------------------------------------------------------+
     | north band: fill receive, fan-out, tags, miss and prefetch                      |
     | west   | FF ch FB | P0 ch P1 P2 ch P3  | centre   | N0 ch N1 N2 ch N3  | east   |
   W | ingest | field    | prev cache         | gather   | next cache         | blend  | E
     | proj   |          |                    | bilinear |                    | output |
     | south band: hole fill, ctrl_regs, crossings, clock root, test                   |
     +---------------------------------------------------------------------------------+
        south: AHB-Lite, test, clocks, resets

Macros stand in columns of 4, abutted vertically, R0 or MY only, because
their pins are on M4 along one long side and they have none on the top or
bottom. A column is 168 um high. Columns face each other in pairs across a
pin channel that holds the pair's address, write-buffer and read registers.
The field pair (forward column FF and backward column FB) sits next to the
projection logic in the west. Cache banks are grouped so that a pair holds one
word-column parity (``wx[0]``). A pair reduces its 8 banks to the 3 row slots
of its word column in the channel, and the centre combines the two pairs. The
gather and bilinear logic sits between the two caches, and blend and the
pixel output registers are at the east edge.

Every cell of a unit has to sit in a region that can hold it, at no more than
65% in any region. The regions below are derived from the planning size
table, with 0.3645 um2 per flop (SDFHx1) and about 0.09 um2 for every other
instance, which reproduces the 17,000 um2. They are estimates and are redone
from the trial synthesis's area per unit.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Area (um2)
     - Contents
     - Cells (um2)
     - Density
   * - North band
     - 284 x 21
     - 5,964
     - fill edge registers, skid buffers and fan-out stages, tags, last-use
       counts, miss and prefetch logic
     - 3,580
     - 60%
   * - South band
     - 284 x 14
     - 3,976
     - hole fill, ``ctrl_regs``, crossings, reset synchronizers, clock root
     - 2,270
     - 57%
   * - West
     - 12 x 168
     - 2,016
     - ingest, scaling, clipping, segmented bus and bank queues
     - 1,290
     - 64%
   * - Field channel
     - 11 x 168
     - 1,848
     - read-modify-write pipeline, write buffers, forwarding, readout
       prefetch and occlusion flag
     - 1,070
     - 58%
   * - Cache channels (4)
     - 9 x 168 each
     - 1,512 each
     - 2-word write buffers, read registers and row-slot select of one pair
     - 765 each
     - 51%
   * - Centre
     - 50.8 x 168
     - 8,534
     - sample positions, gather queue, pair combine, bilinear
     - 5,105
     - 60%
   * - East
     - 7 x 168
     - 1,176
     - blend, output registers and skid buffer
     - 670
     - 57%

The widths add up to the 284 um outline (10 macro columns of 16.72 um, the
west, centre and east regions and five channels), and the regions and macros
add up to the core area. A cache pair holds about 1,700 to 2,000 flops and all
1,112 signal pins of its 8 macros, so its channel is sized from both. With
14 um cache channels the centre would be left 31 um wide and about 99% full,
so the cache channels are 9 um and the field channel 11 um. Blend is placed
east of the next cache to relieve the centre, so the two samples of every
lane (240 bits at four lanes) cross the next cache on M6.

Pins are on M5 or M7 on the north and south edges and on M4 or M6 on the west
and east edges. Pins are spread over their unit's span, not bunched. The 281
pins of each fill port share 142 um of the north edge, about 0.5 um apart.

Signal routing is M1 to M7. The macros block M1 to M4, so wires that cross a
macro column run on M5 to M7. A column of 168 um gives 2,625 M6 tracks at the
64 nm pitch. The wires that cross a column are bounded by the whole read
footprint of both caches (12 words, 768 bits) and the 240 sample bits to
blend, 1,008 in all, which is under 40% of those tracks.

The supply grid is M1 and M2 rails, M8 and M9 straps, and via stacks between
them. The M4 supply pins of every macro are reached by stacks to M8 over the
macro. The block supply pins are the M9 straps. The static IR drop limit is 3%
per rail (18.9 mV at 0.63 V), measured from the M9 straps, with every macro
active at 3 mW (about 4.8 mA each, 190 mA for all 40). The block is one level,
so this limit is not shared with another level inside the block.

The ``core_clk`` root is at the centre of the south edge with a trunk up the
centre region. Port registers are kept within the port skew window of the mean
clock arrival, so the north registers take an early branch. SRAM clock pins
are tapped about 50 ps ahead of the flops (set at the fast corner), which
meets the macros' 50 ps input hold with few buffers and gives the read path
the same 50 ps. ``hclk`` stays in the south band.

Timing and size budget
----------------------

The core period is 740.7 ps. Less the 22 ps setup uncertainty this is 718.7
ps, and a 5% derate leaves about 683 ps from clock pin to clock pin. The scan
flop at SS (SDFHx1, LVT) takes about 70 ps from clock to output at a light
load and about 25 ps of setup, so about 590 ps are left for logic and wire in
one stage. This sets the pipeline:

- every multiply (phase times vector, bilinear weights, blend weights) is a
  stage of its own;
- SRAM read data is registered in the pin channel, and the crossbar takes two
  stages (row-slot select in the channel, pair combine in the centre);
- the compare-and-select of the projection loop is one stage.

The SRAM read takes 218 ps, and we add 10% because the macro has a
typical-only view, so we plan with 240 ps. With the 50 ps early clock the read
path has about 730 ps after uncertainty and derate, of which about 465 ps are
left for the wire to the channel register after the read and its setup. Every
timing figure through the SRAMs rests on the typical-only model and is an
estimate.

SLVT cells are kept to at most 25% of instances, and LVT is unrestricted.

The size table holds the planning estimates. The trial synthesis replaces
them, and its count per unit is checked against this table. The area column
uses the same cell areas as the region table.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances (k)
     - Flops (k)
     - Area (um2)
   * - ingest and projection, with bank queues and write buffers
     - 10
     - 4.5
     - 2,140
   * - readout and hole fill
     - 8
     - 4.7
     - 2,010
   * - gather (positions, tags, last-use counts, queue, requests)
     - 16
     - 10.8
     - 4,410
   * - fill receive, fan-out, write buffers
     - 9
     - 7.0
     - 2,730
   * - read registers and crossbar
     - 12
     - 3.4
     - 2,010
   * - bilinear
     - 20
     - 2.9
     - 2,600
   * - blend and output
     - 5
     - 0.8
     - 670
   * - control and crossings
     - 3
     - 0.8
     - 490
   * - total
     - 83
     - 35
     - 17,050

The sign-off flow fits about 110,000 synthesized cells in one level on ASAP7,
so the planned 83,000 instances leave about 25% of margin. If the trial
synthesis goes past that, ``LANES`` goes to 2.

Throughput measure
------------------

The workload run prints ``FIGURE pixels_per_lane_cycle``, counted as
Interface, section "Throughput" defines it, with the vector source offering a
beat every cycle, the pixel sink always ready and every fill returned 32 cycles
after its request. The target is 1.0. The first strip of a frame is left out
because it starts with cold caches and no strip-start prefetch. The frame
boundary stop is also outside the count.

Verification
------------

The specification and a bit-exact reference model come before the RTL. The
self-checking testbench is written from Interface, independently of the RTL.
It compares every pixel beat with the model, and its port
assertions run in every test (valid held with stable data until the transfer,
no transfer on any core port while the core is in reset). Each run below is a
``+test=`` of the same bench.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checks
   * - ``workload``
     - A textured picture under a pan and a moving object, with sample offsets
       spanning 48 pixels, crossing strip boundaries, fills at 32 cycles
     - Pixel beats against the model, ``pixels_per_lane_cycle`` of at least
       1.0, activity for the power analysis
   * - ``stalls``
     - Random back-pressure and gaps on every valid/ready port, including the
       sink stalled and released under maximum diagonal motion
     - Pixel beats against the model, port assertions
   * - ``core_reset``
     - ``core_rst_n`` alone in mid-traffic, falling just before an edge with a
       valid high, a stray fill beat after release, a beat in the first cycle
       after release
     - Ports low from the falling edge of the reset, 256-cycle sweep, the next
       frame exact, STRAY_COUNT
   * - ``fabric_reset``
     - ``hresetn`` alone in mid-frame, an AHB access in the first cycle after
       release
     - Registers at reset values, the frame in flight finished on its
       snapshot, no snapshot until CFG_VALID is written
   * - ``registers``
     - Every register, every access size, W1C against a new event in the same
       cycle, unmapped addresses
     - Read values, ERROR responses, ``irq``
   * - ``frames``
     - Back-to-back frames with different phases and images, a frame of 96
       rows followed by another frame, a last frame with no successor
     - Pixel beats against the model, sequence bits in requests,
       FRAME_COUNT and FRAME_DONE
   * - ``directed``
     - Collisions, holes, a moving object (body and edges), motion beyond the
       projection limit, a pan at the right frame edge, a static picture,
       strip boundaries with aliasing cache sets
     - Pixel beats against the model, DROP_COUNT
   * - ``latency``
     - Fill latency from 1 to 32 cycles, and beyond 32
     - Pixel beats against the model at every latency

Beside the bench we run:

- a Murphi model of the tile cache's messages (miss, fill, prefetch,
  last-use count and reallocation) and a cycle-by-cycle Murphi model of the
  projection read-modify-write pipeline with its forwarding, merging, clears
  and write buffers, both at the smallest size at which requests collide,
  checked for ownership, data, order and deadlock by ``make model``, before
  the RTL of those units is written;
- the trial synthesis, whose cell and flop count per unit is checked against
  the size table;
- a floorplan check that holds the placed design and the flow's settings to
  this page (utilization, region densities, keep-outs, pin sides, macro
  orientation, scan chains, routing layers);
- a scan shift simulation through every chain;
- a four-state simulation in which no control output is unknown after reset;
- the sign-off command, which covers the bench on RTL and netlists, coverage,
  mutants, equivalence, clock-domain crossings, timing in both modes at both
  corners, and the physical checks.

The models have not run yet. Every counterexample they give becomes a
directed test, and their findings and the choices made to resolve them are
added to this section.
