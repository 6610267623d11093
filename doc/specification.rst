chebec_cbf block specification
==============================

chebec_cbf is the compressed beamforming feedback engine of a Wi-Fi 7 2x2
client chip. It takes the channel estimates that the channel estimator
produces after a null data packet (NDP), computes the IEEE 802.11 compressed
beamforming report for up to 8 AP antennas and 2 receive chains, and streams
the packed report to the MAC. The access point uses the report to steer SU and
MU-MIMO transmissions. The block is one flat ASAP7 hard macro closed at
1.11 GHz at the slow corner (SS, 0.63 V, 100 C). The chip has one instance.

The pin-level behaviour is in :doc:`interface`. The numbers inside the report
are defined unit by unit in :doc:`ingest`, :doc:`math_stage`,
:doc:`angle_engine` and :doc:`report_path`, and the reference model in
``model/`` computes them bit for bit.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Target
   * - Clock
     - ``core_clk`` at 1.11 GHz (900.9 ps) in functional mode, 200 MHz in
       scan shift; one domain, no asynchronous input
   * - Uncertainty
     - 27 ps setup, 8 ps hold
   * - Channel port
     - input delay 315 ps, because the channel estimator abuts the north edge
   * - Report port
     - output delay 405 ps, because the MAC's buffer sits across its own block
   * - Other ports
     - 450 ps (half the period) in functional mode, 2 ns in scan shift
   * - Outline
     - 4:1 rectangle, fixed at RTL freeze from a 63% starting utilization
   * - Layers
     - M1 to M7 for signals, M8 and M9 for power
   * - Static IR drop
     - at most 3% per rail, with each macro at its full-rate power
   * - Vt mix
     - SLVT at most 32% of cells, LVT unrestricted
   * - Throughput
     - one 8x2 tone per 256 cycles in each lane, sustained
   * - Size
     - planned at about 80,000 standard cells; 87,695 synthesized cells at
       two lanes, the least lane count (see below); 18 SRAM macros

Architecture
------------

A sounding enters as one configuration beat and two channel beats per
occupied tone. Ingest keeps the tones on the grouping grid, normalizes each to
a shared exponent and writes it to the channel buffer, a ring of 1,024 tone
slots. The tones are handed to the lanes round robin. Each lane holds two
tones: its math stage computes the right singular vectors V of the tone and
its squared singular values, and its angle stage extracts and quantizes the
Givens angles of V. The packer takes the lanes' results in tone order and
writes the packed angle bits into the report buffer, another ring. Once a
sounding is complete, the streamer computes the average and delta SNR and
sends the report.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Function
   * - ``cbf_reset_tree``
     - Registers ``core_rst_n`` at the west edge and distributes it in three
       pipelined stages
   * - ``cbf_ingest``
     - Parses configuration beats, keeps the grouped tones, pairs the two
       receive chains, normalizes each tone and writes it to the channel
       buffer; holds the configuration queue
   * - ``cbf_chanbuf``
     - 12 x 256x128 and 1 x 256x32 macros, write and read arbitration, the
       bank mux and the pipelined read bus to the lanes
   * - ``cbf_lane`` (x ``LANES``)
     - Math stage and angle stage, an output queue and the lane's clock gate
   * - ``cbf_lane_math``
     - The QR of H^H, evaluated in closed form on exact integers on a
       pipelined complex multiply-accumulate, a CORDIC-based complex Jacobi
       step on the 2x2 factor R, V formed from Q on the same
       multiply-accumulate, and the phase normalization of V's last row
       (see the note below)
   * - ``cbf_angle_engine``
     - A phi and a psi vectoring loop with their followers, gain correction
       and the codebook quantizers
   * - ``cbf_snr``
     - Per-tone SNR of each stream through a fixed log table
   * - ``cbf_packer``
     - Bit-packs the angles in tone order into the report buffer and keeps
       the per-tone SNR
   * - ``cbf_streamer``
     - 4 x 256x256 and 1 x 256x32 macros' read side: averages, deltas and the
       report port
   * - ``cbf_sram_*``, ``cbf_clock_gate``
     - The only places where kit macros and ICG cells are instantiated

The lane count ``LANES`` is the size parameter. It is set in
``rtl/cbf_config.vh`` and is accepted from 2 to 5. It is 2, the least count,
because the trial synthesis gave 86,856 cells at two lanes and 114,895 at
three (``runs/trial_synthesis.rst``), and two lanes come nearest the planned
80,000 cells. Each lane still meets the rate of one 8x2 tone per 256 cycles,
so the block delivers one tone every 128 cycles.

