033: throughput mends from the campaign, laid out again and signed off with the ECO
====================================================================================

Campaign
--------

The throughput figures in the documents came from the sweep's frames of three
whole strips and two bench pans. A campaign of 1,264 uniform pans within
Interface's conditions (run 032, ``runs/032-throughput-campaign.csv``, on the
RTL of run 031) added frames 16 to 3840 cells wide, two to five strips and
last strips of 16 to 32 rows, and the ``pan`` test now prints every gap in
the pixel stream. 428 pans reached 1.0, and 174 lost cycles inside strips,
so that their loss grew with the frame's width:

* last strips of 17 to 30 rows lost 1 to 2 cycles a cell column, also
  without motion (256 x 53 at 0.9354, 2176 x 53 at 0.9156). The readout
  stayed one field bank behind the projection (row A27);
* full strips lost one cycle a block column under some pans, from a column
  between 190 and 280 on (2048 x 96, PHASE 70, ``vf`` (-222, 27), 0.99587).
  The lookup could not allocate right after a two-block allocation (row A28).

Both were mended at their cause, each with a bench case that the RTL of run
031 fails (commits ``d941a72``, ``71530b8`` and ``73b1785``). The first bank
step, even for 9 and 13 words a column, lost 0.0174 on a 2521 x 49 pan under
motion, where the readout met the write-back's bank in every read cycle; the
odd step mends both. The projection model takes the readout's new bank rule
and a check that it never reads the bank of the address stage's read (commit
``2c77f31``; a copy without the rule fails that check).

On the RTL of this run (commit ``bac1b1b``, ``runs/033-throughput-campaign.csv``)
505 pans reach 1.0, 298 rose and 3 fell (50 x 87 at PHASE 52 by 0.0024, two
others by under 0.00004). One pan loses 7 cycles inside a strip; every other
loss lies at strip boundaries, at most 95 cycles on frames a multiple of 32
cells wide and 201 on others. The sweep (``runs/033-throughput-sweep.csv``)
rose on 46 pans and fell on none; the lowest is still 0.9136. Interface,
section "Throughput", now gives these figures by frame width.

Timing
------

The first layouts of the mended RTL, with 6 threads as always, ended at
-16.8 ps (request list mend alone) and -16.9 ps (TNS -301 ps, both mends)
after the closing step's routed repair, which stopped after three rounds.
Every failing end lay in the previous image's cache: the enables of the
clock gates of the lookup's held cell (``u_tags.held``, ``held_index``,
``held_side``), the lookup FIFO's count and the lookup credits::

    clockgate$_536/ENA (ICGx5_ASAP7_75t_L)   888.08   904.98  -16.91 (VIOLATED)
    u_gather.u_cache_prev.lookup_credit[0]$_DFF_P_/D  947.70  962.75  -15.05 (VIOLATED)

The held cell loads on an enable that follows the tag compare and the commit
late in the cycle, and its gates sat 100 ps early in the tree with 43 ps of
setup. Synthesis now leaves these registers on their multiplexers (commit
``d826264``). The same RTL then closed at -0.56 ps in the flow and +5.8 ps of
setup, +5.7 ps of hold in the sign-off command's slack check, but the ECO
stage on it ended at -6.4 ps. The worst path was now the lookup's loop itself,
from the turn selects through the tag compare to the held cell. The held cell
only ever loads after a demand lookup, in which the prefetch keep rule's column
and row compares play no part, so the load now takes a commit formed without
them (commit ``d0e6f5e``). A sequential equivalence proof of the old and new
``cache_tags`` with the open synthesis tool (``equiv_make``, ``equiv_simple``,
``equiv_induct``) proved 5,209 equivalence cells; with the hit term taken out
of the new commit it left the load unproven. On the layout of that RTL the
loop had margin, and the worst ends were the fill response input registers,
with the sign-off slack check failing hold at FF by 0.0007 ns on
``next_fill_rsp_data[92]``.

Base
----

The layout of commit ``bac1b1b`` (the odd bank step added) ran in a fresh
clone with an empty build folder in 7 minutes: 117,510 cells, 40,015
registers and 2,528 clock gates at synthesis. The closing step read -17.1 ps
of setup after routing and reached +2.5 ps after three rounds of its routed
repair; the flow's final report read setup +5.60 ps at SS (TNS 0) and hold
+0.92 ps at FF. Global routing's last pass left 2,192 tracks of overflow, and
detailed routing no violation. Equivalence of the routed netlist with the RTL
(exit 0), reset-x, scan shift (17 chains) and the target check (utilization
66.9% and region density 70.8% in strip 1 open, as listed; SLVT 10.5%)
passed.

