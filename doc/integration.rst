Integration notes
=================

chebec_cbf is delivered as one flat hard macro with one clock, one
synchronous reset and full scan. This page tells you what the chip level
must provide and what it can rely on. The pin behaviour is in
:doc:`interface`. Figures name the run that gave them; the release run and
its commit are in :doc:`release`.

Outline and pins
----------------

The die is 517.32 x 132.84 um (68,720.8 um2), a 4:1 rectangle. Place it
with its north edge against the channel estimator and its south edge facing
the MAC. Signal pins are on M5 (north and south edges) and M4 (west edge),
four tracks apart.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - Edge
     - Pins
     - Count
     - Where
   * - North
     - ``ch_valid``, ``ch_ready``, ``ch_type``, ``ch_data[191:0]``
     - 195
     - centred over the channel buffer, about x = 150 um
   * - South
     - ``rpt_valid``, ``rpt_ready``, ``rpt_last``, ``rpt_data[255:0]``
     - 259
     - under the report buffer and streamer, x = 400 to 517 um
   * - West
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - 35
     - along the strip, below the macro row
   * - M9
     - ``VDD``, ``VSS``
     - 23 straps each
     - the full height of the die, in pairs at most 30 um apart

Inside the block, M1 to M7 carry signals and M8 and M9 carry the power grid.
The abstract closes M1 to M7 over the whole die and covers the M8 straps, so
the chip's router may use only M8 and M9 gaps over the block.

Clock
-----

``core_clk`` is the only clock, 900.9 ps in functional mode and 5 ns in scan
shift. The block builds its own tree from the west pin (the clock plan of
:doc:`specification`). The clock arrival at the registers, measured by
``make clock-tree`` on the routed database of release 1.5 (in the release
run's checkout), is the insertion delay that the chip's tree must allow
for:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers (min / mean / max)
     - ``ch_*`` port registers (mean)
     - ``rpt_*`` port registers (mean)
   * - Slow (SS)
     - 363.9 / 400.0 / 453.9 ps
     - 411.1 ps
     - 391.2 ps
   * - Fast (FF)
     - 228.3 / 265.2 / 316.3 ps
     - 265.5 ps
     - 261.1 ps

Against release 1.4 (363.2 / 438.2 ps at SS, 224.1 / 305.9 ps at FF, min /
max), the latest register comes 15.7 ps later at SS and 10.4 ps later at
FF; these are the exponent macro's 32 read registers. Balance your tree to
the mean at each corner. Most SRAM macros are clocked ahead of their read
registers on purpose, which gives their read data more of the cycle: by up
to 49.8 ps at the slow corner, while two of the report buffer's macros
(``g_ring[0]`` and ``g_ring[1]``) come 4.5 and 2.4 ps after the mean of
their read registers.

Port timing
-----------

The block's constraints assume these outside delays, measured from the mean
clock arrival at the block's registers (the view constraints give them as
plain delays from the clock edge at ``core_clk``, one file per mode and
corner).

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

Every ``ch_*`` input goes straight into a flip-flop, every other input is
registered near its pin, and every output comes from a register, so the
block adds no combinational path between its neighbours.

The timing models are written without a driving cell, so they can read a
port a little better than sign-off reads it with the specified BUFx4 driver.
On the views of the release 1.5 layout the fast model reads hold up to
3.6 ps better (``ch_*`` inputs 3.6, reset and scan inputs 2.6 ps) and the
slow model reads setup up to 0.3 ps better (``rpt_ready``); release 1.4's
models read up to 2.3 and 0.1 ps better. Drive the inputs with a BUFx4 or
weaker, and keep 4 ps of your own hold margin and 4 ps of setup margin on
the ports. The table of every port group is in
:doc:`release`.

Reset
-----

``core_rst_n`` is synchronous to ``core_clk`` and must be low for at least 5
cycles. The MAC must clear a partly received report when this block is reset,
because a cut report ends without ``rpt_last`` and nothing else marks it.
Connect the same reset, or a clear derived from it, to the MAC's report
receiver.

Scan
----

The block has 16 scan chains between ``scan_in[i]`` and ``scan_out[i]``, of
1,413 to 1,416 flip-flops (22,630 in all, at most 1,500 a chain), each ending
on a flip-flop with a reset. The chains invert, because the scan flip-flops
have only an inverted output. ``scan_en`` is the shift enable and the test
enable of every clock gate. Hold it at 0 in functional mode. The SRAMs and
the 100 spare flip-flops are not scanned.

