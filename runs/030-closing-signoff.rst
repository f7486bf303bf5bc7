030: the closing step with the flow's dont-use list, and the whole sign-off runs
================================================================================

Change
------

The RTL is that of run 029 (row A22). Run 029's closing step after routing
gave its repair no dont-use list, so the base held 322 cells that the kit
update bans, and the ECO stage ended 18.1 ps short of setup after swapping
them (:doc:`029-row-a22-signoff`). This run changes the layout scripts only:

* the closing step moves the last gate and buffers of each vector, fill and
  pixel output that leaves through logic to its pin (``flow/port_gates.tcl``),
  gives its repair the flow's dont-use list, and repairs through the routed
  repair of the tool include, with a second swap of DC clock gates where the
  repair leaves an enable short (commits ``800238c``, ``ea354b4``,
  ``9e82c9f``, ``d126a98``; Floorplan, section "Closing after routing");
* the ECO stage swaps DC clock gates on enables under its margin and runs
  the same routed repair where the routed ECO still misses (commits
  ``2c33c00`` and ``bca685a``; ECO, section "ECO stage").

Synthesis, floorplan, placement, clock tree and global routing take the
same inputs as in run 029 and gave the same databases.

Scratch trials
--------------

Each trial started from the routed database of run 029's netlist and
placement, on 6 threads, unless it says otherwise. "Step view" is the
closing step's own extraction with the fill and vector inputs timed 10 ps
late; "final" is the flow's final report.

.. list-table::
   :header-rows: 1

   * - Closing
     - Step view, setup / hold
     - Final, setup / hold
     - Outcome
   * - The step's own rounds with the flow's dont-use list (run 029's
       scratch trial)
     - -9.4 / +1.1 ps
     - -1.65 / -0.13 ps
     - stuck on ``next_fill_rsp_ready``: its reset synchronizer may no
       longer be SLVT of drive 1, and the path ran 127 um of wire over 6 um
   * - The same with a higher price of area for speed in repair
     - -9.4 / +1.1 ps
     - not read
     - no change
   * - The routed repair of the tool include, three rounds, dont-use list
     - -8.5 / +1.1 ps
     - not read
     - the same output path; every other path within -1.0 ps
   * - Output gates moved after the placement's repair (a new placement
       from there on)
     - routed -46.1 ps; -10.5 (routed repair) and -11.1 ps (own rounds)
     - not read
     - clock gate enables and cache lookup paths; not adopted
   * - Output gates moved on the routed database, own rounds
     - -5.5 / +0.9 ps
     - not read
     - not adopted
   * - Output gates moved on the routed database, routed repair, hold margin
       3 ps
     - +0.5 / +0.6 ps
     - not read
     - hold short of its margin
   * - The same with more rounds and a hold margin of 6 ps
     - +0.3 / +1.9 ps
     - +5.80 / +0.58 ps
     - six outputs moved, two of them pixel data bits whose last cell
       was a clock inverter that repair had put on the data path
   * - The same with a second hold pass at 3 ps of setup margin
     - +0.3 / +2.0 ps
     - +5.84 / +0.64 ps
     - more hold cost setup at the fill input registers; not adopted
   * - Clock inverters passed on the way back from a pin (four outputs,
       11 cells)
     - -0.5 / +1.9 ps
     - -0.48 / +0.60 ps
     - a DC clock gate's enable left short after the repair
   * - With the second swap of DC gates and one more repair (adopted)
     - +0.3 / +1.9 ps
     - +1.69 / +0.60 ps
     - the layout of this run

The ECO stage was tried on three of these bases. On the base of the sixth
trial, without a routed repair, it ended at -8.5 ps (-7.3 ps at its first
extraction), on the previous-frame cache's lookup paths; with the routed
repair and the test controls free, the repair's first round read setup
1.3 ns short and was taken back, and the stage again ended at -8.5 ps. On
the base of the seventh trial, with the routed repair in functional
operation (commit ``2c33c00``), the routed ECO went from -2.0 ps to -0.3 ps.
On the adopted base it went from -6.7 ps to -4.8 ps, short at the enable of
an ``ICGx6p67DC`` gate of the same lookup and at its register's
``read_select``; with DC gates under the margin swapped for ``ICGx5`` first
(commit ``bca685a``), from -4.2 ps to -1.9 ps.

Base
----

``make signoff`` in a fresh clone at ``d126a98`` with an empty build folder
rebuilt synthesis and the layout. The closing step swapped 5 DC clock gates
and moved 4 outputs' last gates (11 cells) to their pins, which took the
step's view from -26.2 ps to -23.0 ps; the routed repair reached -0.5 ps,
one more DC gate was swapped, and the second repair ended at +0.3 ps of
setup and +1.9 ps of hold in the step's view. The flow's final report read
setup +1.69 ps at SS (TNS 0) and hold +0.60 ps at FF; global routing ended
with the same overflow of 1,741 tracks as run 029, and detailed routing with
no violation. Equivalence of the routed netlist with the RTL (the equivalence checker, exit
0), the target check (utilization 65.8% and the north band's 70.1% listed as
open, SLVT 11.5%, every other target met), reset-x, scan shift and the scan
trace passed.

