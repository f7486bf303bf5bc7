031: four RTL mends, laid out again and signed off with the ECO
================================================================

Change
------

Four faults were seen at the ports on the RTL of run 030 (commit
``7f5ee85``), and each was mended at its cause, with a bench case that fails
on that RTL and passes after (Design review, rows A23 to A26):

* a core reset shorter than the block's own reset chain opened the fill and
  pixel gates before the units behind them were reset (commit ``c993e65``);
* a fabric reset with no ``hclk`` edge inside carried an ERROR response into
  the first access after it, and ``hreadyout`` was 0 in reset (``03f4d34``);
* unsent prefetches of a frame left after its last pixel beat, under the
  sequence bit of the frame after next (``70a21bb``);
* the strip window missed blocks of uniform pans that the sweep's frames do
  not reach (``ceb3759``). The issue's three pans rose from 0.8685, 0.9071
  and 0.99940 to 0.8983, 0.9305 and 0.99990, short of 1.0; the 350 pans of
  the sweep gave exactly their figures of run 029
  (``runs/031-throughput-sweep.csv``).

The netlist has 116,037 cells, 39,999 registers and 2,547 clock gates
(114,787, 39,695 and 2,546 in run 029). The layout scripts are those of run
030 but for one mend in the clock tree preparation (commit ``0527075``).

First layout and its cause
--------------------------

