Static drop on VSS
==================

The whole run of 08:51 left one item open: VSS dropped 3.58% (25 mV at
(285.4, 57.0), beside ``u_ingest.tone_data[376]``) against the
specification's 3%, while VDD read 1.84%. The worst point lies in the pin
channel west of the exponent macro, where the rows of the pocket under that
macro begin a halo's width (2 um) east of channel-buffer bank 11.

Diagnosis
---------

The grid generator's log named no skipped via. Counting the via stacks from
the floorplan DEF, per M9 strap and per M2 rail that the strap crosses,
showed where the current could not leave the rails:

.. code-block:: text

   VDD M9 287.73-289.33 rails crossed 157 with stack 157 overhanging 0
   VSS M9 284.53-286.13 rails crossed 158 with stack 107 overhanging 78  <-- missing 51
   VSS M9 479.96-481.56 rails crossed 158 with stack 107 overhanging 78  <-- missing 51

Only the two VSS straps of the pin-channel pairs west of the small macros
lost stacks, and only on the rails whose west end they overhung: 27 of 78
such rails kept a stack. The rails there start at x = 284.63 um, and the
strap started at 284.53 um. The pair was planned 0.8 um further east. The
power-grid script gave ``add_pdn_stripe -offset`` the pair's west edge, but
the command places the centre of the first strap there, so every pair stood
half a strap width west of its plan. Elsewhere that did no harm, because
the rails run on under the strap.

Fix
---

``flow/pdn.tcl`` now passes the first strap's centre, so the pairs stand
where the plan puts them and both straps of a pin-channel pair lie over the
rails. The M8 band got the same correction. ``scripts/check_floorplan.tcl``
(run by ``make check-floorplan``) now counts the via stacks under every M9
strap and fails on any crossing without one. On the old grid it failed with
``VSS rails reach every M9 strap that crosses them (102 of 2231 crossings
without a via stack)``; on the new one both nets pass with no missing
stack.

Result
------

``signoff run --only ir`` on the routed layout of the 10:25 trial (the new
grid, the registered channel port, otherwise the frozen design):

.. list-table::
   :header-rows: 1

   * - Rail
     - Run of 08:51
     - Trial of 10:25
   * - VDD
     - 1.84%, 12.9 mV at (372.2, 20.5)
     - 2.05%, 14.4 mV at (121.9, 15.7)
   * - VSS
     - 3.58%, 25.0 mV at (285.4, 57.0)
     - 2.00%, 14.0 mV at (116.4, 15.9)

Both rails now peak in the middle of the west half of the strip, between
strap pairs, which is the drop the 30 um pair spacing was sized for. The
figures of the final layout are in :doc:`signoff_closure`.
