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
given in Interface and is not repeated here. This page describes the RTL at
commit ``3b1caa6``. It was first written as the plan, and where the design as
built departs from that plan the section says how and why. Design review
lists every such change with the case that made it necessary and the test or
run that covers it.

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

The top ``frc`` holds six units, which pass cells to each other over
valid/ready streams (``readout_cell_t``, ``filled_cell_t`` and
``gathered_cell_t`` in ``frc_pkg``).

.. list-table::
   :header-rows: 1

   * - Top-level unit
     - Contains
     - Job
   * - ``frc_front``
     - ``vec_ingest``, ``proj`` (x2), ``field_bank`` (x2), ``readout``
     - West edge register and skid buffer, beat decode, frame, strip and
       column counters, configuration snapshots, field initialization,
       scaling by phase, rounding and clipping, one candidate queue and one
       read-modify-write loop per direction, readout with the occlusion flag
   * - ``hole_fill``
     -
     - 3x3 fill and occlusion class on the read-out columns, held in flops
       (2 columns x 32 cells x 2 directions)
   * - ``gather``
     - ``tile_cache`` (x2), each with ``sample_position``, ``cache_tags``,
       ``cell_queue``, ``fill_request``, ``fill_receive`` and
       ``footprint_read``
     - Sample positions, block tags with last-use stamps, miss and prefetch
       allocation, fill request list, fill receive path and bank write
       buffers, a 64-cell queue, bank reads, two-stage crossbar and output
       FIFO
   * - ``pipe_stage`` (``u_sample_stage``)
     -
     - One register slice for the footprints on their way from the centre to
       the east edge
   * - ``blend_out``
     - ``bilinear`` (2 x LANES), ``blend`` (LANES)
     - 2x2 taps with 1/16-pixel weights on three 10-bit components, blend of
       the two samples by phase and class in a difference and a multiply
       stage, east edge output skid buffer
   * - ``ctrl_regs``
     - ``ahb_slave``, ``cfg_snapshot_core``, ``cfg_snapshot_fabric``,
       ``status_snapshot_core``, ``status_snapshot_fabric``
     - AHB-Lite slave on ``hclk``, configuration and status handshakes,
       counters, interrupt

Library cells sit behind one wrapper each: ``sram_256x64`` around
``fakeram_256x64``, ``clock_gate`` around the ICG cell with its test enable,
``sync_2ff`` and ``reset_sync``. The block contains 40 SRAM macros, 8 in the
fields and 32 in the tile caches.

The plan had no stage between ``gather`` and ``blend_out``. In the synthesis
of the whole design before it was added, the footprints left the gather's
output FIFO through its read multiplexer and went straight into the first
bilinear multiply at the east edge, and that was the worst path, 124 ps short
(commit ``ba88572``). The register slice gives the trip across the block a
cycle of its own.

Projection
----------

Each direction has the same pipeline, and both take their beats in lockstep
from the beat register of ``vec_ingest``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Scale
     - ``P * v`` as two products, by ``P[8:4]`` and by ``P[3:0]``, with the
       rounding term added to the low one
   * - Clip
     - the two halves added, ``dx`` and ``dy``, range test against the
       projection limit and the strip's edges, bank and address, all
       registered with the candidate
   * - Queue
     - four candidates, in beat order
   * - A (address)
     - bank read issued, or the read skipped when the word is in flight
   * - B (read)
     - SRAM read, read register at the end of the cycle
   * - C (compare and select)
     - base word from M, M2, a cancelled clear or the read register, and
       the lower cost wins (on equal cost the stored entry stays)
   * - M (write-back)
     - the new word written to its bank, M2 keeps it one more cycle

A field word holds two vertically adjacent cells, and the macro has no write
mask, so every update is a read-modify-write of the whole 64-bit word. From
field address to write-back the loop takes four cycles, A to M. A write-back
has the highest bank priority, so it always takes its bank in the cycle it
leaves C, and the plan's fifth stage, a write buffer for write-backs, is not
needed. The per-bank buffers hold clears only.

Every word in flight is in B, C, M or M2. A candidate whose word is in B or C
skips its read and takes the word from M or M2 when it reaches C. A candidate
whose bank is being written back in the same cycle waits one cycle at A and
then reads the bank. When C holds the same word as M, the write-back of M is
dropped and C writes the merged word one cycle later, so two candidates for
one word in flight merge into one write. The matches of A against B and C and
the bank conflict with the write-back are registered a cycle early from the
stages that will hold each candidate, so the issue decision starts from
flops.

The plan scattered candidates over a registered segmented bus into per-bank
queues ("DC-SIMD: dynamic communication for SIMD processors", section 3.2).
We keep the reference's stall-based flow control but not the bus. Ingest takes
a beat only while fewer than five candidates of each direction are on their
way to the issue at stage A, which the queue and stage A can always hold, so
the scale and clip stages never stop and the queue is not sized for the worst
case. Each direction reads its field once per cycle with or without bank
queues, and with one queue in beat order the last candidate of a source
column to leave M is the last of its column. One written-back column count per
direction then gates readout, where per-bank queues would let a column's
candidates finish out of order. A candidate waits at A only for a
write-back to its own bank, for one cycle, which the diagonal interleave
rules out under uniform motion.

The multiply is split and the clipped candidate registered because the scale
stage limited the front end's own synthesis to a least period of 723 ps, 18
ps under the clock before any layout. With the split, the registered clip and
the early hazard flags it reaches 689 ps (commit ``2a3af96``).

Field window
------------

Each direction holds 64 cell columns x 32 cell rows, used as a circular buffer
over the column stream. For a cell in column ``column`` and strip row ``row``:

