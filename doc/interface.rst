Interface
=========

The block builds one output frame between a previous and a next frame, at a
phase set per frame. This page gives everything that can be seen at the ports
and registers. A testbench and a reference model are written from it alone.

All arithmetic below is on integers. ``>>>`` is an arithmetic shift right (it
rounds towards minus infinity). Vectors are signed 10-bit values in quarter
pixels (S8.2). A cell is 2x2 pixels. ``W`` is the frame width in cells and
``H`` the frame height in cell rows, from the FRAME_SIZE register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.35 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 400 MHz, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - Fabric reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - Scan controls, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17
     -
     - Scan chains 0 to 15 on ``core_clk``, chain 16 on ``hclk``. ``scan_out`` is 0 while ``test_mode`` is 0
   * - ``vec_valid``, ``vec_ready``, ``vec_data``
     - in, out, in
     - 1, 1, 64
     - core
     - Vector beats
   * - ``prev_fill_req_valid``, ``prev_fill_req_ready``, ``prev_fill_req_addr``
     - out, in, out
     - 1, 1, 21
     - core
     - Block requests for the previous frame
   * - ``prev_fill_rsp_valid``, ``prev_fill_rsp_ready``, ``prev_fill_rsp_data``
     - in, out, in
     - 1, 1, 256
     - core
     - Block data for the previous frame
   * - ``next_fill_*``
     -
     -
     - core
     - The same six ports for the next frame
   * - ``pix_valid``, ``pix_ready``, ``pix_data``
     - out, in, out
     - 1, 1, 30 x LANES
     - core
     - Output pixel beats
   * - ``hsel`` ... ``hresp``
     -
     -
     - fabric
     - AHB-Lite slave, 32-bit data: ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hready``, ``hwdata[31:0]``, ``hrdata[31:0]``, ``hreadyout``, ``hresp``
   * - ``irq``
     - out
     - 1
     - fabric
     - Interrupt, active high level

``LANES`` is a parameter of the top, 4 or 2. It is 4 in this design.

Every valid/ready port follows the same rules. A transfer takes place on a
rising clock edge where valid and ready are both 1. Once valid is 1 it stays 1,
with its data unchanged, until the transfer. Ready may rise and fall at any
time and may wait for valid.

Vector beats
------------

One beat carries the vectors of one output cell.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[9:0]``
     - ``vf.x``, forward vector of the previous-frame cell, horizontal
   * - ``[19:10]``
     - ``vf.y``, forward vector, vertical
   * - ``[27:20]``
     - ``cf``, forward match cost, unsigned
   * - ``[37:28]``
     - ``vb.x``, backward vector of the next-frame cell, horizontal
   * - ``[47:38]``
     - ``vb.y``, backward vector, vertical
   * - ``[55:48]``
     - ``cb``, backward match cost, unsigned
   * - ``[56]``
     - ``sof``, start of frame
   * - ``[63:57]``
     - reserved, ignored

A frame is ``W x H`` beats. It is cut into strips of 32 cell rows, the last
strip taking the remaining ``H mod 32`` rows when that is not 0. Beats come
strip by strip from the top. Within a strip they come column by column from
the left, and top to bottom within a column. Pixel beats leave in the same
order.

The block counts beats. The first beat after the last beat of a frame starts a
frame, and so does the first beat with ``sof`` = 1 after a core reset.
``sof`` must be 1 on a beat that starts a frame and 0 on all others; a
mismatch sets STATUS.SOF_ERROR no later than the first pixel beat of its cell,
and ``sof`` is used for nothing else once a frame has started.

The vector source is not reset with the core, so after a core reset it may go
on with the frame that the reset cut. Once the fields are cleared, the block
takes every beat with ``sof`` = 0 that is offered and drops it, at most one
every two cycles, until a beat with ``sof`` = 1 is offered. A dropped beat is
counted nowhere and sets no status bit. The beat with ``sof`` = 1 starts a
frame as above.

Configuration snapshot
----------------------

When the first beat of a frame is at the input, the block takes a snapshot of
FRAME_SIZE and PHASE, provided CTRL.CFG_VALID is 1. It does not accept that
beat until the snapshot has been taken, and waits for as long as CFG_VALID is 0.
The whole frame uses its snapshot, while the tail of the previous frame still
uses its own. A register write that completes in the cycle in which the
snapshot is taken may or may not be included. The frame sequence bit ``seq`` is
0 for the first frame after a core reset and toggles with each frame.

Projection
----------

For a beat at cell ``(cx, cy)``, with ``r = cy mod 32`` its row in the strip
and ``R`` the number of rows in the strip, each direction gives one candidate.
The forward one uses ``v = vf``, ``c = cf`` and ``P = PHASE``. The backward one
uses ``v = vb``, ``c = cb`` and ``P = 256 - PHASE``.