The planned size no longer holds at the final RTL. The QR math stage took
each lane's math from about 14,200 to 23,800 cells, so release 1.1
synthesized to 110,093 cells at two lanes. Clock gating of the register banks
removes the hold multiplexers and brings the block to 85,961 synthesized
cells (22,446 registers) in release 1.2, which is the corrected planned size.
The operand scaling of the angle engines in release 1.5 adds 1,734 cells and
184 registers (87,695 cells, 22,630 registers).
The sign-off size check allows 1.5 times the planned 80,000.

.. note::

   The specification names a Householder QR of H^H followed by a Jacobi step
   on the 2x2 triangular factor R. The math stage evaluates that QR in closed
   form on exact integers, which gives the R and the first two columns of Q
   of a Householder QR up to the sign of column 1, and applies the Jacobi
   step to R. It applies no reflector entry by entry, because in fixed point
   the rounding of the weaker column's cancellation would grow with
   sigma1 / sigma2 (:doc:`math_stage`). Whether the closed form meets the
   specification's wording stays open as item A1 in :doc:`design_review`.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 8 22 50

   * - Macro
     - Count
     - Use
     - Organization
   * - ``fakeram_256x128``
     - 12
     - Channel buffer
     - Slot s in bank group s mod 4 at address s div 4; word w of the slot
       in macro 3(s mod 4) + w
   * - ``fakeram7_256x32``
     - 1
     - Exponents
     - Four 8-bit exponents a word at address s div 4
   * - ``fakeram7_256x256``
     - 4
     - Report buffer
     - Ring of 1,024 words, word k in macro k mod 4, with a 64-word SNR
       area for each of two soundings
   * - ``fakeram7_256x32``
     - 1
     - Delta SNR
     - Eight 4-bit deltas a word, for the sounding being streamed

Every macro is single port with no write mask, and its read data is
registered next to the macro. The fakeram clock-to-output is 218 ps in its
typical-only Liberty and 240 ps with the 10% derate that sign-off applies to
a view with no corners. Where two requests meet on one macro, the read wins;
:doc:`ingest` and :doc:`report_path` give the outcome of each case.

Cycle budget
------------

A lane must finish one 8x2 tone every 256 cycles, sustained across
back-to-back soundings, which is one tone every 128 cycles with the two
lanes of this design. Both lane stages are scheduled within 240 cycles at
Nt = 8 and Nc = 2. The
math stage takes 225 cycles from its first load beat to its result and
starts a tone every 222 cycles, and the angle engine takes 225. The
remaining 6% covers configuration beats, the ring hand-over and arbitration
stalls. The schedule tables are in :doc:`math_stage` and :doc:`angle_engine`,
and the reference model counts them. The lane's schedule does not depend on
the data or on Nt, so the lanes stay in step and the packer receives the
tones in order.

Clocks, reset and test
----------------------

