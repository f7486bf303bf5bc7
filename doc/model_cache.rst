Tile cache model
================

The miss, fill, prefetch, last-use and reallocation rules of one tile cache
are modelled in Murphi (``model/cache.m``) before their RTL. The core side
moves in whole clock cycles. In each cycle the model takes an offered cell or
none and a free slot behind the data read or none, and then moves every stage
from the state at the start of the cycle, as registers do:

- the lookup, which reads and writes the tags, last-use stamps and pending
  bits in one cycle;
- the cell queue, whose head leaves when none of its blocks is pending and
  frees the sets it was the last to use;
- the data read one cycle after the head leaves, which checks what the banks
  hold;
- the fill receive path with its skid buffer, the write buffer that drains in
  cycles without a read, and the list of blocks whose last beat has arrived.

The fill source and the wire to the core move on their own, so fills come back
at any latency, in request order and with the beats of one request together.

The checks are:

- ownership: a set whose block a queued cell uses, or whose fill is in flight
  or buffered, keeps that block, and an allocation never meets such a set;
- last use: a set is marked live exactly while a queued cell uses it, and a
  live set holds the number of the last such cell;
- data: every word a cell reads was written by the fill of the block it looked
  up, in its own frame;
- order: every beat belongs to the oldest request that is not yet answered,
  and the requests leave in allocation order;
- message: a beat with no request outstanding is an error unless it was sent
  before the reset, and such a beat is never taken as a response;
- deadlock: from every state the core can drain its queue, requests and
  buffers, and no state has only transitions back to itself.

``make model-cache`` runs the model twice. The full-size run leaves out the
liveness proof. Before cells could read the rows of a pending block it
explored 642,000 states in about two minutes on three threads. With that
rule it had explored 5.5 million states without an error after 37 minutes and
was still running. A run of the same size but with one queued cell explores
1.46 million states in ten minutes and reports no error. The liveness run
keeps one queued cell and one beat per block, since the proof did not finish
within five minutes at full size, and explored 97,000 states in about a
minute and a half with no error before the rule, which does not change it at
one beat per block.

Last-use stamps
---------------

Each set has a live bit and a stamp. A cell is numbered by its queue slot.
When the lookup commits a cell, every set that the cell uses gets the cell's
number as its stamp and becomes live. When the queue head leaves, each of its
sets whose stamp still holds the head's number stops being live, because no
later cell uses it. A set is busy while it is valid and live or pending.

The first version kept a 7-bit count of the queued cells per set, which the
lookup raised and the queue head lowered in the same cycle. Every one of the
128 sets then needed its own adder and a compare against six lookup and four
release ports, and the counts were two thirds of the tag logic and held the
worst timing paths. A stamp is written through one port per tag array, since
the four blocks of a footprint lie in four different arrays, and the head
compares one stamp per array. The RTL reads that stamp as the cell behind
the head moves up, and clears the match when a later cell stamps the set
before the head leaves. This gives the model's result and leaves only the pop
in the cycle. The head's pending bits are read in the same way and cleared by
every fill that completes while the head waits.

The queue head and the cell behind it count against the queue depth, so a
slot is not given to a new cell while the cell that held it is still in the
queue, and a stamp never names two cells. The model numbers its cells the same way. Because numbers
are only compared, the model counts them from the oldest queued cell, which
merges states that differ by a rotation of the numbers.

Size
----

The model is the smallest cache in which requests collide: two sets, two tags
per set, two frames, two cells in the queue, two allocated fills, two beats
per block of one word each, a write buffer of one word and a skid buffer of
one beat. A cell demands one block and may prefetch one on the other set, or
only prefetches, which is how the strip-start prefetch and its retries enter
the lookup. This gives a demand miss and a prefetch on the same set, a
prefetch of a block that a queued cell still uses, and a frame start with
fills in flight.

Decisions
---------

The plan leaves these points open. The model checks them as stated, and the
RTL follows them.

- The lookup sees the line state as the previous commit left it. The model
  reads and writes it in one cycle. The RTL writes tags, stamps and pending
  bits from registers one cycle after the commit and forwards those
  registers to the next lookup wherever they name its sets, which gives the
  same result and keeps the lookup apart from the 128 write enables.
- A pending fill is a reference of its own, apart from the live bit.
- A demand miss on a busy set stalls the whole cell, with no partial update,
  and retries in the next cycle. A prefetch never stalls. It allocates only a
  set that is not busy and is otherwise dropped.
- A cell that allocates commits only when the request list has room for four
  blocks, one per tag array. The model enters a lookup's blocks into the list
  at once. In the RTL they enter two per cycle, and the cycle after an
  allocation of three or four blocks allocates nothing, because the list
  counts the blocks only when they arrive. Request order is the same in both:
  allocation order, demand misses first within one lookup.
- A set is freed in the cycle its last user leaves the queue. Its bank read
  is issued in the next cycle, while a new fill of the same set needs at
  least six cycles from allocation to its first bank write.
- A block stops being pending when its last beat has arrived and neither a
  write buffer nor the fan-out stage holds a word of its set. Blocks finish in
  request order.
- A cell may leave the queue while one of its blocks is still pending, once
  the words it reads are in the banks, the word drained in that cycle
  included. In the RTL this holds for the rows of the block being received
  and of the oldest block that waits for its writes. The model allows it for
  every block, which covers both. A cell then waits for the last rows of a
  fill only if it reads them, which saved the last cycles of the workload run
  where a strip starts on sets that the end of the previous strip used.
- The first cell of a frame waits until the queue is empty and no fill is
  pending, prefetches included, and then invalidates every tag. A request
  takes the sequence bit of the frame when it leaves, which is the frame of
  its allocation because a frame starts with no fill pending.