The base's whole sign-off run, ``signoff run signoff/frc.toml -j 8 --record``,
took 123 minutes, most of it in the constraint audit of the sdc check, and
ended::

    PASS  slack        42 of 42 items passed, 1527 s
    PASS  ir           2 of 2 items passed, 2951 s
    PASS  routing      6 of 6 items passed, 3696 s
    PASS  drc          3 of 3 items passed, 4044 s
    PASS  mutants      2 of 2 items passed, 4147 s
    PASS  sdc          21 of 21 items passed, 7365 s
    figures: ... synth_cells=1.1475e+05 ... cell_area_um2=24873 ...
             power_mw=339.5 period_ns=0.74074 setup_slack_ns=0.006861
             hold_slack_ns=0.001329 ...
    SIGNOFF PASS frc-base: 27 passed; not applicable: lock, frozen, antenna,
             rebuilt, levels, faults, record

Setup at SS is +6.9 ps (+0.9 ps in run 029), on the input register of
``prev_fill_rsp_data[138]``, and hold at FF +1.3 ps (+0.3 ps), on that of
``prev_fill_rsp_data[157]``; the reset's gating of the fill ports, run 029's
worst path, now has +12.2 ps. IR drop was 1.16% at most, the port skew of
``core_clk`` 33.5 ps at SS against 37.0, the clock skew 51.3 ps, and power
339.5 mW on the workload at TT. The router reported no violation, and the
sign-off DRC none. The mutant check caught 29 of 30 mutants over all modules
and 19 of 20 in control logic, with mutant 93 proved equivalent, as in run
029; survivors 26 and 104 are the same. Line coverage was 99.75% and branch
coverage 99.34%.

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
     - +6.9 ps
     - +73.2 ps
     - +100.8 ps
     - +15.1 ps
     - +12.2 ps
     - +1.3 ps
   * - Base, ``shift``
     - +8.17 ns
     - +8.36 ns
     - +8.46 ns
     - +15.1 ps
     - +12.2 ps
     - +1.3 ps

ECO
---

The ``make signoff`` process was stopped once it had started the base's
sign-off run, which went on, and the later steps of the same rule were run
by hand in the same clone, one after the other: ``make eco`` (at
``bca685a``, which changes only the ECO stage; the flow's stages were up to
date), ``make handoff`` on the ECO database (2.5 minutes, while the ECO's
run went on; neither changes the database), and the ECO's whole sign-off
run once the base's had ended. The ECO stage's figures are in ECO, section "Results": no banned
cell before or after, setup -8.9 ps at its first extraction with the updated
rules, -4.2 ps after its repair on global routes, and -1.9 ps (TNS -9.8 ps)
after the routed repair, hold +1.7 ps at FF, one DC gate swapped, 43 cells
changed, 110 nets rerouted, no router DRC violation, 12.7% SLVT, in 188 s.

While the base's run went on, ``signoff run signoff/frc.toml -j 2 -D
variant=eco --only slack`` read the ECO database in 31 minutes::

    PASS  slack        42 of 42 items passed, 1858 s
    figures: period_ns=0.74074 setup_slack_ns=0.003866 hold_slack_ns=0.001754

Sign-off read the cache lookup paths that the stage's own view left short
with slack to spare; its worst setup paths end at fill input registers.

``signoff run signoff/frc.toml -j 8 -D variant=eco --record`` took about 115 minutes
and ended::

    PASS  placement    4 of 4 items passed, 160 s
    PASS  frozen       5 of 5 items passed, 914 s
    PASS  slack        42 of 42 items passed, 1702 s
    PASS  routing      6 of 6 items passed, 4619 s
    PASS  mutants      2 of 2 items passed, 4797 s
    PASS  drc          3 of 3 items passed, 4838 s
    PASS  sdc          21 of 21 items passed, 6882 s
    figures: bench_pixels_per_lane_cycle=1 bench_cycles=8083
             synth_cells=1.1475e+05 die_area_um2=65938 core_area_um2=63707
             cell_area_um2=24879 wire_length_um=1.3881e+06 power_mw=340.35
             period_ns=0.74074 setup_slack_ns=0.003866 hold_slack_ns=0.001754
             timed_endpoints=1.6999e+05 exceptions=20 excepted_endpoints=2524
             max_delays_ns=13.241
    SIGNOFF PASS frc-eco: 28 passed; not applicable: lock, antenna, rebuilt,
             levels, faults, record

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
     - +3.9 ps
     - +70.6 ps
     - +99.3 ps
     - +19.1 ps
     - +13.8 ps
     - +1.8 ps
   * - ECO, ``shift``
     - +8.16 ns
     - +8.35 ns
     - +8.45 ns
     - +19.1 ps
     - +13.8 ps
     - +1.8 ps