There is one clock, ``core_clk``, which enters at the west edge. Its tree is
described in :ref:`clock-tree`. Each lane and ingest sit
behind a clock gate (``cbf_clock_gate`` on the kit's ICG cell). A gate's
enable comes from a register and is forced on while its unit is in reset,
because a synchronous reset needs clock edges to act.

Inside the units, synthesis gates the clock of every register bank that has a
load enable and at least a few bits, on ICGx1 cells of up to 32 registers
each, in place of the hold multiplexers in front of the flip-flops. The RTL
keeps its enables, so the gates are a property of the netlist, and the
equivalence check proves them with the hints that synthesis writes. About
five in six registers sit behind such a gate. Most of them load on only a
few cycles of each tone, so the gates save most of the register and clock
power.

``core_rst_n`` is synchronous and active low. It is registered at the west
edge and reaches the units through a three-stage tree. The flip-flops that
drive ``ch_ready`` and ``rpt_valid`` are reset by the first stage and released
only after every unit has left reset. The reset timing is in
:ref:`reset-timing`. Only control registers are reset.

Every flip-flop is a scan flip-flop (SDFH, which has only QN, so the chains
invert). The flow swaps the flops after the floorplan and stitches 16 chains
by location after the first global placement, each at most 1,500 flops long
(1,413 to 1,416 in release 1.5) and each ending on a reset flop. ``scan_en`` is the test enable of every clock
gate, the register bank gates included, so every flop shifts. The SRAMs are
not scanned.

.. _clock-tree:

Clock tree
----------

The clock tree is built by the flow's own clock stage, not by a tree builder.
At the slow corner every cell of a clock path costs 30 to 45 ps however short
its wire, so the tree is laid out to give every register the same, small
number of cells, with long wide wires between them.

Floor
~~~~~

``make clock-floor`` computes the least insertion delay that the kit allows.
It finds the best repeater and spacing for a repeated wire at SS from the
Liberty tables and the layer resistance and capacitance, with the stage input
slew held at the 50 ps that the tree aims for, and adds the cells that every
register must pass. Its stage model agrees with the static timer within 4.5%
on a repeated chain. On the release 1.3 layout it gave:

.. list-table::
   :header-rows: 1

   * - Term
     - Value
   * - Best repeated wire
     - BUFx12f every 105 um on M6 (0.400 ps/um), every 115 um on M7
       (0.369 ps/um)
   * - Farthest sink from the clock pin, Manhattan
     - 573.3 um (a macro clock pin), 572.0 um to a register
   * - Floor of an ungated register (root, wire, leaf buffer)
     - 254.0 ps
   * - Floor of a register behind the unit gate and a bank gate that
       drives two leaf buffers
     - 319.2 ps

The floor counts no derate, no via resistance and no detour.

Topology
~~~~~~~~

Four clock domains share the trunk: the ungated registers and one domain
behind each unit gate (lane 0, lane 1 and ingest). Every register passes
eight cells, and up to three delay cells where a group came early.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Level
     - Cells
     - Placement and load
   * - 1, 2
     - Feeder, two BUFx24
     - On the trunk line at the middle of the logic strip (y 25.4 um),
       130 um apart from the west pin to the centre of the strip
   * - 3
     - Unit gate (ICG) of each gated domain, BUFx4 for the ungated one
     - At the centre of the trunk, so that each gate's fan-out starts there.
       The BUFx4 stands in for the gate's delay.
   * - 4
     - Centre buffer of the domain, BUFx24
     - Beside its gate, driving the two half spines
   * - 5
     - Spine buffer, BUFx24
     - In each half of the strip, at the centre of its taps weighed by the
       cluster buffers they drive
   * - 6
     - Tap, BUFx8 or BUFx16f
     - One or more for each column of the strip (32.3 um wide), each at the
       centre of the at most eight cluster buffers it drives. A column with
       fewer than 24 sinks of a domain joins the nearest one.
   * - 7
     - Cluster buffer, BUFx12 before sizing
     - At the centre of at most ten leaf drivers
   * - 8
     - Leaf driver: a leaf buffer (BUFx4 or BUFx6f) or a register bank gate
       (ICGx2, ICGx3 or ICGx5)
     - At the centre of at most 16 registers that lie within 24 um of each
       other (half perimeter)

Most register bank gates of synthesis drive registers spread along their
datapath, up to the whole strip. The clock stage copies such a gate, one copy
for each compact group of its registers. The copies share the enable and the
test enable, so the function and the scan behaviour do not change. The trunk
nets (levels 1 to 6) are routed at twice the width and spacing.

After the tree is placed, the stage evens out the mean register arrival
below each group at SS. A tap, cluster or leaf driver that comes more than
15 ps before the median of its level gets an HB delay cell in front of it,
and the cluster buffers and leaf drivers are then sized one step up or down
in three rounds each, towards the median.

The SRAM clock pins hang on the tree that clocks their own read-data
registers, each through a BUFx12 below its pin, fed from the net that brings
it nearest to 30 ps ahead of the mean of those registers. The search goes no
higher than the spines, and a spine or a net that reaches no nearer than
40 um feeds the macro through a BUFx4 at its pin nearest the macro, so that
no macro wire starts at the centre of the trunk or loads a spine.
The spare flip-flops are ungated sinks and join the leaf groups of their
column like any register. In release 1.3 they took no part in the rise of
the clock skew: their arrivals (455.6 to 509.7 ps at SS) lay inside those of
the other registers (452.6 to 528.4 ps).

Aims
~~~~

The aims are measured on the routed and extracted database. ``make
clock-tree`` reads each register's clock arrival at SS and FF, one corner a
session, without derate. The sign-off reads its own clock skew, with the 5%
derate. ``make measure-buffers`` counts the hold buffers by path class, and
the sign-off's power table gives the clock-tree power at TT. To judge a
change to the clock stage before routing, ``make clock-tree`` with
``CLOCK_TREE_PLACEMENT=1`` reads the clock stage's database on placement
estimates, and ``make clock-power`` estimates the clock-tree power there on
a sign-off run's activity; on the routed release 1.4 database with the
sign-off's parasitics it reads 13.21 mW against the sign-off's 13.22 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim
   * - Latest register clock arrival at SS
     - 430 ps or less
   * - Register skew at SS, FF
     - 40 ps, 25 ps or less
   * - Sign-off clock skew
     - 45 ps or less
   * - Hold buffers, of which on scan hops
     - 3,000, 400 or fewer
   * - Clock-tree power, TT workload
     - 8.36 mW or less

Spare cells
-----------

The layout carries groups of spare cells, so that a late logic fix can be
made in the metal layers alone (``make eco``, :doc:`integration`). Each
group holds what a fix in a lane's control or angle quantizers, the packer,
the streamer or ingest typically needs. All spares are LVT, the flavour of
the registers and most of the logic, at the x1 drive. ASAP7 has no 2:1
multiplexer cell, so a select is an AO22 with one of the group's inverters
for the select's complement.

.. list-table:: Contents of one spare group
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Typical use in a fix
   * - ``INVx1``
     - 6
     - Polarity, select complement
   * - ``BUFx2``
     - 2
     - Drive of a long patch wire
   * - ``NAND2x1``, ``NOR2x1``
     - 4 each
     - Conditions, gating of a term
   * - ``AOI21x1``, ``OAI21x1``
     - 2 each
     - Saturation and clamp terms
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - Two-term selects
   * - ``XOR2x1``, ``XNOR2x1``
     - 2 each
     - Rounding, sign and compare bits
   * - ``AO22x1``
     - 2
     - 2:1 select
   * - ``DFFHQNx1``
     - 2
     - A new register
   * - ``TIELOx1``
     - 2
     - Ties of the group's inputs

The groups sit on a regular pattern, so that the distance from any register
to a group is bounded. In the logic strip a group stands midway between
every two neighbouring M9 strap pairs (about 22 um apart), at 14 um and
36 um above the die's south edge. Midway, a group stays clear of the via
stacks under the pairs, which already take horizontal routing tracks. The
pockets beside the small macros, which hold fewer registers, get one group
at 58 um and one at 76 um. No register may lie more than 30 um from a group,
which ``make check-floorplan`` checks, and the spares must take 1% to 2% of
the standard-cell area.

.. list-table:: Spare cells of release 1.3 (``make check-floorplan`` on the clock tree database, 05:46 build)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Groups (44 in the strip, 6 in the pockets)
     - 50
   * - Gates, flip-flops, tie cells
     - 1,400, 100, 100
   * - Area of gates and flip-flops
     - 170.6 um2, 1.04% of the standard-cell area
   * - Farthest register from a group
     - 24.2 um

Every input of a spare is tied low through one of the group's two tie cells
and every output is left open. The combinational spares and the ties are
dont_touch, so repair neither sizes nor removes them, and their tie nets get
no buffers. The spare flip-flops are sinks of the ``core_clk`` tree outside
every clock gate, and the clock stage puts them in the leaf groups of their
column with the other registers. They
have no reset pin, like every register of the design. A spare flip-flop
that a fix uses gets its synchronous reset and any load enable from spare
gates in front of its D pin (an AO22 around its own output for an enable).

The spare flip-flops are not on the scan chains. This is an exception to full
scan, and the floorplan check counts them apart from the scan flops. An
unused spare holds a tied input and drives nothing, so it has nothing to
test. A spare that a fix uses stays off the chains until the next full
layout puts its register on one, and the fix's record says so. The spares
are not in the RTL, so the equivalence proof and the testbench coverage
count only the design's logic, and a spare's open output is never compared.

The spares are inserted as a flow stage of their own after global
placement (``flow/spares.tcl``), so that legalization, the clock tree,
repair and every sign-off figure include them.

Timing budget
-------------

The period is 900.9 ps. Setup uncertainty takes 27 ps and the 5% OCV derate
on cells and nets about 40 ps of a full-length path, which leaves about
830 ps of logic and wire for a register-to-register path. These rules hold in
the RTL:

- Each vectoring loop of the angle engine is a single-cycle path (shift by
  the iteration index, add or subtract on 18-bit x and y as the sign of y
  decides, accumulate the angle). It has no timing exception and is expected
  to need SLVT on its adders.
- The complex multipliers are pipelined over at least two stages.
- A transfer that crosses more than about 250 um (the channel buffer read bus
  to a far lane, a lane's results to the packer) has a register at its
  midpoint.
- Clock gate enables, reset fan-out and the 256-bit report output start at
  registers placed near their loads.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 22 18 60

   * - Port
     - Outside delay
     - Inside the block
   * - ``ch_*`` inputs
     - 315 ps
     - 559 ps less derate for the wire across the macro row to the input
       registers
   * - ``rpt_*`` outputs
     - 405 ps
     - 469 ps for clock-to-output and the wire to the south pins, so the
       output registers sit next to the pins
   * - ``core_*``, ``scan_*``
     - 450 ps
     - 424 ps

Floorplan
---------

The outline is a 4:1 rectangle between the channel estimator on the north
long edge and the MAC on the south long edge.

.. list-table:: Outline derivation (first estimate)
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Macro area (12 x 16.72 x 84 + 4 x 33.25 x 84 + 2 x 8.36 x 42)
     - 28,728 um2
   * - Standard-cell area, first estimate
     - about 11,000 um2
   * - Core area at 63% utilization
     - about 63,000 um2
   * - Core, 4:1
     - about 502 x 126 um

The 84 um tall macros stand in one row flush with the north core edge, which
leaves a strip of about 45 um along the south edge for the logic. The floorplan
script finds the macros and pins by query and computes every coordinate from
the outline.

The outline was fixed at RTL freeze (commit ``1ac0b19``, the last change of
the RTL) from the frozen scan netlist, and the floorplan script now keeps it
whatever the netlist asks for.

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Standard-cell area of the frozen netlist (before placement)
     - 12,859.6 um2
   * - Macro area
     - 28,728.0 um2
   * - Taps
     - about 171 um2
   * - Core at 63%, 477 rows of 9,540 sites
     - 515.16 x 128.79 um
   * - Die, with 1.08 um margins (south margin 2.97 um)
     - 517.32 x 132.84 um, 68,720.8 um2

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - North row, west part
     - Channel buffer: six mirrored pairs (MY, R0) of 256x128 macros whose
       pins face a shared channel of about 10 um, then the exponent macro
   * - North row, east part
     - Report buffer: two mirrored pairs of 256x256 macros with a 12 um pin
       channel, then the delta macro
   * - South strip, from the west
     - Lane 1 and lane 0 under the channel buffer, with the channel buffer's
       read registers and ingest in a band along the macros' south edge,
       then the SNR unit, the packer (under the report buffer) and the
       streamer (at the east end, beside the report pins)
   * - West edge
     - ``core_clk``, ``core_rst_n``, ``scan_*``, the reset registers and the
       clock entry
   * - North edge pins
     - ``ch_*``, centred over the channel buffer
   * - South edge pins
     - ``rpt_*``, under the streamer, with the output registers next to them

Macros take only R0 and MY, so their M4 pins stay on an east or west edge.
Back-to-back macros without pins between them are spaced so that no row
between them is too short for taps, or the gap gets a placement blockage.

The placer is not guided. It puts the units in data-flow order along the
strip by itself, because the bank mux of the channel buffer is folded into a
west and an east half and each lane's wide internal buses keep the lane in
one piece (``doc/images/chebec_cbf_units.png``, drawn by
``make doc/images/chebec_cbf_units.png``).

The power grid has M1 and M2 rails, a mesh of M8 (horizontal) and M9
(vertical) straps whose M9 straps are the block's supply pins, via stacks
between them, and macro grids that reach the macros' M4 supply pins. One VDD
and VSS pair is centred on each macro pin channel and each pocket beside a
small macro, because the rails there are boxed in by macros and no other
strap reaches them. The other pairs fill the length so that no two stand more
than 30 um apart. The plan's 60 um left a static drop of 4.1% on the 18 nm
rails of the strip (``runs/signoff_first.rst``). The M9 straps are 0.6 um
wide in pairs 2.2 um across. Every rail climbs to each strap of its net
through a via stack whose M4 and M6 landings block horizontal tracks, so
wider straps cost routing in the strip (``runs/congestion.rst``), and the
straps feed the drop analysis along their whole length, so their width adds
no drop. For the same reason the placer holds the strip under each pair to
40% cell density, and the macro grids join M5 to M8 with two cuts along
each M8 strap, because over a macro M6 is the only horizontal signal
layer.
