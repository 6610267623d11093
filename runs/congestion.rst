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