- word row ``wr = row >> 1`` (0 to 15);
- slot column ``col = column mod 64``;
- bank ``(wr + col * step) mod 4``;
- address ``col*4 + (wr >> 2)``.

The step is the strip's words per column made odd (``ceil(R/2) | 1`` for a
strip of ``R`` rows), modulo 4, which is 1 in strips of 16 and 32 rows, and it
is 1 in strips of 4 rows or fewer. The ingest sends it with each vector beat
and the readout's walker with each read.

The diagonal interleave sends the successive words of one column to successive
banks. In a uniform motion field the two candidates of one word arrive on
consecutive cycles and merge, and a projection read never meets a write-back
in the same bank. The readout reads a column's words in the same bank order
as the projection and keeps off the banks that stage A and the write-back
use. With the plain map ``(wr + col) mod 4`` the bank moves by ``2 - W``
between columns of ``W`` words, and in last strips of 21, 22, 29 and 30 rows,
and at some phases 17, 19 and 23, the readout stayed one bank behind the
projection at one word every other cycle, so the output lost 1 to 2 cycles
a column (row A27). The step must be odd: the readout's bank parity against
the projection's then changes with the number of columns between them.
With an even step (2, for 9 and 13 words) a readout that met the write-back's
bank in every read cycle under motion stayed at one word every other cycle
for the rest of the strip (0.9821 on a 2521 x 49 frame, row A27). Step 3 in
strips of up to 4 rows slowed the readout of 3-row strips.

Readout of column ``k`` waits until source column
``min(k+24, last column of the frame)`` has been written back, since no later
candidate can land in it. Both distances are registered, so the cycle after a
column step is skipped while they catch up. In steady state readout runs 25
columns behind projection. At the end of a frame the last 24 columns are read
out without waiting for the next frame.

Projection of source column ``s`` waits until the readout of column ``s-40``
has queued its clears. The plan asked for the clears to be written, and the
projection model showed that queued is enough: a candidate that reads a word
with a pending clear cancels the clear at stage A and starts from an empty
word. Clears wait in two entries per bank and drain in order, and a readout
read waits while its bank's clear buffer is full, so the clear of a slot is
always written before the slot is read again. This window gate is registered
for the current and for the next column, and a column step selects the
second.

Readout reads and clears only the words that the strip uses, ``ceil(R/2)`` per
column for a strip of ``R`` rows. The plan cleared all 16 words of a column
also in a short last strip. A word below a short strip's rows gets no
candidate, because clipping keeps candidates inside the strip, and it was
cleared when the previous strip read it, so it is still empty. Reading all 16
words would take the readout 16 cycles for each one-beat column of a strip
of one row, and ingest would wait for it.

After every core reset an initialization sweep writes all 256 words of the 8
field macros empty (256 cycles, banks in parallel) while ``vec_ready`` is low,
so neither power-up contents nor an earlier frame can read as valid.

Per direction and cycle the banks see one projection read, at most one
write-back, half a readout and half a clear. That is 3 accesses over 4
single-port banks. Bank priority is write-back, projection read, readout,
clear. A readout read also keeps off the bank of the candidate in stage A,
unless that candidate takes its word from B or C and skips its read. A
registered flag tells this, so the readout grant stays off the issue logic.
Readout has a prefetch buffer of four words, and clears wait
in their buffers, so both absorb bank conflicts instead of stalling ingest.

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
footprint per cell, which is 2 word columns x 3 rows, or 6 words. Each cache
computes its positions in five stages that never stall. Its input ready is a
credit count of eight cells over those stages and an 8-entry lookup FIFO
behind them, and both caches take every cell in the same cycle.

Each tile cache has 16 banks of 256x64, two pixels per word. Pixel ``(x, y)``
is in word column ``wx = x >> 1`` and bank ``{y[2:0], wx[0]}``, so any 2x3
word footprint reads 6 different banks with no conflict. Successive cells of a
column start 2 rows apart, so no bank is read more often than every other
cycle, and every bank is free at least half the time for fills.

A block is 8 pixels x 8 rows (32 words, 2 per bank). Blocks are direct mapped
by set ``{bx[2:0], by[3:0]}``, which gives 128 sets and a window of 64 pixels
x 128 rows. The bank address is ``{set, wx[1]}``. Tags (13 bits plus valid and
pending) are in flops, split into 4 arrays by ``(bx[0], by[0])``, so the up to
four blocks of one footprint, and the four of the column ahead, each lie in a
different array and are looked up in one cycle.

Last use
~~~~~~~~

Each set has a live bit and a 6-bit stamp. A cell is numbered by its slot in
the 64-cell queue. When the lookup commits a cell, every set that the cell
uses takes the cell's number as its stamp and becomes live. When the queue
head leaves, each of its sets whose stamp still holds the head's number stops
being live. A set is busy while it is valid and live, or pending, and a busy
set is reallocated only by an early fill (section "Early fills"). The queue head and the cell behind it count against
the depth, so a number is not reused while its cell is still queued.

The plan kept a 7-bit count of the queued cells per set instead. Every one of
the 128 sets then needed its own adder and a compare against six lookup and
four release ports, the counts were two thirds of the tag logic, and they held
the worst timing paths. A stamp is written through one port per tag array and
the head compares one stamp per array. With the stamps, one allocation per
array and the request list below, the gather alone went from 97,400 to 73,600
cells in synthesis and the tags of one cache from 19,600 to 12,400 (commit
``a3d5702``). The whole design had been 126,000 cells in runs 009 to 016,
above the sign-off flow's capacity, and its tag read multiplexers were the
main source of congestion in the north band.

Lookup and allocation
~~~~~~~~~~~~~~~~~~~~~

The lookup sees the line state as the previous commit left it. Its writes to
the tags, stamps and pending bits land one cycle late from registers, and are
forwarded to the next lookup wherever they name its sets, which keeps the
lookup apart from the 128 write enables.

