Whole sign-off of the closure round
===================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
``24596a6``, with its own build folder: synthesis, the flow to GDS, the
project's checks (scan shift, four-state reset, SLVT, loop slack, clock
tree, equivalence, closure) and the whole sign-off, which started at 12:18
and wrote ``runs/signoff.csv``. The design is the final RTL: the registered
channel port, the folded bank mux and the QR math stage.

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 4156 s
           fail pending/drop/VSS: nothing fails under the pending row chebec_cbf:ir:drop/VSS: remove the row
   SIGNOFF FAIL chebec_cbf (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but ir passed. The ir check failed only because
``signoff/pending`` still listed the VSS drop, which now passes: VDD 2.02%
(14.1 mV at ``clkbuf_leaf_30_core_clk``, (424.0, 42.7)) and VSS 2.80%
(19.6 mV at (17.0, 48.3)). The row was removed (commit ``10a681c``), and the
release run of :doc:`release_run` judged the same layout again; its routing
stage gave a DEF identical to this run's.

The worst VSS point lies in the west margin beside channel-buffer bank 0,
at the top of the strip. The rails there run 12 to 14 um to the nearest VSS
strap, because the next pair east stands over the macro and reaches no rail
of the margin. It is within the specification's 3%.

.. list-table:: Figures, whole runs of 08:51 (frozen RTL) and 12:18 (final RTL)
   :header-rows: 1

   * - Figure
     - 08:51
     - 12:18
   * - Setup slack, func, SS (flow's own report)
     - +2.2 ps (+17.6 ps)
     - +24.3 ps (+12.0 ps)
   * - Hold slack, func, FF and SS
     - +9.1 ps, +23.6 ps
     - +11.3 ps, +33.9 ps
   * - Setup slack, shift, SS; hold, shift, FF
     - +2.416 ns, +9.1 ps
     - +2.214 ns, +11.3 ps
   * - Static drop, VDD and VSS
     - 1.84%, 3.58%
     - 2.02%, 2.80%
   * - Clock skew (sign-off), register skew at SS (``make clock-tree``)
     - 93.0 ps, 90.0 ps
     - 40.4 ps, 49.0 ps
   * - Synthesized cells, registers
     - 90,707, 19,042
     - 110,093, 22,446
   * - Placed and routed cells, utilization after routing
     - 106,487, 67.0%
     - 122,499, 73.1%
   * - Global-route overflow before detailed routing
     - 2,985 tracks
     - 9 gcell edges of one track
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0 (146 of 728 windows)
   * - Power on the workload (typical)
     - 134.6 mW
     - 145.3 mW, 90.9 mW of it in the macros
   * - SLVT share
     - 8.93%
     - 8.09%
   * - Lane interval (bench workload)
     - 225 cycles
     - 225 cycles

The worst setup path at sign-off is now inside the math stage's MAC
(``g_lane[1].u_lane.u_math.u_mac.a0[7]`` to ``low0[25]``), and the worst hold
path runs between two registers of the packer. The flow's own report reads
setup 12 ps worse than sign-off (on another MAC path) and hold 0.2 ps better,
as :doc:`timing_correlation` expects.