::

   dx = (P * v.x + 1024) >>> 11
   dy = (P * v.y + 1024) >>> 11
   tx = cx + dx
   ty = r + dy

The candidate is dropped, and DROP_COUNT counts it, when ``|dx| > 24``, or
``tx < 0`` or ``tx >= W``, or ``ty < 0`` or ``ty >= R``. Otherwise it goes to
cell ``(tx, ty)`` of the strip's field of its direction. A field entry holds a
vector, a cost and a valid bit, and every entry is empty at the start of each
strip. The candidate is written when the entry is empty or when its cost is
lower than the entry's. On equal cost the entry keeps what it has. Candidates
of one direction are taken in beat order.

When every beat of a strip has been projected, the strip's fields are read
out. For an output cell with forward entry ``F`` and backward entry ``B``:

::

   occ = F.valid and B.valid and
         (|F.x + B.x| > OCC_THRESH or |F.y + B.y| > OCC_THRESH)

Hole fill and class
-------------------

The neighbours of a cell are the 8 cells around it that lie inside the frame
and in the same strip. Each direction is filled on its own. A valid entry keeps
its vector. An empty entry takes the vector of its valid neighbour of lowest
cost. Between neighbours of equal cost the first in this order wins: (-1,-1),
(0,-1), (+1,-1), (-1,0), (+1,0), (-1,+1), (0,+1), (+1,+1), as (column, row)
offsets. With no valid neighbour the vector is (0, 0). Only entries from the
read-out field count, never a filled one.

The class of the cell is computed over the cell and its neighbours. ``nF`` and
``nB`` count the valid forward and backward entries, and ``any_occ`` is 1 when
any of them has ``occ`` set.

- normal, when ``any_occ`` is 0 and both entries of the cell itself are valid;
- otherwise covered when ``nF > nB``, uncovered when ``nB > nF``, and normal
  when they are equal.

Sampling
--------

The filled forward vector ``vF`` samples the previous frame with ``P = PHASE``.
The filled backward vector ``vB`` samples the next frame with
``P = 256 - PHASE``. For a cell at pixel ``(x0, y0) = (2 cx, 2 cy)`` and each
frame:

::

   ox = -((P * v.x + 32) >>> 6)                 offset in 1/16 pixel
   oy = -((P * v.y + 32) >>> 6)
   bx = clamp(16 x0 + ox, 0, 16 (2W - 2))
   by = clamp(16 y0 + oy, 0, 16 (2H - 2))
   xi = bx >> 4, fx = bx mod 16
   yi = by >> 4, fy = by mod 16

Output pixel ``(x0 + a, y0 + b)``, with ``a`` and ``b`` 0 or 1, is interpolated
from the four image pixels ``p00 = I(xi+a, yi+b)``, ``p10 = I(xi+a+1, yi+b)``,
``p01 = I(xi+a, yi+b+1)`` and ``p11 = I(xi+a+1, yi+b+1)``, where an index past
the last column or row of the frame reads that last column or row. For each
10-bit component:

::

   S = ((16-fx)(16-fy) p00 + fx (16-fy) p10 + (16-fx) fy p01 + fx fy p11 + 128) >> 8

Blend
-----

With ``Sp`` from the previous frame and ``Sn`` from the next, each component
of the output pixel is:

- normal: ``((256 - PHASE) Sp + PHASE Sn + 128) >> 8``
- covered: ``Sp``
- uncovered: ``Sn``

A pixel is ``{c2, c1, c0}``, 10 bits each. In a pixel beat lane ``n`` is
``pix_data[30n+29:30n]``. At 4 lanes one beat carries one cell, in the order
``(x0, y0)``, ``(x0+1, y0)``, ``(x0, y0+1)``, ``(x0+1, y0+1)``. At 2 lanes a
cell leaves in two beats, the top row first, with the left pixel in lane 0.

Fill ports
----------

Each fill port reads from one image of the frame pair: ``prev_fill`` from the
previous image and ``next_fill`` from the next. A request address is
``{seq, by[9:0], bx[9:0]}`` and names the block of 8x8 pixels whose top left
pixel is ``(8 bx, 8 by)``. ``seq`` is the sequence bit of the frame whose
images are wanted.

