Run 022: the frozen netlist through GDS and the whole sign-off run
===================================================================

Run 022 is the first run on the netlist of the register-transfer freeze
(commit 3b1caa6): 109,765 synthesized cells, 38,681 registers and 2,479 clock
gates, with the clock missed by 128 ps at the synthesis estimate. The outline
was fixed from this netlist (302.994 x 217.620 um die, 58.0% of the
synthesized cells with scan) and written into ``flow/config.mk``. The flow ran
from a clean ``build/flow`` with ``make layout`` on 6 threads, and the
sign-off command then ran on the result with 4 jobs.

Stage times were 16 s for the floorplan, 55 s for placement, 137 s for the
tree, 33 s for global routing, 37 s for detailed routing and 45 s for the
finish, 5.6 minutes in all. Global routing ended at 1,101 tracks of overflow
on 1,040 gcell edges, and the detailed router cleared every marker. The
layout holds 140,300 standard cells besides taps and fill, of which 31,100
are repair buffers and inverters and 4,040 are hold buffers.

What the flow reported at the finish, slow corner for setup and fast for
hold::

    worst slack max -47.74
    worst slack min 2.47
    tns max -2593.25
    Percentage drop  : 2.09 %

What the sign-off command reported on the same database::

    FAIL  slack        40 of 42 items passed
            fail output_setup/func/SS: -0.006485 ns ... u_port_reset.stage2$_DFF_PN0_/QN to next_fill_rsp_ready
            fail setup/func/SS: -0.038908 ns ... u_sample_stage.out_data[17]$_DFFE_PP_/QN to
                 u_blend_out.g_lane[0].u_next.top_row[0][13]$_DFFE_PP_/D; 120 of 82703 endpoints miss
    FAIL  electrical   12 of 19 items passed
            fail slew/func/SS: 36 pins over; worst scan_out_gate_1/B 0.6513 ns (at most 0.18)
            fail port_buffers: 17 ports meet logic with no buffer or pad between: scan_out[0] ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021 (netlist f756822)
     - Run 022 (frozen netlist)
   * - Setup WNS at SS, flow
     - -49.8 ps
     - -47.7 ps
   * - Setup TNS at SS, flow
     - -5,611 ps
     - -2,593 ps
   * - Hold WNS at FF, flow
     - 0.7 ps
     - 2.5 ps
   * - Router markers
     - 0
     - 0
   * - Setup WNS at SS, sign-off
     - not run
     - -38.9 ps (120 endpoints)

The whole run took 97 minutes with 4 jobs and ended::

    SIGNOFF FAIL frc-base (not signed off): 25 passed; failed: structure, slack, electrical, record

Hold passes at every corner and in both modes, and so do placement, macros,
grid, routing, power, IR drop (1.11% on VDD and 1.16% on VSS), parasitics,
corners, clocks, constraints, exceptions, equivalence, the RTL comparison,
gate-level simulation, LVS, DRC (137 of 682 windows), crossings, the bench,
coverage and the mutant bars. Structure failed on 45 unread inputs that the
configuration did not list yet; they are now listed with their reason, and
the structure check of the ECO run passes with them. The record check failed
because no run had written ``runs/signoff.csv``.

Diagnosis and what followed:

- The setup misses sit where the last three closure rounds left them: the
  first bilinear multiply after the sample register stage, and the gather's
  lookup and queue pop (runs 018 to 021 and the gather's own synthesis). No
  further round was made before the hand-off; the miss stands open in
  ``signoff/pending`` with its figure.
- The output miss on ``next_fill_rsp_ready`` comes from the port gating
  synchronizer in the south band, 218 um from the north fill ports. A copy of
  that synchronizer near the north edge is the fix, and it was not made.
- The slew misses are all on the ``test_mode`` net at the 17 scan output
  gates, which the flow keeps from repair so that the chain trace finds them.
  Buffering that net and the scan outputs inside the flow's own step is the
  fix, and it was not made.
