Trial synthesis and the lane count
==================================

Synthesis of the whole block at the slow corner, with LVT and SLVT cells,
every register kept and the clock gates as instantiated, was run at each
accepted lane count. The figures are the synthesis tool's own count after
mapping (``make synth-lanes``), before scan, placement and repair.

.. list-table::
   :header-rows: 1

   * - RTL
     - LANES
     - Cells
     - Registers
     - Area (um2)
   * - first complete RTL
     - 2
     - 114,231
     - 23,823
     - 44,456
   * - first complete RTL
     - 4
     - 186,919
     - 35,707
     - 54,300
   * - first complete RTL
     - 5
     - 214,261
     - 39,934
     - 58,120
   * - after the wrapper and math stage changes
     - 2
     - 86,856
     - 18,426
     - 40,632
   * - after the wrapper and math stage changes
     - 3
     - 114,895
     - 23,466
     - 44,493
   * - after the wrapper and math stage changes
     - 4
     - 141,394
     - 28,506
     - 48,284
   * - after the wrapper and math stage changes
     - 5
     - 169,037
     - 33,546
     - 52,180

Each lane costs about 27,000 cells, of which about 5,000 are registers. On
this kit a register with an enable takes a flip-flop, a hold multiplexer and
an inverter, because every flip-flop has only an inverted output, so
registers account for most of the cells. The first count was 2.3 times the
plan at four lanes. Removing the request registers from the macro wrappers
(2,804 flip-flops) and the smaller math stage brought two lanes to 86,856.

Two lanes come nearest the planned 80,000 cells, and three lanes (114,895)
would pass the 110,000 cells that one sign-off run fits on this machine. The
lane count is therefore 2. Every lane still finishes one 8x2 tone per 256
cycles, so the sustained workload's figure is held per lane.

Two lanes also keep the scan flops (18,426 before scan) within 16 chains of
at most 1,200 flops; at four lanes no setting of the plan's chains would
hold them.
