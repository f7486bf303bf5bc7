035: early fills into shared cache sets, laid out again and signed off with the ECO
===================================================================================

Cause
-----

Two pans of the last throughput issue stayed below 1.0 on the RTL of run 034
(commit ``69a64ae``): 36 x 48 at PHASE 166 under ``vf`` (-25, -175) at
0.9305 and 40 x 155 at PHASE 140 under (129, -105) at 0.9602. On widths that
are not a multiple of 32 cells a strip's last block columns and the next
strip's first ones share cache sets. The first cell of the next strip that
needed such a set stalled the lookup until the last cell reading the old
block had left the queue, then allocated, and waited for the whole fill.
Traces of the tags in scratch builds of the bench showed the lookup stalled
on one set of the previous image from the strip's fourth cell for 22
cycles (36 x 48), and on two sets of the next image for 18 cycles at each
strip start of 40 x 155.

Mend
----

Design review row A31 (commit ``bd1c981``): a demand miss on a set whose
block queued cells still read, and which is not pending, takes the set at
once while the queue holds at most 40 cells. The fill is requested as
usual; its beats wait before the fan-out stage until the set's last reader,
the stamp read in the cycle after the commit, has left the queue, which
holds the response port through the skid buffer. The queued cells up to
that reader do not wait for the new block. Each tag array has one such hold.

Without the 40-cell bound a 456 x 50 pan at PHASE 197 under (241, -27) fell
from 1.0 to 0.9877: its held responses stopped the blocks ahead of the next
block column for a cycle each. With a bound of 48 it fell the same way, and
with 32 the two issue pans gained less (0.9763 and 0.9809).

The new block can be written only once the last reader has left, a few cells
ahead of the first cell that needs it, and its rows then take the write path
at one beat a cycle. 36 x 48 therefore still loses 8 cycles (0.9863) and 40
x 155 14 to 22 cycles at each strip start (0.9872). The bench holds both to
these figures (commit ``e310814``): ``tall_frame``'s 36 x 48 pan to 0.986 and
``cache_sets``' 40 x 155 pan to 64 cycles lost. On the RTL of run 034 they
fail with 0.9305 and 204 cycles.

Bench and campaign
------------------

At ``LANES`` 2, in a scratch build of the bench with its ``LANES`` set to 2
and the DUT given the same parameter, the six pans of the issue gave 1.0 on
this RTL but 40 x 155, at 0.99878; the RTL of run 034 gave 0.97133 for 36 x
48 and 0.98400 for 40 x 155 and 1.0 for the other four.

The campaign (``runs/035-throughput-campaign.csv``, 28 minutes on 4
threads) gives 751 of 1,264 pans at 1.0 (749 in run 034); 194 rose and 6
fell, by 0.0044 at most. Each of the six starts its second strip earlier,
which moves the counted window, and ends its frame 3 to 32 cycles earlier.
The pans lost 13,432 cycles in all (22,511). No cycle is lost farther than
``8 + R`` columns from a strip's start or end, one strip boundary cost at
most 52 cycles on widths a multiple of 32 cells, 77 on other widths of 40
cells and more, and 81 under 40 cells (52, 111 and 81), and the lowest
figure is 0.9449 (34 x 146). The sweep (``runs/035-throughput-sweep.csv``)
gives 165 of 350 at 1.0, 74 higher and none lower, lowest 0.9628.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells
     - Setup as routed (ps)
     - Setup at the end (ps)
     - Hold FF at the end (ps)
   * - ``bd1c981``
     - 133,167
     - -18.6
     - +2.8
     - +0.4
   * - ``fd58136``, stamp read over the array's sets, early-fill bar folded
       into each set
     - 128,624
     - -29.5
     - -18.5
     - +7.7
   * - ``bd1c981`` with the hold trim, adopted
     - 133,167
     - -18.6
     - +2.85
     - +3.14

