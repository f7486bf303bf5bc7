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
  scene shows what it is meant to. The beat counting of Interface, section
  "Vector beats", is in the model too: which beat starts a frame, which sets
  SOF_ERROR, and the beats without ``sof`` that are dropped after a core
  reset until one with ``sof`` is offered.
- Images are procedural. Each pixel is an integer hash of the image key, the
  image (previous or next) and its position, so a sample taken from the wrong
  position, image or frame does not match.
- ``tb/frc_fill_source.sv`` is one fill source per port. It answers each
  request with the 8 beats of its block, in request order, at a latency and
  with gaps and request back-pressure set by the run. It checks the sequence
  bit and that every request names a block with a pixel in its frame. It can
  offer a stray beat, also during a core reset, and hold it until it is taken.
  In serial mode it takes one request at a time, with ``req_ready`` at 0
  while a response is outstanding.
- A request that transfers under the sequence bit of a frame whose last
  pixel beat the sink has taken fails, until the next frame with that bit
  starts.
- The vector source and the pixel sink each have a valid or ready percentage,
  and the vector source can hold valid low for a set number of cycles before
  a given beat. The sink compares each beat with the model and times the
  throughput figure.
- The vector source is not reset with the core. It goes on with its queue
  through a core reset unless the run stops it. A stopped source keeps the
  beat it is offering until that beat is taken, because valid must stay high
  until the transfer, and keeps the rest of that beat's frame only when the
  beat starts one.
- Every beat that the source sees taken goes to the model's beat counting,
  except a beat taken from the fall of ``core_rst_n`` up to the third rising
  edge after it, which the block drops with its frame. A frame is added to
  the sink's expected frames when the model starts it, so a pixel of a cut
  frame cannot match. Two dropped beats less than two cycles apart fail.
- The AHB-Lite master drives 0.1 ns after each ``hclk`` edge, because core
  edges can fall in the same time step. It checks the response of every
  access: no wait state for a word access, and the two-cycle ERROR for any
  other size. ``hready`` is the block's ``hreadyout``, except where a run
  stands for another slave on a shared bus that ends its transfer during the
  block's address phase and drives ``hready`` to 1. An address phase that
  sees ``hready`` at 0 fails.
- The fill sources and the sink are reset at the core clock edge, at every
  edge while ``core_rst_n`` is low and at the first three edges after it
  falls. A reset that ends between two edges therefore reaches them too, and
  a valid is still high at the first edge of a reset.

Before the first reset the bench judges no output. From the fall of
``core_rst_n`` on, immediate assertions hold ``pix_valid``, both
``*_fill_req_valid`` and both ``*_fill_rsp_ready`` at 0, 1 ps after the fall
and at every core clock edge while the reset is low. A monitor of the quiet
window after the fall then requires ``pix_valid`` and both
``*_fill_req_valid`` to stay 0 until a frame starts after the reset, and
both ``*_fill_rsp_ready`` up to the fourth rising edge after the fall. It
samples at both edges of ``core_clk`` and reports each output once a reset.

``hreadyout`` must be 1 and ``hresp`` 0 while ``hresetn`` is low, judged 1 ps
after each fall and at every change. The first fall comes 0.1 ns into the
run, before the first ``hclk`` edge.

``vec_ready`` is judged by its own rules in every run:

- it may change only in the time step of a rising ``core_clk`` edge, and it
  is also sampled 5 ps after each rising edge and 5 ps before the next, where
  the two samples must agree;
- from the third rising edge after ``core_rst_n`` falls it must be 0 for as
  long as the reset is low;
- after the release it must stay 0 for at least 256 whole cycles.

Its check for unknown values starts at the third edge after the first reset,
because Interface leaves it undefined before then.

