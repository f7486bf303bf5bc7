Design review
=============

The plan was reviewed before design work in independent passes that saw only
the requirements and the plan. Each pass worked concrete cases through it and
reported only faults it could show. The throughput figures in the failing
cases come from small cycle models written for the review and are estimates.
Every fix below is in the Specification.

The last column names the bench run (a ``+test=`` of the testbench) or the
flow run that covers the finding. A run marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A uniform pan enters a new block column every 4 cell columns and then
       needs 9 blocks (72 beats). With a 64-cell queue and 32-cycle fills the
       last block arrives about 13 cycles late, giving about 0.90 pixels per
       lane per cycle.
     - serious
     - On entering block column B the gather also requests column B+1 for
       the same rows.
     - ``workload`` at 32-cycle fills, ``latency`` (planned)
   * - O2
     - With bank ``{y[1:0], wx[1:0]}`` cells stepping 2 rows keep 4 banks
       busy every cycle, their write buffers fill after 2 blocks and the fill
       port stops, giving about 0.84.
     - serious
     - Bank ``{y[2:0], wx[0]}``, bank address ``{set, wx[1]}``, so no bank
       is read more often than every other cycle.
     - ``workload``, static picture in ``directed`` (planned)
   * - O3
     - Comparing ``vf`` and ``vb`` of one source cell flags the whole body of
       a moving object, which is then blended from one frame.
     - serious
     - Occlusion is flagged per output cell at readout, where both
       projections are valid and ``abs(vF+vB)`` exceeds the threshold.
     - ``directed`` moving object, body unflagged and edges flagged (planned)
   * - O4
     - Projections up to 60 pixels alias the next block column of the
       64-pixel cache window, giving about 0.6.
     - serious
     - Horizontal projection limit of 24 cells (48 pixels), with the content
       for which throughput holds stated.
     - ``directed`` beyond the limit with DROP_COUNT, ``workload`` at 48
       pixels (planned)
   * - O5
     - A right pan of 8 pixels at t = 0.5 puts candidates from columns 3838
       and 3839 of one strip into columns 0 and 1 of the next, and hole fill
       takes neighbours across the seam.
     - serious
     - Candidates are clipped to the frame's columns, and hole fill ignores
       neighbours beyond the frame's edges or across a strip boundary.
     - ``directed`` pan at the right frame edge (planned)
   * - O6
     - With PHASE 64 then 192 on back-to-back frames the tail of the first
       frame is gathered at the second phase, and fill requests do not name
       their frame.
     - serious
     - The configuration travels with its frame, the caches are invalidated
       after the last cell of a frame, and requests carry the sequence bit.
     - ``frames`` (planned)
   * - O7
     - A strip-start prefetch allocates a set with no referencing cell, a
       tail lookup reallocates it, and the prefetch's beats land in the new
       block.
     - serious
     - A pending fill counts as a reference, and a prefetch allocates only
       after the last queued use of the block it replaces.
     - cache Murphi model (``make model``), ``directed`` aliasing sets at a
       strip boundary (planned)
   * - O8
     - A frame of 4320 rows ends in half a strip, which the plan did not
       define.
     - minor
     - Width and height are registers, the last strip may be short, and
       readout clears every word of a column whatever the strip height.
     - ``frames`` with 96 rows then a second frame (planned)
   * - O9
     - A strip-start prefetch of block column 0 misses samples offset by a
       40-pixel pan, about 100 cycles per strip.
     - minor
     - The prefetch is computed from the ingested vectors of the new strip's
       first columns.
     - ``workload`` pan across strips (planned)
   * - O10
     - A bank queue that stalls only when full loses what arrives during the
       stall's own latency.
     - minor
     - The stall is raised while the queue still has room for that latency.
     - ``stalls``, projection Murphi model (planned)
   * - O11
     - Three lanes cannot split the four pixels of a cell.
     - minor
     - None. ``LANES`` is 4 or 2, and the Specification states it.
     - none needed
   * - L1
     - Readout at its limit queues the clear of word 15 of column s-34, and
       the next candidate for that word reads the old entry, so an old vector
       returns or the clear erases the new candidate.
     - serious
     - Clears use the forwarded write buffers, a younger write cancels a
       pending clear, and projection of column s waits for the clears of
       s-40.
     - projection Murphi model, ``stalls`` sink stalled under maximum
       diagonal motion (planned)
   * - L2
     - After a core reset or power-up old or unknown field entries read as
       valid, and unknowns reach control outputs.
     - serious
     - A 256-cycle sweep writes every field word empty while ``vec_ready``
       is low.
     - ``core_reset``, four-state reset simulation (planned)
   * - L3
     - Ready flops reset synchronously, so a beat is accepted on the edge
       after ``core_rst_n`` falls and then lost.
     - serious
     - Every valid and ready output is gated by the synchronized reset.
     - port assertions in every run, ``core_reset`` with the reset falling
       before an edge (planned)
   * - L4
     - With a toggle handshake a fabric reset is invisible to the core after
       an even number of commits, and after an odd number the core captures a
       changing bus.
     - serious
     - Four-phase level handshake with a snapshot valid bit that ``hresetn``
       clears.
     - ``fabric_reset``, sign-off crossings check (planned)
   * - L5
     - Readout of the last 24 columns waits for the next frame's vectors, and
       one phase is applied to two frames.
     - minor
     - The last columns are read out at frame end, candidates are clipped to
       the frame, and the snapshot travels with its frame.
     - ``frames`` back-to-back and final frame (planned)
   * - L6
     - After a core reset alone the router still delivers beats it held,
       with no request pending.
     - minor
     - Router and pixel sink share the core reset, and a beat with no request
       pending is dropped and counted.
     - ``core_reset`` with an injected stray beat (planned)
   * - B1
     - Ten full-height macro columns with 8 um channels leave a strip that
       needs 113% density for projection, hole fill, gather, bilinear and
       blend.
     - serious
     - The floorplan is derived region by region at no more than 65%, the
       north and south bands carry edge logic, and the macro arrangement is
       chosen to fit the regions.
     - floorplan check of region densities at first placement, and its run
       record (planned)
   * - B2
     - Write buffers, read registers, tags, last-use counts and the queue add
       about 7,000 flops, and an 8 um cache channel cannot hold its pair's
       2,000 flops.
     - serious
     - Size table recounted (35,000 flops, 83,000 instances, 17,000 um2),
       2-word write buffers, channels sized from their flops.
     - trial synthesis count per unit against the size table (planned)
   * - B3
     - A north fill register clocked late at the end of the trunk leaves
       little of the 225 ps inside budget.
     - minor
     - Port registers within the port skew window of the mean arrival, north
       registers on an early branch.
     - sign-off clock and port slack checks at SS (planned)
