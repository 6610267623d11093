Release 1.4
===========

Release 1.4 of chebec_cbf is the design at commit ``a6804fa``: the RTL,
outline, pins, modes, targets and spare cells of release 1.3, with a clock
tree that the flow's clock stage builds by design (the clock plan of
:doc:`specification`), the scan chains ordered by clock cluster, and more
hold and slew margin at the SRAM inputs in the routing stage. The abstract
of release 1.3 still holds: the rebuilt LEF equals it. It rests on two
sign-off runs:

- ``signoff run --record --only timing,layout`` on the build of ``5320f10``
  (started 16:54), which renewed the 11 recorded figures that the tree
  moves and wrote ``runs/signoff.csv``. It failed the hold of one SRAM
  input and the VDD drop at the trunk's centre, which the later commits
  mend (``runs/clock_tree.rst``);
- ``make THREADS=8 signoff SIGNOFF_ARGS=--release`` in a clean checkout of
  ``a6804fa``, started at 19:02, whose layout stages were rebuilt
  from the route stage on, over the unchanged synthesis, floorplan,
  placement and clock stages of the same sources. Its sign-off part took
  about 6,900 s with four checks at a time.

Verdict of the release run:

.. code-block:: text

   SIGNOFF PASS chebec_cbf: 30 passed; not applicable: frozen, antenna, levels, faults

Two earlier release runs of this release did not pass: that of ``bf2a031``
read one SRAM write-data input 1.3 ps short of hold at FF, and that of
``69cdd6a`` one pin 15.5 ps over its slew limit; both were stopped and the
routing stage mended (``runs/index.rst``).

Figures
-------

Release 1.3 is its release run, release 1.4 the release run above. Figures
that rest on the fakeram macros' typical-only views are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup slack, func
     - +23.8 ps SS, +183.5 ps TT, +237.8 ps FF
     - +22.8 ps SS, +214.1 ps TT, +266.9 ps FF
   * - Hold slack, func
     - +10.7 ps FF, +17.4 ps TT, +26.8 ps SS
     - +4.9 ps FF, +16.8 ps TT, +28.0 ps SS
   * - Setup and hold, scan shift
     - +2.328 ns SS, +10.7 ps FF
     - +2.332 ns SS, +4.9 ps FF
   * - Static IR drop
     - VDD 1.87%, VSS 2.05% (14.3 mV, at a clock buffer in the strip)
     - VDD 1.87%, VSS 1.95% (13.7 mV, at a bank gate copy in the strip)
   * - Clock (``make clock-tree``, SS, no derate)
     - register skew 75.8 ps, insertion 452.6 to 528.4 ps
     - register skew 75.0 ps, insertion 363.2 to 438.2 ps
   * - Clock (``make clock-tree``, FF, no derate)
     - register skew 37.1 ps, insertion 268.0 to 305.1 ps
     - register skew 81.8 ps, insertion 224.1 to 305.9 ps
   * - Clock (sign-off)
     - skew 77.7 ps, latency 486 ps, port skew 30.4 ps, slew 33.1 ps
     - skew 93.1 ps, latency 403 ps, port skew 37.6 ps (42.0 ps at FF), slew 56.6 ps
   * - Cells (sign-off's count)
     - 85,943 synthesized, 101,318 routed
     - 85,943 synthesized, 103,056 routed, 2,560 of them clock gates
   * - Standard-cell area, utilization
     - 16,460.1 um2, 68.2%
     - 16,895.7 um2, 68.9%
   * - Power on the workload (TT)
     - 120.2 mW, of which the clock tree 8.37 mW
     - 125.0 mW, of which the clock tree 13.22 mW
   * - Hold buffers (``make measure-buffers``), on scan hops
     - 4,648, 1,784
     - 6,272, 524
   * - Global-route overflow
     - 12 gcell edges of one track
     - 6 gcell edges of one track
   * - Lane interval
     - 225 cycles per tone per lane
     - 225 cycles per tone per lane
   * - Loop slack, SS, extracted, no exception
     - lane 0 phi +20.8, psi +31.0 ps; lane 1 phi +26.1, psi +25.1 ps
     - lane 0 phi +20.7, psi +35.6 ps; lane 1 phi +23.0, psi +39.3 ps
   * - SLVT share
     - 8.05%
     - 7.21%
   * - Scan
     - 16 chains of 1,402 to 1,404 flops, every bit shifted through
     - the same, ordered by clock cluster

Worst paths
-----------

The worst setup path at SS and the worst hold path at FF of each release's
sign-off run, in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 46

   * - Release, check
     - Start and end
     - Slack
     - Cells that dominate
   * - 1.3, setup SS
     - ``g_lane[1].u_lane.u_math.u_cordic.iteration[2]`` to
       ``z[18]`` of the same CORDIC
     - +23.8 ps
     - The iteration register's clock-to-output (79 ps) and its select
       fan-out, the arctangent constant select, then a carry chain of ten
       FAx1 cells; 805 ps of data path
   * - 1.3, hold FF
     - ``g_lane[0].u_lane.u_angle.phi_indices[42]`` to ``phi_indices[74]``
       (its SI pin)
     - +10.7 ps
     - A scan hop between registers of one angle bank
   * - 1.4, setup SS
     - ``u_ingest.tone_exponent[0]`` to ``wd_in[127]`` of the channel
       buffer's bank 5 SRAM
     - +22.8 ps
     - An SRAM write-data path of 726 ps: the register's clock-to-output
       (66 ps), rebuffers and an OA331, and five
       delay cells (hold18249 to hold18252, hold22101) that the SRAM hold
       margin of the routing stage put on it
   * - 1.4, hold FF
     - ``u_ingest.tone_data[5]`` to ``g_lane[1].u_lane.u_math.meta[20]``
       (its SI pin)
     - +4.9 ps
     - A scan hop from ingest into lane 1, whose capture clock comes 86 ps
       after the launch clock, padded by one HB3 cell

The worst setup path of release 1.4 is no longer a CORDIC iteration but an
SRAM write, which now carries delay cells for its hold at the SRAM. The
worst hold path is a scan hop across two clock domains at a chain's unit
boundary, where the order by cluster cannot help.

Views
-----

``make views`` built the views of the release layout into ``build/views/``
at 19:58 in the release run's checkout, on its sign-off parasitics (22
minutes beside the sign-off run), and read each of them again in a fresh
session (:doc:`integration`). The rebuilt abstract equals the committed one
of release 1.3, and the two timing models of release 1.4 are committed in
``views/``. The netlist with the view constraints gave sign-off's port
slack, and the models came within 2.4 ps of it. The port arcs against
sign-off's port slack, functional mode, in ps:

