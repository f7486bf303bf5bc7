Kit update ECO
==============

After the base sign-off the block takes a kit update as an ECO on the frozen
database. The update bars some cells and makes the wires slower:

* every inverter, buffer and hold buffer below drive 1 (``INVxp33``,
  ``INVxp67``, ``HB1xp67`` to ``HB4xp67``), in all four flavours;
* every SLVT cell of drive 1 (``*x1_ASAP7_75t_SL``, 41 cells, from
  ``INVx1`` to the scan flops, ties, clock gate and ``DECAPx1``);
* 10% more wire capacitance on M1 to M4 and 6% more on M5 to M7.

That is 65 cells in all. The RTL, the constraints, the flow scripts and the
outline stay as they are, so ``make layout`` still rebuilds the base
database, and the ECO runs as a script on that database.

Derivation
----------

``eco/kit_update.tcl`` derives the update from the installed kit
(``make eco-kit``, into ``build/eco/kit/``):

* ``banned_cells.txt`` lists the barred cells found in the kit's cell LEFs;
* the four cell LEFs are written again without the barred macros;
* ``setRC.tcl`` carries the layer capacitances times 1.10 (M1 to M4) and
  1.06 (M5 to M7), and the average signal and clock wire values times 1.10
  and 1.06, since signals run mostly on M2 to M4 and clock trunks on M5 and
  up;
* ``rcx_patterns.rules`` carries the coupling and fringe columns of every
  capacitance table of M1 to M7 times the same factors; resistance tables
  are unchanged.

The script stops if it finds no barred cell, scales fewer than seven layers
or no extraction row.

ECO stage
---------

``make eco`` runs ``eco/eco.tcl`` in the router on the base's final
database, with 4 threads, and writes ``build/eco/results/``: ``eco.odb``,
``eco.def``, ``eco.v``, ``eco.sdc``, ``eco.gds``, the extracted SPEF before
and after, the router's DRC report and ``figures.txt``. The steps are:

#. Read the slow and fast libraries of all three flavours, the base
   database and the functional constraints, then the updated layer values.
   Each extraction reads the constraints again, so that the port budgets,
   which count from the mean register arrival, follow the extracted tree.
#. Extract with the updated rules and record banned instances, setup and
   hold at both corners and limit violations.
#. Bar the update's cells on top of the flow's own bars.
#. Remove the fillers, which takes out the barred ``DECAPx1`` cells, and
   swap every other banned instance in place. A cell takes the allowed cell
   of the same function at the nearest drive at or above its own, in its own
   flavour first, then LVT and RVT. A drive-1 SLVT cell so becomes the LVT
   cell of the same footprint, and a sub-unit inverter becomes the drive-1
   inverter. A cell with less than 5% of the period of setup slack keeps
   SLVT at the next drive up where the library has one, because LVT made
   a carry chain of drive-1 cells about 15% slower on the trial. The
   hold buffers have no larger drive and become ``BUFx2`` of their flavour.
#. Free the input buffers of the fill and vector ports whose paths have
   less than the 15 ps setup margin. The flow keeps every port buffer from
   repair, and many of these stand 20 to 84 um from their pins and edge
   registers, where a drive-3 buffer passes a slow edge on to the hold
   buffers behind it.
#. Swap each DC clock gate whose enable has less than the 15 ps setup
   margin with the updated wire values for ``ICGx5`` of its flavour, as the
   flow's closing step does: the DC gates take about 70 to 85 ps of enable
   setup at SS against 45 to 55 ps, and repair sizes no clock gate.
#. Legalize with every unchanged cell locked, so that only swapped cells
   that no longer fit move.
#. Open an incremental global route, repair slew and load, repair setup in
   functional operation with 15 ps of margin, then hold with the test
   controls free and 3 ps of margin at both corners. Hold repair only mends
   ends under its margin. Padding ends that met hold narrowly put 137 hold
   buffers on the input register paths of the fill responses and took six of
   them to -2.6 ps of setup at sign-off.
   Legalize again in the same way and close the global route.
#. Remove the wires of every net whose pins changed or whose cells moved
   or changed footprint. Flavour swaps keep every pin shape, so their nets
   keep their wires.
#. Route in detail, then extract with the updated rules. Where setup or
   hold is still missed, run the routed repair of the tool include
   (``tools/routed_repair.tcl``) with the same dont-use list and margins,
   in functional operation: it repairs on the extracted wires, routes the
   touched nets again and takes back a round that loses. With the test
   controls free its first round read setup 1.3 ns short and was taken
   back. On a scratch base of row A22 the stage had ended 8.5 ps short on
   the previous-frame cache's lookup paths, which the updated wires slow
   and one pass of repair on global routes did not mend.
#. Place fillers without barred cells, connect supplies, check the
   placement and stop if a macro moved.
#. Extract again, record the same figures with the cells changed and added,
   the nets rerouted, the router's DRC count, the SLVT share and the run
   time, and write the results. The run fails if a banned instance is left.

The make rule then streams the GDS with KLayout from the DEF and the updated
cell LEFs, and counts banned instances once more in the written DEF with
``eco/count_banned.tcl``, which fails unless the count is 0.
``make eco-cases`` shows that count failing on a DEF with two banned
instances, on a cut DEF and on a missing one (``tests/cases/eco/``).

Both stages rerun only when the hash of their inputs changes, as in the
flow: the kit files and the update script for ``eco-kit``, and the ECO
scripts, the base database and DEF, the constraints and the make includes
for ``eco``.

