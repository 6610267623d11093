First placements at two lanes
=============================

The first placement of the real design on the designed floorplan (run of
05:02, 91,548 synthesized cells, 21,148 registers) missed the functional
period at the slow corner by 97.6 ps, against a goal of no worse than
-45 ps. Shift mode met with 2,570 ps to spare.

.. list-table:: Worst placed paths, run of 05:02
   :header-rows: 1

   * - From
     - To
     - Slack (ps)
   * - ``u_math.u_mac.low*`` and ``high*``
     - ``u_mac.product*[29:28]``
     - -98 to -74
   * - ``u_math.u_mac.acc_im[*]``
     - ``u_math.trace_d[27]``
     - -81
   * - ``u_math.v_lambda1[0]``
     - ``v_lambda1``, ``v_lambda2``
     - -85 to -66
   * - ``u_math.u_cordic.y[13]``
     - ``u_cordic.x[17]``
     - -69

Every path lay in the math stage, so the fixes went into its RTL, which was
pipelined further on these paths before the run of 05:35. The layout constraints also timed ``scan_en`` at the
functional period because they leave it free for hold repair in shift mode,
and repair chased those paths at the cost of real ones (one path fell from -6
to -115 ps after the clock tree). Setup on ``scan_en`` is now released in the
layout constraints only, with the reason beside it. Synthesis was given a late
derate of 1.10, 5% above the layout's, which took the same netlist from -97.6
to -81.2 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells placed
     - Setup WNS (ps)
     - TNS (ps)
     - Hold slow / fast (ps)
   * - 05:02, placement
     - 99,707
     - -97.6
     - -5,717
     - n/a
   * - 05:35, placement
     - 93,055
     - +57.2
     - 0
     - n/a
   * - 05:35, clock tree
     - 95,857
     - +17.7
     - 0
     - +26.7 / +11.2

The first clock tree needed about 21,000 hold buffers, mostly on the SRAM
inputs, because the tree builder clocked the macros on a tree of their own.
Hanging each SRAM clock pin on the register tree through one buffer and
reordering the chains by clock leaf brought hold repair to about 1,250
buffers.
