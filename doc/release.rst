Release 1.5
===========

Release 1.5 of chebec_cbf is the design at commit ``12a84b0``: the outline,
modes, targets, spare cells and clock plan of release 1.4, with two faults
mended and the block laid out again from synthesis.

- The angle engines scale each phi and psi operand to full range before its
  micro-rotations and scale the corrected magnitude back before the
  write-back, so that column 2 of the report keeps its accuracy when
  column 1 lies almost on antenna Nt (:doc:`angle_engine`, Vectoring and
  Accuracy). The reference model changes in step, and the expected reports
  of every bench run were regenerated from it.
- The scan shift mode times ``scan_en`` as an input with the 2 ns budget of
  every port, where release 1.4 held it by case analysis in both modes.

The flow now places every signal pin where the release abstract has it, so
the abstract of release 1.3 still holds: the rebuilt LEF equals it. The
clock stage sizes up leaf drivers whose clock slew at SS exceeds 80 ps, the
routing stage moves a port register that routing made more than 35 ps late
onto its leaf buffer's input net, and its repair on the extracted routes
aims setup 24 ps and hold 10 ps above zero (``runs/angle_scaling.rst``).
It rests on two sign-off runs:

- ``signoff run --record --only logic,timing,layout`` on the build of
  ``a894f91`` (started 07:13), which passed its 19 checks and renewed the
  recorded figures in ``runs/signoff.csv``;
- ``make THREADS=8 signoff SIGNOFF_ARGS=--release`` in a clean checkout of
  ``12a84b0``, started at 10:22 from an empty build folder and ended at
  11:23. Its sign-off part took 3,414 s with four checks at a time. A flow
  run of the same sources in a second folder gave the same DEF byte for
  byte.

Verdict of the release run:

.. code-block:: text

   SIGNOFF PASS chebec_cbf: 30 passed; not applicable: frozen, antenna, levels, faults

Figures
-------