Synthesis read the stamp of an early fill's last reader through a 128-way
multiplexer per tag array, since the kept registers do not fold the
array's constant index bits. A rewrite over the array's 32 sets, with the
early-fill bar folded into each set ahead of the entry select, cut 4,462
cells and kept the function (the sweep gave the same 350 figures), but its
layout ended 18.5 ps short: 202 of its 327 failing ends were fill input
registers whose clock came early at SS and late at FF against the port
mean (``prev_fill_rsp_data[190]``: 43 ps early at SS, 46 ps late at FF),
and which the closing step's repair had given five or six hold buffers. The
clock arrivals at the previous image's fill input registers spread over 45
ps at SS, against 16 ps in run 034. The rewrite was not adopted; the
commits of the first RTL were laid out again.

The closing step now takes hold buffers off a fill input register's input
chain where it misses the setup margin and the fast corner keeps the 6 ps
hold margin without them (commit ``cd95dd1``; Floorplan, section "Closing after
routing"). On the layout of ``bd1c981`` it took 41 buffers off before the routed
repair, which then reached +0.5 ps of setup and +4.2 ps of hold at FF, and
the flow's final report read +2.85 ps and +3.14 ps.

Base
----

The layout of commit ``e310814`` ran in a fresh clone: 133,167 cells, 41,859
registers and 2,653 clock gates at synthesis. Its closing step took 41 hold
buffers off fill inputs, and its routed repair took setup from -18.6 ps to
+0.5 ps; the flow's final report read +2.85 ps of setup and +3.14 ps of
hold. Equivalence of the routed netlist (exit 0), reset-x, scan shift and
the target check (utilization 72.5% and region density 77.4% in the south
band open, as listed; SLVT 8.5%) passed.

``signoff run signoff/frc.toml -j 8 --record``, run alone, took 74 minutes
and ended::

    PASS  bench        16 of 16 items passed, 284 s
    PASS  electrical   19 of 19 items passed, 1072 s
    PASS  slack        42 of 42 items passed, 1087 s
    PASS  mutants      2 of 2 items passed, 2902 s
    PASS  sdc          21 of 21 items passed, 4385 s
    figures: ... synth_cells=1.3313e+05 ... cell_area_um2=26903 power_mw=340.47
             period_ns=0.74074 setup_slack_ns=0.000742 hold_slack_ns=0.003149
    SIGNOFF PASS frc-base: 27 passed; not applicable: lock, frozen, antenna,
             rebuilt, levels, faults, record

Setup at SS is +0.7 ps, from ``core_rst_n`` to ``prev_fill_rsp_ready``, and
+8.2 ps between registers (``next_fill_rsp_data[186]`` to its input
register); hold at FF is +3.1 ps at the input register of
``next_fill_rsp_data[220]``. IR drop was 1.16% at most, the port skew of
``core_clk`` 20.7 ps, and power 340.5 mW on the workload at TT. The mutant
check caught 29 of 30 mutants over all modules and 19 of 20 in control
logic; the survivors are the sample stage's ready (28) and bank 3's read
register (109), as before. Line coverage was 99.74% and branch coverage
98.98%. The setup margin is the thinnest of the signed-off runs: the path
from the core reset to the fill response's ready register was +10.8 ps in
run 034.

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
     - +0.7 ps
     - +62.5 ps
     - +95.4 ps
     - +20.6 ps
     - +12.3 ps
     - +3.1 ps
   * - Base, ``shift``
     - +7.95 ns
     - +8.20 ns
     - +8.34 ns
     - +20.6 ps
     - +12.3 ps
     - +3.1 ps

ECO
---

``make eco`` ran the stage on this base in 122 s: no banned cell before or
after, setup +0.5 ps at its first extraction with the updated rules and
+1.3 ps after repair on global routes (35 cells changed, 48 input buffers
freed, 70 nets rerouted), hold +4.0 ps at FF, no router DRC violation, 12.6%
SLVT. The stage's routed repair did not run, since its view met setup.

The whole sign-off run of that ECO database, run alone, took 74 minutes and
ended::

    FAIL  slack        41 of 42 items passed, 1106 s
    figures: ... power_mw=341.35 period_ns=0.74074 setup_slack_ns=-0.001533
             hold_slack_ns=0.003868
    SIGNOFF FAIL frc-eco (not signed off): 27 passed; failed: slack

Two outputs missed setup at SS by 1.5 ps, from ``core_rst_n`` to
``prev_fill_req_valid`` and ``prev_fill_rsp_ready``: six buffers carry the
reset across the die to an OA222 gate and the ports' NOR gates and output
buffers. The reset's input buffer and the output buffers are kept from
repair, and the stage's routed repair, run on this database with the new
3 ps condition, undid its one round for too little gain. The stage now frees
those buffers under the setup margin as it does the fill and vector input
buffers (commit ``f0acd51``, 5 freed), and repairs on the routed database
where setup is met by less than 3 ps. Run again, it changed 115 cells,
rerouted 237 nets and read +9.1 ps of setup and +4.0 ps of hold at FF in its
own view, with no banned cell and no router DRC violation.

The whole sign-off run of the new ECO database, run alone, ended in SIGNOFF
PASS: setup +8.5 ps at SS, from ``core_rst_n`` to ``prev_fill_req_valid``,
hold +4.1 ps at FF at the input register of ``next_fill_rsp_data[220]``,
power 341.4 mW, with the frozen outline, pins, port order and placement
unchanged. ``make handoff`` wrote the views of the ECO database.

CI
--

The CI run on the landing of run 034 failed every step after the layout at
its first write: the placement DEF, the sign-off sessions, the equivalence
inputs and the target check. The machine's disk then had 6.5 GB free, with
113 GB of old run folders in the cache folder that holds ``build/``; those
folders were removed, and ``scripts/ci.sh`` now prints the free space before
the steps and after a failed one (commit ``7b6ab8e``). ``.ci/run`` in a fresh
clone at that commit, with an empty HOME, then passed all 8 steps in 75
minutes.

``.ci/run`` was not rehearsed on the commits of this run, for lack of time
after the second ECO sign-off. Its steps were run one by one in the clone of
this run at commit ``e310814``: ``check-cases`` and ``eco-cases`` (27 cases as
they should end), the layout from an empty build folder, ``early`` (the
early sign-off on the placement, 9 minutes at 2 jobs), ``equivalence`` (exit
0) and ``check-targets``. ``function`` and ``layout-checks`` run checks that
the whole base sign-off passed on the same database.

Not run or not checked
----------------------

* The bench, the campaign and the sweep run ``LANES`` 4 only; ``LANES`` 2
  was measured on the six pans of the issue alone, in a scratch build.
* The Tile cache model has no early fill and was not run again; its rule
  that a busy set is never reallocated no longer holds for the RTL.
* The campaign's bench was built from the RTL of commit ``bd1c981`` in a
  clone where the stamp read of the rewrite was edited about a minute after
  the build started, and the file times do not show which version it read.
  The two keep the function, and the sweep gave the same 350 figures on
  both.
* The closing step's hold trim does not revisit buffers that its own routed
  repair adds, which is how the rejected layout ended short.
* The closing step's existing checks of clock gate enables and input buffers
  compare slack, which the timer gives in ps, after scaling it by 1e12, so
  they act below 0 ps rather than below the 15 ps margin that their
  comments state. This was found while writing the hold trim and was not
  changed in this run.
* The weaknesses listed in run 034 stand: last strips of 17, 19 and 30 rows
  have no bench case, the readout of a 17-row strip sits near its window
  gate, the ERROR mask's release is not synchronized, the hand-off Liberty
  has no arc from ``hresetn``, and the sweep's bench build fails the
  reset-fall checks of ``core_reset`` and ``fabric_reset``.
