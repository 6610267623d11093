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
   * - 10:24, VSS stacks, port register
     - GDS
     - +28.6
     - 0
     - +6.8
     - 2,137
     - 0
     - 102,411
     - :doc:`ir_drop`
   * - 10:46, kit via resistance
     - GDS
     - +17.3
     - 0
     - +10.8
     - 1,580
     - 0
     - 102,499
     - :doc:`timing_correlation`
   * - 11:00, macro clock taps
     - GDS
     - +28.5
     - 0
     - +10.9
     - 1,847
     - 0
     - 101,311
     - :doc:`clock_tree`
   * - 11:09, bank mux folded
     - GDS
     - +32.5
     - 0
     - +11.3
     - 1,847
     - 0
     - 102,474
     - :doc:`congestion`
   * - 11:19, QR math stage
     - GDS
     - +28.4
     - 0
     - +10.1
     - 2,946
     - 0
     - 123,726
     - :doc:`congestion`
   * - 11:29, 0.6 um straps
     - GDS
     - +28.2
     - 0
     - +10.6
     - 710
     - 0
     - 123,013
     - :doc:`congestion`
   * - 11:37, 0.3 um straps
     - GDS
     - +14.6
     - 0
     - +11.2
     - 702
     - 0
     - 124,730
     - :doc:`congestion`
   * - 11:55 to 12:03, reserve by layer
     - global route
     - n/a
     - n/a
     - n/a
     - 131 to 9
     - n/a
     - n/a
     - :doc:`congestion`
   * - 12:05, release build (clean checkout)
     - GDS, whole sign-off
     - +12.0
     - 0
     - +11.5
     - 9
     - 0
     - 122,499
     - :doc:`signoff_closure`, :doc:`release_run`
   * - 16:13, density limit under the straps
     - global route
     - n/a
     - n/a
     - n/a
     - 48
     - n/a
     - n/a
     - :doc:`congestion`
   * - 16:24, incremental reroute of repaired nets
     - detailed routing
     - +15.3
     - 0
     - +11.2
     - 4
     - 0
     - 121,299
     - :doc:`congestion`
   * - 16:30, two-cut macro stacks (rebuilt at 17:01)
     - GDS, static drop
     - +19.1
     - 0
     - +10.3
     - 3
     - 0
     - 122,839
     - :doc:`congestion`
   * - 17:20, clean checkout of 3d8f0a9
     - GDS, whole sign-off
     - +19.1
     - 0
     - +10.3
     - 3
     - 0
     - 122,839
     - :doc:`signoff_strap_density`
   * - 19:12, clean checkout of 597cf96, release bars
     - GDS, whole sign-off
     - +19.1
     - 0
     - +10.3
     - 3
     - 0
     - 122,839
     - :doc:`signoff_strap_density`
   * - 16:22 and 16:28, reflector QR trials
     - model
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`math_reflector`
   * - 22:58 to 23:21, register bank gate trials
     - GDS
     - +15.4
     - 0
     - +8.0
     - 6
     - 0
     - 99,899
     - :doc:`area_power`
   * - 23:44, clean checkout of 5908389
     - GDS, whole sign-off
     - +15.4
     - 0
     - +8.0
     - 6
     - 0
     - 99,899
     - :doc:`signoff_clock_gating`
   * - 01:50, clean checkout of 893dba5, release bars
     - GDS, whole sign-off
     - +15.4
     - 0
     - +8.0
     - 6
     - 0
     - 99,899
     - :doc:`signoff_clock_gating`
   * - 04:44 to 05:46 (21 December), spare group placements
     - GDS
     - +16.1
     - 0
     - +5.0
     - 12
     - 0
     - 101,318
     - :doc:`congestion`, :doc:`spare_cells`
   * - 05:50 to 06:17, strap density limit of 1.5 um
     - GDS
     - +11.8
     - 0
     - +9.5
     - 2
     - 0
     - 102,939
     - :doc:`congestion`
   * - 06:58, record of the spare layout (60d19c0)
     - sign-off, six checks
     - +16.1
     - 0
     - +5.0
     - 12
     - 0
     - 101,318
     - :doc:`spare_cells`
   * - 06:58, ECO drill on the spare layout
     - ECO routed; variant sign-off failed equiv on the used spare flop's name (mended by the rename), and its rerun was cut off with the machine
     - +16.1
     - 0
     - +5.0
     - n/a
     - 0
     - 101,318
     - :doc:`eco_drill`
   * - 08:18, clean checkout of 53db6fa, release bars
     - GDS, sign-off cut off after 28 checks (machine replaced)
     - +16.1
     - 0
     - +5.0
     - 12
     - 0
     - 101,318
     - not recorded
   * - 10:19 (new machine), clean checkout of f99c86b, release bars
     - GDS, whole sign-off
     - +16.1
     - 0
     - +5.0
     - 12
     - 0
     - 101,318
     - ``doc/release.rst``
   * - 10:33 (new machine), ECO drill on the release layout
     - ECO routed; variant sign-off passed its 22 checks, but its goals read one cell added and one removed (the rename)
     - +16.1
     - 0
     - +5.0
     - n/a
     - 0
     - 101,318
     - :doc:`eco_drill`
   * - 13:02, ECO drill with the spare names kept
     - ECO routed, variant sign-off
     - +16.1
     - 0
     - +5.0
     - n/a
     - 0
     - 101,318
     - :doc:`eco_drill`
   * - Designed clock tree, first routed build (969eb46)
     - routed
     - +16.2
     - 0
     - +4.2
     - 10
     - 0
     - 102,429
     - :doc:`clock_tree`
   * - 16:39, designed clock tree with taps at their clusters and delay cells (5320f10)
     - routed
     - +21.2
     - 0
     - +5.8
     - 7
     - 0
     - 102,702
     - :doc:`clock_tree`
   * - 16:54, ``signoff --record --only timing,layout`` on 5320f10
     - variant of sign-off
     - +21.2
     - 0
     - +5.8
     - 7
     - 0
     - 102,702
     - :doc:`clock_tree`
   * - 17:38, SRAM clocks fed from the spines, SRAM hold margin 16 ps (6b8a98d)
     - routed
     - +18.5
     - 0
     - +6.4
     - 6
     - 0
     - 102,680
     - :doc:`clock_tree`
   * - 17:50, release run of bf2a031, stopped at 18:25 after a hold miss of 1.3 ps at an SRAM input
     - sign-off
     - +18.5
     - 0
     - +6.4
     - 6
     - 0
     - 102,680
     - :doc:`clock_tree`
   * - 18:26, SRAM hold margin 30 ps on the extracted routes (69cdd6a); its release run passed slack and was stopped at 19:02 after one pin 15.5 ps over its slew limit
     - sign-off
     - +18.5
     - 0
     - +6.4
     - 6
     - 0
     - 103,049
     - :doc:`clock_tree`
   * - 19:02, slew margin of 10% on the extracted routes (a6804fa), release run: SIGNOFF PASS, 30 passed
     - sign-off
     - +18.5
     - 0
     - +6.4
     - 6
     - 0
     - 103,056
     - ``doc/release.rst``
   * - 05:34, operand scaling in the angle engines, shift mode timing scan_en, pins by the pin placer (sources of 3f3ffc5)
     - routed
     - +19.8
     - 0
     - +6.6
     - 14
     - 0
     - 105,007
     - :doc:`angle_scaling`
   * - 05:44, the same with the pins of the release abstract (ebb79ff)
     - routed
     - +8.7
     - 0
     - +3.9
     - 30
     - 0
     - 104,674
     - :doc:`angle_scaling`
   * - 05:57, routed repair aiming 12 ps above zero
     - routed
     - +12.9
     - 0
     - +3.9
     - 30
     - 0
     - 104,673
     - :doc:`angle_scaling`
   * - 06:07, routed repair aiming 24 ps above zero (244024f)
     - routed
     - +29.3
     - 0
     - +3.9
     - 30
     - 0
     - 104,694
     - :doc:`angle_scaling`
   * - 06:45, clock slew guard in the clock stage, late port registers moved up a stage after routing (dad0f57 and the port step of f37af74)
     - routed
     - +24.9
     - 0
     - +4.3
     - 24
     - 0
     - 104,327
     - :doc:`angle_scaling`
   * - 06:58, routed repair aiming hold 10 ps above zero (f37af74)
     - routed
     - +25.6
     - 0
     - +4.3
     - 24
     - 0
     - 105,462
     - :doc:`angle_scaling`

The lane count comes from :doc:`trial_synthesis`.

Global routing of the 08:50 run left 2,985 tracks of overflow, which the
channel-buffer fold, narrower M9 straps, the repair changes and the density
limit under the straps of :doc:`congestion` brought to 3 single-track gcell
edges. The flow now stops
on any overflow beyond the figure listed in ``signoff/pending``. The whole
sign-off of the strap-column flow is in :doc:`signoff_strap_density`, and
that of release 1.2, with the register bank gates of :doc:`area_power`, in
:doc:`signoff_clock_gating`. The spare cells of release 1.3 are in :doc:`spare_cells`, and
the drill of the metal-only ECO path in :doc:`eco_drill`. The operand
scaling of the angle engines, the timing of ``scan_en`` and the frozen pins
of release 1.5 are in :doc:`angle_scaling`.
