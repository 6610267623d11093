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
     - 0
     - 0
     - 97,500
     - :doc:`route_first`
   * - 07:01
     - GDS
     - +14.9
     - 0
     - +11.7
     - 0
     - 0
     - 103,163
     - :doc:`route_first`
   * - 07:39
     - GDS
     - +15.8
     - 0
     - +11.5
     - 0
     - 0
     - 104,480
     - :doc:`signoff_first`

The lane count comes from :doc:`trial_synthesis`.
