Release 1.3
===========

Release 1.3 of chebec_cbf is the design at commit ``f99c86b``: the RTL,
outline, pins, modes and targets of release 1.2, with 50 groups of spare
cells in the layout and a metal-only ECO stage (``make eco``) that a drill
has proven (``runs/eco_drill.rst``). The abstract and the timing models of
the release are committed in ``views/``. It rests on two sign-off runs on
the same layout:

- ``signoff run --record --only placement,routing,power,slack,constrained,exceptions``
  on ``60d19c0`` (started 06:58), which renewed the recorded figures that the
  spares move and wrote ``runs/signoff.csv``;
- ``make THREADS=8 signoff SIGNOFF_ARGS=--release`` in an empty build folder
  of a clean checkout of ``f99c86b``, which commits that record. It started
  at 10:19 on a new machine, rebuilt every stage from the committed files
  and ended at 12:09, its sign-off part taking 6,427 s with four checks at a
  time. Each of the 15 recorded figures came out equal to the record within
  its rounding, the wire length (1.1334e6 um), power (120.17 mW) and slack
  among them, so the rebuilt layout gives the figures that the record run
  measured.

Later commits changed only documents, run records and the ECO stage
(``make eco``), which the release's build and sign-off do not run.

Verdict of the release run:

.. code-block:: text

   SIGNOFF PASS chebec_cbf: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.2 (commit ``893dba5``) had the layout of the 23:44 build on
``5908389``, release 1.1 (commit ``597cf96``) that of the 17:12 build on
``3d8f0a9``.

Figures
-------