In scan shift ``scan_en`` is a timed input with the 2 ns budget of every
port. Its buffer tree reaches the farthest clock gate through a chain of up
to 27 buffers, so drive it with the same BUFx4 and keep its edge 2 ns or
less after ``core_clk`` at the block. ``make scan-en-slack`` on the release
run's parasitics gives setup +853.3 ps at SS and +1,742.5 ps at FF (to a
clock gate's test enable), and hold +128.2 ps at SS and +44.7 ps at FF (to
a flip-flop's SE pin).

Power
-----

The supply pins are the VDD and VSS straps on M9. The block's static IR drop
at sign-off is given in :doc:`release` per rail, with every macro at its
full-rate power (3.0 mW for a 256x256, 1.8 mW for a 256x128 and 0.6 mW for a
256x32) and the supply ideal at every strap. The chip's own grid drop adds
to the block's, so budget the chip's grid for 3% less the block's figure.
On the workload at TT the block draws 124.5 mW in release 1.5, of which
90.9 mW is the macros' estimate and 33.6 mW the standard cells, 12.3 mW of
that in the clock tree (sign-off power of the release run).

Views
-----

``make views`` builds the hand-off views into ``build/views/`` from the
routed database. It takes the parasitics from the sign-off run of the same
layout in ``build/signoff/chebec_cbf/`` (or the folder that ``VIEWS_SIGNOFF``
names) and stops if that run is missing or judged another DEF.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - Content
   * - ``chebec_cbf.gds``
     - The merged layout that sign-off judged
   * - ``chebec_cbf.lef``
     - Abstract: outline, pins on their edges and layers, VDD and VSS on M9,
       M1 to M7 closed, M8 covered where the straps run
   * - ``chebec_cbf.v``
     - Routed netlist with the scan chains, without supply pins and
       physical cells
   * - ``chebec_cbf_ss.spef``, ``chebec_cbf_ff.spef``
     - Sign-off's extraction
   * - ``chebec_cbf_ss.lib``, ``chebec_cbf_ff.lib``
     - Timing models, each written in a session with that corner alone,
       from constraints without driving cells
   * - ``chebec_cbf_{func,shift}_{ss,ff}.sdc``
     - Constraints per mode and corner that load on their own, with the
       port budgets as plain delays

The abstract and both timing models of the release are also committed in
``views/`` (``chebec_cbf.lef``, ``chebec_cbf_ss.lib``, ``chebec_cbf_ff.lib``),
each with a first line that names its generator. Sign-off rebuilds the
abstract and compares it with the committed copy, and ``make views``
compares all three. The netlist is not committed, because of its size
(13 MB). Take it, with the SPEF and the constraints, from ``make views``.
The committed abstract is that of release 1.3, which the release 1.4 and
1.5 layouts rebuild unchanged (release 1.5 places every signal pin where
that abstract has it), and the committed timing models are those of
release 1.5.

Each view is read again in a fresh session: the GDS in KLayout, the LEF in
openroad against the layout, and the netlist with the Liberty, SPEF and each
view's constraints in sta. The netlist with the view constraints must give
sign-off's port slack within 0.5 ps in both modes, setup and hold. The
shift-mode constraints leave ``scan_en`` free as a timed input, so the clock
gates pass the clock in scan shift and every register is timed there.

Spare cells and ECOs
--------------------

The block carries 50 groups of spare cells (1,400 gates and 100 flip-flops,
LVT, about 1% of its standard-cell area), laid out as the specification
says. A late logic fix can therefore be made in the metal layers alone.
``make eco ECO=eco/NAME`` applies the RTL patch in ``eco/NAME/``, derives the
gate-level patch, rewires the nearest free spares on the routed database and
routes only the touched nets. It changes no cell, cell name, place, pin or
supply shape, which the fix's own sign-off configuration checks with a
``[frozen]`` table and goals on the cell counts. A spare flip-flop that a
fix uses keeps its spare name; the stage writes the fix's netlist with that
register named as the spare (``build/eco/NAME/patch/reference.v``), and the
fix's sign-off proves the layout equal to it. ``eco/drill/`` holds a drill of that path and ``runs/eco_drill.rst``
its record. The spare flip-flops are not on the scan chains, so a register
that a fix puts on a spare is not scanned until the next full layout.

Estimates
---------

The SRAMs are the kit's fakeram macros, whose Liberty is typical-only and
whose power is the specification's full-rate figure. Every figure that
rests on them is an estimate: SRAM read and write paths (derated by 10% at
both corners), the macros' share of power and IR drop, and the hold margin
on the macro inputs.
