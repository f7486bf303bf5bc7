027: throughput sweep of uniform pans, up to the 8K line
========================================================

Question
--------

The bench holds the throughput figure to 1.0 in ``workload``, whose 64 x 48
frame has one strip after the first, so its window holds no strip start. Do
taller frames, and frames as wide as an 8K line, keep one pixel per lane per
cycle under the conditions of Interface, section "Throughput"?

Run
---

``make throughput`` at commit ``e35f68e`` (the RTL of the freeze and its
three changes, as signed off in run 025). It builds the bench once in the
simulator and runs its ``pan`` test on the 350 cases of
``tests/cases/throughput/pans.txt``: frames of 96 cell rows (three strips),
36, 64, 100, 256 and 3840 cells wide, PHASE 64, 128 and 200, forward motion
of -64 to +96 pixels across and -16 to +32 down, with every pan's larger
horizontal sample offset at most 48 pixels. The vector source offers a beat
in every cycle, the sink is always ready, fills answer after 32 cycles, and
each figure covers the second strip to the end of the frame, as Interface
defines it. The sweep took 5.4 minutes on 8 threads; every run passed its
pixel check. ``runs/027-throughput-sweep.csv`` is the script's table,
copied from ``build/throughput/sweep.csv``.

Result
------

::

    width  pans  within  at 1.0  lowest within   case
       36    70      70       7  0.8787        p128 v(384,-64)
       64    70      70      14  0.9405        p64 v(-256,-64)
      100    70      70       1  0.9524        p128 v(384,-64)
      256    70      70      11  0.9677        p64 v(-256,-64)
     3840    70      70      11  0.9628        p64 v(256,64)
    306 of 350 pans within the conditions below 1.0

The workload's own pan, (96, 4) pixels at PHASE 128, loses 107 cycles in
each window at the widths of 64, 256 and 3840 cells (0.9745, 0.9935 and
0.99957), which have one strip start inside the window. At 3840 cells, 52
of the 70 pans lie at 0.999 or above, the median is 0.99956 and the mean
0.9971. Frames 36 and 100 cells wide lose cycles even with no motion (45
cycles at PHASE 128); 64, 256 and 3840 lose none.

Causes traced
-------------

Both traces ran in scratch simulations outside the bench (Verilator with the
bench's options and a trace of the cache tags) on a scratch copy of the RTL
that carried the earlier trial of the strip window (the box's left edge from
row 16 of column 0 and the window one block row higher), and for the second
trace also a keep rule with two block rows of margin. The frozen RTL gives
the same figures for both cases to four places (0.9996 and 0.9950), and the
fix below, made for these two causes, removes both stalls: with it the
workload's pan at 3840 cells loses 21 cycles in its window instead of 107,
and the (0, 4) pan at 256 cells none.

1. Strip prefetch against the strip's last cells. At 3840 cells with the
   workload's pan, the strip-start prefetch begins at column 3832, while
   the cells still sample block columns 952 to 954. Set indices repeat every
   8 block columns and 16 block rows, so the next strip's block (1, 23)
   falls in the set that holds block (953, 7). A prefetch keeps a set whose
   block lies within two columns of the cells and within "the rows of this
   strip", which it takes from the bounding box of column 0. That column
   lay at the left edge, where the pan leaves only hole-filled zero
   vectors, so the box held block rows 8 to 16 while the moving cells of
   the strip's top row sample row 7. The prefetch took the set, and cell
   (3835, 32) waited 108 cycles for the block to come back.
2. One allocation per two cycles. A lookup that allocates blocks keeps the
   next cycle's lookup from allocating, because the request list counts
   new blocks a cycle late. At PHASE 200 and (0, 4) pixels, the top row of
   each strip (row 32 here) samples block row 8 alone and the row below it
   rows 7 and 8, so when a column enters a new block column both cells
   allocate, and the second waits a cycle. Once the queue lead from the strip start is spent this
   costs one cycle every 4 columns: gaps at (203, 33), (207, 33), (211, 33)
   and on in the 256-cell frame, and 0.9924 at 3840 cells.

Earlier scratch traces, recorded in Verification, section "Throughput
sweep", found three more: the box's left edge taken from hole-filled rows,
the window one block row short, and on frames that are not a multiple of 32
cells wide the strip end and the next strip's prefetch competing for sets.
The other shortfalls of this sweep were not traced.

Trials
------

Each trial changed the RTL in a scratch copy and ran the same sweep
(``make throughput``, 4 threads):

* The fix: the keep rule takes the rows of this strip from the block rows
  that its cells have used since the strip's first cell, not from column 0's
  box (cause 1), and a lookup may allocate in the cycle after an allocation
  of one block when the request list has room for one block more (cause 2).
* Trial G: the fix, with the box's left edge taken from row 16 of column 0
  and the strip window started one block row higher, the earlier trial of
  Verification, section "Throughput sweep".

.. list-table::
   :header-rows: 1

   * - RTL
     - Pans at 1.0
     - At 1.0, 3840 cells
     - Mean
     - Lowest
     - Lowest, 3840 cells
     - Pans better / worse than frozen
   * - Frozen (this run)
     - 44
     - 11
     - 0.9800
     - 0.8787
     - 0.9628
     -
   * - The fix
     - 59
     - 17
     - 0.9814
     - 0.8828
     - 0.9990
     - 93 / 8
   * - Trial G
     - 58
     - 17
     - 0.9890
     - 0.9039
     - 0.9994
     - 195 / 88

With the fix no pan falls from 1.0, and the 8 that lose are frames 36 and
100 cells wide (by 0.0002 to 0.0027). Trial G raises the mean further, but 88
pans lose against the frozen RTL, 5 of them from 1.0, and 97 against the fix
alone, 7 of them from 1.0. A scratch trial of the keep rule with two
block rows of margin around column 0's box, in place of the fix's rows, moved
40 pans up and 54 down. Every run of every trial passed its pixel check.
``runs/027-throughput-sweep-trial-g.csv`` holds trial G's table.

Decision
--------

The fix is taken into the RTL, as the change after the freeze of row A21 in
Design review, and laid out and signed off as run 028. Trial G is not. The
causes that remain (the strip window, and set competition on frames that are
not a multiple of 32 cells wide) stay in the pending list.

For scale: the active pixels of 8K at 120 Hz need 0.737 of the block's peak
rate (3.98 against 5.4 Gpixel/s, Specification, section "Normal
operation"). The lowest figure at 3840 cells was 0.9628 on the frozen RTL,
or 5.20 Gpixel/s.
