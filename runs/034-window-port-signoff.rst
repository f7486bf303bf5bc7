034: window prefetch for region changes, laid out again and signed off with the ECO
===================================================================================

Cause
-----

Uniform pans within Interface's conditions still lost cycles inside strips
and at their starts on the RTL of run 033 (commit ``bac1b1b``). Under a
uniform pan the cells of a strip sample in two regions: where the
projection reaches, at the motion's offset, and elsewhere, with the zero
vector from hole fill, at their own position. The column ahead follows one
region only. From the column at which a strip's cells change region, one
image's samples move by up to 45 pixels, and nothing had fetched the new
blocks: 32 x 114 (PHASE 190, ``vf`` (-242, -64)) lost 45 cycles in column
11 of its strips, 22 x 160 (PHASE 130, ``vf`` (-308, -7)) 135 in column 3.
At strip starts whose column 0 samples in both regions, the strip window
took the blocks of one (17 x 112 at 0.8983). Traces of the fill requests in
scratch builds of the bench showed each of these: the blocks of the zero
edge leave as demand misses when its first cells are looked up, every
other cycle, while the column waits.

Mends
-----

Design review rows A29 and A30 (commits ``eb5973b``, ``f68e357``,
``94f8a41``):

* a window port per tile cache looks up one block a cycle in a tag array
  that the lookup leaves unused, and walks three kinds of window: the next
  strip's start (every block column that column 0 used), the zero edge of a
  strip whose moving samples near the frame's right edge, and that edge one
  strip down. Blocks whose sets are in use wait in a list of eight;
* every prefetch keeps the blocks that the strip's later columns may
  sample: the strip's rows, its own rows one block row beyond under
  vertical motion, at or right of the held cell's block column moved left
  by the frame's lowest horizontal sample offset, less one column. The
  frame's offsets are learned in the position stages.

The first version pushed windows and learned offsets on the lookup's
commit, kept the frame's whole vertical offset and carried both offsets
with every cell. One tile cache alone then synthesized 30 ps short of the
clock, 17 x 91 under ``vf`` (-262, -458) fell from 0.9950 to 0.9365, and
the layouts filled to 86.8% and 87.4% utilization. Pushes and learning
moved to the first cycle a cell is held, the vertical reach to one block
row, the offsets to the position stages, and the walk and the skip list
off the tag read. Syntheses of one tile cache alone over these last edits
read from -30 ps to +6 ps, with the worst end moving between the fill
receive path, the lookup and the position stages, at about 40,000 cells
against 36,380 in run 033; the layouts below decided.

Bench and campaign
------------------

``cache_sets`` ends with the four ``region_edges`` pans (32 x 114, 22 x 160
and 128 x 48 must lose no cycle, 40 x 155 none beyond a strip's first
column), and ``tall_frame``'s 17 x 112 pan must lose no cycle. On the RTL of
run 033 they lose 204, 521, 4, 101 beyond column 0 and 0.8983; on this RTL
none. A thirteenth bench run, the first form of the test, failed the
sign-off command's design check, which allows twelve (commit ``1708fa1``).

The campaign of run 034 (``runs/034-throughput-campaign.csv``, 16 minutes on
6 threads) gives 749 of 1,264 pans at 1.0 (505 in run 033); 642 rose and 47
fell, by 0.0057 at most. No cycle is lost farther than ``8 + R`` columns from
a strip's start or end, and one strip boundary cost at most 52 cycles on the
campaign's frames a multiple of 32 cells wide and 111 on others (95 and 201
in run 033). The sweep (``runs/034-throughput-sweep.csv``) gives 165 of 350
at 1.0 (108), lowest 0.9620 (0.9136). Of the six pans of the issue,
``tests/cases/throughput/region_edges.txt``::

    width  pans  within  at 1.0  lowest within   start loss  middle loss
       17     1       1       1  1.0000                  0            0
       22     1       1       1  1.0000                  0            0
       32     1       1       1  1.0000                  0            0
       36     1       1       0  0.9305                 43            0
       40     1       1       0  0.9472                 84            0
     3840     1       1       1  1.0000                  0            0

36 x 48 and 40 x 155 stay below 1.0 at strip starts, where the strip's last
block columns and the next strip's first share cache sets (pending list,
throughput-sweep; that table's 40 x 155 figure is of commit f68e357, and
the RTL of this run gives 0.9602).

Timing
------

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (ps)
     - Hold FF (ps)
     - Overflow
     - Utilization at placement
   * - ``f68e357``
     - -7.5
     - 1.9
     - 6,871
     - 86.8%
   * - ``f68e357``, queued cell and strip registers without gates
     - -69.4
     - 4.4
     - 7,561
     - 87.4%
   * - ``94f8a41``
     - -0.2
     - -5.7
     - 3,196
     - 86.9%
   * - ``94f8a41``, queued cell without gates
     - +2.4
     - +7.2
     - 4,429
     - 86.5%

The first layout's worst ends were the enables of the clock gates of
``u_tags.queue_sample`` and ``queue_side``, which load on the lookup's
commit. Synthesis now leaves them on multiplexers, as it does the held cell
(commit ``8ee0bd8``). Gating the strip prefetch's registers as well moved
placement enough that the next image's lookup missed by 69 ps, so only the
queued cell was kept off the gates.

Base
----

The layout of commit ``69a64ae`` ran in a fresh clone: 126,693 cells, 41,711
registers and 2,644 clock gates at synthesis. Its closing step's routed
repair took setup from -14.8 ps to +2.4 ps. Equivalence of the routed
netlist (exit 0), reset-x, scan shift (17 chains) and the target check
(utilization 70.8% and region density 74.8% in the south band open, as
listed; SLVT 10.6%) passed.

