First whole sign-off
====================

The first whole run of the sign-off command (started 08:00, on the GDS of
the 07:39 flow run) passed 27 checks and failed two.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1757 s
           fail drop/VDD: 4.0574 % (at most 3), 28.4 mV at clkbuf_6_2__f_g_lane_1__u_lane_u_clock_gate_gated_clk (332.37, 29.7)
           fail drop/VSS: 4.0966 % (at most 3), 28.7 mV at rebuffer14125 (480.357, 62.91)
           note: static, with ideal supplies: VDD over its 14 pin shapes on M9; VSS over its 14 pin shapes on M9
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for chebec_cbf: run once with --record, and commit it
   SIGNOFF FAIL chebec_cbf (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Main figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (sign-off's count)
     - 90,707
   * - Placed cells, utilization
     - 104,480, 66.7%
   * - Setup slack, slow corner (func)
     - +23.0 ps
   * - Hold slack, fast corner
     - +11.0 ps
   * - Clock skew, latency
     - 51.7 ps, 483 ps
   * - Power (workload, typical corner)
     - 134.5 mW, of which 90.9 mW in the macros
   * - Static drop
     - 4.10%
   * - Router violations, DRC markers beyond a stock block's
     - 0, 0
   * - Line and branch coverage
     - 99.6%, 99.5%
   * - Mutants caught, all and control
     - 27 of 30, 20 of 20

The strip's rails reached M9 only where an M9 pair crossed them, and the
pairs stood up to 60 um apart, so the current ran up to 30 um along the
18 nm M1 and M2 rails. Halving the spacing to at most 30 um (23 pairs) brought
VDD to 1.84% and VSS to 3.58% in a power and drop run on the same netlist
(started 08:46). VSS stays over its limit in the rows below the two 256x32
macros, at (285.4, 57.0) and (480 to 490, 60 to 80). There the VSS rails reach
M9 through stacks on only about a third of the rows, while the rows further
south have a stack on every VSS rail. The cause of the missing stacks has not been
found, so the drop stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - M9 pairs at most 60 um apart (14 pairs)
     - 4.06%
     - 4.10%
   * - M9 pairs at most 30 um apart (23 pairs)
     - 1.84%
     - 3.58%
