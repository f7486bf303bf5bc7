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
2.5 ns in every run. A watchdog ends every run after 100 us (``+watchdog_us``).
Frames are at most 64 x 48 cells, so the second strip is 16 rows.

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

The counterexample tables of Projection pipeline model and Tile cache model
map onto ``proj_hazards``, the stray beat of ``core_reset``, the aliasing and
slow fills of ``fill_sweep``, and the fill latency of ``frames``.

Results
-------

Verilator runs of the RTL at commit ``f40ce47``, one thread:

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Wall time (s)
     - Result
   * - ``workload``
     - 8,161
     - 0.15
     - fails: ``pixels_per_lane_cycle`` 0.981
   * - ``stress``
     - 12,924
     - 0.25
     - passes
   * - ``core_reset``
     - 16,323
     - 0.35
     - passes
   * - ``fabric_reset``
     - 9,052
     - 0.19
     - fails: the first beat of the next frame is taken with CFG_VALID at 0
   * - ``registers``
     - 4,525
     - 0.08
     - passes
   * - ``frames``
     - 20,373
     - 0.40
     - fails: the 8 x 33 frame differs in almost every cell, and
       FRAME_COUNT reads 71 after 6 frames
   * - ``projection``
     - 7,917
     - 0.16
     - passes
   * - ``fill_sweep``
     - 25,471
     - 0.50
     - passes
   * - ``proj_hazards``
     - 13,123
     - 0.24
     - passes

The simulator runs the same bench in four states. Its random numbers differ,
so latencies and vectors differ too. There ``workload`` gives 0.972, and
``core_reset`` also fails: after the second reset, which falls while a frame
is being ingested, the next frame differs in scattered cells and the one after
it never ends. The same frames pass after a reset taken between frames.

The checks were seen to fail on a behavioural stand-in of the block with one
fault each: a flipped pixel bit, an ungated ``vec_ready``, DROP_COUNT one too
high, a W1C write that wins over its event, a 200-cycle field clear, a wrong
sequence bit, no ERROR response, and output bubbles of 1%.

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
