Whole sign-off of the frozen design
===================================

The second whole run (started 08:51, ``--record``) judged the layout of the
08:50 flow run: the frozen outline, M9 pairs at most 30 um apart, and the RTL
at its freeze commit. It wrote ``runs/signoff.csv``.

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 1628 s
           pass drop/VDD: 1.843 % (at most 3), 12.9 mV at clkbuf_leaf_60_core_clk (372.222, 20.52)
           fail drop/VSS: 3.5757 % (at most 3), 25 mV at u_ingest.tone_data[376]$_DFFE_PP_ (285.417, 56.97)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN chebec_cbf (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures, first and final whole runs
   :header-rows: 1

   * - Figure
     - Run of 08:00
     - Run of 08:51
   * - Setup slack, func, slow corner
     - +23.0 ps
     - +2.2 ps
   * - Hold slack, fast corner
     - +11.0 ps
     - +9.1 ps
   * - Setup slack, shift, slow corner
     - +2.338 ns
     - +2.416 ns
   * - Clock skew, latency
     - 51.7 ps, 483 ps
     - 93.0 ps, 408 ps
   * - Placed cells, utilization
     - 104,480, 66.7%
     - 106,487, 67.0%
   * - Power on the workload
     - 134.5 mW
     - 134.6 mW
   * - Static drop, worst rail
     - 4.10%
     - 3.58% (VSS)
   * - Router violations, DRC markers beyond a stock block's
     - 0, 0
     - 0, 0

Setup fell from +23.0 to +2.2 ps, although the flow's own extracted report
reads +17.6 ps for the same database. The worst path now starts at the
``ch_valid`` port and ends at the enables of the input queue's data registers
(``u_ingest.input_data[0][35]``), so ``ch_valid`` drives the write enable of
192 or more flip-flops within the 559 ps that the channel port leaves inside
the block. Taking ``ch_valid`` into one register before it enables the queue
would remove the fan-out from the port path. That is an RTL change after
freeze, with this report as its reason, and it is not made yet. Everything
but the static drop on VSS passed, so the verdict is OPEN with one pending
row.
