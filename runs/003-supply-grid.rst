003: supply grid and IR drop
============================

A mesh of M8 and M9 straps over the whole core stops pdngen::

  [WARNING PDN-0178] Remaining channel (2.1600, 3.5010) - (285.6060, 6.2190) on M2 for nets: VDD, VSS
  [ERROR PDN-0179] Unable to repair all channels.

The channels follow the M8 straps. M8 runs along the rows, like the M2
rails, so every rail of the other net under an M8 strap loses its stack to
M9 along its whole length. M8 therefore stays over the macros, where it joins
the macros' M5 stripes to the M9 straps, and the rows are fed by stacks from
M2 to M9.

Cut pitches: the stacks from M2 to M9 and from M5 to M8 had V6 arrays with
cuts 34 nm apart, under the 45 nm that the stream checks ask for. Both
connects now take a 0.098 um cut pitch (66 nm apart on V6 and V7, 58 nm on
V8), and M8 to M9 keeps 0.114 um.

The flow's own analysis runs in the finish hook. It sets the M8 and M9
resistance that the platform lacks (8.4e-3 and 8.9e-3, the extraction
rules' values), gives each SRAM 3 mW, takes the cells' power at the slow
corner and feeds each net along its M9 pins, one source every 5.4 um. The
limit is 3% of 0.63 V (18.9 mV).

.. list-table::
   :header-rows: 1

   * - Trial run
     - M9 pitch
     - VDD drop
     - VSS drop
     - Router markers
   * - taps at tree buffers
     - 10.8 um
     - 27.1 mV (4.3%)
     - 22.9 mV (3.6%)
     - 0
   * - taps spread by 4 um
     - 10.8 um
     - 22.4 mV (3.6%)
     - 28.4 mV (4.5%)
     - 0
   * - taps spread by 4 um
     - 7.2 um
     - 13.7 mV (2.2%)
     - 10.4 mV (1.7%)
     - 177 (V8, M8)

The worst drop is in the cache channels (about x 83, y 158 um), at the clock
buffers that stand among the channel's 2,000 flops, and not at the macros,
whose pins see about 1%. A channel of 14.4 um holds at most one M9 strap of
each net at the 10.8 um pitch, so its rails are fed from one side. At 7.2 um
every channel has straps of both nets and the drop is within the limit, but
the router then flags the supply at the shared edge of back-to-back columns,
where one M9 strap covers the ends of the M8 straps of both macros::

  Violations left: 85 Cut Spacing on V8, 55 Min Step on M8, 34 Cut Short on V8, 3 Metal Spacing on M8.
    13 at ( 72.60 42.36 ) - ( 72.76 42.97 ): pins or wires hemmed in by obstructions or supply wires

Ending the macro grid at the macro's edge or at its supply pins did not
clear them. The committed grid keeps the 10.8 um pitch, which routes clean
and misses the drop limit by 1.5 points at the slow corner. The sign-off
grid check passed on it.

Open: feed the channels with more M9 straps without a strap over the edge
between abutted columns, or leave a small gap between back-to-back columns
as between stacked macros. The drop has not been measured by sign-off, which
takes the typical corner.
