005: first runs of the synthesized design
=========================================

The synthesized netlist (126,000 cells, 37,700 flops, 18,990 um2 of cells
and the 40 SRAMs) was taken through floorplan, placement, clock tree and
global route in ``build/flow/`` on 6 threads. Synthesis misses the clock by
about 380 ps on a few deep paths, and the gather is being cut down, so this
netlist sizes the flow and the floorplan, not the layout that will be
signed off. The outline follows the netlist (302.832 x 216.540 um core at
58%) and is not frozen.

Placement
---------

Run 009 stopped in the scan stitching: the loop over all instances that
rewires the clock gates' scan enables also removed the tie cells it freed,
and reached an instance it had already destroyed. The gates are now listed
before the loop.

Run 010 placed, but the channels stayed nearly empty beside every column
(the black frames in the layout picture), and the global placer saw 25,821
um2 of free area for 24,065 um2 of cells::

  [INFO GPL-1004] Minimum Feasible Density        0.9320 (cell_area / free_area)

The macro placement step had turned the platform's 10 um macro halo into
soft blockages of 4.1 um around each macro, which took 8.3 um from each channel and left 3.5 um of the
field channel. The halo is now 1.08 um, and the channel formula counts it.
The channel and strip sizes were then taken from what placement put into
each region. The field channel holds about 1,000 flops, not the 1,600 of
the plan, because the forward field registers sit west of their column
beside projection. Each cache channel holds 1,600 to 2,000 flops of read
data, write buffers and row words, as planned. The centre and the bands got
their cell area from run 010. The rows then hold 67% on average, so the
placement density became 0.72. In run 012 the east strip, which had kept
no row after its halo, got its halo added first.

.. list-table::
   :header-rows: 1

   * - Region density
     - Run 010
     - Run 011
     - Run 012
   * - North band
     - 72%
     - 62%
     - 58%
   * - South band
     - 82%
     - 69%
     - 70%
   * - Centre
     - 83%
     - 68%
     - 69%
   * - Cache channels
     - 36 to 48%
     - 63 to 65%
     - 64 to 66%
   * - Field channel
     - 20%
     - 62%
     - 62%
   * - East strip
     - 2%
     - 7%
     - 33%

Congestion
----------

Global routing ends with about 9,000 tracks of overflow over 7,300 gcell
edges, and 6,100 to 6,900 after repair, all on edges that still have free
tracks under the derated capacity. It is mostly on the horizontal layers::

  M2   504609   210619   41.74%   8 / 0 / 3713
  M4  1015723   435068   42.83%   3 / 0 / 2294
  M6  1359263   506614   37.27%   2 / 0 / 2400

The tightest gcells (115% of what the detailed router can fill) lie at the
top of the first previous-cache channel, around (84, 174) um, and 3.5% of
the die is above 100%.

Of the overflow after repair, about 80% lies in the north band, 10% over
the macros and 10% in the channels and strips. The hot spots are the north
band above the previous cache (x 60 to 120 um) and above the next cache
(x 180 to 240 um). Tracing each congested net back through its buffers to
the register or port that drives it gives the tag arrays first: the next
cache's ``line_tag`` feeds 759 of the north band's congested nets and the
previous cache's 176, then the clock gate enables (252) and the fill
response ports (156). Each cache reads its 128 flop tags on 16 ports (four
accesses, four columns), so every tag bit fans out into wide multiplexers in
the band. The fill fan-out proper is a small part. The crossbar from the
read data in the channels to the centre gives the congestion over the
macros, on M6.

Derating M4 only beside the columns, where the SRAM pins are, moved 960
tracks of overflow from M4 to M2 and M6 in run 012 and left the total where
it was, so the global derating was kept.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage (slow corner, ps)
     - Run 011
     - Run 012
   * - Floorplan repair, WNS
     - -216.8
     - -216.8
   * - Placement, last WNS of the timing-driven placer
     - -600
     - -416
   * - Clock tree, WNS / TNS
     - -215.7 / -965,924
     - -250.4 / -958,080
   * - Clock tree, hold WNS / hold buffers
     - 0.25 / 7,451
     - 0.78 / 9,687
   * - Global route, WNS / TNS
     - -260.5 / -1,317,666
     - -278.5 / -1,272,841
   * - Global route, endpoints failing
     - 8,886
     - 8,773

The worst paths are the blend lanes (``u_blend_out.g_lane[*].u_prev.sample``
to ``u_blend.pixel``), which synthesis already missed and which are being
pipelined again, the clock gate enables (``clockgate$_NNNN/ENA``), whose
gates take their clock earlier than the flops they feed, and the fill
request entries and tag counts. With about 8,800 failing endpoints the
netlist is far from closure, so no run went on to detailed routing.

The east port registers arrive 67 to 86 ps ahead of the flop mean at the
slow corner, outside the 37 ps window, in both runs. The SRAM clock pins
lead the flops by 26 to 69 ps at the fast corner, against the 50 ps aim.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Stage (6 threads)
     - Run 011
     - Run 012
   * - Floorplan
     - 21 s
     - 19 s
   * - Placement
     - 64 s
     - 77 s
   * - Clock tree
     - 205 s
     - 198 s
   * - Global route
     - 71 s
     - 63 s

Repair takes most of the clock tree stage (89 s of setup and hold repair
and the SRAM taps), and the hold repair inserts 7,000 to 10,000 buffers.