``signoff run signoff/frc.toml -j 8 --record`` took 52 minutes and ended::

    PASS  slack        42 of 42 items passed, 886 s
    PASS  gatesim      24 of 24 items passed, 2164 s
    PASS  routing      6 of 6 items passed, 2598 s
    PASS  drc          3 of 3 items passed, 2651 s
    PASS  mutants      2 of 2 items passed, 2793 s
    PASS  sdc          21 of 21 items passed, 3096 s
    figures: ... synth_cells=1.1747e+05 ... cell_area_um2=24845 power_mw=338.09
             period_ns=0.74074 setup_slack_ns=0.008091 hold_slack_ns=0.004413
    SIGNOFF PASS frc-base: 27 passed; not applicable: lock, frozen, antenna,
             rebuilt, levels, faults, record

Setup at SS is +8.1 ps, from ``core_rst_n`` through the reset gating to
``prev_fill_req_valid``, and hold at FF +4.4 ps, at the input register of
``prev_fill_rsp_data[73]``. IR drop was 1.16% at most, the port skew of
``core_clk`` 20.7 ps at SS, and power 338.1 mW on the workload at TT. The
mutant check caught 29 of 30 mutants over all modules and 19 of 20 in
control logic; the survivors are the same two as in run 031, the sample
stage's ready (now numbered 28) and bank 3's read register (104). Line
coverage was 99.76% and branch coverage 99.37%.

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
     - +8.1 ps
     - +70.8 ps
     - +104.7 ps
     - +19.5 ps
     - +13.2 ps
     - +4.4 ps
   * - Base, ``shift``
     - +8.13 ns
     - +8.33 ns
     - +8.44 ns
     - +19.5 ps
     - +13.2 ps
     - +4.4 ps

ECO
---

``make eco`` ran the stage on this base in 53 s: no banned cell before or
after, setup -2.0 ps at its first extraction with the updated rules and
+1.6 ps after the repair on global routes and detailed routing, so the
routed repair did not run; hold +5.0 ps at FF, 54 cells changed and none
added, 133 nets rerouted, no router DRC violation, 12.8% SLVT. ``make
handoff`` wrote the views of the ECO database.

``signoff run signoff/frc.toml -j 8 -D variant=eco --record`` started once the
base's run had ended, took 56 minutes and ended::

    PASS  frozen       5 of 5 items passed, 428 s
    PASS  slack        42 of 42 items passed, 873 s
    PASS  routing      6 of 6 items passed, 2726 s
    PASS  drc          3 of 3 items passed, 2869 s
    PASS  mutants      2 of 2 items passed, 3008 s
    PASS  sdc          21 of 21 items passed, 3208 s
    figures: ... cell_area_um2=24848 power_mw=338.95 period_ns=0.74074
             setup_slack_ns=0.00431 hold_slack_ns=0.006299
    SIGNOFF PASS frc-eco: 28 passed; not applicable: lock, antenna, rebuilt,
             levels, faults, record

Setup at SS is +4.3 ps, from ``core_rst_n`` to ``prev_fill_req_valid``, and
hold at FF +6.3 ps, from ``next_fill_req_ready`` to the request list's
``sent`` register. The frozen outline, pins, port order and placement showed
no change, IR drop was 1.16% at most and power 338.9 mW. Mutants and coverage
gave the base's figures.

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
     - +4.3 ps
     - +67.9 ps
     - +102.4 ps
     - +18.4 ps
     - +12.9 ps
     - +6.3 ps
   * - ECO, ``shift``
     - +8.12 ns
     - +8.32 ns
     - +8.44 ns
     - +18.4 ps
     - +12.9 ps
     - +6.3 ps

Not run or not checked
----------------------

* ``.ci/run`` was not rehearsed on this RTL; CI runs on the landing.
* The bench still runs ``LANES`` 4 only, and the campaign too.
* Last strips of 17, 19 and 30 rows have no bench case of their own; the
  campaign covers them.
* The readout of a 17-row strip under the campaign's pan still sits 38 to 39
  columns behind the projection at the window gate, which now closes 16
  times in 4,400 cycles instead of 99. Other pans of odd-word strips might
  still hold it back; a readout that reads either of its two queued requests
  was not tried.
* The weaknesses listed in run 031 stand: the ERROR mask's release is not
  synchronized, the hand-off Liberty has no arc from ``hresetn``, and the
  sweep's bench build fails the reset-fall checks of ``core_reset`` and
  ``fabric_reset`` that the sign-off command's build passes.