``core_clk`` runs at ``+period_ns`` (0.74074 ns by default) and ``hclk`` at
2.5 ns. ``slow_core`` sets the core clock to 3 ns with ``+core_ns``, slower
than ``hclk``, because Interface makes the two clocks asynchronous. A watchdog
ends every run after 100 us (``+watchdog_us``). Most frames are at most
64 x 48 cells, so their second strip is 16 rows. ``cache_sets`` runs frames
of three strips, one of them 512 cells wide, and ``tall_frame`` one of 65
and frames 17, 36, 64, 128 and 256 cells wide.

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
       before an edge while ``vec_valid`` is high, both with the vector source
       stopping at the reset. Then, with the source going on with the cut
       frame and the next one, a reset after beat 1,500 of a 64 x 48 frame,
       and nine resets falling 1 to 739 ps after a rising edge, each cutting a
       16 x 8 frame after 50 beats. Last, three resets that cut a 64 x 48
       frame 0.1 ns after an edge with a pixel beat and a fill request on
       offer and fills outstanding, with fill sources that take a request in
       one cycle of four and the vector source stopping. Two of them, of
       228 ps and 389 ps, rise before the next edge, and one of 1.76 ns spans
       two edges. Each is followed by a 32 x 32 frame
     - STATUS.CORE_RESET during the reset, AHB access and vector beat in the
       first cycle after it, the ``vec_ready`` rules in every reset,
       STRAY_COUNT of 2, no request before the stray beats are taken, counters
       restarting at 0, sequence bit 0 after each reset, the rest of each cut
       frame dropped and the next frame started on its ``sof``, SOF_ERROR at 0.
       After each short reset, the quiet window at the ports, the next frame
       whole and the counters
   * - ``fabric_reset``
     - A fabric reset in mid-frame, then the next frame offered. Four more
       fabric resets, each followed in the first ``hclk`` cycle by a write
       and its read back or by a read, on a bus of its own and with another
       slave driving ``hready`` to 1 during the address phase. Then the
       ERROR of a byte write to PHASE cut by resets of 0.02, 0.5 and 1.8 ns
       with no ``hclk`` edge inside and by resets over one and three edges,
       each followed in the first cycle after the release by a word write to
       PHASE with ``hready`` 1 from the interconnect, and once (0.5 ns) by a
       byte write. Then ``hresetn`` falling at 43 offsets from 8 ns before
       the first beat of a 10 x 6 frame is offered to 10 ns after its
       snapshot is taken, 0.3 ns apart from 3 to 9 ns and 1.1 ns elsewhere,
       with a size and phase other than the reset values written before and
       a second size and phase written from the first cycle after the
       release
     - An access in the first ``hclk`` cycle after the release, reset values,
       the frame in flight finishing on its snapshot, no frame start until
       CFG_VALID is written, ``irq`` off with IRQ_EN at its reset value.
       OKAY with no wait state, and the write in effect, for every
       first-cycle access. Each frame of the sweep on the values written
       before the reset, or waiting for CFG_VALID and then on the second
       values. ``hreadyout`` 1 and ``hresp`` 0 in every reset. After a cut
       ERROR, the word write read back and the byte write given the two-cycle
       ERROR, with PHASE left at its reset value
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
       to 120. Then twelve 36 x 16 frames back to back with new images, pans
       of (+32, 0) and (-32, 0) pixels at PHASE 128 that put the samples of
       one image 16 pixels to the left, so that the last column prefetches
       block column 8, which no cell uses and which shares its sets with
       block column 0. Fills of 32, 72 and 100 cycles, four frames each.
       Last, with fill sources that take one request at a time and answer
       after 20 to 40 cycles, an 8 x 3 frame, a 32 x 31 pan at PHASE 128 and
       sequence bit 1 whose samples lie 25 pixels left of its cells in both
       images, frames of 5 x 3 and 3 x 30 cells, and a wait of 2,000 cycles
     - Each frame on its own snapshot, images and sequence bit. The cycle of
       the request for block column 8 and of the frame's last pixel beat are
       printed. In the last case, no request of the 32 x 31 frame after its
       last pixel beat, and none outside the 3 x 30 frame, which takes its
       sequence bit
   * - ``projection``
     - A moving object over a static background, forward and backward
       collisions with lower, higher and equal cost, motion past the
       horizontal limit, at it and out of the strip, then a right pan of
       8 pixels at the frame edge. Last, under the throughput conditions of
       Interface, a 512 x 49 pan at PHASE 156 with ``vf`` (-252, -27) and a
       557 x 57 pan at PHASE 103 with ``vf`` (197, 26), whose last strips
       have 17 and 25 rows
     - The model's scene: the object's body normal and not occluded, its
       trailing edge uncovered and its leading edge covered; DROP_COUNT.
       The two pans, printed as ``last_strip_pan_17`` and
       ``last_strip_pan_25``, held to 0.997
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
       candidate past the horizontal limit. Then frames of 256 x 48,
       256 x 53, 128 x 33 and 128 x 34 cells, whose last strips have 16, 21,
       1 and 2 rows,
       under the throughput conditions of Interface with the workload's pan.
       Then a 256 x 96 frame under the same conditions with (0, 4) pixels
       at PHASE 200, whose window holds a strip start, and two 64 x 96
       frames with (32, 0) pixels at PHASE 64 and (-32, 4) pixels at PHASE
       200, printed as ``strip_end_pan`` and ``strip_window_pan``. Last,
       two uniform pans under the same conditions, 17 x 112 cells at PHASE
       102 with ``vf`` (150, 155) and 36 x 48 cells at PHASE 166 with ``vf``
       (-25, -175), printed as ``strip_pan_0`` and ``strip_pan_1``
     - The frame cut on a HEIGHT with bit 11 set, DROP_COUNT of 65,600
       (past the carry out of its low 16 bits). ``pixels_per_lane_cycle`` of
       the four frames, printed as ``short_strip``, ``short_strip_21``,
       ``short_strip_1`` and ``short_strip_2``. The first two are held to
       1.0; Interface states no rate for strips under 16 rows, so the other
       two are printed only. The
       figure of the (0, 4) pan, ``three_strips_vertical``, is held to 1.0.
       The 17 x 112 pan must lose no cycle in the counted window, and the 36
       x 48 pan, whose fourth cell of the last strip uses a set that the
       strip before still reads, is held to 0.986
   * - ``cache_sets``
     - A 64 x 96 frame panned by (8, 4) pixels, then three small frames
       whose cell (0,0) samples pixels 13 to 15 of rows 5 to 7 of block
       (1, 0) in the previous image, and in the second of them also in the
       next image, then a 4 x 32 frame with 100-cycle fills in which a
       fill's row 3 lands while the bank of row 3 and odd word columns is
       read in every cycle, then a 512 x 96 frame with the workload's pan
       and a 384 x 96 frame at PHASE 229 with ``vf`` (-60, 121), both under
       the throughput conditions of Interface. Last, the four pans of
       ``region_edges`` under the same conditions, whose strips change
       region: 32 x 114 cells at PHASE 190 with ``vf`` (-242, -64), 22 x 160
       at PHASE 130 with (-308, -7), 128 x 48 at PHASE 43 with (191, 23),
       whose 16-row last strip is that of a 3840 x 48 frame under the same
       motion, and 40 x 155 at PHASE 140 with (129, -105)
     - Blocks of rows 12 to 15, which share their sets between block
       columns 7 and 15, a first cell that waits for the last beat of
       its block, and a cell that needs a row whose bank write waits. The
       workload pan's figure, ``three_strips_workload_pan``, held to 0.999:
       the strip prefetch leaves the sets of the strip's last cells. The last
       frame's, ``block_column_pan``, held to 0.998: no block column of a
       full strip loses a lookup cycle. The cycles without a pixel beat in
       the counted window of each ``region_edges`` pan: none in the first
       three. In the fourth, whose strip starts wait on sets that its last
       block columns share with the first, none beyond a strip's first
       column and at most 64 in all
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

