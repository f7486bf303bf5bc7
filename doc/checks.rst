Project checks
==============

The sign-off command judges timing, equivalence, the bench on netlists and
the physical checks. Three short checks of our own hold the rest of the
targets in Specification, sections "Clocks, resets and modes", "Floorplan" and
"Timing and size budget". Each check prints one line per item and exits
non-zero on any miss. A missing input, an unreadable setting or a chain that
cannot be traced is a miss, never a pass.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reads
     - Holds
   * - ``make check-targets``
     - the DEF of the legal first placement (``CHECK_DEF``), ``flow/config.mk``
     - floorplan, pin and scan targets below
   * - ``make check-reset-x``
     - the RTL of ``design.json``, and ``build/synth/frc.synth.v`` when it
       exists (``CHECK_NETLIST``)
     - no control output unknown after reset
   * - ``make check-scan``
     - the final netlist with scan (``CHECK_SCAN_NETLIST``)
     - a pattern through every chain in shift mode
   * - ``make check-cases``
     - ``tests/cases/targets/`` and ``tests/cases/scan/``
     - every check fails on its bad inputs and passes on the good ones

The simulator's command lines are in ``tools/``. The checks run on two
threads and write to ``build/checks/``.

Floorplan and scan targets
--------------------------

``scripts/check_targets.tcl`` reads the placed DEF with the kit's LEF views.
By default the rule writes that DEF from the flow's ``3_place`` database,
which is the first legal placement, after the scan swap and stitching and
before timing repair. Utilization and region density are only meaningful
there; on a later DEF they include the repair buffers.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Measured as
   * - Outline aspect
     - 1.40 +- 0.03
     - die width over height
   * - Utilization
     - 58% +- 1 point
     - standard-cell area (no tap, fill or decap) over core area less macro
       area
   * - Flow settings
     - 1.4 and 0.58
     - ``FLOORPLAN_ASPECT`` and ``FLOORPLAN_UTILIZATION``
   * - SLVT share
     - at most 25%
     - SLVT instances over standard-cell instances
   * - Macro orientation
     - R0 or MY
     - every block instance
   * - Macro pins
     - M4, one long edge
     - every signal pin of each macro master in the LEF
   * - Macro columns
     - abutted, no overlap
     - macros sharing both side edges form a column
   * - Column pairs
     - pins face across a channel
     - each column with pins to the east is followed by one with pins to
       the west
   * - Keep-outs
     - no row and no cell inside
     - each column grown by ``MACRO_ROWS_HALO_X`` and ``MACRO_ROWS_HALO_Y``
   * - Region density
     - at most 65%
     - cell area by centre over row area, in the bands above and below the
       columns and the strips beside and between them
   * - Pin edges
     - ``prev_fill_*`` north west half, ``next_fill_*`` north east half,
       ``vec_*`` west, ``pix_*`` east, AHB-Lite, test, clocks and resets south
     - the die edge that the pin touches; a port of no interface is a miss
   * - Pin layers
     - M5 or M7 north and south, M4 or M6 west and east
     - the pin's layer
   * - Signal layers
     - within M1 to M7
     - ``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER``
   * - Supply straps and pins
     - M8 and M9 on each supply net, pins on M9
     - stripes, with M3 to M7 allowed only over a macro
   * - Scan chains
     - 16 on ``core_clk``, 1 on ``hclk``, each from ``scan_in[k]`` to
       ``scan_out[k]`` on one clock
     - traced from the port through buffers, inverters and the AND with
       ``test_mode`` to each SI, and from QN to the next
   * - Chain balance
     - longest minus shortest ``core_clk`` chain at most 2% of the mean
     - flops per chain
   * - Full scan
     - every flop on a chain
     - flops with an asynchronous reset (the reset synchronizers) excepted

We allow 0.03 on the aspect because the die adds a fixed 2.16 um margin to a
1.4 core, which gives about 1.39, and the outline is snapped to row pairs and
sites. The point allowed on utilization covers that snapping (about 0.1
point), tie cells and the first placement's buffers. The 2% on chain balance
is left for stitching by location, which need not split the flops exactly.

Routed wires above M7 and supply wires above M9 are judged by the sign-off
command's routing check, so only the flow's settings are held here. The region
boundaries follow the macro columns found in the DEF, not the region table of
the specification, so a region that is too narrow for its cells shows only as
a high density.

Reset
-----

