Release 1.2
===========

Release 1.2 of chebec_cbf is the design at commit ``893dba5``: the RTL,
outline, pins, modes and targets of release 1.1, with the clock of every
set of enabled registers gated in synthesis (803 ICGx1 gates of up to 32
registers, test enables on ``scan_en``), a clock tree of BUFx4 to BUFx12 and
HB delay cells for hold repair. It rests on two whole sign-off runs, each
from a clean checkout with its own build folder:

- ``make signoff SIGNOFF_ARGS=--record`` on ``5908389`` (started 23:44, 124
  minutes), which wrote ``runs/signoff.csv`` (``runs/signoff_clock_gating.rst``);
- ``make signoff SIGNOFF_ARGS=--release`` on ``893dba5``, which commits that
  record and changes nothing else in the build. Its sign-off started at 01:57 and the whole
  command took 130 minutes with the build. Its DEF was identical to the
  first run's, and the record check found all 17 figures in place.

Verdict of the release run:

.. code-block:: text

   SIGNOFF PASS chebec_cbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 (commit ``597cf96``) had the layout of the 17:12 build on
``3d8f0a9``, and release 1.0 (commit ``10a681c``) that of the 12:05 build.

Figures
-------

Release 1.1 is the 17:20 run, release 1.2 the 23:44 run. Figures that rest on
the fakeram macros' typical-only views are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup slack, func
     - +29.2 ps SS, +192.6 ps TT, +245.3 ps FF
     - +21.8 ps SS, +182.0 ps TT, +228.6 ps FF
   * - Hold slack, func
     - +11.3 ps FF, +19.1 ps TT, +32.9 ps SS
     - +10.2 ps FF, +17.5 ps TT, +19.8 ps SS
   * - Setup and hold, scan shift
     - +2.105 ns SS, +11.3 ps FF
     - +2.320 ns SS, +10.2 ps FF
   * - Static IR drop
     - VDD 2.27%, VSS 2.77%
     - VDD 1.87%, VSS 1.91%
   * - Clock (``make clock-tree``, SS)
     - register skew 53.4 ps, insertion 398.2 to 451.6 ps
     - register skew 55.7 ps, insertion 443.2 to 498.8 ps
   * - Clock (sign-off)
     - skew 44.5 ps, latency 440 ps, port skew 28.8 ps
     - skew 51.5 ps, latency 474 ps, port skew 22.4 ps
   * - Cells (sign-off's count)
     - 110,075 synthesized, 122,839 routed
     - 85,943 synthesized, 99,899 routed
   * - Standard-cell area, utilization
     - 18,426.6 um2, 71.2%
     - 16,376.6 um2 (11.1% less), 68.1%
   * - Power on the workload (TT)
     - 145.7 mW, 54.8 mW outside the macros
     - 120.4 mW, 29.4 mW outside the macros (46% less)
   * - Global-route overflow
     - 3 gcell edges of one track
     - 6 gcell edges of one track
   * - Lane interval
     - 225 cycles per tone per lane
     - 225 cycles per tone per lane
   * - Loop slack, SS, extracted, no exception
     - lane 0 phi +27.4, psi +24.2 ps; lane 1 phi +43.3, psi +30.1 ps
     - lane 0 phi +33.1, psi +35.5 ps; lane 1 phi +31.1, psi +39.8 ps
   * - SLVT share
     - 7.94%
     - 9.04%
   * - Scan
     - 16 chains of 1,402 to 1,404 flops, every bit shifted through
     - the same, with every bank gate opened by ``scan_en``

Views
-----

``make views`` after ``make signoff`` builds the views into
``build/views/`` and reads each of them again in a fresh session
(:doc:`integration`). None is committed. On the 23:44 layout (run of 00:43,
21.8 minutes, and its port check again after the shift-mode change) every
view loaded on its own, and the netlist with the view constraints gave
sign-off's port slack within 0.5 ps in 48 of 48 comparisons, shift-mode
hold included. The port arcs of the Liberty models against sign-off's port
slack, functional mode, in ps:

.. code-block:: text

   port group             SS setup netlist sign-off   diff   FF hold netlist sign-off   diff
   -----------------------------------------------------------------------------------------
   ch_* inputs               241.9   244.3    244.4   -2.4      16.7    16.3     16.3   +0.4
   ch_ready                  271.6   273.8    273.8   -2.2     122.2   120.8    120.8   +1.5
   rpt_ready                 171.7   170.4    170.4   +1.3      29.1    31.2     31.2   -2.2
   rpt_* outputs             306.0   308.5    308.5   -2.4      39.6    38.2     38.2   +1.5
   reset and scan inputs      98.5   102.5    102.5   -4.0      19.2    21.0     21.0   -1.8
   scan_out                      -       -        -      -      73.7    72.5     72.5   +1.2

A positive difference is a model that reads the port better than sign-off.
The models are written without a driving cell, so they read setup up to
1.3 ps and hold up to 1.5 ps better, and the integration notes ask the chip
for 2 ps of margin on each.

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
- Global-route overflow (``route-overflow``): 6 gcell edges one track over
  the reserve, beside M9 strap pairs in the lower half of the strip.
  Detailed routing ends with no marker.
- Not in ``signoff/pending``: the insertion delay rose by 46 ps at SS, the
  hold buffers from 2,963 to 4,944, and the math stage's storage is not
  shared yet (``runs/area_power.rst``).
- The SRAM figures rest on typical-only fakeram views and are estimates.
