028: row A21 laid out, and its whole sign-off runs
==================================================

Change
------

Row A21 of Design review, from the throughput sweep of
:doc:`027-throughput-sweep`: the strip prefetch keeps the sets of the block
rows that the strip's cells have used since its first cell, and a lookup may
allocate in the cycle after an allocation of one block when the request list
has room for five. Three RTL files changed (``cache_tags``, ``fill_request``,
``tile_cache``) with the bench (``tall_frame`` and ``cache_sets`` frames,
Verification, section "Throughput sweep"). Every flow setting stayed as in
run 025.

``make signoff`` in a fresh clone with an empty build folder rebuilt
synthesis, the layout, equivalence and the project's checks, and ran both
whole sign-off runs on 8 jobs with ``--record``, in 2 hours 29 minutes.

Layout
------

Synthesis gave 114,355 cells, 39,663 registers and 2,544 clock gates
(114,096, 39,621 and 2,540 in run 025); the sign-off command counts 114,315
cells. The flow reached GDS in about 10 minutes on 6 threads with no
router DRC violation; its last report read
setup +4.6 ps at SS and hold +5.0 ps at FF, and global routing ended with an
overflow of 2,182 tracks (1,623 in run 025), which detailed routing cleared.
The routed netlist is equivalent to the RTL (the equivalence checker, exit 0). The target
check read utilization 65.7% and the densest region 70.3% at the first legal
placement (both listed), SLVT 11.0%, and every other target met.

Base
----

``signoff run signoff/frc.toml -j 8 --record`` took 69 minutes and ended::

    PASS  slack        42 of 42 items passed, 1214 s
    PASS  ir           2 of 2 items passed, 2044 s
    PASS  drc          3 of 3 items passed, 2992 s
    PASS  mutants      2 of 2 items passed, 3114 s
    figures: ... synth_cells=1.1432e+05 ... cell_area_um2=24708 ...
             power_mw=340.75 period_ns=0.74074 setup_slack_ns=0.011606
             hold_slack_ns=0.003832 ...
    SIGNOFF PASS frc-base: 27 passed; not applicable: lock, frozen, antenna,
             rebuilt, levels, faults, record

The clone lay outside the project's home, so the lock check found no lock to
compare (N/A); in the project's home it compares and passes. Setup at SS is
+11.6 ps (+5.0 in run 025) and hold at FF +3.8 ps (+4.6). IR drop was 1.16%,
clock skew 44.2 ps and port skew 23.2 ps.

The mutant check caught 28 of 30 mutants over all modules and 19 of 20 in
control logic. Besides 26 and 104, a new mutant survived (1): the update of
the bottom of the strip's rows in the next image's tags held off, so that it
keeps its start value. ``cache_sets`` then took a 512 x 96 frame with the
workload's pan, whose figure is held to 0.999; with the mutant in a scratch
build that starts registers at 0 it falls to 0.99675, and the design gives
0.99936. The mutant check starts registers at all ones, where the mutant
keeps the same sets as the design, and it still survives there
(Verification, section Mutants).

Function checks on the final bench
----------------------------------

``signoff run signoff/frc.toml -j 6 --only
lock,design,bench,coverage,mutants,gatesim --record`` on the final bench
passed design (14 of 14), bench (16 of 16), coverage and mutants (survivors
1, 26 and 104). Its gate-level check could not find the routed DEF, which
the clone for it lacked, so gate-level simulation was run again on its own
with the routed netlist of each database in place (below).

``signoff run signoff/frc.toml --only gatesim``, once for each variant, then
passed 24 of 24 items on the base and 24 of 24 on the ECO database. Both
calls were given ``--record`` as well, and with no figure to write its item
failed (``the checks that ran gave no figure``); that was the call, not the
design.

ECO
---

The ECO stage (``make eco``, 57 s) started from setup +1.8 ps at SS and hold
+3.8 ps at FF on the updated rules, against its 15 ps setup margin, and
ended at +6.2 ps and +2.8 ps. It freed 29 input buffers, changed 657 cells,
added 466 and rerouted 2,062 nets with no router DRC violation; no banned
cell was left and 13.6% of the cells are SLVT. On run 025 the same stage
changed 9 cells and added none, where setup repair stopped at the enable of
one clock gate (ECO, section "Results").

``signoff run signoff/frc.toml -j 8 -D variant=eco --record`` took 65
minutes and ended::

    PASS  frozen       5 of 5 items passed, 474 s
    PASS  slack        42 of 42 items passed, 1044 s
    PASS  ir           2 of 2 items passed, 1614 s
    PASS  drc          3 of 3 items passed, 3157 s
    PASS  mutants      2 of 2 items passed, 3266 s
    PASS  sdc          21 of 21 items passed, 3885 s
    figures: ... cell_area_um2=24739 ... power_mw=341.69 period_ns=0.74074
             setup_slack_ns=0.009999 hold_slack_ns=0.003933 ...
    SIGNOFF PASS frc-eco: 28 passed; not applicable: lock, antenna, rebuilt,
             levels, faults, record

The worst slack by mode and corner:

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
     - +11.6 ps
     - +76.4 ps
     - +106.2 ps
     - +17.3 ps
     - +7.8 ps
     - +3.8 ps
   * - ECO, ``func``
     - +10.0 ps
     - +74.6 ps
     - +104.3 ps
     - +15.6 ps
     - +9.4 ps
     - +3.9 ps
   * - ECO, ``shift``
     - +8.11 ns
     - +8.32 ns
     - +8.43 ns
     - +15.6 ps
     - +9.4 ps
     - +3.9 ps

IR drop was 1.16%, the clock skew 46.3 ps and the port skew 24.8 ps, against
1.16%, 44.2 ps and 23.2 ps on the base. Both runs ran on the bench before
``cache_sets`` took its 512 x 96 frame; the function checks on the final
bench are those above.

Throughput
----------

``make throughput`` on this RTL gave 59 of 350 pans at 1.0 and 291 below,
lowest 0.8828 (36 cells wide) and 0.9990 (3840 cells), the same table as the
fix of :doc:`027-throughput-sweep`. ``runs/028-throughput-sweep.csv`` is the
script's table.

CI
--

``.ci/run`` in a fresh clone with an empty HOME at commit 39a615b passed all
8 steps in 80 minutes (function 443 s, layout 488 s, early checks 239 s,
layout sign-off checks 3,529 s, equivalence 65 s, target check 19 s), and
rebuilt the synthesized netlist and the routed DEF of run 028 byte for byte.