``scripts/reset_xcheck.sv`` drives every input of ``frc`` to an idle value,
runs both clocks at their functional periods, asserts both resets from
power-up, and then asserts the core reset alone and the fabric reset alone.
From the fourth cycle of a domain's first reset to the end of the run it
samples the control outputs of that domain on every falling clock edge and
fails on any X or Z.

.. list-table::
   :header-rows: 1

   * - Domain
     - Outputs
   * - ``core_clk``
     - ``vec_ready``, ``pix_valid``, ``prev_fill_req_valid``,
       ``prev_fill_rsp_ready``, ``next_fill_req_valid``,
       ``next_fill_rsp_ready``, ``scan_out``
   * - ``hclk``
     - ``hreadyout``, ``hresp``, ``irq``

The outputs are watched for 400 core cycles after the first release, which
covers the 256-cycle field sweep, and for 300 and 60 cycles after the
single-domain resets. The netlist runs from X with the kit's cell models and
no timing. The kit ships models for RVT only, so the rule writes LVT and SLVT
copies under their own names into ``build/checks/cells/``. Data outputs are
not checked, and no traffic is offered, so a control output that turns
unknown only under traffic is out of reach of this check.

Scan shift
----------

``scripts/scan_shift.tcl`` traces the chains of the netlist as above and
writes their lengths and inversions for ``scripts/scan_shift.sv``. The kit's
scan flops have only QN, so a chain inverts once per flop and once per
inverter between flops. In shift mode (``test_mode`` and ``scan_en`` at 1,
both clocks at 10 ns and in phase) the testbench drives a different 16-bit
LFSR sequence into each ``scan_in[k]`` for the longest chain plus 64 cycles.
It then compares every bit at ``scan_out[k]`` with the bit driven one chain
length earlier, complemented where the chain inverts. The trace alone would
pass a chain with a scan enable tied low or a clock that does not toggle,
which the shift finds.

Bad inputs
----------

``tests/cases/targets/make_case.tcl`` builds a small placed design (two
columns of two test macros, 852 scan flops in 17 chains, 1.40 outline, 57.7%
utilization) that meets every target, and one variant for each target that
breaks it. ``make check-cases`` runs them all and requires the named item to
miss.

.. list-table::
   :header-rows: 1

   * - Input
     - Fault
     - Item that misses
   * - ``macro_r180``
     - one macro in R180
     - macro orientation, column pairs
   * - ``column_gap``
     - upper macro of a column lifted by two rows
     - macro columns, keep-outs
   * - ``pin_edge``
     - ``vec_valid`` on the east edge
     - pin edges
   * - ``pin_layer``
     - a north pin on M4
     - pin layers
   * - ``slvt``
     - 30% of the flops SLVT
     - SLVT share
   * - ``chain_broken``
     - one SI left open in chain 9
     - scan chains connected, balance, full scan
   * - ``chain_clock``
     - one ``hclk`` flop in chain 7
     - scan chains by clock
   * - ``chain_length``
     - chain 5 cut to 40 flops
     - chain balance
   * - ``full_scan``
     - a scan flop on no chain
     - full scan
   * - ``halo``
     - a cell 0.1 um beside a column
     - keep-outs
   * - ``utilization``
     - 40 more flops
     - utilization, region density, full scan
   * - ``straps``
     - top straps and supply pins on M7
     - supply straps, supply pins
   * - ``test_ram_top_pin.lef``
     - a macro pin on the top edge
     - macro pins
   * - settings with ``MAX_ROUTING_LAYER = M8``
     - signal routing above M7
     - signal layers
   * - a DEF that does not exist
     - missing input
     - cannot check
   * - ``reset_x_frc.sv``
     - interrupt flop without reset
     - reset: ``irq`` unknown from the first sample
   * - ``tests/cases/scan/frc_scan_broken.v``
     - scan enable of one flop tied low in chain 6
     - scan shift: 32 of 65 bits wrong on chain 6
   * - ``tests/cases/scan/frc_scan_mode_inverted.v``
     - the output gate of chain 5 on ``test_mode`` through one inverter
     - chain trace: chain 5 ends after 3 flops

``tests/cases/scan/frc_scan_good.v`` is the same netlist without the faults and
passes, with one chain behind a clock gate, one with an inverter between flops,
one whose output gate takes ``test_mode`` through an inverter pair and drives
its port through a buffer, and the ``hclk`` chain behind a buffer.
