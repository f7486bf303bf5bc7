ECO 2: the trial flow's routed database
=======================================

The flow's trial layout (the trial netlist at the full outline, routed with
no DRC violation) was copied and taken as the ECO's start. Its flow already
bars the update's cells, so the 232 banned instances were 124
``DECAPx1_ASAP7_75t_SL`` fillers, 102 ``INVxp33_ASAP7_75t_R`` and 6
``INVxp67_ASAP7_75t_L``. The inverters became ``INVx1_ASAP7_75t_L`` of the
same footprint, and the decaps left with the fillers.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Base
     - ECO
   * - Banned instances
     - 232
     - 0
   * - Setup WNS / TNS, SS
     - -13.3 / -51.6
     - -13.3 / -51.6
   * - Hold WNS, SS
     - 21.4
     - 34.3
   * - Setup WNS, FF
     - 87.0
     - 87.0
   * - Hold WNS, FF
     - 6.9
     - 13.1
   * - Cells changed / added
     -
     - 404 / 286
   * - Nets rerouted
     -
     - 1,040
   * - Router DRC violations
     - 0
     - 0
   * - SLVT share of cells
     -
     - 3.7%
   * - Time in the router / whole stage
     -
     - 7 s / 18 s

Slack is read in the router on the extraction with the updated rules, in
functional operation. The setup miss is the base's: the core reset
synchronizer's output into ``next_fill_rsp_ready``, launched 266.8 ps into
the tree against 220.9 ps at the capturing side. Repair goes by the worst
end, cannot mend it, and so leaves the others as they are. Hold repair with
the test controls free added 286 buffers and resized 329 cells to bring the
shift paths back to 10 ps of margin at FF.

Sign-off
--------

A partial sign-off of the ECO with the ECO's configuration (trial netlist as
``synth``) read::

   PASS  placement    4 of 4 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      14 of 14 items passed
   PASS  routing      6 of 6 items passed
   FAIL  slack        41 of 42 items passed
         fail setup/func/SS: -0.000154 ns, prev_fill_rsp_data[161] to u_gather.u_cache_prev.fill_q[161]$_DFF_P_/D
   FAIL  parasitics   40 of 28405 loaded nets have no or partial parasitics: sram_clock_tap_0 ...
   ERROR frozen       Cannot add cell `\sram_clock_tap_0' because a signal with the same name was already created

Hold at FF was 13.3 ps, the same as in the router. The parasitics and
frozen faults come from the flow's SRAM clock taps, whose buffer and net
have the same name; they are the same in the base. The 0.15 ps setup miss
at the fill input reads +0.4 ps in the router.

A second partial run took the grid, antennas and DRC on the ECO's GDS::

   N/A   antenna      the kit has no antenna rules
   PASS  grid         7 of 7 items passed
   FAIL  drc          3 of 4 items passed, 579 s
         fail rule/M6.W.2: 117 of 'Max. vertical width of M6 : 640nm' at (249.91, 100.51) ...

Each marker lies on an M6 patch of the supply grid's via stacks
(``+ SHAPE DRCFILL``, for example ``( 249912 100142 ) ( 249912 100882 )``),
and the base DEF holds the same 29,969 such shapes. The fault is the grid's
and needs a fix in the flow, not in the ECO. The GDS held every wire, via
and pin of the database and the same cells. Equivalence, LVS and power were not
run.
