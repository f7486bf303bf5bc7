Verification
============

The top-level testbench ``frc_tb`` drives the block only at its ports, and
checks every pixel beat against a bit-exact reference model. Both are written
from Interface alone, without reference to the RTL.

Testbench
---------

- ``tb/frc_model.sv`` holds the reference model. For each frame it takes the
  vector beats, the configuration and the image key, and computes projection,
  the occlusion flag, hole fill, the class, bilinear sampling and the blend for
  every cell. It also counts the dropped candidates and keeps the class and
  occlusion flag of each cell, so that a directed case can check that its
  scene shows what it is meant to.
- Images are procedural. Each pixel is an integer hash of the image key, the
  image (previous or next) and its position, so a sample taken from the wrong
  position, image or frame does not match.
- ``tb/frc_fill_source.sv`` is one fill source per port. It answers each
  request with the 8 beats of its block, in request order, at a latency and
  with gaps and request back-pressure set by the run. It checks the sequence
  bit and that every request names a block with a pixel in its frame. It can
  offer a stray beat, also during a core reset, and hold it until it is taken.
- The vector source and the pixel sink each have a valid or ready percentage,
  and the vector source can hold valid low for a set number of cycles before
  a given beat. The sink compares each beat with the model and times the
  throughput figure.
- The AHB-Lite master drives 0.1 ns after each ``hclk`` edge, because core
  edges can fall in the same time step. It checks the response of every
  access: no wait state for a word access, and the two-cycle ERROR for any
  other size.
- The fill sources, the vector source and the sink are reset with the core at
  the clock edge, so a valid is still high at the first edge of a reset.

Before the first reset the bench judges no output. From the fall of
``core_rst_n`` on, immediate assertions hold ``vec_ready``, ``pix_valid``,
both ``*_fill_req_valid`` and both ``*_fill_rsp_ready`` at 0, 1 ps after the
fall and at every core clock edge while the reset is low.

``core_clk`` runs at ``+period_ns`` (0.74074 ns by default) and ``hclk`` at
2.5 ns. ``slow_core`` sets the core clock to 3 ns with ``+core_ns``, slower
than ``hclk``, because Interface makes the two clocks asynchronous. A watchdog ends every run after 100 us (``+watchdog_us``).
Most frames are at most 64 x 48 cells, so their second strip is 16 rows.
``cache_sets`` runs a frame of three strips and ``tall_frame`` one of 65.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checked besides every pixel beat
   * - ``workload``
     - Two 64 x 48 frames, a uniform pan of (+96, +4) pixels at PHASE 128, so
       every candidate lands 24 columns away, 32-cycle fills, source and sink
       never stalled
     - ``pixels_per_lane_cycle`` of each frame, the lowest printed as
       ``FIGURE`` and held to 1.0; counters, FRAME_DONE and ``irq``
   * - ``stress``
     - Random vectors with collisions, equal costs and 4 to 6% wild vectors
       past every limit, back-pressure on all six handshakes, fill latency 1
       to 32, a 600-cycle sink stall, two frame sizes and phases
     - FRAME_COUNT, DROP_COUNT against the model
   * - ``core_reset``
     - A core reset in mid-traffic with a stray beat on each fill port offered
       during the reset and held after it, and a second reset falling 20 ps
       before an edge while ``vec_valid`` is high
     - STATUS.CORE_RESET during the reset, AHB access and vector beat in the
       first cycle after it, ``vec_ready`` low for at least 256 cycles,
       STRAY_COUNT of 2, no request before the stray beats are taken, counters
       restarting at 0, sequence bit 0 after each reset
   * - ``fabric_reset``
     - A fabric reset in mid-frame, then the next frame offered
     - An access in the first ``hclk`` cycle after the release, reset values,
       the frame in flight finishing on its snapshot, no frame start until
       CFG_VALID is written, ``irq`` off with IRQ_EN at its reset value
   * - ``registers``
     - Three 16 x 8 frames
     - Reset values, unmapped offsets, decode of ``haddr[7:0]`` only, read-only
       fields, ERROR for every non-word size with nothing changed, W1C,
       SOF_ERROR on a missing and on an extra ``sof``, IRQ_EN, and W1C writes
       in every cycle across a frame end, which must leave ``irq`` high for at
       least one cycle
   * - ``frames``
     - Six frames back to back with PHASE 64, 192, 0, 255, 128 and 100, last
       strips of 8, 16, 4, 2 and 1 rows, a 2 x 2 frame last, fill latency 1
       to 120
     - Each frame on its own snapshot, images and sequence bit
   * - ``projection``
     - A moving object over a static background, forward and backward
       collisions with lower, higher and equal cost, motion past the
       horizontal limit, at it and out of the strip, then a right pan of
       8 pixels at the frame edge
     - The model's scene: the object's body normal and not occluded, its
       trailing edge uncovered and its leading edge covered; DROP_COUNT
   * - ``fill_sweep``
     - Fill latency 1, 8, 12 to 32 on frames 36 cells wide, whose last block
       column shares its cache sets with the first, a 48-pixel pan on a frame
       68 cells wide with 32-cycle fills, and random vectors with fills of 80
       to 100 cycles
     - Counters
   * - ``proj_hazards``
     - Two candidates for one field word with ``vec_valid`` low for 0 to 3
       cycles between them, in each cost order, every vector (+96, 0) pixels
       with the sink stalled until ingest stops, and row 0 of each column sent
       to word 15 of the slot just read out while the sink releases one
       column at a time
     - The model's collision results, counters
   * - ``tall_frame``
     - One 16 x 2050 frame at PHASE 128, every forward and backward
       candidate past the horizontal limit
     - The frame cut on a HEIGHT with bit 11 set, DROP_COUNT of 65,600
       (past the carry out of its low 16 bits)
   * - ``cache_sets``
     - A 64 x 96 frame panned by (8, 4) pixels, then three small frames
       whose cell (0,0) samples pixels 13 to 15 of rows 5 to 7 of block
       (1, 0) in the previous image, and in the second of them also in the
       next image
     - Blocks of rows 12 to 15, which share their sets between block
       columns 7 and 15, and a first cell that waits for the last beat of
       its block
   * - ``slow_core``
     - A 2 x 2050 frame and a 24 x 20 frame, random vectors, core clock at
       3 ns
     - The snapshot of a HEIGHT with bit 11 set, taken more than one
       ``hclk`` cycle after the fabric loads it; counters