- A demand miss on a busy set stalls the whole cell, with no partial update,
  and retries in the next cycle, unless it takes the set for an early fill.
- A prefetch never stalls. It allocates only a set that is not busy and is
  otherwise dropped.
- Each tag array allocates at most one block per cycle. A block ahead that
  meets a demand miss in its array is dropped, and the next cell of the
  column asks for it again. The window port (section "Prefetch") looks up
  and allocates only in an array that the lookup leaves unused.
- A cell that allocates commits only when the request list has room for four
  more blocks. The list counts a lookup's blocks only when they arrive, so
  in the cycle after an allocation a cell may allocate only when that
  allocation was one or two blocks, which leave the slots as they arrive,
  and the list has room for five or six blocks. The freeze allowed no
  allocation in that cycle, which cost a cycle whenever the first two cells
  of a column both started a new block column (row A21). With one block
  only, the top cell of each column lost a cycle after the bottom cell of
  the last had allocated the two blocks ahead of its footprint, and full
  strips lost a cycle a block column once the queue's slack was used (row
  A28). The Tile cache model lets a lookup allocate in any cycle in which
  the list has room for its blocks, so its checks take in these rules; it
  does not model the slots.
- A pending fill is a reference of its own, apart from the live bit.

Fill requests
~~~~~~~~~~~~~

Allocated blocks wait in four slots, one per tag array, and enter a 16-entry
request list two per cycle, demand misses first and then by tag array. A
block ahead that entered ahead of a demand miss of the same lookup delayed
the fill that a queued cell waited for: at the start of a 16-row last strip
of a 256-cell frame, the output stopped for four cycles (``tall_frame``,
0.9990). An entry lives from allocation to the last beat
of its response, so the list also gives the set of the block that the next
beat belongs to. An entry is staged behind the request edge register, so
``*_fill_req_ready`` only selects between prepared values. A request leaves
at most every other cycle while ``*_fill_req_ready`` stays 1, against one
block per eight response beats. After ready has held a request, the next entry
is staged behind it and can follow on the next edge. A block that enters an
empty list is staged in the cycle it arrives. The
request list of one cache went from 5,100 to 1,150 cells with this scheme
(commit ``a3d5702``).

Queue and data read
~~~~~~~~~~~~~~~~~~~

Cells wait in the 64-entry queue between lookup and data read. The cell
behind the head is registered, and its pending bits and stamp matches are
found as it moves up and cleared by later completions and stamps, so the pop
only gates a compare of flops.

A cell leaves the queue once each of its blocks is filled, or is one of the
two oldest fills (the block being received, and the oldest one waiting for
its last bank writes) with the rows that the cell reads already in the banks.
The plan made a block present only when all 32 words were written. The first
cells of a strip often use sets that the end of the previous strip held, and
with whole blocks they waited for rows they do not read, so the workload run
measured 0.9951. Reading the rows as they land brought it to 1.0 (commit
``4a8234f``).

The read data are registered after the macros, and the crossbar takes two
stages (row words, then pixels). A cell leaves the queue only with a slot
reserved in the 5-entry output FIFO, because the banks cannot be stalled once
read. Five slots cover the five cycles from the pop to the output, and a slot
freed in a cycle is given out again at once. The footprints leave the FIFO
from flops through a one-hot head select. The first version had six entries,
the size work of commit ``a3d5702`` cut them to four with a bypass, and the
bypass was taken out again to drive the output from flops (commit
``4a8234f``).

Fills
~~~~~

A miss requests the block, which returns as 8 beats of 256 bits, one row of 8
pixels each, in order. The response passes the north edge register, a
2-beat skid buffer and one fan-out stage, and then writes 2 words into each
of 2 banks through 2-word per-bank write buffers, in cycles without a read.
The plan had two fan-out stages. One was taken out with the reads of pending
rows, since every stage delays the rows that a waiting cell reads (commit
``4a8234f``). A block stops being pending when its last beat has arrived and
neither a write buffer nor the fan-out stage holds a word of its set. Blocks
finish in request order.

Early fills
~~~~~~~~~~~

A demand miss whose set is busy only because queued cells still read its
block takes the set at once, rather than stalling until the last of those
cells has left. The set must not be pending, and the tag array must have no
other early fill. The new tag is written and the fill is requested as usual.
Its beats wait in front of the fan-out stage until the set's last reader has
left the queue, so the skid buffer fills and ``*_fill_rsp_ready`` falls. The
last reader is the set's stamp, which is read in the cycle after the commit,
before the new cell's stamp lands. When that cell has already left, no hold is
armed. The cells queued up to the last reader use the old block and do not
wait for the new one. Since a held fill stops every later response, a demand
miss takes a set this way only while the queue holds at most 40 cells. The
last reader then lies at most 8 cells beyond what the 32-cycle fill latency
covers while a cell leaves every cycle. With a deeper queue the stall costs
no output cycle.

The last reader's bank read comes two cycles after it leaves the queue. The
first write of a beat launched in the next cycle comes after that read.
Responses keep request order, and every fill that a cell up to the last reader
waits for was requested before the early fill, so the hold cannot wait on
itself.

We added early fills for the strip starts of frames whose width is not a
multiple of 32 cells, where the next strip's first cells use the sets of the
strip's last block columns (row A31). There the new block can be written only
once the strip's last column has read the old one, a few cells ahead of the
first cell that needs it. The 36 x 48 pan of ``tall_frame`` lost 43 cycles at
one strip start without them and loses 8 with them.

Prefetch
~~~~~~~~