Sign-off
--------

``signoff run signoff/frc.toml -D variant=eco`` judges the ECO with the same
limits as the base. ``signoff/eco.toml`` gives its own files, the updated
extraction rules at SS, TT and FF, and the technology LEF with the cell LEFs
without barred cells, so that a banned instance left in the layout has no
view and fails placement.

The frozen start is the frame of the base DEF (outline, rows, tracks, pins
and the 40 macros), which ``eco/base_frame.tcl`` writes. With the whole base
DEF as the start, frozen placement would cover every standard cell. Outline,
pins, pin order and ports are kept, and frozen placement covers the macros
alone. Cell swaps, resizing and buffers are expected, so
the logic and placement of standard cells are not frozen, and equivalence
with the synthesized netlist holds the function. The sign-off figures
``cells_added`` and ``nets_rerouted`` count against the frame, so the ECO's
own figures are in ``figures.txt``.

Results
-------

The figures below come from the ECO stage on the base of run 035 (the
early fills of row A31, with the flow's closing step), as ``make eco`` at
commit ``f0acd51`` wrote them to ``figures.txt``. Slack is in ps, from the
router's extraction with the updated rules, in functional operation. The
base held no banned cell: synthesis and every step of the layout flow, the
closing step after routing among them, bar the cells that the update bans.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, updated RC
     - ECO
   * - Banned instances
     - 0
     - 0
   * - Setup WNS, SS
     - 0.5
     - 9.1
   * - Setup TNS, SS
     - 0.0
     - 0.0
   * - Hold WNS, SS
     - 20.5
     - 20.5
   * - Setup WNS, FF
     - 96.3
     - 101.2
   * - Hold WNS, FF
     - 4.0
     - 4.0
   * - Input buffers freed
     -
     - 48, and 5 output and reset buffers
   * - DC clock gates swapped
     -
     - 0
   * - Cells changed / added
     -
     - 115 / 0
   * - Nets rerouted
     -
     - 237
   * - Router DRC violations
     -
     - 0
   * - SLVT share
     -
     - 12.6%
   * - Run time of the stage
     -
     - 54 s

The repair on global routes reached +9.1 ps, so the routed repair did not
run. Before commit ``f0acd51`` the stage kept the port output buffers and
the core reset's input buffer from repair and ended at +1.3 ps in its own
view (35 cells changed), and the whole sign-off run of that database failed
its slack check by 1.5 ps on the paths from ``core_rst_n`` to
``prev_fill_req_valid`` and ``prev_fill_rsp_ready``
(``runs/035-early-fill-signoff.rst``). The whole sign-off run of the ECO database of commit ``f0acd51`` ended in
SIGNOFF PASS with setup +8.5 ps at SS, hold +4.1 ps at FF, no electrical miss,
and the frozen outline, pins and macros kept.

On the base of run 034 the stage went from -6.3 ps to -2.5 ps with the
routed repair, and the whole sign-off run of that ECO database ended in
SIGNOFF PASS with setup +5.2 ps at SS and hold +7.1 ps at FF
(``runs/034-window-port-signoff.rst``).

On the base of run 033 the stage went from -2.0 ps to +1.6 ps without the
routed repair, and the whole sign-off run of that ECO database ended in
SIGNOFF PASS with setup +4.3 ps at SS and hold +6.3 ps at FF
(``runs/033-throughput-mends-signoff.rst``).

On the base of run 031 the stage went from -4.3 ps to +1.1 ps without the
routed repair, and the whole sign-off run of that ECO database ended in
SIGNOFF PASS with setup +9.4 ps at SS and hold +5.9 ps at FF
(``runs/031-rtl-mends-signoff.rst``). On a trial base of run 033's RTL
without the held cell's load change it ended at -6.4 ps after the routed
repair (``runs/033-throughput-mends-signoff.rst``).

On the base of run 030 the stage went from -8.9 ps to -4.2 ps after
detailed routing and to -1.9 ps (TNS -9.8 ps) after the routed repair, short
on the previous-frame cache's lookup, and the whole sign-off run of that ECO
database ended in SIGNOFF PASS with setup +3.9 ps at SS and hold +1.8 ps at
FF (``runs/030-closing-signoff.rst``).

On the base of run 029 the stage did not close: that base held 322 banned
cells that its closing step had added, 299 of them hold buffers, and after
swapping them (the hold buffers for ``BUFx2``) and repairing, setup at SS
read -18.1 ps at the stage's extraction (-6.6 ps before, TNS -231.6 ps
after) (``runs/029-row-a22-signoff.rst``). On the base of run 028 the stage
ended at +6.2 ps, and the whole sign-off run of that ECO database ended in
SIGNOFF PASS with setup +10.0 ps at SS and hold +3.9 ps at FF
(``runs/028-row-a21-signoff.rst``).

Two earlier settings of the stage missed setup at sign-off. With hold repair
padding every narrow end, 137 hold buffers and 113 resized cells left -2.6 ps
on 6 endpoints. Before the constraints were read again after each
extraction, the stage computed its port budgets from the clock arrivals of
the base without the update's wire values, and three settings of its repair
left 16.1, 12.6 and 13.0 ps of setup on up to 334 endpoints
(``runs/009-second-review-closure.rst``). The figures on the frozen netlist
of run 022 are in ``runs/eco-3-frozen-base.rst`` and those of the trial that
first tested the stage in ``runs/eco-2-flowtrial.rst``.