The counterexample tables of Projection pipeline model and Tile cache model
map onto ``proj_hazards``, the stray beat of ``core_reset``, the aliasing and
slow fills of ``fill_sweep``, and the fill latency of ``frames``.

Results
-------

Verilator runs of the RTL at commit ``1d99cec`` with the bench at
``45bb6f9``, one thread each, as built by the mutant check of the sign-off
command. The twelve runs take 3.7 s together.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Wall time (s)
     - Result
   * - ``workload``
     - 8,076
     - 0.11
     - passes, ``pixels_per_lane_cycle`` 1.000
   * - ``stress``
     - 10,735
     - 0.23
     - passes
   * - ``core_reset``
     - 15,752
     - 0.39
     - passes
   * - ``fabric_reset``
     - 8,076
     - 0.22
     - passes
   * - ``registers``
     - 4,505
     - 0.09
     - passes
   * - ``frames``
     - 13,032
     - 0.23
     - passes
   * - ``projection``
     - 7,850
     - 0.10
     - passes
   * - ``fill_sweep``
     - 24,350
     - 0.60
     - passes
   * - ``proj_hazards``
     - 13,221
     - 0.31
     - passes
   * - ``tall_frame``
     - 34,569
     - 0.61
     - passes
   * - ``cache_sets``
     - 8,367
     - 0.23
     - passes
   * - ``slow_core``
     - 5,768
     - 0.12
     - passes

At commit ``f40ce47`` the first nine runs failed in ``workload`` (0.981),
``fabric_reset`` (a frame started with CFG_VALID at 0) and ``frames`` (the
8 x 33 frame, and FRAME_COUNT reading 71 after 6 frames).

At that commit the simulator ran the same bench in four states. Its random numbers differ,
so latencies and vectors differ too. There ``workload`` gives 0.972, and
``core_reset`` also fails: after the second reset, which falls while a frame
is being ingested, the next frame differs in scattered cells and the one after
it never ends. The same frames pass after a reset taken between frames.

The checks were seen to fail on a behavioural stand-in of the block with one
fault each: a flipped pixel bit, an ungated ``vec_ready``, DROP_COUNT one too
high, a W1C write that wins over its event, a 200-cycle field clear, a wrong
sequence bit, no ERROR response, and output bubbles of 1%.

Mutants
-------