A uniform pan enters a new block column every 4 cell columns and then needs 9
blocks (72 beats) at once, which the queue alone cannot hide behind 32-cycle
fills. So when a footprint first enters block column ``B``, the gather also
requests the blocks of column ``B+1`` for the same rows. This spreads the 72
beats over the 128 cycles of 4 cell columns, which is 56% of the fill port.

The column ahead follows the cells' own samples, and under a uniform pan the
cells of a strip sample in two regions. Cells that the projection reaches
sample at the motion's offset. Cells that it does not reach get the zero
vector from hole fill and sample at their own position. These are the rows
at a strip's top or bottom under vertical motion, and the columns at the
frame's edge that no source projects into: with a leftward motion of ``d``
cell columns, the last ``d`` columns of every strip. Where a strip changes
region, and where the next strip starts, the blocks of the other region have
not been fetched, and one image's samples move by up to 48 pixels from one
column to the next. Two mechanisms fetch them.

The strip-start prefetch requests the blocks that the first columns of the
next strip will sample. The plan computed them from the next strip's own
vectors as they were ingested. The gather sees only filled vectors, in gather
order, so those vectors reach it too late. We take the blocks from the
current strip instead. While the lookup passes column 0 of a strip it keeps
the bounding box of the blocks those cells use, and apart from it the left
edge of the blocks that its middle eight rows (12 to 19) use. At the first
cell of column ``W - 8`` (column 1 for ``W`` up to 9), if the frame has a
further strip, it fetches two block columns, moved down by eight block rows
and limited to ten block rows and to the frame. Where the frame's bottom
leaves the next strip fewer than eight block rows, the window starts no lower
than that strip's first block row. The window starts at the box's left edge
when its two columns reach the middle rows' left edge. Otherwise it starts at
the middle rows' left edge when their footprints span two block columns, and
one column left of it when they span one. These blocks take the lookup in
cycles of their own (turns).

Each tile cache also has a window port, which looks up one block a cycle in
a tag array that the lookup leaves unused in that cycle, so it takes no
lookup cycle. It walks windows, whole block columns over a range of block
rows, row by row:

- the next strip's start, pushed at column ``W - 16`` (column 1 on frames up
  to 32 cells wide): every block column that column 0 of this strip used,
  and the one that its column 1 reaches, over the rows that column 0 used
  moved down one strip and the next strip's own rows;
- a zero edge, pushed at the first cell of a strip (after its top cell) that
  samples a block column or more right of itself and within three block
  columns of the frame's right edge: the two block columns where the cells
  of its row begin to sample their own position, over the strip's own rows.
  No source lies right of the frame, so no candidate lands right of the
  column at which that sample would cross the frame's edge, and the estimate
  adds two pixels for the hole-filled column between;
- that zero edge one strip down, pushed with the next strip's start when its
  columns lie within the first four, where the next strip reaches them
  within 16 cell columns.

A block whose set is busy or kept waits in a list of eight, which the port
looks up again every other cycle until the block hits or is allocated, and
which drops an entry at the second strip start after it entered. The port
allocates only in a cycle after one without allocation and while the request
list has room for the strip-start prefetch.

The end of a strip often uses sets that the start of the next one needs. No
prefetch allocates a set that is busy, nor one whose block the strip's cells
may still use: a block whose row lies within the strip's rows and whose
column lies at or right of the leftmost column that the strip's later cells
can sample. The strip's rows are those that its cells have used since its
first cell, and its own rows with one block row more above and below when
the frame has vertical motion, where hole-filled cells sample. The leftmost
column is that of the held cell moved left by the frame's lowest horizontal
sample offset, and one more. The frame's lowest and highest offsets are
learned from every cell as it passes the position stages, from the sample
position before the clamp, and start from zero with each frame. The keep
rule does not reach beyond one block row, because the next strip's first
rows share the sets of the strip's top rows and the next strip needs them
first: with the whole vertical offset, a 17 x 91 frame at PHASE 146 under
``vf`` (-262, -458) fell from 0.9950 to 0.9365. A strip-start block of the
turns whose set is still in use waits in a short list, two per tag array,
and is looked up again once its set is free. Without the list the first
cells of each strip of a 48-pixel pan waited for one fill latency (Tile
cache model, section "Strip-start prefetch").

Prefetch turns take the lookup only in cycles in which the request list has
room. The next strip's prefetch needs room for eleven blocks, so that it
allocates only while the list holds at most five, and leaves the rest to the
blocks ahead of this strip's cells. These need 56% of the fill port at a
block column start, and the strip's up to 20 blocks (160 beats) share the
other 44%. With the room of a lookup the prefetch took every cycle in which
the list had room at the end of a strip, and the cells that started a new
block column waited for the list to drain: 35 cycles in each window of a
(32, 0) pixel pan (row A22). A turn is chosen a cycle ahead from the
lookup's own allocations. The window port's allocation comes late in the
cycle, and a turn that then finds too little room tries again.

The plan states that with these rules the rate holds for fill latencies up
to 32 cycles while the sample offsets of the cells in flight span at most 48
pixels horizontally, which the 24-column projection limit gives for all
content except opposing fast motions. The throughput campaign (Verification,
section "Throughput campaign") lost no cycle farther than ``8 + R`` cell
columns from a strip's start or end, where ``R`` is the larger sample offset
in cell columns, but lost cycles at many strip boundaries. On widths that
are not a multiple of 32 cells a strip's last block columns and the next strip's
first ones lie in the same sets (block columns ``b`` and ``b + 8``). Where
the next strip's first cells use such a set while the last column of the
strip before still reads it, an early fill requests the block at once, but
its rows are written only after the last reader has left, a few cells ahead,
at one beat a cycle (the 36 x 48 pan of ``tall_frame`` loses 8 cycles, the
40 x 155 pan of ``cache_sets`` 14 to 22 at each strip start). The
direct-mapped cache of 8 block columns and its in-order fill port cannot
avoid this wait. Interface, section
"Throughput", gives the measured figures, and the pending list names the
shortfall. Outside the conditions, misses stall the gather and the output
stays correct.