The sign-off command's bench check in the base sign-off run of run 035
(commit ``e310814``) passes all twelve runs. The core cycles of each run are
taken from its log.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Result
   * - ``workload``
     - 8,076
     - passes, ``pixels_per_lane_cycle`` 1.000
   * - ``stress``
     - 10,806
     - passes
   * - ``core_reset``
     - 47,559
     - passes
   * - ``fabric_reset``
     - 24,495
     - passes
   * - ``registers``
     - 4,512
     - passes
   * - ``frames``
     - 29,086
     - passes
   * - ``projection``
     - 67,245
     - passes, ``last_strip_pan_17`` 1.00000 and ``last_strip_pan_25`` 0.99971
   * - ``fill_sweep``
     - 24,208
     - passes
   * - ``proj_hazards``
     - 13,150
     - passes
   * - ``tall_frame``
     - 120,228
     - passes, ``strip_pan_1`` 0.9863 and the other held figures 1.0000. ``short_strip_1`` 0.5333 and ``short_strip_2`` 0.4858 have no bound
   * - ``cache_sets``
     - 121,884
     - passes, ``three_strips_workload_pan`` 0.99979, ``block_column_pan`` 1.00000, ``region_edges`` 0 lost cycles in the first three pans and 64 in the fourth (0.98716)
   * - ``slow_core``
     - 5,758
     - passes

The directed cases gave the following. Those of the second review were run
at commit ``670c338``. The last four were added with the mends of commits
``70a21bb`` to ``03f4d34``, and were run on the RTL of commit ``7f5ee85`` and
at ``03f4d34``.

- Frame end with prefetches in flight (``frames``) passes. Block column 8 is
  requested 75 or 76 cycles before the frame's last pixel beat in every
  frame of the case, so with 100-cycle fills its beats arrive about 24 cycles
  after that beat, and with 72-cycle fills around it. With 32-cycle fills
  they arrive before it.
- Fabric reset during the snapshot handshake (``fabric_reset``) passes. The
  first beat is taken 12.58 ns after it is offered. Resets that fall up to
  5.1 ns after the offer leave the frame waiting for CFG_VALID, and resets
  from 5.4 ns on let it run on the values written before. Where the boundary
  lies also depends on the phase of ``hclk`` at the offer, which the run does
  not set, and in a run with slightly different cycle counts both outcomes
  alternated between 4.8 and 6.0 ns.
- Core reset with the vector source running on (``core_reset``) passes. After
  the reset at beat 1,501 the block takes 2 beats while its logic enters
  reset and drops the other 1,568 of the cut frame, one every two cycles.
  ``vec_ready`` rises 261 to 276 whole cycles after each release at which
  a beat is on offer.