The first whole sign-off run of the layout before the slew margin failed
its electrical check on one pin (``_140033_/B``, 0.182 ns against 0.18 ns at
SS), a load 110 um from the vector ingest's ready register, where the
closing step read 173.4 ps. The closing step now resizes the drivers of nets
within 6% of the limit and routes them again (commit ``69a64ae``; two
drivers here). A second run, with the ECO's sign-off and the CI rehearsal
beside it, was killed by the kernel for memory after 30 minutes, and the
ECO's with it; both ran again one at a time.

``signoff run signoff/frc.toml -j 8 --record``, run alone, took 53 minutes
and ended::

    PASS  electrical   19 of 19 items passed, 727 s
    PASS  slack        42 of 42 items passed, 743 s
    PASS  gatesim      24 of 24 items passed, 2032 s
    PASS  drc          3 of 3 items passed, 2752 s
    PASS  mutants      2 of 2 items passed, 2896 s
    PASS  sdc          21 of 21 items passed, 3128 s
    figures: ... synth_cells=1.2665e+05 ... cell_area_um2=26439 power_mw=341.68
             period_ns=0.74074 setup_slack_ns=0.010783 hold_slack_ns=0.006697
    SIGNOFF PASS frc-base: 27 passed; not applicable: lock, frozen, antenna,
             rebuilt, levels, faults, record

Setup at SS is +10.8 ps, from ``core_rst_n`` to ``prev_fill_rsp_ready``, and
+12.4 ps between registers (``next_fill_rsp_data[26]`` to its input
register); hold at FF is +6.7 ps at the input register of
``next_fill_rsp_data[228]``. IR drop was 1.16% at most, the port skew of
``core_clk`` 29.4 ps at SS, and power 341.7 mW on the workload at TT. The
mutant check caught 29 of 30 mutants over all modules and 19 of 20 in
control logic; the survivors are the sample stage's ready (28) and bank 3's
read register (now 109), as before. Line coverage was 99.73% and branch
coverage 98.96%.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - Base, ``func``
     - +10.8 ps
     - +69.6 ps
     - +100.7 ps
     - +22.1 ps
     - +14.6 ps
     - +6.7 ps
   * - Base, ``shift``
     - +8.14 ns
     - +8.33 ns
     - +8.44 ns
     - +22.1 ps
     - +14.6 ps
     - +6.7 ps

ECO
---

``make eco`` ran the stage on this base in 126 s: no banned cell before or
after, setup -6.3 ps at its first extraction with the updated rules; the
repair on global routes changed one cell and rerouted four nets, and the
routed repair took setup to -2.5 ps in the stage's own view (TNS -4.6 ps),
after which its rounds gained too little and were taken back. Hold was +8.1
ps at FF, no router DRC violation, 15.8% SLVT. The three short ends lie in
the previous image's lookup loop (``strip_last_row``, a clock gate enable,
``held``). The sign-off command's slack check on the ECO database, run
alone, read +5.2 ps of setup and +7.1 ps of hold.

``signoff run signoff/frc.toml -j 8 -D variant=eco --record``, run alone
after the base's, took 52 minutes and ended::

    PASS  frozen       5 of 5 items passed
    PASS  slack        42 of 42 items passed, 797 s
    PASS  sdc          21 of 21 items passed, 3110 s
    figures: ... cell_area_um2=26440 power_mw=342.59 period_ns=0.74074
             setup_slack_ns=0.005232 hold_slack_ns=0.007116
    SIGNOFF PASS frc-eco: 28 passed; not applicable: lock, antenna, rebuilt,
             levels, faults, record

Setup at SS is +5.2 ps, on the previous image's lookup loop from
``u_tags.select_retry[2]``, and hold at FF +7.1 ps at the input register of
``next_fill_rsp_data[228]``. The frozen outline, pins, port order and
placement showed no change, IR drop was 1.16% at most and power 342.6 mW.
``make handoff`` wrote the views of the ECO database.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ECO, ``func``
     - +5.2 ps
     - +77.6 ps
     - +108.0 ps
     - +23.2 ps
     - +14.8 ps
     - +7.1 ps
   * - ECO, ``shift``
     - +8.37 ns
     - +8.47 ns
     - +8.52 ns
     - +23.2 ps
     - +14.8 ps
     - +7.1 ps

CI rehearsal
------------

``.ci/run`` in a fresh clone with an empty HOME at commit ``386fab8`` (the RTL
and flow of this run) passed all 8 steps in 64 minutes, and rebuilt the
synthesized netlist and the routed DEF of this run's base byte for byte.

Not run or not checked
----------------------

* The bench and the campaign run ``LANES`` 4 only; the issue's ``LANES`` 2
  figures were not measured on this RTL.
* The Tile cache model was not run again. A window port lookup beside a
  cell's demand and its block ahead makes three lookups in one cycle, which
  the model's two sets do not hold.
* Pans of the full 48-pixel offset on frames of 64 and 256 cells lose 27
  cycles at each strip start where run 033 gave 1.0; 47 campaign pans and
  39 sweep pans fell.
* The weaknesses listed in run 033 stand: last strips of 17, 19 and 30 rows
  have no bench case, the readout of a 17-row strip sits near its window
  gate, the ERROR mask's release is not synchronized, the hand-off Liberty
  has no arc from ``hresetn``, and the sweep's bench build fails the
  reset-fall checks of ``core_reset`` and ``fabric_reset``.
