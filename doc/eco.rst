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
#. Route in detail, place fillers without barred cells, connect supplies,
   check the placement and stop if a macro moved.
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

On the base of run 029 (row A22, with the flow's closing step after
routing) the stage did not close: the base held 322 banned cells that the
closing step had added, 299 of them hold buffers, and after swapping them
(the hold buffers for ``BUFx2``) and repairing, setup at SS read -18.1 ps at
the stage's extraction (-6.6 ps before, TNS -231.6 ps after), hold at FF
+1.7 ps, with 330 cells changed, 7 added, 80 input buffers freed, 423 nets
rerouted, no router DRC violation, no banned cell left and 12.6% SLVT, in
95 s. Its whole sign-off run was stopped at its start, and the ECO database
on the current RTL is not signed off (``runs/029-row-a22-signoff.rst``). The
table below and the text after it are those of run 028.

The figures below come from the ECO stage on the base of run 028, as
``make eco`` wrote them to ``figures.txt``. Slack is in ps, from the router's
extraction with the updated rules, in functional operation. The base already
held no banned cell, because synthesis and the layout flow bar the cells that
the update bans from the start, so the stage only had to repair timing for
the higher wire capacitance.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, updated RC
     - ECO
   * - Banned instances
     - 0
     - 0
   * - Setup WNS, SS
     - 1.8
     - 6.2
   * - Setup TNS, SS
     - 0.0
     - 0.0
   * - Hold WNS, SS
     - 15.7
     - 14.6
   * - Setup WNS, FF
     - 103.8
     - 102.8
   * - Hold WNS, FF
     - 3.8
     - 2.8
   * - Input buffers freed
     -
     - 29
   * - Cells changed / added
     -
     - 657 / 466
   * - Nets rerouted
     -
     - 2,062
   * - Router DRC violations
     -
     - 0
   * - SLVT share
     -
     - 13.6%
   * - Run time of the stage
     -
     - 57 s

On this base the start met setup by only 1.8 ps against the stage's 15 ps
margin, so setup repair changed far more cells than on the base of run 025
(9 changed, none added, 19 nets rerouted, which ended at -2.6 ps). The whole
sign-off run of this database ended in SIGNOFF PASS, with setup +10.0 ps at
SS, hold +3.9 ps at FF, no electrical miss, and the frozen outline, pins and
macros kept (``runs/028-row-a21-signoff.rst``). The base of run 028 meets
setup by 11.6 ps.

Two earlier settings of the stage missed setup at sign-off. With hold repair
padding every narrow end, 137 hold buffers and 113 resized cells left -2.6 ps
on 6 endpoints. Before the constraints were read again after each
extraction, the stage computed its port budgets from the clock arrivals of
the base without the update's wire values, and three settings of its repair
left 16.1, 12.6 and 13.0 ps of setup on up to 334 endpoints
(``runs/009-second-review-closure.rst``). The figures on the frozen netlist
of run 022 are in ``runs/eco-3-frozen-base.rst`` and those of the trial that
first tested the stage in ``runs/eco-2-flowtrial.rst``.