The mutant check of the sign-off command left seven survivors against the
first nine runs. We tried each on a patched copy of the RTL and wrote the
three newest runs for those that change what Interface fixes. With all
twelve runs the check catches 29 of the 30 mutants drawn over all modules and
18 of the 20 in control logic. The retried prefetch below is no longer drawn
since the last changes to the cache tags, and its place went to a strip
prefetch turn stuck at 1, which ``registers`` catches.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change at the ports
     - Caught by
   * - Last-use stamp of cache set 126 inverted, previous image
     - The set stays in use after its first fill, so a second block for it
       is never fetched
     - ``cache_sets`` hangs in the 64 x 96 frame and ends on the watchdog
   * - Carry of DROP_COUNT's low half held at reset
     - DROP_COUNT loses 2^16
     - ``tall_frame``: DROP_COUNT reads 0x40 for 0x1_0040
   * - HEIGHT bit 11 of the fabric's snapshot register cleared in every
       ``hclk`` cycle without a load
     - A snapshot taken one ``hclk`` cycle or more after the load cuts a
       frame of 2048 rows or more by 2048 rows. At the clocks of Interface
       the core takes it within 2.3 ns, before the bit clears
     - ``slow_core``
   * - Block tag of the reservation of one bank of block row 3 never
       written, previous image
     - A block counts as written while that bank still waits to write its
       row 3 words, so a cell that needs them can read stale data
     - Nothing, see below
   * - Sample hand-over stage ready only when the stage behind it is ready
     - Pixel timing under sink back-pressure alone
     - Nothing. Interface leaves output timing free, and with the sink
       always ready the output skid never fills, so the stage behaves
       exactly as before
   * - Deferred strip-start prefetch of the next image never retried
     - Throughput alone
     - Nothing, see below
   * - Read register of forward field bank 3 loading in every cycle
     - None
     - Nothing. Both readers of the bank take its data exactly two cycles
       after their read, and the register holds that read's data then in
       either form

The bank's write waits only while the bank is read, and the stale read needs
the bank read in every cycle from the arrival of row 3 until a cell that
needs it leaves the queue, about seven cycles. Cells of one column step two
pixel rows apart, so uniform motion reads a row 3 bank in at most two cycles
of four, and a cell that waits for a block stops all reads. A first directed
field, in which eight consecutive cells of each column sample rows 2 to 4 of
their blocks, did not reach it on a patched copy with either bank of row 3,
at fill latencies from 1 to 160 cycles. The fill must also land while those
cells read, and no run does that yet. The small frames of ``cache_sets`` catch the same fault on the banks of
block row 7, where the cell that waits for the last beat reads them two
cycles after it leaves.

The retried strip-start prefetch matters only when the sets that the first
blocks of the next strip need are still in use at the end of a strip. We ran
248 uniform pans under the throughput conditions of Interface, on frames 36
to 100 cells wide and 96 rows high, at PHASE 64, 128 and 200, with up to 64
pixels of motion across and 32 down. The mutant changed the figure in 66 of
them, by -0.010 to +0.018, and in none of the 24 whose figure is 1.0. In all
66 the block is below 1.0 without the mutant, so no check that the block
passes today can see it.

The same pans show a shortfall of the block itself. Only 24 of the 248 reach
1.0, and the lowest gives 0.891 (36 x 96, motion of (-32, +8) pixels).
Vertical motion costs throughput within a strip as well: a 64 x 64 frame,
whose figure covers its second strip alone, gives 0.953 for a motion of
(-64, +16) pixels at PHASE 128. Interface states one pixel per lane per cycle
under these conditions, and a uniform pan always meets the 48-pixel span.
The bench holds 1.0 only in ``workload``, whose vertical motion is 4 pixels,
and prints the other figures.

Limits
------

- The model and the fill sources share the image function. The fill beat
  format was checked once against the stand-in, which unpacks it as
  Interface states, and is not checked against the RTL on its own.
- Images are hashes, so the bench cannot see a fault that leaves the sample
  position right and the arithmetic wrong in a way that only smooth images
  reveal, and it gives little activity that is typical of video for power.
- Snapshot timing is checked only as far as Interface fixes it. The bench
  writes the next frame's configuration after the previous frame's first beat
  is taken and before its own first beat is offered.
- Throughput is held to 1.0 only in ``workload``. Other runs print their
  figures without a check.
- Scan ports are held at 0 and ``scan_out`` is not checked.
- Reserved register bits are not checked, because Interface does not say how
  they read.
- Only LANES of 4 is run, because the bench does not override parameters.
