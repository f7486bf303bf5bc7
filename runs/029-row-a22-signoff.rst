029: row A22, the closing step after routing, and the whole sign-off runs
=========================================================================

Change
------

Row A22 of Design review, from traces of the throughput sweep of
:doc:`028-row-a21-signoff`: the next strip's prefetch allocates only while
the request list holds at most five blocks, and its window follows the left
edge of column 0's middle eight rows (commit ``e51c5e1``; Verification,
section "Throughput sweep", gives the traces and the scratch trials). Three
RTL files changed (``cache_tags``, ``fill_request``, ``tile_cache``), and
``tall_frame`` gained ``strip_end_pan`` and ``strip_window_pan``, which the
RTL of run 028 fails (0.9915 against 1.0, 0.9429 against 0.995).

Synthesis gave 114,787 cells, 39,695 registers and 2,546 clock gates, with
46,049 um2 of area with the macros (114,355, 39,663, 2,544 and 46,028 in run
028); the 32 new registers are the middle rows' left edges, the row counts
and the room flags of the two caches.

``make throughput`` at ``e51c5e1`` gave 108 of 350 pans at 1.0 (59 in run
028), mean 0.9917 (0.9814), lowest 0.9136 (0.8828), and at 3840 cells 31 of
70 at 1.0 and lowest 0.99967 (17 and 0.99898). ``runs/029-throughput-sweep.csv``
is the script's table. The same sweep from the working tree on 13 threads
gave the same table.

First layout: setup missed after detailed routing
-------------------------------------------------

``make signoff`` in a fresh clone at ``e51c5e1`` reached GDS with every flow
setting as in run 028. Global routing ended with an overflow of 1,741 tracks,
which detailed routing cleared, and its repair left +0.8 ps of setup; the
flow's final report read -26.2 ps (TNS -152 ps) at SS and +1.0 ps of hold at
FF. The target check and the project's checks passed as before, and the
routed netlist is equivalent to the RTL. The whole sign-off run failed its
slack check::

    FAIL  slack        40 of 42 items passed, 1258 s
      fail output_setup/func/SS: -0.000164 ns (at least 0), core_rst_n to
           next_fill_rsp_ready; 1 of 203 endpoints miss
      fail setup/func/SS: -0.017133 ns (at least 0),
           u_gather.u_cache_prev.u_tags.select_strip[2]$_DFF_P_/QN to
           clockgate$_1438/ENA; 32 of 84797 endpoints miss, by 0.1964 ns in all

The worst paths ran from the strip turn's select through the lookup of the
previous-frame cache to the enables of four ``ICGx8DC`` gates of its lookup
register. Each gate's clock arrived 111 ps before the launching flop's
(195.8 against 307.4 ps at SS), and the DC gate takes 85 ps of enable setup,
against 45 to 55 ps for ``ICGx4`` and ``ICGx5``. The flow had sized 600 clock
gates to DC kinds, and repair sizes no clock gate. The run was stopped after
its slack check had failed; the checks that had finished by then (bench,
coverage, crossings, electrical, equivalence, LVS, power, IR drop, RTL and
gate-level simulation) had passed.

Closing step
------------

The route stage now ends with the closing step of Floorplan, section
"Closing after routing" (commits ``2c9bf20`` and ``3048d04``). In scratch runs
from the routed database of the first layout, on 6 threads:

.. list-table::
   :header-rows: 1

   * - Closing
     - Rounds
     - Flow setup at SS
     - Flow hold at FF
     - Sign-off slack check
   * - Setup and hold repair alone
     - 1
     - -13.1 ps
     - 4.0 ps
     - not run
   * - The same with a higher price of area for speed in the router's
       repair settings, at high effort
     - 1
     - -15.2 ps
     - 4.0 ps
     - not run
   * - DC gates on failing enables to ``ICGx5``, up to three rounds
     - 3
     - +0.4 ps (final report +2.4 ps)
     - 3.1 ps (final report 1.9 ps)
     - failed: -5.9 ps on six fill inputs, hold +1.6 ps
   * - The same with that higher price of area
     - 3
     - -6.0 ps (-6.3 ps after the second round, the figure that commit
       ``2c9bf20`` gives)
     - 3.1 ps
     - not run
   * - Gates to ``ICGx5``, fill and vector inputs timed 10 ps late (adopted)
     - 2
     - -0.8 ps in the stricter view (final report +1.8 ps)
     - 2.2 ps (final report 0.9 ps)
     - passed in the whole run below

The failing inputs of the third trial ran from ``next_fill_rsp_data`` through
a hold buffer, the port buffer and a second hold buffer to the edge
registers. Sign-off read ``next_fill_rsp_data[253]`` 9.6 ps worse than the
flow, 7.6 ps of it in the port driver's delay into a port net that its
extraction loads more (9.9 against 8.2 fF), hence the margin on those
inputs in the closing step alone.

