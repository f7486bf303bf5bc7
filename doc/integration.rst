Integration notes
=================

The block ``frc`` is hardened flat in ASAP7 and goes into the chip as a hard
macro. It runs its core on ``core_clk`` at 1.35 GHz and an AHB-Lite slave on
``hclk`` at 400 MHz, and it contains 40 SRAMs (``fakeram_256x64``). What can
be seen at the ports is given in Interface. These notes cover what the chip
team needs to place, power, time and test the block.

The hand-over is the ECO database, which takes the kit update (see Kit update
ECO). The same views can be built from the base database for comparison.

Outline and pins
----------------

The outline is a rectangle with its origin at the lower left corner. Its size
follows the netlist until the RTL is frozen, so the ``SIZE`` line of the
abstract is the reference. All signal pins sit on the edge, 0.07 to 0.084 um
deep. Neighbouring pins alternate between two layers, so that pins on one
layer stand twice the pitch apart. The spans below are from the base
database and are measured from the west end of the north and south edges and
from the south end of the west and east edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span (um)
   * - North
     - ``prev_fill_*``
     - 281
     - M5, M7
     - 2.4 to 151.0
   * - North
     - ``next_fill_*``
     - 281
     - M5, M7
     - 151.5 to 300.0
   * - West
     - ``vec_*``
     - 66
     - M4, M6
     - 35.3 to 182.3
   * - East
     - ``pix_*``
     - 122
     - M4, M6
     - 34.8 to 182.8
   * - South
     - ``scan_in``, ``scan_out``
     - 34
     - M5, M7
     - 33.6 to 138.2
   * - South
     - ``core_rst_n``, ``scan_en``, ``test_mode``
     - 3
     - M5, M7
     - 141.3 to 147.6
   * - South
     - ``core_clk``
     - 1
     - M7
     - 151.2
   * - South
     - ``hclk``, ``hresetn``
     - 2
     - M5, M7
     - 153.7 to 154.8
   * - South
     - AHB-Lite (``hsel`` to ``hresp``) and ``irq``
     - 114
     - M5, M7
     - 155.8 to 270.0

The request and handshake pins of each fill port lie next to the middle of
the north edge, and the response data runs out toward the corners.

Supply
------

``VDD`` and ``VSS`` are the block's M9 straps. They are 0.8 um wide and run
north to south over the whole core at a 5.4 um pitch, with ``VDD`` and
``VSS`` 2.7 um apart (56 straps of each net on the base database). There is
no ring. The top joins the block on these straps, either with M9 straps of
its own at the same positions or from bumps above them.

The block's static drop is held to 3% per rail (18.9 mV at 0.63 V), measured
from the M9 straps as ideal sources, with every SRAM drawing 3 mW. The drop
in the top's grid up to the straps adds to it, so the chip's own budget must
leave that 3% to the block.

Keep-outs
---------

The abstract blocks M1 to M9 over the whole outline. The top must not route
over the block, and its M9 may only meet the supply straps. Pins are reached
from outside the edge. The core sits 2.16 um inside the outline, so the
block's rows and well taps stop that far from every edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period, ``func``
     - Period, ``shift``
     - Uncertainty, setup and hold
     - Registers
   * - ``core_clk``
     - ``core_clk``
     - 740.74 ps
     - 10 ns
     - 22 ps, 8 ps
     - all but the AHB-Lite side
   * - ``hclk``
     - ``hclk``
     - 2,500 ps
     - 10 ns
     - 22 ps, 8 ps
     - AHB-Lite slave and registers, south band

The two clocks are asynchronous. Every crossing inside the block goes through
synchronizers, so the top needs no phase relation between them. Each clock
tree starts at its pin. The timing models carry the block's clock latency
(``min_clock_tree_path`` and ``max_clock_tree_path``), so the top balances
its own tree against the pin and not against the block's registers.

Every port budget counts from the mean clock arrival at the block's
registers, and every register on a port path arrives within 37 ps (5% of the
period) of that mean at each corner. The table gives the input and output
delay that the top may spend outside the block. The minimum is 0 for every
port, so the top must keep its hold at the pin on its own.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Share of the period
     - Delay outside the block
   * - ``vec_*``
     - ``core_clk``
     - 40%
     - 296.3 ps
   * - ``prev_fill_*``, ``next_fill_*``
     - ``core_clk``
     - 65%
     - 481.5 ps
   * - ``pix_*``
     - ``core_clk``
     - 45%
     - 333.4 ps
   * - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``core_clk``
     - 50%
     - 370.4 ps
   * - AHB-Lite, ``irq``, ``scan_in[16]``, ``scan_out[16]``
     - ``hclk``
     - 50%
     - 1,250 ps

The block was closed with each input driven by ``BUFx4_ASAP7_75t_L``, 5 fF
on each output, 180 ps of maximum transition and a fanout limit of 32. In
``shift`` every port has 1,250 ps on its own clock at 10 ns.

Resets
------

