Whole sign-off after the strap-column changes
=============================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
``3d8f0a9``, with its own build folder. It holds the flow changes of
:doc:`congestion` (density limit under the strap pairs, incremental
rerouting of repaired nets, two-cut macro stacks) on the final RTL.
Synthesis and the flow to GDS took 7.5 minutes with eight threads, the
project's checks passed, and the whole sign-off started at 17:20 and wrote
``runs/signoff.csv`` anew.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2613 s
   PASS  routing      6 of 6 items passed, 4297 s
   PASS  drc          3 of 3 items passed, 6010 s
   PASS  mutants      2 of 2 items passed, 6094 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chebec_cbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record had to be written again. The routed wire length rose by 2.9%
(1,130,760 to 1,162,888 um), because the cells left the strap columns, and
the record check allows 2%.

The worst point of both rails stands in the west margin beside channel-buffer
bank 0, as in the release build. VDD rose from 14.1 to 15.9 mV there, and the
cause was not analysed. It stays within the specification's 3%. The macro
clock leads spread wider than before (41 to 98 ps at SS against 62 to 79 ps),
with no setup or hold path of the macros near its limit.

.. list-table:: Figures, whole runs of 12:18 (release layout) and 17:20
   :header-rows: 1

   * - Figure
     - 12:18
     - 17:20
   * - Setup slack, func, SS (flow's own report)
     - +24.3 ps (+12.0 ps)
     - +29.2 ps (+19.1 ps)
   * - Setup slack, func, TT and FF
     - +188.8 ps, +236.3 ps
     - +192.6 ps, +245.3 ps
   * - Hold slack, func, FF, TT and SS
     - +11.3 ps, +19.7 ps, +33.9 ps
     - +11.3 ps, +19.1 ps, +32.9 ps
   * - Setup slack, shift, SS; hold, shift, FF
     - +2.214 ns, +11.3 ps
     - +2.105 ns, +11.3 ps
   * - Static drop, VDD and VSS
     - 2.02%, 2.80%
     - 2.27%, 2.77% (15.9 and 19.4 mV at (18.3, 74.5) and (18.3, 74.3))
   * - Clock skew, latency, port skew, clock slew (sign-off)
     - 40.4, 420, 20.7, 36.6 ps
     - 44.5, 440, 28.8, 33.7 ps
   * - Register skew at SS and FF (``make clock-tree``)
     - 49.0 ps, 29.2 ps
     - 53.4 ps, 31.2 ps
   * - Synthesized cells, registers
     - 110,075, 22,446
     - 110,075, 22,446
   * - Placed and routed cells, utilization (sign-off)
     - 122,499, 71.2%
     - 122,839, 71.2%
   * - Global-route overflow before detailed routing
     - 9 gcell edges of one track
     - 3 gcell edges of one track
   * - Router violations, DRC markers beyond a stock block's
     - 0, 0
     - 0, 0
   * - Coverage, lines and branches; mutants caught
     - 99.6%, 99.2%; 27 of 30, 18 of 20
     - 99.6%, 99.2%; 27 of 30, 18 of 20
   * - Power on the workload (estimate)
     - 145.3 mW
     - 145.7 mW
   * - Lane interval
     - 225 cycles
     - 225 cycles
   * - SLVT share
     - 8.09%
     - 7.94%
   * - Loop slack, SS (lane 0 phi, psi; lane 1 phi, psi)
     - +40.2, +20.4, +29.7, +28.9 ps
     - +27.4, +24.2, +43.3, +30.1 ps

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` then ran from a clean checkout of
``597cf96``, which adds the new ``runs/signoff.csv`` and nothing else that
the build reads. The sign-off started at 19:12 and the whole command took 98
minutes. The DEF was identical to the 17:20 run's, and so were the figures.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 5479 s
   PASS  drc          3 of 3 items passed, 5502 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS chebec_cbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
