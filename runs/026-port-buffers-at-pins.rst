026: port buffers moved with their input registers (not adopted)
=================================================================

Question
--------

The input registers of the fill and vector ports are moved beside their pins
before the tree is built (Floorplan, section "Port cells"), but their port
buffers stayed where global placement had put them, up to 84 um away. On the
ECO database these paths were the worst setup paths. Run 026 tried moving
each port buffer to its register's place as well.

Run
---

The netlist and every setting were those of run 025. The change was four
lines in the pre-tree hook: the buffers met on the walk from a port to its
register were placed with the register. The log read::

    cts: 568 input registers and 568 port buffers moved beside their pins

The flow ran to GDS on 6 threads in 8 minutes with no router DRC violation.
The sign-off command then ran its slack and electrical checks alone
(``--only slack,electrical``, 15 minutes on 4 threads).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025 (whole sign-off run)
     - Run 026 (slack check)
   * - Setup, func, SS
     - +5.0 ps
     - -2.4 ps, ``next_fill_rsp_data[140]`` into
       ``u_gather.u_cache_next.u_receive.edge_data[140]``
   * - Hold, func, FF
     - +4.6 ps
     - +4.2 ps
   * - Hold buffers in the routed design
     - 6,528
     - 7,114
   * - Electrical checks
     - passed
     - passed (19 of 19)

The sign-off report's worst path shows why. With buffer and register at the
pin, the input path lost the wire that had given it its hold time, and hold
repair put three buffers between the pin and the port buffer and one after
it (586 more hold buffers in all, about one per moved port). The path took
169 ps from the pin to the register's D pin, of which the four hold buffers
gave 150 ps, against 167 ps left by the 65% budget, the capture clock's
arrival, uncertainty and setup time. Four input registers came out within
5 ps of setup, all on the fill response data.

Decision
--------

Not adopted. With inputs allowed to change at the clock's mean arrival, the
port input paths need delay for hold at the fast corner wherever the cells
stand, and in run 025 the long wire gave it at less setup cost than the hold
buffers of run 026. The base stays as run 025.
