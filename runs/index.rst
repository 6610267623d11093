Runs
====

Each row is a run of the flow that decided something. Slack is the flow's own
report at the slow corner in functional mode (setup) and the worst of both
corners (hold), in ps; sign-off's figures are in the records. Overflow is the
global router's, DRC the detailed router's marker count, and area the
standard-cell area in um2. All runs are at two lanes unless stated.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 10 10 10 8 14 12

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - 05:02
     - placement
     - -97.6
     - -5,717
     - n/a
     - n/a
     - n/a
     - 99,707
     - :doc:`placement_first`
   * - 05:35
     - clock tree
     - +17.7
     - 0
     - +11.2
     - n/a
     - n/a
     - 95,857
     - :doc:`placement_first`
   * - 05:48
     - detailed route
     - +48.7
     - 0
     - +11.5
     - not recorded
     - 0
     - 97,500
     - :doc:`route_first`
   * - 07:01
     - GDS
     - +14.9
     - 0
     - +11.7
     - not recorded
     - 0
     - 103,163
     - :doc:`route_first`
   * - 07:39
     - GDS
     - +15.8
     - 0
     - +11.5
     - not recorded
     - 0
     - 104,480
     - :doc:`signoff_first`
   * - 08:50
     - GDS
     - +17.6
     - 0
     - +10.4
     - 2,985
     - 0
     - 106,487
     - :doc:`signoff_final`

The lane count comes from :doc:`trial_synthesis`.

Global routing of the 08:50 run left 2,985 tracks of overflow in 2,090
gcells, nearly all horizontal and in the strip between x = 120 and 195 um,
under the channel buffer's middle. Detailed routing still converged with no
marker, but the strip is crowded there, and the overflow was not brought to
zero before detailed routing. The overflow of the earlier routed runs was not
recorded.