Release 1.4 is its release run on ``a6804fa``, release 1.5 the release run
above. Figures that rest on the fakeram macros' typical-only views are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Setup slack, func
     - +22.8 ps SS, +214.1 ps TT, +266.9 ps FF
     - +18.4 ps SS, +192.4 ps TT, +236.9 ps FF
   * - Hold slack, func
     - +4.9 ps FF, +16.8 ps TT, +28.0 ps SS
     - +2.5 ps FF, +19.4 ps TT, +25.3 ps SS
   * - Setup and hold, scan shift
     - +2.332 ns SS, +4.9 ps FF, ``scan_en`` held at 1
     - +0.854 ns SS (from ``scan_en``), +2.5 ps FF
   * - ``scan_en`` in scan shift (``make scan-en-slack``)
     - not timed
     - setup +853.3 ps SS, +1,742.5 ps FF; hold +128.2 ps SS, +44.7 ps FF
   * - Column 2 of the five ``accuracy`` tones (sine to the true vector)
     - 0.070 to 0.162
     - 0.008 to 0.022 (the standard's quantized angles 0.005 to 0.009)
   * - Static IR drop
     - VDD 1.87%, VSS 1.95% (13.7 mV, at a bank gate copy in the strip)
     - VDD 1.93% (13.5 mV, at lane 1's first spine buffer), VSS 1.91%
       (13.4 mV, at the exponent macro)
   * - Clock (``make clock-tree``, SS, no derate)
     - register skew 75.0 ps, insertion 363.2 to 438.2 ps
     - register skew 90.0 ps, insertion 363.9 to 453.9 ps
   * - Clock (``make clock-tree``, FF, no derate)
     - register skew 81.8 ps, insertion 224.1 to 305.9 ps
     - register skew 87.9 ps, insertion 228.3 to 316.3 ps
   * - Clock (sign-off)
     - skew 93.1 ps, latency 403 ps, port skew 37.6 ps (42.0 ps at FF), slew 56.6 ps
     - skew 111.7 ps, latency 408.9 ps, port skew 25.3 ps (32.4 ps at FF),
       slew 52.3 ps; shift-mode port skew 68.2 ps (limit 250)
   * - Cells (sign-off's count)
     - 85,943 synthesized, 103,056 routed, 2,560 of them clock gates
     - 87,677 synthesized, 105,462 routed, 2,343 of them clock gates
   * - Registers
     - 22,446
     - 22,630
   * - Standard-cell area, utilization
     - 16,895.7 um2, 68.9%
     - 17,103.7 um2, 69.2%
   * - Power on the workload (TT)
     - 125.0 mW, of which the clock tree 13.22 mW
     - 124.5 mW, of which the clock tree 12.29 mW and the macros' estimate
       90.93 mW
   * - Hold buffers (``make measure-buffers``), on scan hops
     - 6,272, 524
     - 6,738, 948
   * - Global-route overflow
     - 6 gcell edges of one track
     - 24 gcell edges of one track
   * - Lane interval
     - 225 cycles per tone per lane
     - 225 cycles per tone per lane; 13 cycles from operand load to
       quantized angle
   * - Loop slack, SS, extracted, no exception
     - lane 0 phi +20.7, psi +35.6 ps; lane 1 phi +23.0, psi +39.3 ps
     - lane 0 phi +25.7, psi +26.0 ps; lane 1 phi +32.2, psi +26.8 ps
   * - SLVT share
     - 7.21%
     - 7.61%
   * - Scan
     - 16 chains of 1,402 to 1,404 flops, ordered by clock cluster
     - 16 chains of 1,413 to 1,416 flops, every bit shifted through
   * - Coverage, mutants
     - 99.6% lines, 99.2% branches; 27 of 30, 18 of 20
     - 99.7% lines, 99.2% branches; 28 of 30, 18 of 20
       (:doc:`verification`, Mutant survivors)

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
   * - 1.5, setup SS
     - ``u_chanbuf.issue_slot[0]`` (core domain) to ``u_ingest.ring_space``
       (ingest domain)
     - +18.4 ps
     - 702 ps of data path, of which a carry chain of eight FAx1 cells
       takes 360 ps; the capture clock comes 141 ps before the launch
       clock, behind the ingest gate and its short trunk
   * - 1.5, hold FF
     - ``u_ingest.chain_phase`` to ``u_ingest.ch_ready``
     - +2.5 ps
     - ``ch_ready``, which the routing stage moved onto its cluster
       buffer's net, is clocked 106 ps after ``chain_phase`` on the ingest
       gate's branch; 115 ps of data path with one HB2 cell

The worst setup path of release 1.5 is the one that the routing stage's
setup aim was set for (``runs/angle_scaling.rst``, Layouts): a path from
the core domain into the ingest domain, whose capture clock comes early. The
worst hold path is the cost of moving ``ch_ready`` up a clock stage to mend
its port skew: its capture clock now comes later than its launch.

Views
-----

``make views`` built the views of the release layout into ``build/views/``
from 10:49 to 11:00 in the release run's checkout, on its sign-off
parasitics and beside the sign-off run, and read each of them again in a
fresh session (:doc:`integration`). The rebuilt abstract equals the
committed one of release 1.3, and the two timing models of release 1.5 are
committed in ``views/``; a second ``make views`` with them committed
passed its comparison of all three. The netlist with the view constraints
gave all 48 port group slacks within 0.5 ps of sign-off's, and the models
came within 12.6 ps of it. The port arcs against sign-off's port slack,
functional mode, in ps:

.. code-block:: text

   port group             SS setup netlist sign-off   diff   FF hold netlist sign-off   diff
   -----------------------------------------------------------------------------------------
   ch_* inputs               240.0   245.4    245.4   -5.3      19.5    15.9     15.9   +3.6
   ch_ready                  233.6   234.2    234.2   -0.7     176.7   176.6    176.6   +0.1
   rpt_ready                 170.4   170.1    170.1   +0.3      11.7    11.8     11.8   -0.1
   rpt_* outputs             315.6   316.4    316.4   -0.8      41.2    41.2     41.2   +0.1
   reset and scan inputs     104.0   116.5    116.5  -12.6      25.0    22.5     22.5   +2.6
   scan_out                      -       -        -      -     109.5   109.4    109.4   +0.1

A positive difference is a model that reads the port better than sign-off.
The reset and scan inputs now include ``scan_en``, which the shift mode
times; the slow model reads them 12.6 ps worse than sign-off. Every port
keeps more than 100 ps of setup at SS, and the least hold at FF is
``rpt_ready``'s 11.8 ps.

Open items
----------

Two are listed in ``signoff/pending`` with their best figure and cause: the
method of the math stage (``math-method``; design review items A1 and Q8),
which awaits the specification owner's decision
(``runs/math_reflector.rst``), and the global-route overflow
(``route-overflow``), now 24 gcell edges one track over the reserve, most
of them beside the M9 strap pairs, against 6 in release 1.4. Detailed
routing ends with no marker, and sign-off's routing check passes.

The aims of the clock work that this release missed are none of them a
sign-off limit (``runs/clock_tree.rst``):

- Register skew 90.0 ps at SS and 87.9 ps at FF, against 40 and 25 ps, and
  sign-off's clock skew 111.7 ps against 45 ps. By ``make clock-tree``,
  86.0% of the variance at SS and 96.3% at FF lies between the 87 branches
  three cells above the registers.
- Latest register arrival 453.9 ps at SS against 430 ps, at the exponent
  macro's read registers.
- Hold buffers 6,738 against 3,000, of which 948 on scan hops against 400;
  the routing stage's repair now aims hold 10 ps above zero.
- Clock-tree power 12.29 mW at TT on the workload against 8.36 mW, for the
  reason of release 1.4: every bank gate is a leaf driver, so all tree
  buffers stand above the bank gates.
- Hold at FF +2.5 ps, 2.4 ps below release 1.4's +4.9 ps.

Also open: the ``scan_en`` buffer tree is a chain of up to 27 buffers, not a
balanced tree; sign-off reads the clock trunk 20 to 27 ps later than the
routing stage's extraction, and the cause was not traced
(``runs/angle_scaling.rst``); and the ECO drill was not run on the release
1.5 layout, since its patches are for the layout of ``a6804fa``. The SRAM
figures rest on typical-only fakeram views and are estimates.
