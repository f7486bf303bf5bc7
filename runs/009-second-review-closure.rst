Runs 023 to 025: the second review's changes, scan output buffers and timing closure
====================================================================================

These runs take the RTL after the changes of rows A18 to A20 of Design
review: the vector port closing on a clock edge with a synchronizer beside
each fill port group, the bilinear stage's vertical products registered
apart, and, from run 025 on, demand misses first in the fill request list.
Every run went from a clean ``build/flow`` with ``make layout`` at the default
thread counts. The timing of runs 023 and 024 was read with ``signoff run
signoff/frc.toml --only slack,electrical`` (17 minutes on 4 jobs), and run
025 took the whole sign-off run.

Three trial layouts came first. The first took the vector port change alone,
on the flow of run 022, and ended at -16.4 ps in the flow. The second added
the scan output buffers and the placement of the port gating synchronizers.
Its sign-off timing passed every electrical item and the output budgets, and
left setup at -19.8 ps on 17 endpoints, all in the bilinear stage's vertical
multiply-add, which row A18 then split. The third kept the tag arrays' held
lookup registers from clock gating in synthesis. The netlist changed far
beyond those registers and the flow ended at -53.9 ps with 11 ns of TNS, so
that change was dropped.

What changed from run to run:

- Run 023: the scan output gates take ``test_mode`` from buffers of their own
  and drive their ports through output buffers; the port gating
  synchronizers, with the gates they drive, and every core input bit that
  reaches a single flop are placed beside their pins before the tree.
- Run 024: the nets from those buffers to the gates are no longer kept from
  repair, since the chain trace follows inverter pairs on ``test_mode``;
  setup and hold margins of 15 ps in the flow.
- Run 025: demand misses first in the fill request list (114,096 cells),
  port buffers kept from repair, hold margin 20 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023
     - Run 024
     - Run 025
   * - Setup WNS / TNS at SS, flow
     - -17.1 / -257 ps
     - -14.1 / -98 ps
     - +2.2 / 0 ps
   * - Hold WNS at FF, flow
     - -1.35 ps
     - -2.10 ps
     - +3.08 ps
   * - Hold buffers
     - 3,244
     - 4,575
     - 6,528
   * - Setup at SS, sign-off
     - -6.6 ps on 9 endpoints
     - -5.7 ps on 3 endpoints
     - +5.0 ps
   * - Hold, sign-off
     - -1.2 ps at FF on 3 endpoints
     - -3.0 ps at FF on 2 endpoints
     - +4.6 ps at FF
   * - Other sign-off timing misses
     - slew 0.19 ns at ``scan_out_gate_14/B``
     - ``core_rst_n`` to ``next_fill_rsp_ready`` -1.8 ps; no buffer on
       ``pix_ready``
     - none

Run 024's sign-off timing ended::

    fail hold/func/FF: -0.00299 ns, prev_fill_rsp_data[104] to
         u_gather.u_cache_prev.u_receive.edge_data[104]$_DFF_P_/D; 2 of 84557 endpoints miss
    fail output_setup/func/SS: -0.001778 ns, core_rst_n to next_fill_rsp_ready
    fail setup/func/SS: -0.005712 ns, u_gather.u_cache_prev.u_tags.select_retry[0]$_DFF_P_/QN
         to clockgate$_1436/ENA; 3 of 84609 endpoints miss
    fail port_buffers: 1 ports meet logic with no buffer or pad between: pix_ready

Diagnosis after run 024:

- The remaining setup misses were the enables of the clock gates of the tag
  arrays' lookup registers. The gate's clock arrives about 90 ps ahead of the
  launching register's, and the gate's setup is 83 ps in its largest size.
  Sign-off read setup about 10 ps better than the flow, so the flow's repair
  now aims 15 ps above zero.
- The hold misses were at input registers that now stand beside their pins,
  where sign-off read the short input path up to 18 ps worse than the flow.
- The flow's repair removed the port buffer of ``pix_ready``, which sign-off
  counts as logic straight at a port.

Run 025 on 6 threads: floorplan, placement 51 s, tree and repair 243 s,
global routing 91 s, detailed routing 42 s, finish 54 s. Global routing ended
at 1,623 tracks of overflow on 1,523 gcell edges and the detailed router left
no marker. The flow's drop analysis gave 1.14% on VDD and 1.32% on VSS. The
routed netlist of run 024 is equivalent to the RTL (``make equivalence``), and
on run 025 the scan shift, reset and target checks passed but for the open
utilization (66.0%) and region density (70.4%).

Whole sign-off run of run 025
-----------------------------

``signoff run signoff/frc.toml -j 4 --record`` on run 025 took 105 minutes
and ended::

    FAIL  crossings    7 of 8 items passed, 425 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: core_rst_n
                 (asynchronous) to u_vec_close.stage1 (core_clk)
    PASS  slack        42 of 42 items passed, 1544 s
    PASS  drc          3 of 3 items passed, 6178 s
    PASS  mutants      2 of 2 items passed, 6304 s
    figures: ... cell_area_um2=24542 ... power_mw=338.32 period_ns=0.74074
             setup_slack_ns=0.004979 hold_slack_ns=0.004575 ...
    SIGNOFF FAIL frc-base (not signed off): 27 passed; failed: crossings;
             not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, size, placement, structure, design, grid,