Release 1.2 is its 23:44 run, release 1.3 the release run above. Figures
that rest on the fakeram macros' typical-only views are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup slack, func
     - +21.8 ps SS, +182.0 ps TT, +228.6 ps FF
     - +23.8 ps SS, +183.5 ps TT, +237.8 ps FF
   * - Hold slack, func
     - +10.2 ps FF, +17.5 ps TT, +19.8 ps SS
     - +10.7 ps FF, +17.4 ps TT, +26.8 ps SS
   * - Setup and hold, scan shift
     - +2.320 ns SS, +10.2 ps FF
     - +2.328 ns SS, +10.7 ps FF
   * - Static IR drop
     - VDD 1.87%, VSS 1.91%
     - VDD 1.87%, VSS 2.05% (14.3 mV, at a clock buffer in the strip)
   * - Clock (``make clock-tree``, SS)
     - register skew 55.7 ps, insertion 443.2 to 498.8 ps
     - register skew 75.8 ps, insertion 452.6 to 528.4 ps
   * - Clock (sign-off)
     - skew 51.5 ps, latency 474 ps, port skew 22.4 ps
     - skew 77.7 ps, latency 486 ps, port skew 30.4 ps
   * - Cells (sign-off's count)
     - 85,943 synthesized, 99,899 routed
     - 85,943 synthesized, 101,318 routed, 1,600 of them spares and their ties
   * - Standard-cell area, utilization
     - 16,376.6 um2, 68.1%
     - 16,460.1 um2 (0.5% more, 175.0 um2 of spares), 68.2%
   * - Power on the workload (TT)
     - 120.4 mW, 29.4 mW outside the macros
     - 120.2 mW, 29.2 mW outside the macros
   * - Hold buffers, rebuffers
     - 4,944 and 5,881
     - 4,648 and 5,856
   * - Global-route overflow
     - 6 gcell edges of one track
     - 12 gcell edges of one track
   * - Lane interval
     - 225 cycles per tone per lane
     - 225 cycles per tone per lane
   * - Loop slack, SS, extracted, no exception
     - lane 0 phi +33.1, psi +35.5 ps; lane 1 phi +31.1, psi +39.8 ps
     - lane 0 phi +20.8, psi +31.0 ps; lane 1 phi +26.1, psi +25.1 ps
   * - SLVT share
     - 9.04%
     - 8.05%
   * - Scan
     - 16 chains of 1,402 to 1,404 flops, every bit shifted through
     - the same; the 100 spare flops are off the chains

Worst paths
-----------

The worst setup path at SS and the worst hold path at FF of each release's
sign-off run, in functional mode. Levels count the cells between the two
registers.

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 46

   * - Release, check
     - Start and end
     - Levels, slack
     - Cells that dominate
   * - 1.2, setup SS
     - ``g_lane[0].u_lane.u_math.u_cordic.iteration[1]`` to
       ``x[19]`` of the same CORDIC
     - 29, +21.8 ps
     - The iteration register's clock-to-output (73 ps) and its select
       fan-out (an INVx3 on 41 loads, 40 ps), the shift-amount select
       (AO33x2 59 ps, AO222x2 49 ps), then a carry chain of FAx1 and
       AOI21/OAI21 cells of 15 to 40 ps each; 788 ps of data path
   * - 1.2, hold FF
     - ``g_lane[1].u_lane.u_angle.phi_indices[29]`` to ``phi_indices[36]``
       (its SI pin)
     - 0, +10.2 ps
     - A scan hop: the register's clock-to-output (30 ps) is the whole data
       delay, against a later capture clock, 8 ps of uncertainty and the
       hold time
   * - 1.3, setup SS
     - ``g_lane[1].u_lane.u_math.u_cordic.iteration[2]`` to
       ``z[18]`` of the same CORDIC
     - 21, +23.8 ps
     - The iteration register's clock-to-output (79 ps) and its select
       fan-out (a BUFx3, 62 ps), the arctangent constant select (AND2x2
       45 ps, AO33x2 51 ps), then a carry chain of ten FAx1 cells of 25 to
       41 ps each and an HB1 hold buffer (28 ps) at the end; 805 ps of data
       path
   * - 1.3, hold FF
     - ``g_lane[0].u_lane.u_angle.phi_indices[42]`` to ``phi_indices[74]``
       (its SI pin)
     - 0, +10.7 ps
     - A scan hop: the register's clock-to-output (29 ps) is the whole data
       delay, against a later capture clock, 8 ps of uncertainty and the
       hold time

Both worst setup paths are CORDIC iterations of the math stage, whose
select and carry chain take most of the period. Both worst hold paths are
scan hops between registers of one angle bank.

Views
-----

``make views`` built the views into ``build/views/`` and read each of them
again in a fresh session (:doc:`integration`): first after the record run,
on the layout of ``60d19c0`` (08:18, 33 minutes beside two sign-off runs),
and again at 12:10 in the release run's checkout, on its sign-off parasitics
(24 minutes beside the drill's sign-off). Both gave the figures below. The
abstract and the two timing models are committed in ``views/``, and both
sign-off (the abstract, under ``[[rebuilt]]``) and ``make views`` (all
three) compare them with the ones they build. On the release layout every
view loaded on its own, the committed views equalled the built ones, and the
netlist with the view constraints gave sign-off's port slack within 0.5 ps
in 48 of 48 comparisons. The port arcs of the Liberty models against
sign-off's port slack, functional mode, in ps:

.. code-block:: text

   port group             SS setup netlist sign-off   diff   FF hold netlist sign-off   diff
   -----------------------------------------------------------------------------------------
   ch_* inputs               238.4   236.8    236.8   +1.5      16.9    18.2     18.2   -1.3
   ch_ready                  295.7   301.1    301.1   -5.4     121.3   118.5    118.5   +2.8
   rpt_ready                 133.0   129.4    129.5   +3.5      35.4    41.4     44.9   -9.5
   rpt_* outputs             270.4   274.6    274.6   -4.2      47.5    44.5     44.5   +3.0
   reset and scan inputs      91.7    90.6     90.6   +1.1      22.1    21.8     21.7   +0.4
   scan_out                      -       -        -      -      74.4    71.5     71.5   +2.9

A positive difference is a model that reads the port better than sign-off.
The models read setup up to 3.5 ps and hold up to 3.0 ps better than
sign-off, more than the 1.3 and 1.5 ps of release 1.2, so the integration
notes now ask the chip for 4 ps of margin on each. The ``rpt_ready`` hold
arc reads 9.5 ps worse than sign-off, which is pessimistic.

Open items
----------

Two are listed in ``signoff/pending`` with their best figure and cause.

- Method of the math stage (``math-method``; design review items A1 and
  Q8): the QR of H^H is evaluated in closed form on exact integers. Its R
  and Q equal a Householder QR's up to the sign of column 1, and the weaker
  column's error stays at about 2e-4 rad down to sigma2/sigma1 = 2^-12, but
  no reflector is applied. Two reflector-based stages were tried at model
  level (``runs/math_reflector.rst``): at the present widths the error
  grows as sigma1/sigma2, and with 22 to 26-bit scalars the schedule needs
  351 steps against 255. It awaits the specification owner's decision.
- Global-route overflow (``route-overflow``): 12 gcell edges one track over
  the reserve, in the gcells just beside the M9 strap pairs, against 6 in
  release 1.2 and the aim of 6 or fewer for this release. Three placements
  of the spare groups gave 8, 17 and 12 edges, and a density limit widened
  from 0.6 to 1.5 um under the pairs gave 2, but clocked the registers 40 to
  48 ps later, added 1,540 hold buffers and cost 6 ps of setup, so it was
  not taken (``runs/congestion.rst``). Detailed routing ends with no
  marker, and sign-off's routing check passes.
- Not in ``signoff/pending``: the clock insertion delay at SS (registers
  452.6 to 528.4 ps, against 443.2 to 498.8 ps in release 1.2: 9 to 30 ps
  later, while the spare flops themselves were clocked within the other
  registers' range, 455.6 to 509.7 ps; sign-off's skew rose from
  51.5 to 77.7 ps and its port skew from 22.4 to 30.4 ps, against the limit
  of 45.0 ps), the hold buffers (4,648, against 4,944 in release 1.2, most
  on scan hops), and the math stage's storage, which is not shared yet
  (``runs/area_power.rst``).
- The static drop on VSS rose from 1.91% to 2.05% (limit 3%), at a clock
  buffer of the strip.
- The SRAM figures rest on typical-only fakeram views and are estimates.