- A fill beat is dropped as stray when no request is outstanding. This relies
  on beats left from before a core reset arriving before the source takes the
  first request after it. The field initialization keeps ``vec_ready`` low for
  256 cycles after a reset, so no request can be made earlier.

Strip-start prefetch
--------------------

The gather sees only filled vectors, in gather order, so the blocks of the
next strip's first columns cannot be computed from their own vectors in time.
We take them from the current strip instead. While the lookup passes column 0
of a strip it keeps the bounding box of the blocks that those cells use. When
it reaches the first cell of column ``W - 8`` (column 1 for ``W`` up to 9), and
the frame has a further strip, it fetches two block columns from the left of
that box, moved down by eight block rows (one strip) and limited to ten block
rows and the frame. Under a uniform pan this covers the blocks that the next
strip starts with and the column after them. The box goes through the lookup
as prefetch-only cells of two block columns and two block rows each, which
take the lookup only in cycles in which the request list has room.

Row A22 of Design review changed two points after the model was run: the
window's left edge also follows the middle rows of column 0, and the strip
prefetch waits for room for eleven blocks. Both choose which blocks are
prefetched and when. The model's source offers a prefetch-only cell of any
block in any cycle, so both lie within what it checked, and it was not run
again.

The end of a strip often uses sets that the start of the next one needs. A
strip block is therefore not allocated while its set is busy, nor while the
set holds a block that the strip's cells may still use, which they may not
have queued yet. Such a block is kept in a short list, two per tag array, and
looked up again as a single prefetch once its set is free and the block in it
is no longer kept. Without the list, the first cells of each strip in a
48-pixel pan waited for one fill latency.

Rows A29 and A30 of Design review added a window port after the model was
run, and widened the keep rule to the blocks that the strip's later columns
may sample. The port looks up a prefetch block in a tag array that the cell
in the lookup leaves unused, allocates only a set that is not busy, and only
with room in the request list. Beside a cell's demand it is the model's
prefetch on the other set. Beside a cell's demand and the cell's own block
ahead it makes three lookups in one cycle, which the model's two sets do not
hold, so that case is not checked. The keep rule only withholds prefetches,
which the model covers. The model was not run again.

Row A31 added early fills: a demand miss may take a set that queued cells
still read, and the fill's bank writes wait until the last of them has left.
The model's ownership rule, that a busy set is never reallocated, does not
hold for them, and the model has no early fill, so it checks neither the hold
nor the rule that the queued cells up to the last reader ignore the new
block. The model was not extended or run for them. The bench cases of row
A31, the bench runs through the sign-off command and the campaign of run 035
exercise them at the ports.

Left out
--------

- Four demand ports and four ports for the column ahead per cell, with one
  allocation per tag array and cycle. The model has one port of each kind,
  which exercises the same stall and allocation rules for a single set. A
  block ahead that meets a demand miss in its array is dropped, which is a
  prefetch drop the model covers.
- The deferred strip blocks and their retries. They reach the lookup as
  prefetch-only cells, which the source of the model offers at any time.
- The request edge register and its ready. The source takes a request
  atomically.
- Rows. A word of the model stands for a row of a block, and a cell names
  the words it reads.
- Positions, bank mapping, the crossbar and pixel values. The data check works
  on block identity.
- A two-word write buffer and a two-beat skid buffer. With both the run passed
  1.2 million states after five minutes without finishing, so they were cut to
  one.
- The liveness proof at full size, as stated above.

Counterexamples
---------------

The first two rows were found while the model was written, and the others by
breaking one rule of the model to see the checks fail. Each is a directed test
for the testbench, which compares every cell with the reference model.

.. list-table::
   :header-rows: 1

   * - Change to the model
     - Failure
     - Directed test
   * - Beats left from before a reset may arrive after the first new request
       is taken
     - The stale beat is written as the first beat of the new block (7 steps)
     - Core reset in mid-traffic with a fill beat held by the source. The beat
       must count in STRAY_COUNT and every cell after the reset must match.
   * - The stale beat may only arrive before the first new request, and the
       source waits behind it
     - Deadlock of the model's own guard, which led to the assumption above
       (5 steps)
     - Covered by the test above.
   * - A pending fill does not make its set busy
     - A prefetch or miss takes over a set whose fill is in flight (10 s)
     - A strip boundary under a 48-pixel pan whose first block column aliases
       the sets that the end of the strip uses, with 32-cycle fills.
   * - The first cell of a frame waits for the queue only
     - The tags are invalidated with a prefetch in flight, and its beats land
       in a set of the new frame (20 s)
     - Back-to-back frames with different images and random fill latency of
       1 to 120 cycles.
   * - The queue head ignores pending fills
     - A cell reads a word that was never filled (under 1 s)
     - Random vectors with fill latency above the queue depth and the pixel
       sink always ready.
   * - A leaving cell frees every set it used, whatever the stamp
     - A set that a later queued cell still uses is reallocated under it
       (14 steps)
     - Random vectors with small motion, so that successive cells share
       blocks, and fill latency up to 120 cycles.
   * - Cells are numbered modulo one less than the queue depth
     - A stamp names both a leaving cell and a queued one, and the set is
       freed under the queued one (14 steps)
     - A full queue behind a head that waits for a fill of 120 cycles, so
       that every slot is in use when the head leaves.
   * - A cell leaves once any word it reads of a pending block is written
     - A cell reads a word never filled (5 steps)
     - Random vectors with fill latency above the queue depth, so that cells
       meet blocks in every stage of their fill.
   * - The word waiting in the write buffer counts as written even when a
       read takes the banks in that cycle
     - A cell reads a word never filled (14 steps)
     - A fill whose last rows meet bank reads in every cycle, with the pixel
       sink always ready.
