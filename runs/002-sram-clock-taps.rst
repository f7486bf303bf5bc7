002: SRAM clock taps by arrival
===============================

The SRAM clock pins are taken off the clock net before the tree is built and
hung on it afterwards. The first rule took the net that feeds the leaf buffer
nearest each macro. On the trial it put the macros anywhere from 20 ps ahead
of the flops to 135 ps behind them at the fast corner, because the macro's
long clock wire then loaded that net::

  flops min n 7148 mean 150.8 min 35.1 max 237.1
  srams min n 40 mean 172.6 min 131.0 max 285.3

A macro clocked after the flops needs its 50 ps of input hold and the lag
besides in buffers, and CTS repair inserted about 3,000 hold buffers.

Fix: each macro now gets a buffer of its own. The candidate taps are the
inputs of the tree's buffers on true-phase nets below the first level. The
buffer is placed 4 um from the tap toward the macro, and the tap is chosen
whose fast-corner arrival, plus 16 ps and 0.75 ps per um of distance to the
macro (fitted on the trial), comes nearest to 50 ps ahead of the mean flop
arrival. A tree net takes at most six taps, since more load there moved
every flop (with no limit, 16 macros hung on one net of the second level and
the flop mean moved by 30 ps). The choice is made twice, the second time
against the flop mean after the first round of taps.

.. list-table::
   :header-rows: 1

   * - Figure (trial, fast corner)
     - Leaf-buffer rule
     - Arrival rule
   * - SRAM clock ahead of the flop mean
     - -135 to +20 ps
     - +11 to +89 ps
   * - Hold buffers
     - 3,030 after CTS (sub-unit buffers then allowed)
     - 2,803 at the finish
   * - North port registers from the mean
     - not measured
     - -12.6 to +6.3 ps (slow: -18.7 to +4.0)

Every port register group stays inside the 37 ps window (5% of the period)
at both corners, with the tree balanced as built, so the north registers
need no branch of their own at this size. ``report_clock_arrivals`` prints
these figures after the tree and at the finish.

Open: the spread of the SRAM lead (11 to 89 ps against 50) comes from the
linear wire model, which underrates wires over 50 um and overrates the
short ones from the upper levels. The hold buffers of the trial are mostly
on its own register-to-register and scan paths, so the count moves little.
