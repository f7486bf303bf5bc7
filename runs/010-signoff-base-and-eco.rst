Run 025 and its ECO: the whole sign-off runs
=============================================

The base database is that of run 025, unchanged since
:doc:`009-second-review-closure`. Its whole sign-off run was repeated once the
vector port's reset synchronizer had its crossing entry, and the ECO stage was
changed until sign-off's timing of the ECO database passed. Both whole runs
went with ``--record`` on 8 jobs.

Base
----

``signoff run signoff/frc.toml -j 8 --record`` took 77 minutes and ended::

    PASS  crossings    8 of 8 items passed, 362 s
    PASS  slack        42 of 42 items passed, 1067 s
    PASS  ir           2 of 2 items passed, 1818 s
    PASS  drc          3 of 3 items passed, 3155 s
    PASS  mutants      2 of 2 items passed, 3235 s
    PASS  sdc          21 of 21 items passed, 4592 s
    figures: ... setup_slack_ns=0.004979 hold_slack_ns=0.004575 ...
    SIGNOFF PASS frc-base: 28 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults, record

The figures are those of the run in :doc:`009-second-review-closure` (setup
+5.0 ps at SS, hold +4.6 ps at FF, IR drop 1.16%, 338 mW), and the record
file did not change. The mutants that survived were 26, 95 and 104.

The testbench then took a fifth frame in ``cache_sets`` for mutant 95 (see
Verification, section Mutants). ``signoff run signoff/frc.toml -j 6 --only
lock,design,bench,coverage,mutants,gatesim --record`` on the new bench and
the same base passed all six checks: 16 of 16 bench items, 24 of 24 gate-level
items, and 29 of the 30 mutants over all modules and 19 of the 20 in control
logic caught. Mutants 26 and 104 survive and stand in the pending list. The
rest of the whole run was not repeated on the new bench, since it reads no
part of it.

ECO
---

The ECO database of the previous stage setting missed setup at SS by 2.6 ps
on 6 endpoints in sign-off's slack check, each the edge register of a fill
response input. These paths run from the pin through the input buffer, which
the flow keeps from repair and which stands 20 to 84 um away, to two or three
hold buffers beside the register. The stage's hold repair padded every end
that met hold narrowly, and its 137 buffers and 113 resized cells took those
paths below setup, although the stage's own start met hold by 6.9 ps at FF.

Three changes were tried, each read with sign-off's slack and electrical
checks or the stage's own figures:

.. list-table::
   :header-rows: 1

   * - Stage change
     - Stage setup / hold at SS / FF
     - Result
   * - Input buffers on paths under the setup margin moved beside their pins
     - -4.0 / -31.4 ps
     - dropped: repair timed the moved nets on the start's parasitics, so
       hold broke once they were routed
   * - Those buffers freed for sizing, with a higher price on slack in
       repair
     - -2.7 / +7.6 ps
     - no gain: setup repair stopped at the enable of ``clockgate$_144``
   * - Those buffers freed for sizing, and hold repair only for ends under
       its margin
     - -2.6 / +6.9 ps
     - sign-off setup +2.8 ps at SS, hold +5.4 ps at FF, electrical met

The last is the committed stage. It changes 9 cells (two of them freed input
buffers, now drive 4), adds none and reroutes 19 nets. Its one remaining miss
in the stage's own timing is the clock gate enable above, which sign-off
times as met. The base meets the same paths by 5.0 ps, so about 2.2 ps of
the update's wire capacitance is left in hand there.

``signoff run signoff/frc.toml -D variant=eco -j 8 --record`` on that
database:

took 72 minutes and ended::

    PASS  frozen       5 of 5 items passed, 608 s
    PASS  slack        42 of 42 items passed, 1159 s
    PASS  ir           2 of 2 items passed, 2503 s
    PASS  drc          3 of 3 items passed, 3324 s
    PASS  mutants      2 of 2 items passed, 3423 s
    PASS  sdc          21 of 21 items passed, 4332 s
    figures: ... cell_area_um2=24543 ... power_mw=339.19 period_ns=0.74074
             setup_slack_ns=0.002765 hold_slack_ns=0.005369 ...
    SIGNOFF PASS frc-eco: 29 passed; not applicable: antenna, rebuilt,
             levels, faults, record

It ran on the new bench, so its function checks are those above: 29 of 30
and 19 of 20 mutants caught, with 26 and 104 surviving. The worst slack by
mode and corner, with the base's for comparison:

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
     - +5.0 ps
     - +65.8 ps
     - +97.7 ps
     - +23.1 ps
     - +14.9 ps
     - +4.6 ps
   * - ECO, ``func``
     - +2.8 ps
     - +64.5 ps
     - +97.2 ps
     - +23.1 ps
     - +15.0 ps
     - +5.4 ps
   * - ECO, ``shift``
     - +8.09 ns
     - +8.30 ns
     - +8.42 ns
     - +23.1 ps
     - +15.0 ps
     - +5.4 ps

IR drop was 1.16%, the clock skew 48.8 ps and the port skew 19.5 ps, against
1.16%, 47.8 ps and 19.4 ps on the base.

CI
--

``.ci/run`` in a fresh clone with an empty HOME at commit 930a9a8 passed all
8 steps in 79 minutes (function 427 s, layout 552 s, early checks 213 s,
layout sign-off checks 3,485 s, equivalence 71 s, target check 24 s), and
rebuilt the synthesized netlist and the routed DEF of run 025 byte for byte.

Not run
-------

- The ECO stage is not part of CI; ``make signoff`` runs it.
- The flow still leaves the fill and vector input buffers where global
  placement put them. Moving them to their pins in the base would give the
  ECO more margin, but would change the signed-off base, and was not tried.