- The first AHB accesses after a fabric reset (``fabric_reset``) pass.
- Short last strips (``tall_frame``) fail. The 16-row strip of the 256 x 48
  frame gives 0.9990, with the frame taking 13,346 cycles. The output misses
  four cycles, all at column 3 of that strip, so this is a stop at the start
  of the strip and not a lag that grows over the columns. The same pan gives
  1.0 on a 64 x 48 frame and 0.9999 on a 256 x 64 frame, which we ran once
  outside the bench, so the stop comes with the frame's width. A trace of
  the next-frame cache showed the cause: the first cell that reaches block
  column 7 of the strip missed on a set that the previous strip still used,
  the lookup stalled 12 cycles, and when the set came free the same lookup
  allocated the block ahead in a lower tag array, whose request went out
  first. The demand block's rows arrived after the queue ahead of the cell
  had drained. Design review, row A20, sends demand misses first.
- The strips of 1 and 2 rows give 0.5401 and 0.4523. Interface, section
  "Throughput", first stated one pixel per lane per cycle within a strip with
  no bound on its height, and the bench held these strips to 1.0 and failed on
  them. No design can reach it with the fill port that Interface describes.
  Each new block column of a 1-row strip needs at least one 8-beat block per
  image for 4 cells, and with this pan the footprints of a 2-row strip span
  two block rows, which is 16 beats for 8 cells. At one fill beat per cycle
  both are held to 0.5. Interface now states the rate for strips of 16 rows or
  more and gives this bound for shorter ones, and the bench runs the 1- and
  2-row strips for their pixels and prints their figures without a bound.
- Core resets shorter than the block's own reset chain (``core_reset``)
  failed with 12 errors, among them ``pix_valid is 1 1.750 ns after a core
  reset fell, before a frame has started``. They pass at ``03f4d34``.
- An ERROR cut short by a fabric reset (``fabric_reset``) failed with 11
  errors, among them ``BENCH ERROR at 6200000: word access at 00000008 got
  hresp 1 after 0 waits``. It passes at ``03f4d34``.
- Frame ends under serial fill sources (``frames``) failed with ``BENCH ERROR
  at 1961900: prev_fill request 101405 at cycle 26512 after the last pixel
  beat of its frame``. They pass at ``03f4d34``.
- The two pans at the end of ``tall_frame`` failed with ``BENCH ERROR at
  7617400: throughput 0.8685 below 0.898 on a 17 x 112 pan``, and 0.9071 on
  the 36 x 48 pan. They pass at ``03f4d34`` with 0.8983 and 0.9305.

With row A20 (the demand-first request order, commit ``da8e9ec``) the bench
check passed all sixteen items, and ``tall_frame`` gave 1.0000 for the 16-row
strip, 0.5401 and 0.4491 for the 1- and 2-row strips. The other runs passed
with figures within a few cycles of those at ``670c338``, but for the
per-strip figures of ``core_reset`` (0.8812, 0.9014, 0.9275 against 0.8904,
0.8951, 0.9078) and ``frames`` (0.7121, 0.8737, 0.4494 against 0.6966,
0.8658, 0.4469), which carry no bound. The simulator, in four states, passed
``tall_frame`` with the same figures. The 256 x 64 frame still gave 0.9999 in
a one-off run: after 24 hole-filled columns at the start of its second strip,
cell (24,32) missed on a block that the strip-start prefetch does not cover,
with 17 cells fewer in the queue than at the strip's start. No bench run
holds this frame to 1.0, and the miss stands in the pending list.

Before row A20, the simulator ran the same twelve runs on the RTL at
``670c338`` in four states, with its own random numbers. All passed but
``tall_frame``, which gave the same three figures (0.9990, 0.5401 and
0.4523). Before the unknown check on ``vec_ready`` started at the third edge,
``vec_ready`` was unknown at the first two edges of the power-up reset there.

The checks of the second review were seen to fail on patched copies of the
bench, with the block unchanged: ``vec_ready`` gated by ``core_rst_n`` at
once, ``vec_ready`` delayed by 0.1 ns, ``vec_ready`` forced to 1 after the
third and fourth edges of a reset, an expectation that the first beat after a
reset starts a frame, a limit of three cycles between dropped beats,
``hresetn`` released two ``hclk`` cycles late inside the block, CFG_VALID
written with the second values in the snapshot sweep, and the previous image
of the frame before returned for block column 0 in the frame-end case. Each
run failed.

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
three newest runs for those that change what Interface fixes. In the whole
sign-off run of run 025 the check caught 29 of the 30 mutants drawn over all
modules and 18 of the 20 in control logic. Its survivors were 26, 95 and 104
below. A fifth frame of ``cache_sets`` was then written for 95, and a
rebuilt copy of the mutated bench fails on it (frame 4, cell (3,20), beat 0)
and passes without a mutant. With it, the mutant check of both sign-off runs
in ``runs/010-signoff-base-and-eco.rst`` caught 29 of 30 and 19 of 20, and
only 26 and 104 survived. The retried prefetch below is no longer drawn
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
   * - Block tag of the reservation of bank 7 (block row 3, odd word
       columns) never written, previous image (95)
     - A block counts as written while that bank still waits to write its
       row 3 words, so a cell that needs them can read stale data
     - ``cache_sets``, fifth frame
   * - Sample hand-over stage ready only when the stage behind it is ready
       (26)
     - Pixel beat timing under sink back-pressure alone
     - Nothing. Interface leaves output timing free, and with the sink
       always ready the output skid never fills, so the stage behaves
       exactly as before
   * - Deferred strip-start prefetch of the next image never retried
     - Throughput alone
     - Nothing, see below
   * - Read register of forward field bank 3 loading in every cycle (104)
     - None
     - Nothing. Both readers of the bank take its data exactly two cycles
       after their read, and the register holds that read's data then in
       either form