The first layout of the new netlist (commit ``03f4d34``, 6 threads, 6
minutes to GDS) ended at -142.9 ps of setup at SS (TNS -17.9 ns, 692
endpoints) and -0.8 ps of hold at FF. Its worst path ran from
``u_next_fill_reset.stage2`` to ``next_fill_req_valid`` through seven
buffers, because the flop stood at (296.6, 35.9) um, beside the pixel port,
and not beside the north fill ports. Placement's tie repair had named a
shared ``TIEHIx1`` after ``u_port_reset.stage2`` and hung the set pins of the
other synchronizers' second stages on it. The clock tree preparation took
the tie cell for a second stage and moved its loads to ``pix_valid``. The
repair then held on that one path, and 814 ends that it would otherwise have
mended stayed short (clock gate enables of the previous-frame cache's lookup
at -108 ps, the next-frame cache's strip rows at -92 ps). The preparation
now moves and follows flops only (Floorplan, section "Port cells").

Base
----

The steps of ``make signoff`` ran by hand, one after the other, in a fresh
clone with an empty build folder: ``make layout`` at ``03f4d34`` (the first
layout), ``make layout`` again at ``0527075``, which redid the stages from the
clock tree on since the earlier stages' inputs had not changed, ``make
equivalence check-targets check-reset-x check-scan``, the base's whole
sign-off run, ``make eco``, ``make handoff`` and the ECO's whole sign-off run.

The second layout ran from the clock tree on. The synchronizers stood at
their ports (6 cells each), the closing step read -23.4 ps of setup after
routing, swapped 5 DC clock gates, moved the last gates of four outputs
(10 cells) to their pins, and its routed repair reached +2.5 ps of setup and
+5.6 ps of hold in its own view. The flow's final report read setup
+9.16 ps at SS (TNS 0) and hold +2.32 ps at FF. Global routing's last pass
left 2,235 tracks of overflow, and detailed routing no violation.
Equivalence of the routed netlist with the RTL (exit 0), the target check
(utilization 66.4% and the north band's 70.5% open, as listed; SLVT 6.3% at
placement), reset-x, scan shift and the scan trace passed, and so did the
early checks of the placement, ``check-cases`` and ``eco-cases``.

``signoff run signoff/frc.toml -j 8 --record`` took 49 minutes and ended::

    PASS  slack        42 of 42 items passed, 772 s
    PASS  gatesim      24 of 24 items passed, 1658 s
    PASS  ir           2 of 2 items passed, 1976 s
    PASS  routing      6 of 6 items passed, 2103 s
    PASS  drc          3 of 3 items passed, 2409 s
    PASS  mutants      2 of 2 items passed, 2523 s
    PASS  sdc          21 of 21 items passed, 2915 s
    figures: ... synth_cells=1.16e+05 ... cell_area_um2=24965 power_mw=341.69
             period_ns=0.74074 setup_slack_ns=0.013365 hold_slack_ns=0.003543
    SIGNOFF PASS frc-base: 27 passed; not applicable: lock, frozen, antenna,
             rebuilt, levels, faults, record

Setup at SS is +13.4 ps, at the input register of ``next_fill_rsp_data[158]``,
and hold at FF +3.5 ps, at that of ``prev_fill_rsp_data[75]``. The gated
outputs have +43.2 ps of output setup (``core_rst_n`` to
``prev_fill_req_valid``), and the recovery of the new synchronizer stages
+387 ps. IR drop was 1.16% at most, the port skew of ``core_clk`` 16.3 ps at
SS against 37.0, and power 341.7 mW on the workload at TT. The crossing
entries of the new stages and of the ERROR mask matched and passed. The
mutant check caught 29 of 30 mutants over all modules and 19 of 20 in
control logic, one proved equivalent; the survivors are the same two as in
run 030, the sample stage's ready (now numbered 27) and bank 3's read
register (104). Line coverage was 99.76% and branch coverage 99.36%.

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
     - +13.4 ps
     - +81.1 ps
     - +110.0 ps
     - +23.1 ps
     - +14.8 ps
     - +3.5 ps
   * - Base, ``shift``
     - +7.98 ns
     - +8.23 ns
     - +8.37 ns
     - +23.1 ps
     - +14.8 ps
     - +3.5 ps

ECO
---

``make eco`` at commit ``0527075`` ran the stage on this base in 59 s
(ECO, section "Results"): no banned cell before or after, setup -4.3 ps at
its first extraction with the updated rules and +1.2 ps after the repair on
global routes and detailed routing, so the routed repair did not run; +1.1 ps
at its end, hold +6.4 ps at FF, 3 DC clock gates swapped, 10 cells changed
and 1 added, 33 nets rerouted, no router DRC violation, 14.0% SLVT.
``make handoff`` wrote the views of the ECO database in 66 s.

``signoff run signoff/frc.toml -j 8 -D variant=eco --record`` started once the
base's run had ended, took 50 minutes and ended::

    PASS  frozen       5 of 5 items passed, 397 s
    PASS  slack        42 of 42 items passed, 768 s
    PASS  drc          3 of 3 items passed, 2401 s
    PASS  mutants      2 of 2 items passed, 2521 s
    PASS  routing      6 of 6 items passed, 2602 s
    PASS  sdc          21 of 21 items passed, 2991 s
    figures: ... cell_area_um2=24964 power_mw=342.57 period_ns=0.74074
             setup_slack_ns=0.00937 hold_slack_ns=0.005937
    SIGNOFF PASS frc-eco: 28 passed; not applicable: lock, antenna, rebuilt,
             levels, faults, record

Setup at SS is +9.4 ps, at the input register of ``next_fill_rsp_data[66]``,
and hold at FF +5.9 ps, at that of ``prev_fill_rsp_data[75]``. The frozen
outline, pins, port order and placement showed no change, IR drop was 1.16%
at most and power 342.6 mW. Mutants and coverage gave the base's figures.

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
     - +9.4 ps
     - +77.4 ps
     - +108.4 ps
     - +23.4 ps
     - +15.1 ps
     - +5.9 ps
   * - ECO, ``shift``
     - +7.96 ns
     - +8.22 ns
     - +8.36 ns
     - +23.4 ps
     - +15.1 ps
     - +5.9 ps

``.ci/run`` in a fresh clone with an empty HOME at commit ``8c8652f`` passed
all 8 steps in 62 minutes (layout checks 2,684 s), and its synthesized
netlist and routed DEF equal those of this run byte for byte.

Not run or not checked
----------------------

* The bench runs ``LANES`` 4 only. The issue saw faults 1 and 3 at 2 lanes
  too; a local copy of the bench at 2 lanes, not committed, did not reach
  fault 3's case, and fault 1 was not run there.
* The ERROR mask's release is not synchronized. It can change the response
  of a non-word access sampled at the release edge, which no test covers.
* The bench binary of the throughput sweep, which the simulator's own front
  end builds, fails ``core_reset`` and the new reset check of
  ``fabric_reset`` at the fall of a reset, as it failed ``core_reset``
  before; the sign-off command's Verilator build passes both.
* The hand-off Liberty views of the ECO database carry an arc from
  ``core_rst_n`` to ``pix_valid``, but none from ``hresetn`` to
  ``hreadyout`` or ``hresp``, which the ERROR mask now drives from the reset
  pin. Why the model writer leaves it out was not looked into.
* The throughput shortfall stands in the pending list with the causes that
  remain.
