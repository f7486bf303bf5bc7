Design review
=============

The plan was reviewed before design work in independent passes that saw only
the requirements and the plan. Each pass worked concrete cases through it and
reported only faults it could show. The throughput figures in the failing
cases of rows O1 to B3 come from small cycle models written for the review
and are estimates. Every fix is in the Specification.

Rows A1 to A31 record the architecture changes made while the design was
built, in the same form: the case in which the plan's version failed or cost
too much, the change, and what covers it. Their figures come from the runs,
model runs, syntheses and commits that each row names. An independent pass
over these rows, as for the plan, is not recorded here.

Rows S1 to S5 record a second review of the plan, made by reading the plan
and the requirements after RTL freeze, with nothing run. Each case was turned
into a directed bench case and run on the design as it stood (commit
``670c338``, which already held the change of row S3). Results are those of
Verification, section "Results".

The bench runs are the ``+test=`` runs of the testbench, described in
Verification. All nine, with the bench check's clock, reset and instance
items, pass at commit ``3b1caa6`` (``signoff run signoff/frc.toml --only
design,bench``, 13 of 13 items, workload figure 1.0). "Passes at
``3b1caa6``" below refers to that run. Model results are those of Projection
pipeline model and Tile cache model, and run numbers are those of the runs
table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 20 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - O1
     - A uniform pan enters a new block column every 4 cell columns and then
       needs 9 blocks (72 beats). With a 64-cell queue and 32-cycle fills the
       last block arrives about 13 cycles late, giving about 0.90 pixels per
       lane per cycle.
     - serious
     - On entering block column B the gather also requests column B+1 for
       the same rows.
     - ``workload`` at 32-cycle fills, held to 1.0, ``fill_sweep`` at fill
       latencies 1 to 32
     - passes at ``3b1caa6`` (1.0)
   * - O2
     - With bank ``{y[1:0], wx[1:0]}`` cells stepping 2 rows keep 4 banks
       busy every cycle, their write buffers fill after 2 blocks and the fill
       port stops, giving about 0.84.
     - serious
     - Bank ``{y[2:0], wx[0]}``, bank address ``{set, wx[1]}``, so no bank
       is read more often than every other cycle.
     - ``workload`` throughput, static backgrounds in ``projection`` and
       ``proj_hazards``
     - passes at ``3b1caa6``
   * - O3
     - Comparing ``vf`` and ``vb`` of one source cell flags the whole body of
       a moving object, which is then blended from one frame.
     - serious
     - Occlusion is flagged per output cell at readout, where both
       projections are valid and ``abs(vF+vB)`` exceeds the threshold.
     - ``projection``: the model's scene must show the body normal and not
       occluded, the trailing edge uncovered and the leading edge covered,
       and every pixel beat must match
     - passes at ``3b1caa6``
   * - O4
     - Projections up to 60 pixels alias the next block column of the
       64-pixel cache window, giving about 0.6.
     - serious
     - Horizontal projection limit of 24 cells (48 pixels), with the content
       for which throughput holds stated.
     - ``projection`` with motion past and at the horizontal limit and out
       of the strip, with DROP_COUNT, and ``workload`` with every sample 48
       pixels from its cell
     - passes at ``3b1caa6``
   * - O5
     - A right pan of 8 pixels at t = 0.5 puts candidates from columns 3838
       and 3839 of one strip into columns 0 and 1 of the next, and hole fill
       takes neighbours across the seam.
     - serious
     - Candidates are clipped to the frame's columns, and hole fill ignores
       neighbours beyond the frame's edges or across a strip boundary.
     - ``projection``, right pan of 8 pixels at the frame edge
     - passes at ``3b1caa6``
   * - O6
     - With PHASE 64 then 192 on back-to-back frames the tail of the first
       frame is gathered at the second phase, and fill requests do not name
       their frame.
     - serious
     - The configuration travels with its frame, the caches are invalidated
       after the last cell of a frame, and requests carry the sequence bit.
       Extended by A5 and A10.
     - ``frames``: six frames back to back at different phases and images,
       fill latency 1 to 120, sequence bit checked by the fill sources
     - passes at ``3b1caa6``
   * - O7
     - A strip-start prefetch allocates a set with no referencing cell, a
       tail lookup reallocates it, and the prefetch's beats land in the new
       block.
     - serious
     - A pending fill counts as a reference, and a prefetch allocates only
       a set that is not busy.
     - cache model (the fault "pending not busy" is caught),
       ``fill_sweep`` with sets aliased across a strip boundary under a
       48-pixel pan
     - model no error, passes at ``3b1caa6``
   * - O8
     - A frame of 4320 rows ends in half a strip, which the plan did not
       define.
     - minor
     - Width and height are registers and the last strip may be short.
       Readout clears the words of a column that the strip uses (A3).
     - ``frames`` with last strips of 8, 16, 4, 2 and 1 rows and a 2 x 2
       frame, each followed by another frame
     - passes at ``3b1caa6``
   * - O9
     - A strip-start prefetch of block column 0 misses samples offset by a
       40-pixel pan, about 100 cycles per strip.
     - minor
     - The prefetch follows the blocks that the strip's column 0 used, one
       strip lower (A8), since the next strip's own vectors reach the gather
       too late.
     - ``workload``, whose figure starts at the second strip,
       ``fill_sweep`` 48-pixel pan
     - passes at ``3b1caa6``
   * - O10
     - A bank queue that stalls only when full loses what arrives during the
       stall's own latency.
     - minor
     - Ingest stops while the candidates on their way to stage A would fill
       the queue and stage A (A1).
     - ``stress`` (back-pressure on every port, 600-cycle sink stall),
       ``proj_hazards`` with the sink stalled until ingest stops. The
       projection model takes beats into a queue of one and does not check
       this rule.
     - passes at ``3b1caa6``
   * - O11
     - Three lanes cannot split the four pixels of a cell.
     - minor
     - None. ``LANES`` is 4 or 2, and the Specification states it.
     - none needed. The bench runs only 4 lanes.
     - n/a
   * - L1
     - Readout at its limit queues the clear of word 15 of column s-34, and
       the next candidate for that word reads the old entry, so an old vector
       returns or the clear erases the new candidate.
     - serious
     - Clears wait in per-bank buffers, a candidate that reads a word with
       a pending clear cancels it and starts from an empty word, projection
       of column s waits until the clears of s-40 are queued, and a readout
       read waits while its bank's clear buffer is full.
     - projection model (data and ownership, 4.4 million states),
       ``proj_hazards`` with row 0 of each column sent to word 15 of the
       slot just read out and the window at its limit under sink stalls
     - model no error, passes at ``3b1caa6``
   * - L2
     - After a core reset or power-up old or unknown field entries read as
       valid, and unknowns reach control outputs.
     - serious
     - A 256-cycle sweep writes every field word empty while ``vec_ready``
       is low.
     - ``core_reset`` (``vec_ready`` low for at least 256 cycles, next
       frames exact), four-state reset check (``make check-reset-x``)
     - bench passes at ``3b1caa6``, no result of the reset check on the
       frozen netlist is recorded
   * - L3
     - Ready flops reset synchronously, so a beat is accepted on the edge
       after ``core_rst_n`` falls and then lost.
     - serious
     - Every valid and ready output is gated by a synchronized reset, from a
       synchronizer of its own (A14).
     - port assertions in every run, ``core_reset`` with the reset falling
       20 ps before an edge while ``vec_valid`` is high
     - passes at ``3b1caa6``
   * - L4
     - With a toggle handshake a fabric reset is invisible to the core after
       an even number of commits, and after an odd number the core captures a
       changing bus.
     - serious
     - Four-phase level handshake with a snapshot valid bit that ``hresetn``
       clears.
     - ``fabric_reset`` (access in the first cycle after release, no frame
       start until CFG_VALID), sign-off crossings check
     - passes at ``3b1caa6``, the crossings check passes on the synthesized
       netlist in both modes (commit ``5bffcb7``)
   * - L5
     - Readout of the last 24 columns waits for the next frame's vectors, and
       one phase is applied to two frames.
     - minor
     - The last columns are read out at frame end, candidates are clipped to
       the frame, and the snapshot travels with its frame.
     - ``frames`` back to back, with a last frame that has no successor
     - passes at ``3b1caa6``
   * - L6
     - After a core reset alone the router still delivers beats it held,
       with no request pending.
     - minor
     - Router and pixel sink share the core reset, and a beat with no request
       pending is dropped and counted.
     - ``core_reset`` with a stray beat held on each fill port through the
       reset (STRAY_COUNT of 2, no request before both are taken), cache
       model message check
     - passes at ``3b1caa6``
   * - B1
     - Ten full-height macro columns with 8 um channels leave a strip that
       needs 113% density for projection, hole fill, gather, bilinear and
       blend.
     - serious
     - The floorplan is derived region by region at no more than 65%, the
       north and south bands carry edge logic, and the macro arrangement is
       chosen to fit the regions (A15).
     - region density item of ``make check-targets`` at the first legal
       placement
     - open: on the 126,000-cell netlist (run 012) the centre was at 69% and
       the south band at 70%, not recorded for later netlists
   * - B2
     - Write buffers, read registers, tags, last-use counts and the queue add
       about 7,000 flops, and an 8 um cache channel cannot hold its pair's
       2,000 flops.
     - serious
     - Size table recounted, 2-word write buffers, channels sized from their
       flops. The Specification now gives the synthesized size.
     - frozen netlist against the size table
     - 109,765 cells and 38,681 registers against 83,000 and 35,000
       planned, just under the flow's capacity of about 110,000
   * - B3
     - A north fill register clocked late at the end of the trunk leaves
       little of the 225 ps inside budget.
     - minor
     - Port registers within 37 ps of the mean flop arrival at each corner.
       The balanced tree meets this without an early north branch.
     - port register arrival report at the flow's finish, sign-off clock
       and port checks at SS (not run)
     - window met in run 019 (north -14.0 to 19.0 ps), the hold buffers
       of the fill response inputs take about 190 ps of their 259 ps at the
       slow corner (runs 018 and 019)
   * - A1
     - The plan's per-bank queues behind a segmented bus let candidates of
       one source column leave the write-back out of order, so readout could
       not tell from one count when a column is written back. Its write
       buffer stage adds a fifth cycle for a write-back that always gets its
       bank.
     - minor
     - One in-order queue of four per direction, ingest stopped by a count
       of the candidates on their way to stage A, a four-cycle loop (A, B,
       C, M) with forwarding from M and M2 and merging, write-back straight
       to the bank, per-bank buffers for clears only.
     - projection model (4.4 million states with three values, liveness 0.1
       million), ``proj_hazards``, ``stress``
     - model no error, passes at ``3b1caa6``
   * - A2
     - The scale stage limited the front end's own synthesis to a least
       period of 723 ps, 18 ps under the clock before any layout.
     - minor
     - Scale multiply split by the high and low phase bits with the rounding
       term in the low product, clipped candidate registered before the
       queue, hazard flags registered a cycle early. 689 ps (commit
       ``2a3af96``).
     - every bench run, a check of the registered flags against the stage
       contents in the unit harness (commit ``2a3af96``)
     - passes at ``3b1caa6``
   * - A3
     - Reading and clearing all 16 words of a column in a short last strip
       takes the readout 16 cycles for each one-beat column of a strip of
       one row, and ingest waits for it.
     - minor
     - Readout reads and clears only the words that the strip uses. The
       others get no candidate and are still empty from the previous strip.
     - ``frames`` with last strips of 8, 16, 4, 2 and 1 rows, each followed
       by another frame
     - passes at ``3b1caa6``
   * - A4
     - The vector port took the first beat of a frame, and up to two after
       it, before the frame's snapshot, and the first frame after a core
       reset before ``cfg_req`` rose. ``fabric_reset`` and ``frames`` failed
       at commit ``f40ce47``.
     - serious
     - ``vec_ready`` stays low at a frame start until the snapshot is taken.
       The port counts accepted beats, closes after the frame's last beat
       and opens with ``cfg_done`` (commit ``5709115``).
     - ``fabric_reset``, ``frames``, ``core_reset``
     - passes at ``3b1caa6``
   * - A5
     - A frame's sequence slot was released when the frame left the readout,
       while the gather could still request fills for it. Its requests were
       then judged against the frame after next in ``frames``.
     - serious
     - The slot is released when the frame's last pixel has left
       (``frame_done``), so at most two frames have fill requests in flight
       (commit ``1d99cec``).
     - ``frames``, which passed on seeds 1, 3, 7, 11 and 13 at commit
       ``1d99cec``
     - passes at ``3b1caa6``
   * - A6
     - A 7-bit last-use count per set needed an adder and compares against
       six lookup and four release ports in each of 128 sets. The counts were
       two thirds of the tag logic and held the worst paths, the gather
       alone was 97,400 cells, the design 126,000 (run 005), and the tag read
       multiplexers were the main source of north band congestion.
     - serious
     - Per-set stamp and live bit, one allocation per tag array and cycle,
       fill requests through four slots into a 16-entry list, lookup writes
       applied a cycle late with forwarding. The gather alone 73,600 cells
       (commit ``a3d5702``), the design 109,252 (run 017).
     - cache model (642,000 states, liveness 97,000, two seeded stamp faults
       caught in 14 steps each), every bench run
     - model no error, passes at ``3b1caa6``
   * - A7
     - The first cells of a strip waited for whole blocks of sets that the
       end of the previous strip held, although they read only some rows.
       ``workload`` measured 0.9951.
     - serious
     - A cell may read the rows already written of the block being received
       and of the oldest block waiting for its writes. One fan-out stage
       instead of two between the response edge register and the write
       buffers (commit ``4a8234f``).
     - ``workload``, cache model with the rule (one queued cell, 1.46 million
       states, two seeded faults caught in 5 and 14 steps)
     - passes at ``3b1caa6`` (1.0), the model's full-size run with the rule
       did not finish in 37 minutes
   * - A8
     - The plan computed the strip-start prefetch from the next strip's
       ingested vectors, which the gather sees only in gather order, too
       late. Blocks whose sets the end of a strip still used were lost, and
       the first cells of each strip of a 48-pixel pan waited one fill
       latency.
     - minor
     - The prefetch takes the blocks of the strip's column 0 one strip lower
       at column W - 8, and keeps a block whose set is busy in a short list,
       two per tag array, until the set is free.
     - ``workload``, ``fill_sweep`` 48-pixel pan with 32-cycle fills
     - passes at ``3b1caa6``
   * - A9
     - The cache model invalidated the tags at a frame start with a
       prefetch in flight, and its beats landed in a set of the new frame.
     - serious
     - The first cell of a frame waits until the queue is empty and no fill
       is pending, prefetches included.
     - cache model (the fault is caught in 20 s), ``frames`` with fill
       latency 1 to 120
     - model no error, passes at ``3b1caa6``
   * - A10
     - The plan gave no buffer before the lookup or after the data read.
       The banks cannot stall once read, the first output FIFO of six cost
       size, and the bypass that replaced it put the crossbar on the path
       to the gather's output.
     - minor
     - Lookup FIFO of 8 behind a credit-based input ready, so the position
       stages never stall. Output FIFO of 5 with a slot reserved at the pop
       and the head read from flops (commits ``a3d5702``, ``4a8234f``).
     - ``stress`` with sink back-pressure and a 600-cycle stall,
       ``workload``
     - passes at ``3b1caa6``
   * - A11
     - The footprints went from the gather's output FIFO read multiplexer
       straight into the first bilinear multiply at the east edge, the
       worst path of the whole-design synthesis, 124 ps short.
     - serious
     - One register slice between the gather and the bilinear stage
       (commit ``ba88572``).
     - every bench run, routed timing
     - passes at ``3b1caa6``, the blend lanes behind the slice were still
       57 ps short at the finish of run 018
   * - A12
     - The blend multiply followed a subtract and a 12-way PHASE fan-out in
       one cycle.
     - minor
     - A difference stage and a multiply stage, with a copy of PHASE in
       each lane, for 286 more flops and 1% fewer cells in the unit (commit
       ``c78fb12``).
     - every pixel beat of every bench run against the model
     - passes at ``3b1caa6``
   * - A13
     - A 32-bit status counter increments through one carry chain in a core
       cycle.
     - minor
     - Two 16-bit halves with a registered carry, and a carry on its way
       added into the copy for the fabric (commit ``f3ab5cf``).
     - ``registers``, ``stress`` (DROP_COUNT against the model),
       ``core_reset`` (counters restart at 0)
     - passes at ``3b1caa6``, no run counts past 65,535, so the carry into
       the high half is not exercised
   * - A14
     - The port handshake gating on the core's reset tree had 17 to 31 ps
       left at synthesis.
     - minor
     - A second synchronizer of ``core_rst_n`` for the gating alone (commit
       ``ba897d5``).
     - port assertions in every run, ``core_reset`` with the reset 20 ps
       before an edge
     - passes at ``3b1caa6``
   * - A15
     - Abutted macros left wires into their top and bottom pins short of M4
       spacing (60 router markers, run 001). The platform's 10 um halo
       became soft blockages that took 8 um from every channel (run 010).
     - serious
     - Stacked macros two M4 tracks apart, a 1.08 um halo, and channels and
       strips sized from the flops and cells that placement put there.
     - detailed route and macro checks of the flow, region density as B1
     - runs 017 to 019 route to GDS, run 019's two end-of-line markers are
       removed by the flow's repair after routing (commit ``f756822``)
   * - A16
     - At an M9 pitch of 7.2 um the drop on the synthesized design missed
       3% (22.6 mV on VDD and 26.3 mV on VSS after the clock tree, run 012).
     - serious
     - M9 at 5.4 um, stacks four cuts wide, no SRAM grid halo, columns
       clear of every strap edge, east strip one pitch wide.
     - the flow's drop analysis, sign-off IR drop check (not run)
     - open: run 016 met 3% (15.4 and 18.4 mV), the finish of run 019 gave
       20.4 and 19.3 mV
   * - A17
     - SRAM clock taps aimed at the fast corner alone led the flops by up
       to 161 ps at the slow corner, and the read paths took 2,835 hold
       buffers (run 018).
     - serious
     - Each tap aims at 50 ps ahead of the flop mean at the fast corner and
       the same share of the mean at the slow one.
     - the flow's clock arrival report, sign-off hold checks (not run)
     - run 019: no hold buffer on the read paths, hold buffers after global
       routing from 6,825 to 3,307, hold 1.3 ps at the finish
   * - A18
     - The vertical multiply-add of the bilinear stage (two 14-bit rows
       times their weights, plus rounding) was the worst setup path at
       sign-off, 19.8 ps short at SS on 17 endpoints.
     - minor
     - The two vertical products are registered apart and summed with the
       rounding term one stage later, and the weight ``16 - fy`` is
       registered with the row products. The output comes one cycle later.
     - every pixel beat of every bench run against the model
     - passes, routed timing in Runs
   * - A19
     - The vector source is not reset with the core, and ``vec_ready`` was
       gated by a reset that asserts asynchronously (case S3).
     - serious
     - The vector port closes on a clock edge from a synchronizer of the
       held core reset, and the core's logic enters reset one edge later.
       The fill and pixel ports keep their asynchronous gating, each port
       group from a synchronizer placed beside it.
     - ``core_reset`` reset sweep and ``vec_ready`` edge checks
     - passes
   * - A20
     - A lookup that allocates a demand miss and a block ahead in different
       tag arrays sent the block ahead first when its array was the lower.
       At the start of a 16-row last strip of a 256-cell frame the queue held
       only 47 cells, and the demand block's beats came too late: four
       output cycles were lost (case S5).
     - minor
     - The request list takes demand misses first, then the lowest array.
     - ``tall_frame``, 16-row last strip of a 256 x 48 frame
     - passes (1.0000)
   * - A21
     - The throughput sweep of run 027 (350 uniform pans within Interface's
       conditions) found two losses at strip starts and block column starts.
       The strip prefetch kept only the sets of rows in column 0's box, which
       at the left edge can hold only hole-filled cells, and took a set that
       the strip's last cells still used (108 cycles at 3840 cells with the
       workload's pan). And a lookup never allocated in the cycle after an
       allocation, so when the first two cells of a column both started a new
       block column the second waited (0.9950 at 256 cells, PHASE 200,
       (0, 4) pixels).
     - minor
     - The keep rule takes the block rows that the strip's cells have used
       since its first cell. A lookup may allocate in the cycle after an
       allocation of one block when the request list has room for five.
     - ``tall_frame``, (0, 4) pan on a 256 x 96 frame; ``cache_sets``,
       workload's pan on a 512 x 96 frame; ``make throughput`` outside CI
     - passes (1.0000 and 0.99936, against 0.9950 and 0.99675 before); the
       sweep has 59 of 350 pans at 1.0 against 44, and the others stay in
       the pending list
   * - A22
     - Traces of the throughput sweep of run 028 found two more losses. At
       the end of a strip the next strip's prefetch took every lookup cycle
       in which the request list had room, so the cells that started a new
       block column waited for the list to drain (35 cycles at PHASE 64,
       (32, 0) pixels, in each window). Under vertical motion the top row of
       each strip gets the zero vector from hole fill, so column 0's box
       reached block column 0 while the moving rows sampled block column 3,
       and the next strip's first column waited for every block (248 cycles
       at PHASE 200, (-32, 4) pixels).
     - minor
     - The next strip's prefetch allocates only while the request list holds
       at most five blocks. Column 0's box also keeps the left edge of the
       middle eight rows, and the window starts one column left of it unless
       the box's own two columns reach it.
     - ``tall_frame``, ``strip_end_pan`` and ``strip_window_pan`` on 64 x 96
       frames; ``make throughput`` outside CI
     - passes (1.0000 and 0.9968, against 0.9915 and 0.9429 before); the
       sweep has 108 of 350 pans at 1.0 against 59, and the others stay in
       the pending list
   * - A23
     - A core reset that rose before the second edge after its fall opened
       the fill and pixel gates two edges after the rise, while the units
       behind them entered reset only at the fourth edge after the fall and
       the request lists at the fifth. A pixel beat of the dropped frame was
       offered, a fill beat could be taken and lost, and a pending request
       came back, also after a reset of 1.76 ns.
     - serious
     - The three gating synchronizers have five stages and release at the
       fifth edge after the rise, the last edge at which the core's logic
       is held in reset.
     - ``core_reset``, resets of 228 ps, 389 ps and 1.76 ns in mid-frame,
       quiet-window monitor in every run
     - passes; fails on the RTL of run 030
   * - A24
     - ``error_first`` and ``error_second`` of the bus port had no reset. A
       fabric reset with no ``hclk`` edge inside carried an ERROR into the
       first access after the release, and ``hreadyout`` was 0 from the
       fall of ``hresetn`` to the first edge of every reset.
     - serious
     - A mask flop that ``hresetn`` clears and the next ``hclk`` edge sets
       holds ``hreadyout`` at 1 and ``hresp`` at 0 until the first edge
       after the release.
     - ``fabric_reset``, ERROR cut by resets with and without edges inside,
       AHB reset check in every run
     - passes; fails on the RTL of run 030
   * - A25
     - A frame released its slot and sequence bit at its last pixel beat
       while the request lists still held unsent prefetches of it, which
       then left under the sequence bit of the frame after next, naming
       blocks outside that frame.
     - serious
     - The gather holds a frame's last cell until neither cache has a request
       of the frame left to send, and the tags start no prefetch of the
       frame once that cell has reached the cache's output.
     - ``frames``, serial fill sources on a 32 x 31 pan followed by 5 x 3
       and 3 x 30 frames, request check in every run
     - passes; fails on the RTL of run 030; the sweep is unchanged
   * - A26
     - Uniform pans outside the sweep's frames fell far below 1.0 (0.8685
       on a 17 x 112 frame, 0.9071 on a 36 x 48 frame): the strip window
       missed the second block column of the middle rows, and on a last
       strip cut by the frame's bottom the hole-filled rows' own blocks.
     - minor
     - The window takes both columns of the middle rows where their
       footprints span two block columns, and starts no lower than the next
       strip's first block row.
     - ``tall_frame``, ``strip_pan_0`` and ``strip_pan_1``
     - 0.8983 and 0.9305, held to 0.898 and 0.930; the causes that remain
       stand in the pending list
   * - A27
     - The throughput campaign of run 032 (1,264 uniform pans within
       Interface's conditions) found last strips of 17 to 30 rows losing 1 to
       2 cycles a cell column, also without motion (256 x 53 at 0.9354, 2176
       x 53 at 0.9156). The readout reads a column's field words in the
       projection's bank order and keeps off the banks of stage A and of the
       write-back; under the map ``(wr + col) mod 4`` it stayed one bank
       behind the projection at one word every other cycle. A first mend with
       an even step for 9 and 13 words a column lost 0.0174 on a 2521 x 49
       pan under motion, where the readout met the write-back's bank in every
       read cycle.
     - minor
     - Bank ``(wr + col * step) mod 4`` with an odd step, the words per column
       made odd, and 1 in strips of up to 4 rows. The readout may use the bank
       of a candidate in stage A that takes its word from B or C.
     - ``tall_frame``, 21-row last strip of a 256 x 53 frame held to 1.0;
       ``projection``, 17- and 25-row last strips of 512 x 49 and 557 x 57
       pans held to 0.997; the campaign of run 033
     - passes (1.0000, 0.99794 and 0.99742; 0.9353 on the RTL of run 031,
       0.98774 and 0.98955 with the even step)
   * - A28
     - The same campaign found full strips losing one cycle a block column
       under some pans, from a column near 190 to 280 on (2048 x 96, PHASE
       70, ``vf`` (-222, 27): 0.99587). The bottom cell of a column allocated
       the two blocks ahead of its footprint, and the top cell of the next
       column, which starts a new block column, could not allocate in the
       following cycle, since the list took one block a cycle.
     - minor
     - The request list writes the first two blocks of an allocation in the
       cycle they arrive, and a lookup may allocate right after an
       allocation of two blocks when the list has room for six.
     - ``cache_sets``, a 384 x 96 pan at PHASE 229 with ``vf`` (-60, 121)
       held to 0.998
     - passes (0.99886, against 0.99510 before)
   * - A29
     - Uniform pans within Interface's conditions lost cycles where a strip
       changes region, inside strips as well as at their starts. From the
       column at which the projection stops reaching, hole fill gives the
       zero vector and the cells sample their own position, up to 45 pixels
       from the moving cells' samples, and no prefetch had fetched those
       blocks: 32 x 114 at PHASE 190 under ``vf`` (-242, -64) lost 45
       cycles in column 11 of its strips (0.9279), 22 x 160 at PHASE 130
       under (-308, -7) 135 in column 3 (0.8439). At strip starts whose
       column 0 samples in two regions, the strip window took the blocks of
       one of them only (17 x 112 at 0.8983).
     - minor
     - A window port per tile cache, which looks up one block a cycle in a
       tag array that the lookup leaves free, walks the next strip's start
       (every block column that column 0 used), the zero edge of a strip
       whose moving samples near the frame's right edge, and that edge one
       strip down. Blocks whose sets are in use wait in a list of eight.
     - ``cache_sets``, the ``region_edges`` pans: 32 x 114, 22 x 160 and 128
       x 48 held to no lost cycle and 40 x 155 to none beyond a strip's first
       column;
       ``tall_frame``, the 17 x 112 pan held to no lost cycle; the campaign
       of run 034
     - passes (none lost; 204, 521 and 4 lost and 101 beyond column 0 on
       the RTL of run 033)
   * - A30
     - With the windows, prefetches took sets whose blocks the strip's later
       columns sampled again where their motion changed, since the keep
       rule judged the cells' columns by the held cell's footprint alone
       and the strip's rows by those used so far. With that rule the
       windows left 73 cycles lost on 17 x 112, 11 on 32 x 114 and 8 on 22
       x 160; with the new column rule but the rows used so far, 8 on 32 x
       114, where the backward field's moving region begins 4 pixels above
       the hole-filled rows, and 4 on 22 x 160.
     - minor
     - A prefetch keeps every block in the strip's rows, and its own rows
       one block row beyond under vertical motion, at or right of the held
       cell's block column moved left by the frame's lowest horizontal
       sample offset. The frame's offsets are learned in the position
       stages. Beyond one block row the next strip's first rows share the
       sets and are needed first.
     - ``cache_sets``, the ``region_edges`` pans; the campaign of run 034
     - passes
   * - A31
     - On widths that are not a multiple of 32 cells a strip's last block
       columns and the next strip's first ones share cache sets. The next
       strip's first cell that needed such a set stalled the lookup until
       the last cell reading the old block had left the queue, and then
       waited for the whole fill: 36 x 48 at PHASE 166 under ``vf`` (-25,
       -175) lost 43 cycles at its last strip's start (0.9305), 40 x 155 at
       PHASE 140 under (129, -105) 204 cycles over four strip starts
       (0.9602).
     - minor
     - A demand miss on a set that queued cells still read, whose block is
       not pending, takes the set at once while the queue holds at most 40
       cells. Its fill is requested at once, its beats wait before the bank
       writes until the set's last reader has left, and the cells queued up
       to that reader do not wait for it.
     - ``tall_frame``, the 36 x 48 pan held to 0.986; ``cache_sets``, the
       40 x 155 pan held to 64 cycles lost; the campaign of run 035
     - passes (0.9863 and 64 cycles); the shortfall to 1.0 stays in the
       pending list
   * - S1
     - At a frame's end the next block column is prefetched although no cell
       uses it, and the fills are still in flight when every tag is
       invalidated. Beats of the old frame would land in the new frame's
       blocks.
     - serious
     - Already handled by row A9: the first cell of a frame waits until the
       queue is empty and no fill is pending, prefetches included, and only
       then are the tags invalidated.
     - ``frames``, frame-end case: pans left and right over twelve frames
       with new images, fills of 32, 72 and 100 cycles
     - passes; with 100-cycle fills the unused column's beats arrive about
       24 cycles after the frame's last pixel beat
   * - S2
     - A fabric reset during the configuration handshake could let the core
       capture default values, or a mix, as a valid snapshot.
     - serious
     - Already handled: the fabric's holding register and its acknowledge
       take no fabric reset, and the holding register loads only while the
       synchronized request is seen and CFG_VALID is 1, so a snapshot under
       way completes on the values held. Interface, section "Resets", now
       states the outcome.
     - ``fabric_reset``, 43 reset offsets around the first beat
     - passes: 25 frames on the values before the reset, 18 wait for
       CFG_VALID, none on defaults
   * - S3
     - A core reset alone while the vector source runs on. ``vec_ready``
       could fall inside the source's setup window, and the next beat of the
       cut frame would start a frame, misplacing every later frame.
     - serious
     - Fixed (row A19). After a core reset the block takes and drops beats
       without ``sof`` until one with ``sof`` is offered.
     - ``core_reset``: a reset after beat 1,501 with the source running on,
       and ten resets at offsets across a clock cycle
     - passes
   * - S4
     - A transfer in the first ``hclk`` cycle after ``hresetn`` rises could
       be completed while the registers are still in reset, and be lost.
     - serious
     - Already handled: the address-phase flops take no reset, and a write in
       the data phase wins over the synchronized reset, so the transfer
       completes and takes effect.
     - ``fabric_reset``: a write and a read in the first cycle, also with
       another slave driving ``hready`` to 1 in the address phase
     - passes
   * - S5
     - A short last strip (16 rows at 8K) makes readout read and clear all 16
       words of each column, more bank accesses than a column has slots, and
       the lag grows over the frame.
     - serious
     - The lag is already prevented by row A3 (readout reads and clears
       only the words that the strip uses) and by the projection's drop of
       candidates below the strip's last row. The directed case found a stop
       at the start of the strip instead, fixed by row A20. Interface now
       bounds the throughput statement to strips of 16 rows or more.
     - ``tall_frame``: a 256 x 48 frame, and last strips of 1 and 2 rows
     - passes after row A20: no lag builds up, and the 4-cycle stop at
       column 3 of the 16-row strip (0.9990) that the case found is fixed,
       1.0000