The bank's write waits only while the bank is read, so the stale read of 95
needs the bank read alone in every cycle from the arrival of row 3 until a
cell that needs the row leaves the queue. The fifth frame of ``cache_sets``
is 4 x 32 cells at PHASE 128 and drops every backward candidate, so each
pixel is the previous-image sample. Its last column samples the last pixel
column, so its cells read odd word columns only, and its candidates are
reordered so that cell 7 waits at the head of the queue for block row 7,
the twelve cells behind it read row 3 of cached blocks in every cycle, and
cell 20 reads row 3 of block row 7. Fills take 100 cycles in this frame,
more than the lookup runs ahead of the queue. The test depends on that
timing: a longer lookup lead would leave it passing without reaching the
fault. It also misses the case in which the register's start value equals
the block's set (1 in 128 starts).

Mutant 26 refuses a cell only in a cycle in which the stage is empty and its
output skid is full. The twelve runs meet that in four cycles (``stress``,
``core_reset`` and ``proj_hazards``), where only pixel beat timing moves. For
104 a shadow register compared at every use of the bank (about 30,000 in the
twelve runs) never differed, and the ports of every run matched the
unmutated design in every cycle. The sign-off proof of 104 did not finish in
its time limit. Both stay in the pending list.

In the whole sign-off run of run 028 (row A21) the check caught 28 of 30
mutants over all modules and 19 of 20 in control logic. Besides 26 and 104,
mutant 1 survived: it holds off the update of the bottom of the strip's rows
in the next image's tags, so that register keeps its start value. The
mutant check starts every register at all ones, and from block row 1023 the
keep rule keeps every set at or below the strip's top row near the cells,
which gives the same sets as the design, since no set near the cells holds
a block below the rows that they use. From a start of 0 the keep rule keeps
nothing and the strip prefetch takes the sets of the strip's last cells. The
512 x 96 frame of ``cache_sets`` was written for it: in a scratch build that
starts registers at 0 the mutant gives 0.99675 there against the bound of
0.999, and the design 0.99936. The mutant check on the new bench still lists
1, 26 and 104, and all three stand in the pending list.

In the whole sign-off run of run 029 (row A22) the check caught 29 of 30
mutants over all modules and 19 of 20 in control logic, and proved one more
equivalent (93). Survivors 26 and 104 are those above. It drew other mutants
than run 028 and not mutant 1 of that run, which stays listed untried on this
bench. The 512 x 96 frame of ``cache_sets`` gives 0.99994 on row A22.

In the whole sign-off run of run 034 (rows A29 and A30) the check caught 29
of 30 mutants over all modules and 19 of 20 in control logic. The survivors
are the sample stage's ready (28) and the read register of forward field
bank 3 (109, numbered 104 before), the two listed as pending.

The retried strip-start prefetch matters only when the sets that the first
blocks of the next strip need are still in use at the end of a strip. We ran
248 uniform pans under the throughput conditions of Interface, on frames 36
to 100 cells wide and 96 rows high, at PHASE 64, 128 and 200, with up to 64
pixels of motion across and 32 down. The mutant changed the figure in 66 of
them, by -0.010 to +0.018, and in none of the 24 whose figure is 1.0. In all
66 the block is below 1.0 without the mutant, so no check that the block
passes today can see it.

Throughput sweep
----------------

``make throughput`` (outside CI, about 5 minutes on 6 threads) builds the
bench once in the simulator and runs its ``pan`` test on the 350 pans of
``tests/cases/throughput/pans.txt``: frames of three strips, 36, 64, 100,
256 and 3840 cells wide (3840 cells are the 7680 pixels of an 8K line),
PHASE 64, 128 and 200, and motion up to -64 and +96 pixels across and 32
down, each within the 48-pixel condition of Interface. Each run checks every
pixel and prints its figure to six places; ``scripts/throughput_sweep.py``
tabulates them and fails on a pan below 1.0, or on a run that gives no
figure. Its own cases (a stand-in bench that gives a full figure, a low one,
none, or a failed bench, and a bad case line) run in ``check-cases``. The
bench binary that the sweep builds fails ``core_reset`` at the fall of the
reset (``pix_valid`` seen at 1) on the frozen RTL as well, where the
sign-off command's build of the same bench passes; the sweep runs only the
``pan`` test.

