Global-route overflow in the strip
==================================

Global routing of the 08:50 run left 2,985 tracks of overflow in 2,090
gcells, nearly all horizontal, between x = 120 and 195 um in the strip,
and detailed routing still finished with no marker. The flow now stops when
the global route that detailed routing starts from leaves any congested
gcell edge (``flow/route.tcl`` reads the congestion report; it stopped as it
should on the 11:40 trial with 121 edges).

Two causes were found, one after the other.

Channel-buffer read bus
-----------------------

Of the 942 signal nets whose pins span x = 150 +/- 10 um on the 08:50
database, 360 ended on a bank macro and 548 were repeater segments of such
nets: the twelve 128-bit read registers met in one 12:1 mux in front of the
load bus. The mux is now folded into a west and an east half, each
registered, and the load bus takes one of the halves a cycle later
(``rtl/cbf_chanbuf.v``). Nets spanning x = 140 to 160 um at placement fell
from 1,001 to 706. The placement picture also shows each lane in one piece
after the fold (``doc/images/chebec_cbf_units.png``), where lane 1 had been
split across 390 um before.

Via stacks under the M9 straps
------------------------------

After the fold the overflow stayed at 1,800 to 2,950 tracks, and 90% of it
stood within 3 um of an M9 strap pair. Every M2 rail climbs to each strap of
its net through a via stack, and each stack lands on M4 and M6, the
horizontal routing layers, once a gcell along the whole strip height. The
M6 landing was as wide as the strap (1.6 um), so each strap took tracks
from up to three gcell columns. The straps are now 0.6 um wide in pairs
2.2 um across. The straps are supply pins along their whole length, so
their width adds no drop.

The remaining dozens of congested edges, still under the strap columns,
came from three settings of the flow:

- The global router kept a quarter of every layer in reserve. Cell pins
  are reached from M2 and M3 only, so M4 to M7 now keep a tenth, and the
  placer's routability pass reads the same reserve.
- The setup repairs moved cells off the sagging rails, which drew them
  towards the strap columns (about 5% more cells within 3 um of a strap),
  and the repair on the global route resized some 4,500 cells for 9
  failing endpoints. The repairs now move no cells, and the one on the
  global route changes only the failing paths.
- Hold was repaired to 10 ps on the global route, which added about 1,600
  buffers, most on scan hops. The flow reads hold 4.4 ps better than
  sign-off (:doc:`timing_correlation`), so the aim is now 5 ps there, as
  after detailed routing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Trial (netlist)
     - Change
     - Overflow, first / last global route
   * - 08:50 (frozen RTL)
     - none
     - 907 / 2,985 tracks
   * - 10:56 (port register, fold)
     - chanbuf fold
     - 601 / 1,847
   * - 11:35 (QR math stage)
     - as 10:56
     - 2,481 / 2,946
   * - 11:45
     - straps 0.6 um
     - 622 / 710
   * - 11:49
     - straps 0.3 um
     - 775 / not run
   * - 11:55
     - straps 0.6 um, reserve 0.15 on M4 to M7
     - 116 / 131
   * - 12:00
     - reserve 0.10, read by the placer too
     - 55 / 99
   * - 12:06
     - repairs without cell moves, hold aim 5 ps on the global route
     - see :doc:`signoff_closure`

Narrower straps (0.3 um) did not help further, because a stack takes the
track in its gcell whatever its width. More rounds of the global router
(200 in place of the default early end) left the same count.

Density limit under the straps
------------------------------

The nine edges that the release build left on its last global route were
one track each over the adjusted capacity, and the router reported free
tracks on every one of them, so they lay within the reserve. Seven stood at
strap columns in the strip, two over the channel-buffer macros.

A fourth attempt came in three steps, each a build from the release netlist
through detailed routing.

- 16:13: the strip under each of the 23 strap pairs, and 0.6 um either side,
  is held to 40% cell density during global placement only (partial
  placement blockages, removed before legalization, which reads any
  blockage as a hard one). The placer read 2,088 um2 less free area, its
  minimum feasible density rose from 0.703 to 0.765, and the cell density
  under the columns fell from 64% to 30% at legalization.
- 16:24: the repairs on the global route reroute only the nets they touch
  (``global_route -start_incremental`` and ``-end_incremental``). A fresh
  global route after a few hundred repaired cells had moved the count by
  tens of edges.
- 16:30: the macro grids' stacks from M5 to M8 keep two cuts along the M8
  strap in place of four. Over a macro M6 is the only horizontal signal
  layer, and each four-cut stack took about 0.3 um of M6 height every
  4.32 um under every M8 strap. The edges left there had one free track.

.. list-table::
   :header-rows: 1

   * - Build
     - First global route
     - Hold on the global route
     - Last global route
     - Setup, slow (flow)
   * - release (12:05)
     - 31 edges
     - -12.0 ps
     - 9 edges
     - +12.0 ps
   * - 16:13, density limit
     - 5 edges
     - -23.5 ps
     - 48 edges
     - not run
   * - 16:24, incremental reroute
     - 5 edges
     - -23.5 ps
     - 4 edges
     - +15.3 ps
   * - 16:30, two-cut macro stacks
     - 1 edge
     - -24.2 ps
     - 3 edges
     - +19.1 ps

