Integration notes
=================

chebec_cbf is delivered as one flat hard macro with one clock, one reset and
scan. This page tells you what the chip level must provide and what it can
rely on. The pin behaviour is in :doc:`interface`.

Views
-----

``make views`` builds the hand-off views into ``build/views/`` from the final
database of the flow.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - ``chebec_cbf.gds``
     - Layout with the standard cells as instances and the macros as the
       kit's views
   * - ``chebec_cbf.lef``
     - Abstract with the signal pins on M4 to M7 and the supply pins on M9
   * - ``chebec_cbf_ss.lib``, ``chebec_cbf_ff.lib``
     - Timing models at the slow and fast corners, each written in a session
       with that corner alone, from an SDC without the driving cells
   * - ``chebec_cbf.v``
     - Final netlist with the scan chains
   * - ``chebec_cbf_ss.spef``, ``chebec_cbf_ff.spef``
     - Extracted parasitics
   * - ``chebec_cbf_func.sdc``, ``chebec_cbf_shift.sdc``
     - The block's constraints by mode

The SRAM timing rests on the kit's typical-only fakeram views with a 10%
derate, so every figure that depends on them is an estimate.

Placement and pins
------------------

The block is a 4:1 rectangle. Place it with its north edge against the
channel estimator and its south edge facing the MAC. The ``ch_*`` pins lie on
the north edge over the channel buffer, the ``rpt_*`` pins on the south edge
under the streamer, and ``core_clk``, ``core_rst_n`` and ``scan_*`` on the
west edge. Signals use M1 to M7 inside the block. Keep chip-level signal
routing over the block to M8 and M9 gaps only where the power grid leaves
room.

Clock and timing budgets
------------------------

``core_clk`` is the only clock, 900.9 ps in functional mode and 5 ns in scan
shift, and there are no asynchronous inputs. The block's constraints assume
these outside delays, measured from the mean clock arrival at the block's
port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Driver and load assumed
   * - ``ch_*``
     - 315 ps
     - 315 ps
     - BUFx4, 3 fF
   * - ``rpt_*``
     - 405 ps
     - 405 ps
     - BUFx4, 5 fF
   * - ``core_rst_n``, ``scan_*``
     - 450 ps
     - 450 ps
     - BUFx4, 3 fF
   * - every port in scan shift
     - 2 ns
     - 2 ns
     - BUFx4, 3 fF

Every input is registered near its pin and every output comes from a
register, so the block adds no combinational path between its neighbours.

Reset
-----

``core_rst_n`` is synchronous to ``core_clk`` and must be low for at least 5
cycles. The MAC must clear a partly received report when this block is reset,
because a cut report ends without ``rpt_last`` and nothing else marks it.
Connect the same reset, or a clear derived from it, to the MAC's report
receiver.

Scan
----

The block has 16 scan chains between ``scan_in[i]`` and ``scan_out[i]``, each
at most 1,200 flip-flops long and each ending on a flip-flop with a reset.
The chains invert, because the scan flip-flops have only an inverted output.
``scan_en`` is the shift enable and the test enable of every clock gate. Hold
it at 0 in functional mode. The SRAMs are not scanned.

Power
-----

The supply pins are the VDD and VSS straps on M9. Static IR drop inside the
block is held to the specification's 3% of the supply, with every macro at
its full-rate power (3.0 mW for a 256x256, 1.8 mW for a 256x128 and 0.6 mW for
a 256x32). The chip's own grid drop adds to the block's, so the chip level
must leave the block's figure (in the README's results) out of its own budget.