Frame boundaries
~~~~~~~~~~~~~~~~

At a frame boundary the source images change. The first cell of a frame is
looked up only when the queue is empty and no fill is pending, prefetches
included, and then every tag is invalidated. The plan waited for the queue
alone. The cache model then invalidated the tags with a prefetch in flight,
whose beats landed in a set of the new frame. Each fill request carries the
sequence bit of its frame, which is the frame of its allocation because a
frame starts with no fill pending. We estimate the stop at a few hundred
cycles (the queue drains, the fills in flight end, then one fill latency and
the first blocks), against 8.3 million cycles for an 8K frame.

A fill beat is dropped as stray when no request is outstanding. This relies
on beats left from before a core reset arriving before the source takes the
first request after it. The field sweep keeps ``vec_ready`` low for 256
cycles after a reset, so no request can be made earlier.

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

``LANES`` is the number of output pixel lanes, 4 or 2. The four pixels of a
cell must split evenly over the lanes, so 3 is not supported. At 2 lanes a
cell leaves in two beats (top row, then bottom row), ``pix_data`` is 60 bits
wide, and ingest accepts one beat every other cycle on average. Throughput is
one pixel per lane per cycle in both cases. Note that 2 lanes give 2.7 Gpixel/s, below
the 3.98 Gpixel/s of 8K at 120 Hz.

``LANES`` is 4. The frozen netlist has 109,765 cells, just under the sign-off
flow's capacity of about 110,000 in one level, so the fallback to 2 lanes was
not needed. The changes after the freeze (below) brought it to 114,787 cells,
and the whole sign-off runs of runs 025, 028 and 029 ran at 8 jobs.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

Each change after the freeze has its reason from a report, a review or a
failing test, named in its commit and in Design review:

- The vector port closes on a clock edge, the core's logic enters reset one
  edge later, and beats without ``sof`` are dropped after a core reset (row
  A19, from the second review of the plan, case S3).
- The bilinear stage's vertical products are registered apart from their sum
  (row A18, from the sign-off timing report of a trial layout).
- The fill request list takes demand misses first (row A20, from the failing
  ``tall_frame`` run).
- The strip prefetch keeps the sets of the rows that the strip's cells have
  used, and a lookup may allocate in the cycle after an allocation of one
  block (row A21, from the throughput sweep of run 027, and the new frames
  of ``tall_frame`` and ``cache_sets``, which the frozen RTL fails).
- The next strip's prefetch waits for room for eleven blocks in the request
  list, and its window follows the left edge of column 0's middle rows (row
  A22, from the throughput sweep of run 028, and the frames
  ``strip_end_pan`` and ``strip_window_pan`` of ``tall_frame``, which the
  RTL of run 028 fails).
- The gating synchronizers of the fill and pixel ports release at the fifth
  edge after a core reset rises (row A23), the bus port masks its ERROR
  response from the fall of ``hresetn`` (row A24), a frame's last cell waits
  until no request of the frame is left to send (row A25), and the strip
  window covers both columns of the middle rows and the first rows of a cut
  last strip (row A26). Each comes from a fault seen at the ports after run
  030 and from a bench case that the RTL of run 030 fails.
- The field banks take an odd bank step per strip height, and the readout may
  use the bank of a candidate that merges (row A27). The request list takes
  two blocks a cycle, so a lookup may allocate right after an allocation of
  two (row A28). Both come from the throughput campaign of run 032 and from
  bench cases that the RTL of run 031 fails.
- The held cell of each tile cache's lookup loads on a commit formed without
  the keep rule of prefetches, which a demand lookup never meets. The layout
  of the two mends above closed the lookup's longest loop with no margin; the
  change keeps the function, as an equivalence proof of the module before
  and after showed (run 033).

- Each tile cache has a window port that fetches the blocks of the other
  region where a strip's cells change between the motion's offset and their
  own position, at strip starts and at the zero edge of a strip, and every
  prefetch keeps the blocks that the strip's later columns may sample,
  bounded by the frame's sample offsets (rows A29 and A30). Both come from
  uniform pans at the ports that lost cycles inside strips and at strip
  starts, and from the ``region_edges`` pans of ``cache_sets``, which the RTL
  of run 033 fails. The queued cell of each lookup keeps a multiplexer instead of a
  clock gate, as the held cell does (run 034).
- A demand miss may take a set that queued cells still read, with its fill's
  bank writes held until the last of them has left (row A31). It comes from
  the two uniform pans of the last throughput issue that stayed below 1.0 at
  strip starts, and from the bench bounds of those pans, which the RTL of run
  034 fails.

The netlist of run 035 has 133,167 cells, 41,859 registers and 2,653 clock
gates, with 48,013 um2 of area with the macros, as synthesis counts them
(run 034: 126,693 cells, 41,711 registers, 2,644 clock gates, 47,413 um2;
run 033: 117,510 cells, 40,015 registers, 2,528 clock gates, 46,328 um2;
run 031: 116,037 cells, 39,999 registers, 2,547 clock gates, 46,206 um2;
run 029: 114,787 cells, 39,695 registers, 2,546 clock gates, 46,049 um2;
run 028: 114,355 cells, 39,663 registers, 2,544 clock gates, 46,028 um2;
run 025: 114,096 cells, 39,621 registers, 2,540 clock gates, 45,992 um2).
The outline of the freeze was kept.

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
     - everything except the bus side of ``ctrl_regs``
   * - Fabric
     - ``hclk``
     - 2.5 ns (400 MHz)
     - bus side of ``ctrl_regs``