Run 027 swept the frozen RTL of run 025: 44 of the 350 pans reached 1.0, 11
of the 70 at 3840 cells, and the lowest gave 0.8787 (36 cells wide) and
0.9628 (3840 cells). The workload's pan loses 107 cycles at the strip start
inside the window at 64, 256 and 3840 cells, which ``workload`` cannot
see because its 64 x 48 frame has no strip start inside its window. Two
causes were traced in scratch simulations with a trace of the cache tags:

- The strip prefetch took sets whose blocks the strip's last cells still
  used. A prefetch keeps a set whose block lies near the cells' columns and
  within the rows of this strip, and took those rows from column 0's box.
  At the left edge column 0 can hold only hole-filled cells, and with the
  workload's pan at 3840 cells the box missed the block row above the strip
  that the moving cells sample. Cell (3835, 32) waited 108 cycles.
- A lookup could not allocate in the cycle after an allocation. Under
  vertical motion the top two cells of a column can both start a new block
  column, and the second waited a cycle: at PHASE 200 and (0, 4) pixels one
  cycle every 4 columns once the queue's lead was spent, 0.9950 at 256
  cells and 0.9924 at 3840.

Row A21 of Design review fixes both (run 028): the keep rule takes the rows
that the strip's cells have used since its first cell, and a lookup may
allocate right after an allocation of one block when the request list has
room for five blocks. The sweep then gave 59 of 350 at 1.0, 17 of 70 at 3840
cells, lowest 0.8828 and 0.9990; 93 pans rose, 8 fell by 0.0002 to 0.0027
(all on frames 36 and 100 cells wide), and none fell from 1.0.
``tall_frame`` now holds the (0, 4) pan on a 256 x 96 frame to 1.0, which the
frozen RTL fails (0.9950). ``cache_sets`` holds the workload's pan on a
512 x 96 frame to 0.999, at most 32 cycles lost at its strip start: the design
loses 21 (0.99936), and the frozen RTL, or a strip prefetch that takes the
sets of the strip's last cells, 107 (0.99675). That frame was written for a
mutant of the whole sign-off run of run 028 that holds the bottom of the
strip's rows at its start value (see Mutants).

What remains below 1.0 was traced earlier, on the frozen RTL, in column 0 of
each strip after the first: candidates that land outside a strip are dropped
and hole fill reaches one cell deep, so with a vertical projection of two
cells or more the edge rows of each strip get the zero vector. The box of
column 0 then takes its left edge from those rows, and the strip window
fetched block columns 0 and 1 where the moving rows use block column 4 (a
64 x 64 frame, motion (-64, +16) pixels, 0.953). In a 256 x 64 frame the
first block row of the second strip's moving cells lies one above the
window, which starts eight block rows below the box's top. On frames that
are not a multiple of 32 cells wide, the strip end and the next strip's
prefetch compete for the same sets, which costs cycles even without motion
(45 cycles at 36 and 100 cells). Trial G of run 027, which takes the box's
left edge from row 16 of column 0 and starts the window one block row
higher on top of row A21, raised the mean figure from 0.9814 to 0.9890 but
lowered 97 of the 350 pans against row A21 alone, 7 of them from 1.0, and
was not adopted.

Run 029 traced the sweep of run 028 again, in scratch simulations with a
trace of the cache tags and of the gaps in the output (the 64-cell frames
lose the same cycles as the wider ones, so they served for the traces).
Two causes accounted for most of what remained:

- With (32, 0) pixels at PHASE 64 the output lost 35 cycles in each window,
  all at column 59 of the frame's second strip. The next strip's prefetch
  began at column ``W - 8`` and took every lookup cycle in which the request
  list had room, so each cell that started a new block column waited for the
  list to drain before it could request its block ahead, 4 or 5 cycles each.
- With (-32, 4) pixels at PHASE 200 the prefetch fetched block columns 0 and
  1, from column 0's box, whose top row is hole-filled, while the moving
  rows sample block column 3: each new block row of the next strip's first
  column then missed, 248 cycles in the window.

Row A22 of Design review fixes both: the next strip's prefetch allocates only
while the list holds at most five blocks, and its window follows the left
edge of column 0's middle eight rows. Scratch trials that led to it, each on
the 70 pans 64 cells wide and the better ones on all 350:

