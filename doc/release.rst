Release 1.1
===========

Release 1.1 of chebec_cbf is the design at commit ``597cf96``: two tone
lanes, 18 SRAM macros, the frozen 517.32 x 132.84 um outline, the registered
channel port, the folded bank mux of the channel buffer and the QR math
stage, with the layout of the strap-column changes (density limit under the
M9 pairs, incremental rerouting of repaired nets, two-cut macro stacks). It
rests on two whole sign-off runs, each from a clean checkout with its own
build folder:

- ``make signoff SIGNOFF_ARGS=--record`` on ``3d8f0a9`` (started 17:20),
  which wrote ``runs/signoff.csv`` (``runs/signoff_strap_density.rst``);
- ``make signoff SIGNOFF_ARGS=--release`` on ``597cf96`` (sign-off started
  19:12, 98 minutes with the build), which commits that record and changes
  nothing else in the build. Its DEF was identical to the first run's, and
  the record check found all 17 figures in place.

Verdict of the release run:

.. code-block:: text

   SIGNOFF PASS chebec_cbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 (commit ``10a681c``) had the layout of the 12:05 build, with 9
congested gcell edges on the last global route (``runs/release_run.rst``).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Figure
     - Value (run)
   * - Setup slack, func
     - +29.2 ps at SS, +192.6 ps at TT, +245.3 ps at FF (sign-off, 17:20)
   * - Hold slack, func
     - +11.3 ps at FF, +19.1 ps at TT, +32.9 ps at SS (sign-off, 17:20)
   * - Setup and hold, scan shift
     - +2.105 ns at SS, +11.3 ps at FF (sign-off, 17:20)
   * - Static IR drop
     - VDD 2.27%, VSS 2.77% (sign-off, 17:20)
   * - Clock
     - register skew 53.4 ps at SS and 31.2 ps at FF, insertion 398.2 to
       451.6 ps at SS (``make clock-tree``, 17:12 build); sign-off skew
       44.5 ps, port skew 28.8 ps
   * - Cells, utilization
     - 110,075 synthesized (22,446 registers); 122,839 routed; 71.2% of the
       frozen core as sign-off counts it
   * - Global-route overflow
     - 3 gcell edges of one track, listed in ``signoff/pending``
   * - Lane interval
     - 225 cycles per tone per lane, 112.50 cycles a tone with two lanes
       (bench ``test=workload``); the specification asks for at most 256
   * - Loop slack, SS, extracted, no exception
     - lane 0 phi +27.4 ps, psi +24.2 ps; lane 1 phi +43.3 ps, psi +30.1 ps
       (``make loop-slack``)
   * - Vt mix
     - SLVT 7.94%, LVT 92.06%, no other flavour, of 122,839 cells
       (``make slvt``); the specification allows 32% SLVT
   * - Power on the workload
     - 145.7 mW at the typical corner, 90.9 mW of it in the macros (estimate)
   * - Scan
     - 16 chains of 1,402 to 1,404 flops, every bit shifted through
       (``make scan-sim``)

Views
-----

``make views`` after ``make signoff`` builds the views into
``build/views/`` and reads each of them again in a fresh session
(:doc:`integration`). None is committed. On the 17:20 layout (run of 19:06,
21.8 minutes) every view loaded on its own, and the netlist with the view
constraints gave sign-off's port slack within 0.5 ps in 36 of 36
comparisons (shift-mode hold is not compared). The port arcs of the Liberty
models against sign-off's port slack, functional mode, in ps:

.. code-block:: text

   port group             SS setup netlist sign-off   diff   FF hold netlist sign-off   diff
   -----------------------------------------------------------------------------------------
   ch_* inputs               277.6   277.2    277.2   +0.4      20.5    20.0     20.0   +0.5
   ch_ready                  215.6   218.9    218.9   -3.3     147.3   145.5    145.5   +1.8
   rpt_ready                  82.3    80.7     80.7   +1.6      31.7    40.2     60.2  -28.5
   rpt_* outputs             299.9   302.9    302.9   -3.0      46.2    44.3     44.3   +2.0
   reset and scan inputs     110.2   109.0    109.0   +1.2      25.8    27.9     27.9   -2.2
   scan_out                      -       -        -      -      78.7    76.8     76.8   +1.9

A positive difference is a model that reads the port better than sign-off.
The models are written without a driving cell, so they read setup up to
1.6 ps and hold up to 2.0 ps better, and the integration notes ask the chip
for 2 ps of margin on each. Sign-off files each endpoint under the start of
its worst path, so its ``rpt_ready`` hold row (60.2 ps) comes from endpoints
where that port starts the worst path. The port's own worst hold path,
40.2 ps, ends where a register path is worse still, and the model reads it
8.5 ps pessimistic.

Open items
----------

Both are listed in ``signoff/pending`` with their best figure and cause.

- Method of the math stage (``math-method``; design review items A1 and
  Q8): the QR of H^H is evaluated in closed form on exact integers. Its R
  and Q equal a Householder QR's up to the sign of column 1, and the weaker
  column's error stays at about 2e-4 rad down to sigma2/sigma1 = 2^-12, but
  no reflector is applied. Two reflector-based stages were tried at model
  level (``runs/math_reflector.rst``): at the present widths the error
  grows as sigma1/sigma2, and with 22 to 26-bit scalars the schedule needs
  351 steps against 255. It awaits the specification owner's decision.
- Global-route overflow (``route-overflow``): 3 gcell edges one track over
  the reserve, under the M9 strap pairs at x = 152 and 194 um at the top of
  the strip. Detailed routing ends with no marker.
- The SRAM figures rest on typical-only fakeram views and are estimates.