The two clocks are asynchronous. Setup uncertainty is 22 ps and hold
uncertainty 8 ps on both. Hold closes at the fast corner as well as at SS.

Configuration crosses to the core as a snapshot by a four-phase level
handshake. The core raises ``cfg_req``, the fabric side captures FRAME_SIZE
and PHASE, holds them stable and answers with ``cfg_done``, and both levels
return to 0 before the next snapshot. Every level passes through ``sync_2ff``.
A snapshot valid bit, which ``hresetn`` clears, stops the core from taking a
snapshot after a fabric reset until CFG_VALID is written again. Status
counters and event bits cross back by the same kind of handshake.

The snapshot is requested once the first beat of a frame is at the input and
the previous frame has left the skid buffer, and ``vec_ready`` stays low until
it is taken. The port counts the beats it accepts, closes after the frame's
last beat and opens again with ``cfg_done``. In the first RTL the edge
register took the first beat, and up to two after it, before the snapshot,
and the first frame after a core reset before ``cfg_req`` rose. The
``fabric_reset`` and ``frames`` runs failed on it (commit ``5709115``).

Each snapshot is held in one of two slots, chosen by the frame's sequence
bit, and travels with its frame down the pipeline, so the tail of one frame
and the head of the next each use their own phase. A slot is released when
the frame's last pixel beat has left ``blend_out`` (``frame_done``), and the
next snapshot waits for its slot. At most two frames are therefore in the
block. The gather holds the last cell of a frame until neither tile cache has
a request of the frame left to send, and the tags start no prefetch of the
frame once that cell has reached the cache's output. No request of a frame
therefore leaves after its last pixel beat, and only the two frames in the
block can have fill requests in flight.

``core_rst_n`` and ``hresetn`` assert asynchronously and release through
``reset_sync`` in their own domain. Other flops reset synchronously or not at
all, because no ASAP7 scan flop has an asynchronous reset. The one exception
is the ERROR mask of ``ahb_slave``, a non-scan flop that ``hresetn`` clears
directly and the next ``hclk`` edge sets. It holds ``hreadyout`` at 1 and
``hresp`` at 0 from the fall of ``hresetn`` to the first edge after its
release, so that the port is idle in reset and an ERROR cut short by a reset
does not go on after it. The synchronized reset would release it two edges
late and turn the ERROR of a non-word access in the first cycle after the
release into OKAY. Its release is not synchronized, which can change the
response only of a non-word access sampled at the release edge. While the core is
in reset, ``vec_ready``, both ``*_fill_rsp_ready``, both ``*_fill_req_valid``
and ``pix_valid`` are low. The fill and pixel outputs are gated by a
synchronized reset, which asserts at once, because their synchronous-reset
flops would otherwise hold a ready or valid high for the first edges of the
reset. The fill router and the pixel sink are reset with the core, and a fill
beat that arrives with no request pending is dropped and counted. What each
reset does on its own is given in Interface, section "Resets".

The vector source is not reset with the core, so its port is treated
differently (second review of the plan, case 3 in Design review). A ready
that falls at an asynchronous instant can fall inside the source's setup
window, and its flops can then disagree on whether a beat was taken; and the
core's synchronous-reset flops behind the port would sample an asynchronous
edge as well. The held reset of ``u_core_reset`` is therefore synchronized
once more for its assertion (``u_vec_close``, a two-stage synchronizer). Its
output gates ``vec_ready`` and, one register later, becomes the reset of the
core's logic. The port thus closes on a clock edge, and the logic behind it
enters reset one edge later, so every flop behind the port sees a reset that
changes just after an edge, and no beat is taken by logic in reset. The
``reset_sync`` ahead of it stretches a reset shorter than a cycle to two
cycles, so such a reset still reaches the core. After the reset, and once the
fields are cleared, ``vec_ingest`` takes and drops each offered beat without
``sof`` (one every two cycles, since the port's ready comes from a flop) until
a beat with ``sof`` is offered, so a source that goes on with the frame that
the reset cut is realigned at its next frame.

The fill and pixel gating take their resets from three more synchronizers of
``core_rst_n``, placed beside their ports: ``u_prev_fill_reset`` and
``u_next_fill_reset`` for the handshakes of the two fill ports at the north
edge, and ``u_port_reset`` for ``pix_valid``, instead of the core's own. On the
core's reset tree the gating had only 17 to 31 ps left at synthesis (commit
``ba897d5``), and with one synchronizer in the south band the north fill
ports missed their output budget by 6.5 ps at sign-off (run 022). They have
five stages and release at the fifth edge after ``core_rst_n`` rises, the
last edge at which the core's logic is held in reset. The logic enters reset
only at the fourth edge after the fall and the request lists one edge later,
so for a reset of any length every flop behind the gated outputs has been
reset before its port opens. Inside each tile cache the
tags, the cell queue and the request list take registered copies of the core
reset, which keeps the reset tree off their late paths. They leave reset a
cycle after the rest, before any cell can reach them.

The status counters (FRAME_COUNT, DROP_COUNT, STRAY_COUNT) are kept as two
16-bit halves with the carry into the high half registered, and the copy for
the fabric adds a carry still on its way, so every value read is exact with a
16-bit carry chain per stage.

The modes are ``func`` and ``shift``. In ``shift`` both clock ports run at 10
ns (100 MHz), ``test_mode`` and ``scan_en`` are 1, the reset synchronizers
are bypassed by ``test_mode``, and clock gates are enabled through their test
pin. Scan is full mux-D, with 16 chains in the ``core_clk`` domain (about
2,400 flops each with the frozen netlist) and 1 in the ``hclk`` domain, so no
chain crosses a clock. Twenty flops have an asynchronous reset and stay off
the chains: the nineteen of the five reset synchronizers and the bus port's
ERROR mask. Scan outputs are gated by
``test_mode`` and are constant in ``func``. The SRAM chip enables are held
off while ``scan_en`` is 1. Chains are stitched by location after placement
and reordered once the clock tree is built, so that the flops of one clock
leaf follow each other (Floorplan, section "Clock").