Base
----

``make signoff`` in a fresh clone at ``3048d04`` with an empty build folder
rebuilt synthesis, the layout (the closing step ended after two rounds, 322
and 51 cells changed, 33 and 2 added), equivalence (the equivalence checker, exit 0) and the
project's checks, and ran both whole sign-off runs on 8 jobs with
``--record``. The target check read utilization 65.8% and the densest region
70.1% (north band) at the first legal placement (both listed), SLVT 11.5%,
and every other target met; reset-x, scan shift and the scan trace passed.

``signoff run signoff/frc.toml -j 8 --record`` took 116 minutes, most of it
in the constraint audit of the sdc check, and ended::

    PASS  slack        42 of 42 items passed, 1489 s
    PASS  ir           2 of 2 items passed, 3115 s
    PASS  gatesim      24 of 24 items passed, 3808 s
    PASS  drc          3 of 3 items passed, 5067 s
    PASS  mutants      2 of 2 items passed, 5167 s
    PASS  sdc          21 of 21 items passed, 6974 s
    figures: ... synth_cells=1.1475e+05 ... cell_area_um2=24855 ...
             power_mw=339.45 period_ns=0.74074 setup_slack_ns=0.000877
             hold_slack_ns=0.000324 ...
    SIGNOFF PASS frc-base: 27 passed; not applicable: lock, frozen, antenna,
             rebuilt, levels, faults, record

The clone lay outside the project's home, so the lock check found no lock to
compare (N/A). Setup at SS is +0.9 ps (+11.6 in run 028), on the reset's
gating of ``next_fill_rsp_ready`` (``core_rst_n`` to the output), and hold at
FF +0.3 ps (+3.8), on the input register of ``prev_fill_rsp_data[165]``. IR
drop was 1.11% on VDD and 1.16% on VSS, the port skew of ``core_clk`` 33.5 ps
at SS against 37.0, and power 339.5 mW on the workload at TT.

The mutant check caught 29 of 30 mutants over all modules and 19 of 20 in
control logic, with one more proved equivalent (93, ``column_end`` held at 1
in the logic of ``strip_rows_m1``). Survivors 26 and 104 are those of run
028. The mutant of run 028 that held off the bottom of the strip's rows was
not drawn this time; mutant 1 here holds the strip turn's room at 1 and is
caught.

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
     - +0.9 ps
     - +64.0 ps
     - +98.4 ps
     - +21.4 ps
     - +12.9 ps
     - +0.3 ps
   * - Base, ``shift``
     - +8.39 ns
     - +8.49 ns
     - +8.55 ns
     - +21.4 ps
     - +12.9 ps
     - +0.3 ps

ECO
---

``make signoff`` went on to the ECO stage (``make eco``, 95 s). Its figures::

    banned_before 322         banned_after 0
    slow_setup_wns_before -6.6   slow_setup_wns_after -18.1
    slow_setup_tns_before -86.4  slow_setup_tns_after -231.6
    fast_hold_wns_before 1.7     fast_hold_wns_after 1.7
    cells_changed 330  cells_added 7  input_buffers_freed 80
    nets_rerouted 423  router_drc 0  slvt_share_pct 12.6

The base held 322 cells that the kit update bans, where the bases of runs
025 and 028 held none: 299 hold buffers (``HB1xp67`` and ``HB2xp67``) and 23
other cells, 20 of them of drive 1 in SLVT. The closing step added them. The flow's own steps
bar the banned cells through its dont-use list, but the router's step sets
no dont-use list, and the closing step's repair ran without one. The ECO
stage swapped them (the hold buffers for ``BUFx2``) and ended 18.1 ps short
of setup at its own extraction, so its whole sign-off run was stopped at its
start, and the ECO database of this run is not signed off. The fix is to
give the closing step the flow's dont-use list before it repairs, but that
alone does not close. A scratch layout at commit ``c5e9bbb`` with
``set_dont_use`` of that list ahead of the closing step's repair ended its
three rounds at -9.4 ps in the step's stricter view (102, 32 and 3 cells
changed, 77, 3 and 0 added), and the flow's final report read setup -1.65 ps
at SS and hold -0.13 ps at FF: without the hold buffers, hold repair cannot
keep the fill inputs' hold while setup repair takes their delay. It was not
adopted and had no sign-off run, and the pending list names the open step.
The ECO database of run 028, on the RTL of row A21, stays the last one
signed off.

``runs/signoff.csv`` holds the base figures of this run, written by
``--record``; its ECO rows are still those of run 028.