equivalence, macros, LVS, electrical, parasitics, slack, corners, coverage,
power, the bench, IR drop (1.11% on VDD and 1.16% on VSS), the RTL
comparison, gate-level simulation (24 of 24), exceptions, constraints,
clocks, SDC, routing, DRC, mutants and goals. The worst slack by mode and
corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +5.0 ps
     - +65.8 ps
     - +97.7 ps
     - +23.1 ps
     - +14.9 ps
     - +4.6 ps
   * - ``shift``
     - +8.10 ns
     - +8.31 ns
     - +8.43 ns
     - +23.1 ps
     - +14.9 ps
     - +4.6 ps

The crossing is the raw reset reaching the first stage of ``u_vec_close``
through the held reset of ``u_core_reset``, which row A19 added. It is now
listed with the core reset's other synchronizers under the reset scheme, and
``signoff run --only crossings`` on the same database then passed 8 of 8
items. That run was given ``--record`` too, which it refused with an error
because crossings gives no figure; ``runs/signoff.csv`` holds the figures of
the whole run. Three mutants survive within the bars (mutants 26, 95 and
104), and each stands in ``signoff/pending``.

ECO on run 025
--------------

``make eco`` ran three times on the base of run 025, each time followed by
``signoff run signoff/frc.toml -D variant=eco --only slack,electrical``
(about 22 minutes on 2 jobs, beside the base's whole run):

.. list-table::
   :header-rows: 1

   * - ECO repair settings
     - Stage setup / hold at SS / FF
     - Sign-off setup at SS
     - Sign-off hold
     - Sign-off electrical
   * - setup 5 ps, hold 10 ps
     - -4.1 / +3.2 ps
     - -16.1 ps on 334 endpoints
     - +10.5 ps
     - slew 0.188 ns at one pin
   * - setup 5 ps, hold 3 ps, slew margin 10%
     - -2.7 / +2.9 ps
     - -12.6 ps on 260 endpoints
     - +8.4 ps
     - slew 0.212 ns at a buffer that repair added
   * - setup 15 ps, hold 3 ps
     - -2.7 / +2.8 ps
     - -13.0 ps on 267 endpoints
     - +8.4 ps
     - met

The worst setup paths are those of the fill response inputs, from the port
through its buffer and two or three hold buffers to the edge register beside
the pin. The base meets them; with the updated wires sign-off reads them 13
to 16 ps short, and the stage's own timing about 10 ps better than that, so
no setting of its repair reached them. The third setting's database took the
ECO's whole sign-off run.

The cause of the gap was the stage's port budgets. The constraints count
them from the mean register arrival when they are read, and the stage read
them once, before it loaded the update's wire values or any extraction. With
the constraints read again after each extraction, and the third setting's
margins, the stage reads -2.5 ps at SS and sign-off's slack and electrical
checks give::

    OPEN  slack        41 of 42 items passed, 1330 s
            fail setup/func/SS: -0.002613 ns (at least 0), next_fill_rsp_data[89] to
                 u_gather.u_cache_next.u_receive.edge_data[89]$_DFF_P_/D; 6 of 84643
                 endpoints miss, by 0.005326 ns in all
    figures: period_ns=0.74074 setup_slack_ns=-0.002613 hold_slack_ns=0.006183

with every electrical item met. A further setup repair after the hold repair
changed nothing. The whole sign-off run was not repeated on this database,
so its record below is of the third setting.

Whole sign-off run of the ECO
-----------------------------

``signoff run signoff/frc.toml -D variant=eco -j 4 --record`` on the ECO
database of the third setting (commit ``640db1d``) took 110 minutes and
ended::

    OPEN  slack        41 of 42 items passed, 1390 s
            fail setup/func/SS: -0.012996 ns (at least 0), next_fill_rsp_data[143] to
                 u_gather.u_cache_next.u_receive.edge_data[143]$_DFF_P_/D; 267 of 84643
                 endpoints miss, by 1.62 ns in all
    PASS  drc          3 of 3 items passed, 6494 s
    PASS  mutants      2 of 2 items passed, 6622 s
    figures: ... cell_area_um2=24575 ... power_mw=339.24 period_ns=0.74074
             setup_slack_ns=-0.012996 hold_slack_ns=0.008379 ...
    SIGNOFF OPEN frc-eco (not signed off): 28 passed; open: slack;
             not applicable: antenna, rebuilt, levels, faults, record

Every check but slack passed: lock, placement, size, design, structure,
grid, the frozen check (outline, pins, pin order, ports and macro placement
against the base's frame), equivalence, macros, LVS, crossings (8 of 8),
electrical (19 of 19), parasitics, corners, coverage, power, IR drop, the
bench, the RTL comparison, exceptions, constraints, clocks, SDC, gate-level
simulation (24 of 24), routing, DRC, mutants and goals. Slack is open on the
listed setup miss, which the committed stage, reading its constraints again
after each extraction, brings to -2.6 ps on 6 endpoints in the slack check
above; the whole run was not repeated on that database. ``runs/signoff.csv``
holds the figures of both whole runs.