.. code-block:: text

   port group             SS setup netlist sign-off   diff   FF hold netlist sign-off   diff
   -----------------------------------------------------------------------------------------
   ch_* inputs               222.6   224.7    224.7   -2.1      21.7    19.4     19.4   +2.3
   ch_ready                  236.2   237.1    237.1   -0.8     172.8   172.8    172.8   -0.1
   rpt_ready                 108.5   108.4    108.4   +0.1      33.8    34.0     34.0   -0.2
   rpt_* outputs             280.6   281.5    281.5   -0.9      47.7    47.7     47.7   +0.1
   reset and scan inputs     117.0   119.4    119.4   -2.4      29.5    27.9     27.8   +1.7
   scan_out                      -       -        -      -      73.3    73.5     73.5   -0.2

A positive difference is a model that reads the port better than sign-off.
Against release 1.3, the shorter tree moved setup slack from ``rpt_ready``
(129.4 to 108.4 ps), ``ch_ready`` (301.1 to 237.1 ps) and the ``ch_*``
inputs (236.8 to 224.7 ps) to the reset and scan inputs (90.6 to 119.4 ps)
and the ``rpt_*`` outputs (274.6 to 281.5 ps). Every port keeps more than
100 ps of setup at SS.

Open items
----------

Two are listed in ``signoff/pending`` with their best figure and cause: the
method of the math stage (``math-method``; design review items A1 and Q8),
which awaits the specification owner's decision
(``runs/math_reflector.rst``), and the global-route overflow
(``route-overflow``), now 6 gcell edges one track over the reserve beside
the M9 strap pairs, against 12 in release 1.3. Detailed routing ends with
no marker, and sign-off's routing check passes.

The aims of the clock work that this release missed are none of them a
sign-off limit (``runs/clock_tree.rst``):

- Register skew 75.0 ps at SS and 81.8 ps at FF, against 40 and 25 ps, and
  sign-off's clock skew 93.1 ps against 45 ps. The spread is set at the
  taps, not by the bank gate copies: by ``make clock-tree``, 79.2% of the
  variance at SS and 95.4% at FF lies between the 102 branches three cells
  above the registers, and 11.5% and 2.6% below the cluster buffers.
  Routing brought the clock to the taps 6 to 29 ps later than the clock
  stage's placement estimate, and the HB delay cells that the stage put in
  front of 22 taps and 45 clusters at SS lose more of their delay at FF
  than buffers and wires do.
- Latest register arrival 438.2 ps at SS against 430 ps. The floor that
  ``make clock-floor`` computes from the kit's figures is 319.2 ps under
  both gates and 254.0 ps ungated.
- Hold buffers 6,272 against 3,000, of which 524 on scan hops against 400.
  Most of the rise is inside the lanes (3,248) and on the SRAM inputs
  (905), which the routing stage now gives 22 ps of extra margin.
- Clock-tree power 13.22 mW at TT on the workload against 8.36 mW. Every
  bank gate is a leaf driver (2,557 with the 1,754 copies), so all tree
  buffers stand above the bank gates, where release 1.3 had 2,071 of its
  buffers below them. By ``make measure`` on the release run's power
  table, the 396 cluster buffers take 6.09 mW, the leaf buffers 2.98 mW,
  the gates and copies 2.07 mW, the trunk 1.40 mW and the HB delay cells
  0.13 mW.
- Hold at FF +4.9 ps, 5.8 ps below release 1.3's +10.7 ps, on a scan hop
  from ingest into lane 1 across 86 ps of skew; and the worst loop slack
  +20.7 ps, 0.1 ps below release 1.3's +20.8 ps.

The drill's variant sign-off on the release 1.4 layout passed its 22
checks and its own goals; its verdict is FAIL only on the locked
``lane_cycles_per_tone`` goal, which no drill can measure
(``runs/eco_drill.rst``). The SRAM figures rest on typical-only fakeram
views and are estimates.