Ports and budgets
-----------------

Every fill and pixel port, in and out, is registered at its edge. The fill
response is registered at the north edge, and a 2-entry skid buffer behind
the edge register absorbs the beats in flight when ``*_fill_rsp_ready``
falls, so that ready comes from a register. One fan-out stage then takes the
beat to the bank write buffers (see "Fills"). Both fill channels are plain
valid/ready handshakes with responses in request order. The 32-cycle fill
latency is the design assumption for full throughput, not a bound on the
router.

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
comes out of the same figure.

The plan gave the north registers an early clock branch. As built the tree is
balanced and every port register is held within 37 ps (5% of the period) of
the mean flop arrival at each corner, which the north registers met without a
branch of their own (-14.0 to 19.0 ps at the slow corner at the finish of run
019). The fill
response inputs still need 60 to 70 ps of hold delay at the fast corner,
because their budget counts from the mean arrival with a minimum input delay
of 0, and the buffers for it take about 190 ps of the 259 ps at the slow
corner (runs 018 and 019).

The port list and the pin function are in Interface. The pin counts are 562 on
the north edge (281 per fill port), 66 on the west, 122 on the east at four
lanes, and 154 on the south (114 AHB-Lite, 36 test and 4 clock and reset),
904 in all.

Floorplan
---------

The floorplan follows the data flow. Vectors enter in the west, projection
and the field pair sit beside the west edge, the gather and bilinear logic
lie between the previous-frame and the next-frame cache, and pixels leave in
the east. Both fill ports enter from the north, where a band above the macro
columns holds the fill receive paths, request lists and tags. A south band
holds hole fill, the registers, the crossings, the clock root and test.

Macros stand in columns of 4, R0 or MY only, because their pins are on M4
along one long side. Columns face each other in pairs across a pin channel
that holds the pair's address, write-buffer and read registers. Each cache
pair holds one word-column parity (``wx[0]``), and the field pair holds the
forward banks in one column and the backward banks in the other.

The outline is computed from the synthesized cell area with scan at 58%
utilization and an aspect of 1.4:1, plus the 40 macros, and is written into
the flow settings at RTL freeze and never grown afterwards. The outline, the
pins and the macro placement also stay fixed through the kit-update ECO. The
numbers as built, with their derivations, are in Floorplan. The placed design
departs from the plan as follows:

- Stacked macros stand two M4 tracks (0.096 um) apart instead of abutting.
  Abutted macros left every wire into their top and bottom pins short of M4
  spacing, 60 router markers in run 001.
- Cells keep 1.08 um off the macros. The platform's 10 um halo was turned by
  the placer into soft blockages that took 8 um from every channel (run
  010).
- Channels are sized from the flops that placement put into them, so the
  field channel is narrower than planned, because the forward field registers
  sit beside projection, and the cache channels are wider. The strips and
  bands share the rest in proportion to their cell area.
- The supply grid has M9 straps at 5.4 um with via stacks four cuts wide, and
  the macro columns are placed clear of every strap edge. At 7.2 um the drop
  missed 3% on the synthesized design (runs 012 and 015).
- SRAM clock taps aim at both corners, 50 ps ahead of the flop mean at the
  fast corner and the same share of the mean at the slow one. Taps aimed at
  the fast corner alone led by up to 161 ps at the slow corner and gave
  2,835 hold buffers on the read paths in run 018, none in run 019.

Signal routing is M1 to M7. The macros block M1 to M4, so wires that cross a
macro column run on M5 to M7. A column of 168 um gives 2,625 M6 tracks at the
64 nm pitch. The wires that cross a column are bounded by the whole read
footprint of both caches (12 words, 768 bits) and the 240 sample bits to
blend, 1,008 in all, which is under 40% of those tracks.

The static IR drop limit is 3% per rail (18.9 mV at 0.63 V), measured from the
M9 straps, with every macro active at 3 mW (about 4.8 mA each, 190 mA for all
40). The block is one level, so this limit is not shared with another level
inside the block. Run 016 met it after the clock tree (15.4 mV on VDD, 18.4
mV on VSS), but the finish of run 019 gave 20.4 and 19.3 mV after the SRAM
taps moved, which is over the limit and not yet explained.

Timing and size budget
----------------------

The core period is 740.7 ps. Less the 22 ps setup uncertainty this is 718.7
ps, and a 5% derate leaves about 683 ps from clock pin to clock pin. The scan
flop at SS (SDFHx1, LVT) takes about 70 ps from clock to output at a light
load and about 25 ps of setup, so about 590 ps are left for logic and wire in
one stage. This sets the pipeline:

- every multiply (phase times vector, bilinear weights, blend weights) is a
  stage of its own, and the projection's scale multiply is split by the high
  and low phase bits;
- the blend takes a difference stage (``Sn - Sp``, or a zero difference for an
  occluded pixel) and a multiply stage (``256 Sp + PHASE (Sn - Sp)``), with a
  registered copy of PHASE in each lane, because the multiply followed a
  subtract and a 12-way PHASE fan-out in one cycle (commit ``c78fb12``);
- SRAM read data is registered next to the macros, and the cache crossbar
  takes two stages;
- the compare-and-select of the projection loop is one stage;
- the footprints are registered once between the gather and the bilinear
  stage;
- the status counters carry 16 bits per stage.