The fill source answers each request with 8 beats, in request order and with
no other beats in between. Beat ``k`` holds image row ``8 by + k``. Word ``w``
of a beat (``rsp_data[64w+63:64w]``) is ``{4'b0, I(8bx+2w+1), I(8bx+2w)}``.
Pixels of a block that lie outside the frame are never used, and the fill
source may return any value for them. Any number of requests may be
outstanding, and the response may follow at any latency. A request is
outstanding from the edge after its transfer until its eighth beat transfers.
A beat that arrives when no request is outstanding is dropped and counted in
STRAY_COUNT.

Every request names a block that holds at least one pixel of the frame. The
block may request the same block more than once in a frame.

Throughput
----------

With the vector source offering a beat in every cycle, the pixel sink always
ready, and every fill answered with its first beat 32 cycles after the request,
or right after the previous response if that is later, and the other beats in
the following cycles, the block is built for one pixel per lane per cycle
within a strip of 16 rows or more, while the sampling offsets of the cells in flight
within one frame span at most 48 pixels horizontally in each image. Beyond
that span, misses stall the output, which stays correct.

Within these conditions the block loses cycles at some strip boundaries.
The following was measured on 1,264 uniform pans (``vb`` = -``vf``) within
these conditions, frames 16 to 3840 cells wide and 48 to 160 rows tall with
last strips of 16 to 32 rows, at ``LANES`` 4 (Verification, section
"Throughput campaign", run 035). Every cycle that these pans lost lies within
``8 + R`` cell columns of a strip's start or end, where ``R`` is the larger
sample offset in cell columns; none was lost farther inside a strip. The
figures are those of the campaign's pans. They are not bounds for the frames
of each group, which can lose more, and no bound has been derived.

.. list-table::
   :header-rows: 1

   * - Frames
     - Pans
     - Pans at 1.0
     - Most cycles that one strip boundary cost
   * - Width a multiple of 32 cells
     - 331
     - 268
     - 52
   * - Other widths, 40 cells and more
     - 728
     - 351
     - 77
   * - Other widths under 40 cells
     - 205
     - 132
     - 81

Without motion every pan a multiple of 32 cells wide gave 1.0, and 10 of the
51 pans of other widths lost cycles at a strip boundary, at most 24 cycles. On a
width that is not a multiple of 32 cells, a strip's last block columns share
cache sets with the next strip's first ones. The next strip's block is
requested as soon as its first cell needs it, but it can be written only once
the last cell that reads the old block has left, a few cells ahead (36 x 48
at PHASE 166 under ``vf`` (-25, -175): 8 cycles, 0.9863). Under motion a
strip start also waits where the next strip's first blocks share sets with
blocks that the strip before still reads in its own rows, which vertical
motion and hole-filled edge rows bring about. The campaign's lowest figure
is 0.9449 (34 x 146 at PHASE 21 under ``vf`` (-173, 76)). The figure of a
frame therefore depends on its cells per strip: at 81 cycles a strip
boundary, a frame 3840 cells wide, whose strips hold 122,880 cells, would
lose under 0.1%.

A shorter last strip is held back by the fill ports. In a strip of ``R`` rows
one block column holds ``4 R`` cells, and their footprints can reach
``ceil((2 R + 2) / 8) + 1`` block rows of each image, at 8 beats a block and
one beat a cycle on each port. From 8 rows down a strip can therefore need
more fill beats than it has cells, and strips of 1 and 2 rows run at no more
than half the rate.

The figure ``pixels_per_lane_cycle`` is the number of output pixels divided by
``LANES`` times the cycles, counted from the cycle of the first pixel beat of
the second strip of a frame to the cycle of the last pixel beat of that frame,
both included. Its target is 1.0.

Between frames the block waits until the last cell of the previous frame has
read its samples before it samples the first cell of the next, and then
forgets all cached blocks, so the first cells of a frame wait for their fills.
A frame start also waits for its configuration snapshot. The last pixel beat of
a frame is sent only after every fill request of the frame has been sent.

Registers
---------

The registers sit on the AHB-Lite port and decode ``haddr[7:0]``. Every
access gets a response with no wait state (``hreadyout`` stays 1), except an
access whose ``hsize`` is not 32-bit, which gets the two-cycle ERROR response
and changes nothing. Reads of unmapped addresses return 0 and writes to them or
to read-only fields are ignored, with an OKAY response. A write takes effect at
the end of its data phase. Bits that the table does not name read 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x00
     - CTRL
     - [0] CFG_VALID, [1] IRQ_EN
     - RW
     - 0
     - CFG_VALID lets the core take configuration snapshots. IRQ_EN enables ``irq``
   * - 0x04
     - FRAME_SIZE
     - [11:0] WIDTH, [27:16] HEIGHT
     - RW
     - 0x0870_0F00
     - Frame width in cells and height in cell rows (3840 x 2160 at reset). Both must be 2 or more
   * - 0x08
     - PHASE
     - [7:0] PHASE, [15:8] OCC_THRESH
     - RW
     - 0x0000_1080
     - Phase in 1/256 of the frame interval, and the occlusion threshold in quarter pixels
   * - 0x0C
     - STATUS
     - [0] CORE_RESET, [1] FRAME_DONE, [2] SOF_ERROR
     - RO, W1C, W1C
     - 0
     - CORE_RESET is 1 while the core is in reset. FRAME_DONE is set when the last pixel beat of a frame is sent. SOF_ERROR is set on a ``sof`` mismatch
   * - 0x10
     - FRAME_COUNT
     - [31:0]
     - RO
     - 0
     - Frames whose last pixel beat has been sent
   * - 0x14
     - DROP_COUNT
     - [31:0]
     - RO
     - 0
     - Candidates dropped by the projection limits
   * - 0x18
     - STRAY_COUNT
     - [31:0]
     - RO
     - 0
     - Fill beats dropped with no request outstanding, both ports
   * - 0x1C
     - ID
     - [31:0]
     - RO
     - 0x4652_4304
     - Identifier, with LANES in the low byte

``irq`` is FRAME_DONE and IRQ_EN. When a W1C write and a new event for the
same bit fall in the same cycle, the bit stays set.

The counters and the status bits of the core are copied to the fabric clock by
a handshake. A read returns a copy that is at most 64 ``hclk`` cycles old. The
counters wrap at 2^32 and restart from 0 at a core reset. They follow the
core, so a fabric reset does not change them.

At the rated clocks a FRAME_DONE or SOF_ERROR event sets its bit 3.9 to 12.4
``hclk`` cycles after the ``core_clk`` edge that raises it (the transfer of the
frame's last pixel beat, or the core's check of the beat whose ``sof`` is
wrong). An event in the last 12 ``hclk`` cycles before ``core_rst_n`` falls
can be lost.

Resets
------

``core_rst_n`` and ``hresetn`` may assert at any time, on their own or
together, and release in their own clock domain.

While the core is in reset, ``pix_valid``, ``prev_fill_req_valid``,
``next_fill_req_valid``, ``prev_fill_rsp_ready`` and ``next_fill_rsp_ready``
are 0. This holds from the cycle in which ``core_rst_n`` falls, before any
clock edge, until the fifth rising ``core_clk`` edge after it rises, and
nothing of a frame that the reset dropped is offered afterwards. The fill
sources and the pixel sink are reset with the core.

The vector source is not, so ``vec_ready`` changes only just after a rising
``core_clk`` edge, a reset included. After ``core_rst_n`` falls, ``vec_ready``
is 0 from the second or third rising edge on (the reset's assertion passes a
two-stage synchronizer), and the block's logic enters reset one edge after
that. A beat taken up to that edge is taken by logic out of reset and then
dropped with the frame. ``vec_ready`` stays 0 while the core is in reset and
for 256 further cycles while the fields are cleared. Resets shorter than a
``core_clk`` cycle are stretched to at least two cycles inside the block.

A core reset drops all frames in flight and the cached blocks. After the reset
the block drops vector beats until one with ``sof`` = 1 is offered, which
starts a frame (Vector beats). Registers keep their
values and the counters restart at 0. At the rated clocks STATUS.CORE_RESET
reads 1 from 1.9 to 3.2 ``hclk`` cycles after ``core_rst_n`` falls. It reads 0
again 2.5 to 3.8 ``hclk`` cycles after the rise, but not before the status
handshake has seen the reset, 3.5 to 6.1 ``hclk`` cycles after the fall. It
therefore reads 1 for at least two ``hclk`` cycles, and a reset shorter than a
cycle of either clock is still seen.

A fabric reset alone returns the registers to their reset values. From the
fall of ``hresetn`` until the first ``hclk`` edge after it rises, ``hreadyout``
is 1 and ``hresp`` is 0, and an ERROR response that the reset cuts short does
not go on after it. The core
finishes the frame it is working on with its snapshot, and takes no further
snapshot until CFG_VALID is written to 1 again. A snapshot whose handshake is
under way when ``hresetn`` falls is either taken whole, with the register
values written before the reset, or not taken. It never holds reset values
or a mixture of old and new bits. A FRAME_DONE or SOF_ERROR event whose bit
would be set while ``hresetn`` is low, or at the first two ``hclk`` edges after
it rises, is lost, and FRAME_COUNT still counts the frame. Events from 12.4
``hclk`` cycles before ``hresetn`` falls until 1.9 cycles before it rises can
therefore be lost (Registers gives the bits' delay), and later ones set their
bits. AHB accesses in the first cycle after ``hresetn`` releases complete
normally.

The block's order is free where this page does not fix it: the latency from a
vector beat to its pixel beat, the timing of ready signals, when fill requests
are made, and whether a block is requested again.