``core_rst_n`` and ``hresetn`` are active low. Each may assert at any time,
on its own or with the other, and is released through synchronizers in its
own clock domain, so the top may drive them from any clock or none. Both are
constrained to one period of their own clock from the pin, and neither has a
removal check at the pin.

From the cycle in which ``core_rst_n`` falls, before any clock edge,
``pix_valid``, both ``*_fill_req_valid`` and both ``*_fill_rsp_ready`` are 0,
until the fifth rising ``core_clk`` edge after it rises. These outputs are
gated by the reset itself, so the timing models carry combinational arcs
from ``core_rst_n`` to them. ``vec_ready`` falls on a clock edge two or three
edges after the fall, and stays 0 for 256 more core cycles after the release
while the fields are cleared. From the fall of ``hresetn`` until the first
``hclk`` edge after it rises, ``hreadyout`` is 1 and ``hresp`` 0. The
hand-off timing models of run 031 carry no arc from ``hresetn`` to these two
outputs, only their arcs from ``hclk``, so a top that times them from the
reset must add that path itself.
What each reset does on its own is given in Interface, section "Resets".

Scan
----

Scan is full mux-D with 17 chains, each from ``scan_in[k]`` to
``scan_out[k]`` on one clock. Chains 0 to 15 run on ``core_clk`` and chain
16 on ``hclk``. While ``test_mode`` is 0, every ``scan_out`` is 0.

To shift, the tester sets ``test_mode`` and ``scan_en`` to 1 and runs both
clocks at up to 100 MHz, with both resets held released. ``test_mode``
bypasses the reset synchronizers and opens every clock gate through its test
pin, and the SRAM chip enables are held off while ``scan_en`` is 1. The
tester changes ``test_mode`` and ``scan_en`` only while the clocks are
stopped.

The kit's scan flop has only an inverted output, so a chain inverts once per
flop and once per inverter between flops. ``make check-scan`` traces the
length and inversion of every chain from a routed netlist, then shifts a
pattern through every chain in simulation and compares each bit at
``scan_out[k]`` with the one driven a chain length earlier. The chip's
pattern generator should take the lengths and inversions from that trace.

Views
-----

``make handoff`` builds the views of the ECO database into
``build/handoff/eco/``, and ``make handoff-base`` builds those of the base
database into ``build/handoff/base/``. Each view is written in a session of
its own. Both rules fail on a missing input and on a missing or empty view.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner and rules
   * - ``frc.gds``
     - layout, with the kit's cells merged in
     - streamed from the database's DEF
   * - ``frc.lef``
     - abstract: outline, signal pins, supply straps and the obstructions
     - none
   * - ``frc.v``
     - routed flat netlist without taps, fillers and decaps, and without
       supply connections
     - none
   * - ``frc_SS.lib``, ``frc_TT.lib``, ``frc_FF.lib``
     - timing model of cell ``frc`` in ``func``, in libraries ``frc_SS``,
       ``frc_TT`` and ``frc_FF``: checks at the inputs, clock to output,
       clock latency, pin loads and limits
     - the kit's SS, TT or FF Liberty of the three flavours, one corner per
       session, on the extracted wires
   * - ``frc_SS.spef``, ``frc_TT.spef``, ``frc_FF.spef``
     - parasitics of every net
     - the ECO's updated rules, or the platform's rules for the base
   * - ``frc_func.sdc``, ``frc_shift.sdc``
     - the constraints of each mode as the timer reads them and writes them
       back
     - SS, on the extracted wires
   * - ``frc.limits.toml``
     - the block's sign-off limits
     - none
   * - ``runs/``
     - the run table and the run records
     - none

The timing models are written from the functional constraints less
``set_driving_cell``, so that no arc counts the driver of the clock port and
hold at the top is not hidden. On the base database the FF model came out
the same with the driving cell in. Each corner is written in a session
with that corner's libraries alone, so that the fast model cannot take the
slow corner's clock-to-output.

The extraction rules hold a single model, so the three SPEF files carry the
same values. Runs differ in the last digit of some coupling values. In the
written constraints each port budget names the register clock pin that the
mean arrival picked, so they apply to the block's netlist and not to the
timing model.

After the views are written, OpenROAD reads the abstract and the three
models back under a wrapper that instantiates ``frc``. The rule fails unless
every model has exactly the abstract's signal pins and the clock to
``pix_valid`` falls from SS to TT to FF. On the base database that gave 904
pins and 612, 454 and 366 ps.

Open points
-----------

- The timing models cover ``func`` only. The top times ``shift`` flat, with
  ``frc.v``, the SPEF files and ``frc_shift.sdc``.
- The router leaves the exceptions with ``-to`` out of the models, which are
  the two bounds on the clock crossings. We have not checked whether any
  boundary arc crosses between the clocks.
- The SRAM has a typical view only, derated by 10% in the constraints at
  every corner. Figures through the SRAMs are estimates.
- Capture is not constrained. The constraints have the modes ``func`` and
  ``shift`` only.
- The parasitics are those of the block alone. Coupling to the top's wires
  at the edge is not in them.
- Abutment of the top's cells against the outline, and DRC and LVS of the
  block inside the top, have not been checked.