The SRAM read takes 218 ps, and we add 10% because the macro has a
typical-only view, so we plan with 240 ps. With the 50 ps early clock the read
path has about 730 ps after uncertainty and derate, of which about 465 ps are
left for the wire to the channel register after the read and its setup. Every
timing figure through the SRAMs rests on the typical-only model and is an
estimate.

SLVT cells are kept to at most 25% of instances, and LVT is unrestricted.

The frozen netlist (``build/synth/frc.synth.v``, synthesized from the RTL at
commit ``3b1caa6``) gives the size below. Its timing estimate, which counts
wires, the clock tree and port buffers before layout, misses the clock by
128 ps. The worst path runs in the previous-frame cache from the write
buffer valid flags of the fill receive path to the read index of the cell
queue, which is the rows-in-bank check that gates the queue pop. The routed
figures are in the runs table. The last routed netlist, an older one with
the scale multiply split and 110,352 cells, ended run 019 at -84.0 ps setup
at the slow corner and 1.3 ps hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Frozen netlist
   * - Cells, with the 40 macros
     - 83,000 (estimate)
     - 109,765
   * - Registers
     - 35,000 (estimate)
     - 38,681
   * - Clock gates
     - n/a
     - 2,479
   * - Standard-cell area (um2)
     - 17,050 with scan flops (estimate)
     - 17,840 before the scan swap
   * - Macro area (um2)
     - 28,090 (footprint)
     - 27,519 (Liberty area)
   * - Total area (um2)
     - n/a
     - 45,358
   * - SLVT share of cells
     - at most 25%
     - 5.3%

The swap to scan flops adds 0.0729 um2 per flop, about 2,800 um2 for this
netlist (estimate), which the flow counts when it computes the outline.

The combinational cells of the frozen netlist carry no unit name, so cells and
area per unit are not given from it. Its registers carry their instance path,
and we counted them per unit. The plan's flop estimates are set beside them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan flops (k, estimate)
     - Registers, frozen netlist
   * - ``frc_front``: ingest, projection, field read registers, readout
     - 4.5 and part of 4.7
     - 3,215
   * - ``hole_fill``
     - the rest of 4.7
     - 5,048
   * - ``gather``, previous-frame cache
     - 21.2 for both caches
     - 14,378
   * - ``gather``, next-frame cache
     -
     - 13,388
   * - ``u_sample_stage``
     - none
     - 568
   * - ``blend_out``: bilinear, blend, output
     - 3.7
     - 1,621
   * - ``ctrl_regs`` and reset synchronizers
     - 0.8
     - 463
   * - total
     - 35
     - 38,681

In the netlist of run 031 the previous-frame cache holds 3,641 registers in
its tags, 3,433 in the fill receive path, 2,472 in the cell queue, 1,461 in
the output FIFO, 960 in the bank read registers, 919 in the lookup FIFO, 655
in the footprint read, 481 in the position stages and 477 in the request list.
The next-frame cache is the same but for its queue and FIFOs, which carry
fewer side bits (1,812 in the queue). The tile caches, with 72% of the registers, are where the plan
undercounted.

Per-unit cell figures exist only from earlier syntheses of single units, each
named by its commit: the gather alone at 97,400 cells with last-use counts and
73,600 with stamps (commit ``a3d5702``), hole fill at about 9,900 cells and
1,940 um2 after its one-hot row select (commit ``2cd7b73``), and ``blend_out``
at 1,823 um2 (commit ``1f3856e``). The netlist of runs 009 to 016 had 126,000
cells, 37,700 flops and 18,990 um2 of cells. The register counts above are
taken from the frozen netlist only.

Throughput measure
------------------

The workload run prints ``FIGURE pixels_per_lane_cycle``, counted as
Interface, section "Throughput" defines it, with the vector source offering a
beat every cycle, the pixel sink always ready and every fill returned 32 cycles
after its request. The target is 1.0. The first strip of a frame is left out
because it starts with cold caches and no strip-start prefetch. The frame
boundary stop is also outside the count. At commit ``3b1caa6`` the run gives
1.0 on its two 64 x 48 frames, whose pan puts every sample 48 pixels from its
cell.

Verification
------------

The specification and a bit-exact reference model came before the RTL. The
self-checking testbench is written from Interface, independently of the RTL,
compares every pixel beat with the model, and runs its port assertions in
every test. Its runs, what each checks and its limits are in Verification.
At commit ``3b1caa6`` all nine runs pass in the bench (``workload``,
``stress``, ``core_reset``, ``fabric_reset``, ``registers``, ``frames``,
``projection``, ``fill_sweep`` and ``proj_hazards``), together with the bench
check's items for the clocks, the reset and the instance of ``frc``.

Two Murphi models ran before the RTL of their units, at the smallest size at
which requests collide. Projection pipeline model covers the read-modify-write
loop of one direction cycle by cycle, and Tile cache model covers the
lookup, last-use stamps, fills and prefetch of one cache. Their decisions are
those given above, in "Projection", "Field window" and "Gather and tile
caches", and each of their counterexamples is a directed case of the bench
(``proj_hazards``, the stray beats of ``core_reset``, the aliasing sets and
slow fills of ``fill_sweep`` and the fill latency of ``frames``). The
projection model reports no error. The cache model reported no error at full
size before cells could read the rows of a pending block. With that rule it
reports no error with one queued cell, and its full-size run had not finished
after 37 minutes.

Beside the bench and the models, the floorplan and scan target check, the
scan shift simulation and the four-state reset simulation are described in
Project checks, and the sign-off command covers the bench on netlists,
coverage, mutants, equivalence, clock-domain crossings, timing in both modes
at both corners, and the physical checks. Which of these covers each review
finding, and its state, is in Design review.