.. list-table::
   :header-rows: 1

   * - Trial
     - 64 cells: at 1.0, mean
     - 350 pans: at 1.0, mean, lowest
   * - Run 028
     - 17, 0.9794
     - 59, 0.9814, 0.8828
   * - Strip prefetch at room for 8, 9, 10, 11 or 12 blocks
     - 26, 29, 31, 31, 22 (means 0.9830 to 0.9865)
     - room for 10: 107, 0.9843, 0.8828; room for 11: 108, 0.9847, 0.8841
   * - Room for 11, window from the middle rows' left edge alone
     - 29, 0.9979
     - 103, 0.9932, 0.9136, with 3 pans below 1.0 that reached it
   * - Room for 11, window from the middle rows, one column left of them
       unless the box reaches them (row A22)
     - 31, 0.9958
     - 108, 0.9917, 0.9136; 255 pans rose and 4 fell against run 028
   * - Row A22 with a third column where the edge rows lie one column left
     - 29, 0.9978
     -
   * - Row A22 with the prefetch started at ``W - 12``, ``W - 16`` or
       ``W - 20``
     - 29, 21, 19, all below row A22's mean
     -

The earlier start lost because the keep rule judges the cells' columns by
the cell at the lookup: at the top of a column that is a hole-filled cell, so
the prefetch took the set of a block that the moving cells still sampled
(block (9, 7), in the set of the window's block (1, 23)), and the cell that
needed it stalled 64 cycles. Retries of deferred blocks at the same room as
the strip prefetch moved 9 pans up and 2 down, and were left out.

``make throughput`` at commit ``e51c5e1`` (``runs/029-throughput-sweep.csv``)
gives 108 of 350 pans at 1.0 (59 before), mean 0.9917 (0.9814), lowest
0.9136 on a frame 36 cells wide (0.8828). At 3840 cells 31 of 70 pans reach
1.0 (17), every pan is at 0.999 or above, 52 at 0.9999 or above, the lowest
is 0.99967 (0.99898) and the median loss is 2 cycles. The workload's pan
loses 2 cycles at a strip start instead of 21. Against run 028, 255 pans
rose and 4 fell, all on frames 36 and 100 cells wide: (-32, -16) pixels at
PHASE 64 fell from 1.0 to 0.9957 on the 36-cell frame. Every run passed its
pixel check. ``tall_frame`` holds the two pans of the traces:
``strip_end_pan`` to 1.0 (1.0000; 0.9915 on the RTL of run 028) and
``strip_window_pan`` to 0.995 (0.9968; 0.9429). A scratch build of this
bench on the RTL of run 028 fails both frames with those figures.

Uniform pans outside the sweep's frames of three strips give less. On the RTL
of run 030, with fills at 32 cycles or right after the previous response, a
17 x 112 frame at PHASE 102 with ``vf`` (150, 155) gave 0.8685, a 36 x 48
frame at PHASE 166 with ``vf`` (-25, -175) 0.9071, and a 3840 x 48 frame at
PHASE 43 with ``vf`` (191, 23) 0.99940. Traces of the cache tags showed the
causes that Specification, section "Prefetch", lists. Commit ``ceb3759``
takes both columns of the middle rows into the strip window where their
footprints span two block columns, and starts the window of a last strip cut
by the frame's bottom no lower than its first block row. The three pans then
give 0.8983, 0.9305 and 0.99990, and ``tall_frame`` holds the first two to
0.898 and 0.930 (``strip_pan_0`` and ``strip_pan_1``). Two further trials
were not adopted: the middle rows' own column also where their samples span
one block column raised 87 sweep pans and lowered 9, and a window one row
higher in every strip lowered the 17 x 112 pan to 0.8586. ``make
throughput`` at commit ``03f4d34`` (``runs/031-throughput-sweep.csv``) gives
every one of the 350 pans exactly its figure of run 029: 242 below 1.0,
lowest 0.9136. At commit ``bac1b1b`` (run 033,
``runs/033-throughput-sweep.csv``) 46 pans are higher and none lower, 108
reach 1.0 and the lowest is still 0.9136.

Throughput campaign
-------------------

The sweep's frames have three whole strips, so they miss losses that grow
with the frame or come only with a cut last strip. The campaign runs the same
``pan`` test, through the same script, on the 1,264 pans of
``tests/cases/throughput/campaign.txt``::

    make throughput TPUT_CASES=tests/cases/throughput/campaign.txt TPUT_DIR=build/campaign

``make_campaign.py`` beside the case file writes it with a fixed seed: 1,200
random pans within the conditions of Interface (widths 16 to 3840 cells, two
to five strips with a last strip of 16 to 32 rows, PHASE 1 to 255, ``vf.x``
within the 48-pixel span and ``vf.y`` over the whole field entry), the three
pans of ``tall_frame``'s strip cases, 40 pans from a neighbourhood search
around the 20 random pans that lost most at a strip boundary, and 21 pans
that show losses inside strips. The ``pan`` test prints one STRIP line per
strip and one GAP line per run of cycles without a pixel beat, and the
script adds the loss at the worst strip boundary and any loss that lies
away from strip boundaries (a cell column ``c`` with ``8 + R <= c < W - 8 -
R``, where ``R`` is the larger sample offset in cell columns). A run with a
figure but no STRIP lines ends the script with 2 (``no_strips.txt`` in
``check-cases``). The campaign takes about 16 minutes on 6 threads and runs
outside CI.

On the RTL of run 031 (``runs/032-throughput-campaign.csv``) 428 pans
reached 1.0 and 174 lost cycles inside strips, in proportion to the frame's
width: last strips of 17 to 30 rows lost 1 to 2 cycles a cell column, also
without motion (2176 x 53 at 0.9156), and full strips one cycle a block
column under some pans (2048 x 96, PHASE 70, ``vf`` (-222, 27) at 0.9959).
Design review rows A27 and A28 give the causes and mends. On the RTL of run
033 (``runs/033-throughput-campaign.csv``) 505 pans reach 1.0, 298 are
higher and 3 lower (50 x 87 at PHASE 52 by 0.0024, two others by under
0.00004), and one pan loses cycles inside a strip (7 cycles, 2496 x 80).
Every run passed its pixel check.

On the RTL of run 034 (``runs/034-throughput-campaign.csv``, rows A29 and
A30) 749 pans reach 1.0, 642 are higher than on the RTL of run 033 and 47
lower, by 0.0057 at most (232 x 149 at PHASE 30, ``vf`` (-208, -41)), and
every run passed its pixel check. No cycle is lost farther than ``8 + R``
cell columns from a strip's start or end. Counted from the GAP lines, 515
pans lose cycles, 154 of them beyond a strip's first column: 2,185 cycles
near strip starts on 112 pans and 796 near strip ends on 48. Interface,
section "Throughput", gives the figures by frame width. The sweep of run 034
(``runs/034-throughput-sweep.csv``) gives 165 of its 350 pans at 1.0, 173
higher and 39 lower than in run 033, lowest 0.9620 (36 x 96 at PHASE 64,
``vf`` (0, 64)). Among the lower ones, pans of the full 48-pixel offset on
frames of 64 and 256 cells lose 29 cycles at the counted strip start where
they gave 1.0 (64 x 96 at PHASE 128, ``vf`` (384, 0): 0.99297): the keep rule's
column bound, one block column below the held cell's, keeps a block of the
strip's bottom row whose set the next strip's first block needs. Without
that column, 17 x 112 lost 24 cycles again; the column was kept.

On the RTL of run 035 (``runs/035-throughput-campaign.csv``, row A31) 751
pans reach 1.0, 194 are higher than on the RTL of run 034 and 6 lower, by
0.0044 at most (104 x 58 at PHASE 212, ``vf`` (-216, 94)). Each of the six
starts its second strip 8 to 35 cycles earlier, which moves the start of the
counted window, and ends its frame 3 to 32 cycles earlier, in scratch
builds of the bench with the trace of each strip. The pans lost 13,432
cycles in all against 22,511, and every run passed its pixel check. No cycle
is lost farther than ``8 + R`` cell columns from a strip's start or end. The
sweep of run 035 (``runs/035-throughput-sweep.csv``) gives 165 of its 350
pans at 1.0, 74 higher than in run 034 and none lower, lowest 0.9628 (36 x
96 at PHASE 128, ``vf`` (-128, 16)).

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
- Throughput is held to 1.0 in ``workload``, in the 16- and 21-row last
  strips, the (0, 4) pan and ``strip_end_pan`` of ``tall_frame``, to 0.995
  in its ``strip_window_pan``, to no lost cycle in its ``strip_pan_0`` and
  to 0.986 in its ``strip_pan_1``, to 0.997 in the two last-strip pans of
  ``projection``, to 0.999 and 0.998 in the 512 x 96 and 384 x 96 frames of
  ``cache_sets``, and to no lost cycle in three ``region_edges`` pans and 64
  cycles in the fourth. Other runs print their figures without a check.
  The throughput sweep (350 pans) and the campaign (1,264 pans) run outside
  the bench and outside CI, and most of their pans stay below 1.0. Last
  strips of 17, 19 and 30 rows have no bench case of their own.
- The figures by frame width in Interface are the campaign's, on uniform
  pans with ``vb`` = -``vf``. Content with several motions, the fill latency
  of a real source and ``LANES`` 2 were not measured, and no bound has been
  derived.
- ``vec_ready`` is judged in a simulation without delays, so a change just
  after an edge means a change in the edge's time step. The hold time that a
  source flop needs after the edge is not checked.
- The core reset sweep leaves out a fall in the time step of the falling
  ``core_clk`` edge (0.37 ns after a rising one), where the port checks at
  clock edges cannot order the fall and the edge.
- Each offset of the snapshot sweep is run at one phase of ``hclk``, so the
  sweep covers 43 pairs of offset and phase, not every pair.
- With 32-cycle fills the prefetch of the frame-end case lands before the
  frame's last pixel beat. Only the 72 and 100-cycle fills keep it in flight
  over the frame end.
- Scan ports are held at 0 and ``scan_out`` is not checked.
- Register bits that Interface's table does not name are not checked,
  though Interface says that they read 0 and ignore writes.
- Only LANES of 4 is run, because the bench does not override parameters.
