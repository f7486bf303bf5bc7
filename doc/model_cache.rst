Tile cache model
================

The miss, fill, prefetch, last-use count and reallocation rules of one tile
cache are modelled in Murphi (``model/cache.m``) before their RTL. The core
side moves in whole clock cycles. In each cycle the model takes an offered
cell or none and a free slot behind the data read or none, and then moves
every stage from the state at the start of the cycle, as registers do:

- the lookup, which reads and writes the tags, counts and pending bits in one
  cycle;
- the cell queue, whose head leaves when none of its blocks is pending and
  decrements the counts of its sets;
- the data read one cycle after the head leaves, which checks what the banks
  hold;
- the fill receive path with its skid buffer, the write buffer that drains in
  cycles without a read, and the list of blocks whose last beat has arrived.

The fill source and the wire to the core move on their own, so fills come back
at any latency, in request order and with the beats of one request together.

The checks are:

- ownership: a set whose block a queued cell uses, or whose fill is in flight
  or buffered, keeps that block, and an allocation never meets such a set;
- last-use count: each count equals the number of queued cells that use its
  set;
- data: every word a cell reads was written by the fill of the block it looked
  up, in its own frame;
- order: every beat belongs to the oldest request that is not yet answered,
  and the requests leave in allocation order;
- message: a beat with no request outstanding is an error unless it was sent
  before the reset, and such a beat is never taken as a response;
- deadlock: from every state the core can drain its queue, requests and
  buffers, and no state has only transitions back to itself.

``make model-cache`` runs the model twice. The full-size run leaves out the
liveness proof and explores 642,000 states in about 85 seconds on three
threads. The liveness run keeps one queued cell and one beat per block, since
the proof did not finish within five minutes at full size, and explores
97,000 states in about 70 seconds. Both report no error.

Size
----

The model is the smallest cache in which requests collide: two sets, two tags
per set, two frames, two cells in the queue, two allocated fills, two beats
per block of one word each, a write buffer of one word and a skid buffer of
one beat. A cell demands one block and may prefetch one on the other set, or
only prefetches, which is how the strip-start prefetch enters the lookup. This
gives a demand miss and a prefetch on the same set, a prefetch of a block that
a queued cell still uses, and a frame start with fills in flight.

Decisions
---------

The plan leaves these points open. The model checks them as stated, and the
RTL follows them.

- The lookup reads and writes the line state in the same cycle, so the next
  cell sees every allocation and no bypass is needed.
- A set is busy while it is valid and its count is not 0 or its fill is
  pending. A pending fill is a reference of its own, not a count.
- A demand miss on a busy set stalls the whole cell, with no partial update,
  and retries in the next cycle. A prefetch never stalls. It allocates only a
  set that is not busy and is otherwise dropped.
- A cell commits only when the request list has room for every block it could
  allocate, six in the RTL.
- The counts are decremented when a cell leaves the queue. Its bank read is
  issued in the next cycle, while a new fill of the same set needs at least
  six cycles from allocation to its first bank write.
- A block stops being pending when its last beat has arrived and neither a
  write buffer nor the fan-out stages hold a word of its set. Blocks finish in
  request order.
- The first cell of a frame waits until the queue is empty and no fill is
  pending, prefetches included, and then invalidates every tag. Requests take
  the sequence bit of the frame at allocation.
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
the frame has a further strip, it fetches that box moved down by eight block
rows (one strip), limited to three block columns, ten block rows and the
frame. Under a uniform pan this is the exact set of blocks the next strip
starts with. The box goes through the lookup as prefetch-only cells that cover
three block columns and two block rows each, so a strip costs at most five
lookup cycles. The block-column prefetch of the first real cells then takes
over.

Left out
--------

- Four demand ports and two prefetch ports per cell. The model has one of each,
  which exercises the same stall and allocation rules for a single set.
- The request edge register and its ready. The source takes a request
  atomically.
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