The three edges left stand under the strap pairs at x = 152 and 194 um at
the top of the strip (y = 42.8 to 45.0 um), just below the channel-buffer
macros, where the read registers of the banks sit. Detailed routing ended
with no marker in every build. The static drop of the 16:30 build, from
``signoff run --only ir``, read 2.27% on VDD (15.9 mV at (18.3, 74.5)) and
2.77% on VSS (19.4 mV at (18.3, 74.3)), against 2.02% and 2.80% in the
release build. A rebuild of 17:01 with eight threads in place of six gave
the same databases.

Clock-gated netlist
-------------------

The register bank gates of release 1.2 (``runs/area_power.rst``) changed
the netlist under the same floorplan and grid. The last global route of its
builds left 3 to 7 single-track edges, and the release build (23:44, the
same DEF as the trial of 23:21) left 6, beside the strap pairs at x = 85,
108, 150 and 152 um in the lower half of the strip (y = 12.5 to 38.2 um),
each with capacity 19 to 23 and usage one over. Detailed routing ended with
no marker. ``route-overflow`` in ``signoff/pending`` now lists 6. A tree of
BUFx4 to BUFx12 on the netlist without HB delay cells left 26 edges, and a
clock slew aim of 65 ps left 12; neither was taken.

Spare cells
-----------

Release 1.3 adds 50 spare groups (about 1,500 cells, 1% of the standard-cell
area) to the strip. The placement of the groups was tried in five builds on the
same netlist and floorplan, each built to global routing with the release's
route stage. All edges counted below are single tracks over the reserve with
free tracks in the layer, and they stand beside the M9 strap pairs at
x = 86, 108, 129, 152 and 217 um.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Build (21 December)
     - First route
     - Last route
     - Flow setup at SS
   * - 04:55, groups legalized with the rest after the timed placement,
       every 20 um, staggered
     - n/a
     - 8 edges
     - +16.0 ps (clock tree)
   * - 05:04, the same, each group moved 2 um past any strap pair
     - n/a
     - 20 edges
     - n/a
   * - 05:13, groups fixed before the timed placement, moved 2 um past any
       strap pair
     - n/a
     - 17 edges
     - +16.6 ps (clock tree)
   * - 05:20, groups fixed midway between strap pairs
     - 1 edge
     - 7 edges
     - +17.1 ps
   * - 05:46, the same with the spare flops clocked (the release)
     - 9 edges
     - 12 edges
     - +16.1 ps
   * - 05:50, the same with 1.5 um either side of each pair held to 40%
       density, in place of 0.6 um
     - 3 edges
     - 8 edges
     - n/a
   * - 06:17, the same with no chain ending on a register that drives a
       port
     - 2 edges
     - 2 edges
     - +11.8 ps

The second and third builds put the groups right beside the pairs, where
the rails' via stacks already take horizontal tracks, and the edges gathered
next to the groups there. Midway between the pairs the groups themselves
were never beside an edge. The 05:20 build had unclocked spare flops, a
fault of the stage that the drill found, and once the 100 flops joined the
tree the placement and repair moved enough to give 12 edges, every one in
the gcells just beside a pair. The hold repair on the global routes of that
build added about 700 buffers, against about 300 in release 1.2.

The density limit under each pair was then widened from 0.6 um to 1.5 um
either side, which covers those gcells. The 05:50 build left 8 edges, but
its scan stitching ended a chain on the ``ch_ready`` register, whose output
also reaches its port, and the floorplan check refused it. The stitcher now
takes no chain end that drives a port, and the 06:17 build left 2 edges.
That layout gave away more than it gained, so it was not taken:

.. list-table:: Strap density limit, 0.6 um against 1.5 um either side
   :header-rows: 1

   * - Figure
     - 0.6 um (05:46, release)
     - 1.5 um (06:17)
   * - Global-route overflow
     - 12 edges
     - 2 edges
   * - Setup slack at SS, sign-off slack check
     - +23.8 ps
     - +17.7 ps
   * - Register clock arrival at SS (``make clock-tree``)
     - 452.6 to 528.4 ps
     - 500.9 to 568.2 ps
   * - Hold buffers
     - 4,648
     - 6,186
   * - Loop slack, worst of the four loops
     - +20.8 ps
     - +13.7 ps

The tree builder chose smaller buffers near the root of the wider-limit
layout (a BUFx4 and a BUFx8 where the release has a BUFx6f and a BUFx12),
and every register came 40 to 48 ps later. Detailed routing of both ended
with no marker. ``route-overflow`` in ``signoff/pending`` lists 12, and the
release keeps 0.6 um. The stitcher's fix stays, because it refuses nothing
that the release chose.
