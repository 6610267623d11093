Whole sign-off with the register bank gates
============================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
``5908389``, with its own build folder, started at 23:44. It holds the
register bank clock gates of synthesis, the tree of BUFx4 to BUFx12 and the
HB delay cells for hold (:doc:`area_power`) on the unchanged RTL. Synthesis
and the flow to GDS took 6 minutes with eight threads (23:44 to 23:50), and gave the
same DEF as the trial of 23:21. The project's checks passed (scan shift,
reset, SLVT, loop slack, clock tree, equivalence, closure) by 23:52, and the whole
command took 124 minutes, with the views and a dry run of the continuous
integration beside it for part of the time.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3720 s
   PASS  gatesim      22 of 22 items passed, 4954 s
   PASS  mutants      2 of 2 items passed, 6842 s
   PASS  drc          3 of 3 items passed, 6893 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chebec_cbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record was written again, because power, cell count and utilization
moved far beyond the record check's 2%. The worst point of both rails moved
from the west margin beside bank 0 to the exponent macro at (297.0,
110.5 um), where the macro's full-rate estimate now dominates the lower
cell current around it. Sign-off's clock latency rose from 440 to 474 ps,
with the bank gates one level deeper in the tree, and its port skew fell
from 28.8 to 22.4 ps.

.. list-table:: Figures, whole runs of 17:20 (release 1.1) and 23:44
   :header-rows: 1

   * - Figure
     - 17:20
     - 23:44
   * - Setup slack, func, SS (flow's own report)
     - +29.2 ps (+19.1 ps)
     - +21.8 ps (+15.4 ps)
   * - Setup slack, func, TT and FF
     - +192.6 ps, +245.3 ps
     - +182.0 ps, +228.6 ps
   * - Hold slack, func, FF, TT and SS
     - +11.3 ps, +19.1 ps, +32.9 ps
     - +10.2 ps, +17.5 ps, +19.8 ps
   * - Setup slack, shift, SS; hold, shift, FF
     - +2.105 ns, +11.3 ps
     - +2.320 ns, +10.2 ps
   * - Static drop, VDD and VSS
     - 2.27%, 2.77%
     - 1.87%, 1.91% (13.1 and 13.4 mV at (297.0, 110.9) and (297.0, 110.5))
   * - Clock skew, latency, port skew, clock slew (sign-off)
     - 44.5, 440, 28.8, 33.7 ps
     - 51.5, 474, 22.4, 35.0 ps
   * - Register skew at SS and FF (``make clock-tree``)
     - 53.4 ps, 31.2 ps
     - 55.7 ps, 32.6 ps
   * - Synthesized cells (sign-off's count), registers
     - 110,075, 22,446
     - 85,943, 22,446
   * - Placed and routed cells, standard-cell area, utilization
     - 122,839, 18,426.6 um2, 71.2%
     - 99,899, 16,376.6 um2, 68.1%
   * - Global-route overflow before detailed routing
     - 3 gcell edges of one track
     - 6 gcell edges of one track
   * - Router violations, DRC markers beyond a stock block's
     - 0, 0
     - 0, 0
   * - Wire length, vias
     - 1,162,888 um, 1,394,931
     - 1,147,903 um, 1,178,889
   * - Coverage, lines and branches; mutants caught
     - 99.6%, 99.2%; 27 of 30, 18 of 20
     - 99.6%, 99.2%; 27 of 30, 18 of 20
   * - Power on the workload, outside the macros (estimate)
     - 145.7 mW, 54.8 mW
     - 120.4 mW, 29.4 mW
   * - Lane interval
     - 225 cycles
     - 225 cycles
   * - SLVT share (``make slvt``)
     - 7.94%
     - 9.04%
   * - Loop slack, lane 0 phi and psi, lane 1 phi and psi
     - +27.4, +24.2, +43.3, +30.1 ps
     - +33.1, +35.5, +31.1, +39.8 ps

``make views`` on this layout (run of 00:43, 21.8 minutes, and again after
the change to its shift-mode check) gave every view and 48 of 48 group
slacks within 0.5 ps of sign-off's. Its first run failed five shift-mode
setup groups (for instance 2,835.7 ps on the views against 2,812.6 ps at
sign-off on the ``rpt_*`` outputs), because sta passes no clock edge through
a gate whose test enable is held at 1, so nearly every shift path was
untimed. The check now cuts each gate's test enable from ``scan_en`` in its
shift session, and compares shift-mode hold as well.

Not analysed: the hold slack at SS fell from 32.9 to 19.8 ps, and the
macro clock leads spread to 47 to 105 ps at SS. Neither is near a limit.

The release run, ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of ``893dba5`` (this record committed, nothing else in the build
changed), started at 01:50 and took 130 minutes. Its DEF equalled this
run's, and it ended:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS chebec_cbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
