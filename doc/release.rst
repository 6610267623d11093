Release 1.0
===========

Release 1.0 of chebec_cbf is the design at commit ``10a681c``: two tone
lanes, 18 SRAM macros, the frozen 517.32 x 132.84 um outline, the registered
channel port, the folded bank mux of the channel buffer and the QR math
stage. It rests on two whole sign-off runs of the same layout:

- ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
  ``24596a6`` (started 12:18), which wrote ``runs/signoff.csv``
  (``runs/signoff_closure.rst``);
- ``signoff run signoff/chebec_cbf.toml --release`` on ``10a681c``
  (started 13:50), after ``make final checks check-closure``, whose routing
  stage rebuilt a DEF identical to the first run's
  (``runs/release_run.rst``).

Verdict of the release run:

.. code-block:: text

   SIGNOFF PASS chebec_cbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Figure
     - Value (run)
   * - Setup slack, func
     - +24.3 ps at SS, +236.3 ps at FF (sign-off, 12:18)
   * - Hold slack, func
     - +11.3 ps at FF, +33.9 ps at SS (sign-off, 12:18)
   * - Setup and hold, scan shift
     - +2.214 ns at SS, +11.3 ps at FF (sign-off, 12:18)
   * - Static IR drop
     - VDD 2.02%, VSS 2.80% (sign-off, 12:18)
   * - Clock
     - register skew 49.0 ps at SS and 29.2 ps at FF, insertion 383.1 to
       432.0 ps at SS (``make clock-tree``, 12:18 build)
   * - Cells, utilization
     - 110,093 synthesized (22,446 registers); 122,499 routed; 73.1% of the
       frozen core after routing
   * - Global-route overflow
     - 9 gcell edges of one track, listed in ``signoff/pending``
   * - Lane interval
     - 225 cycles per tone per lane, 112.50 cycles a tone with two lanes
       (bench ``test=workload``); the specification asks for at most 256
   * - Loop slack, SS, extracted, no exception
     - lane 0 phi +40.2 ps, psi +20.4 ps; lane 1 phi +29.7 ps, psi +28.9 ps
       (``make loop-slack``)
   * - Vt mix
     - SLVT 8.09%, LVT 91.91%, no other flavour, of 122,499 cells
       (``make slvt``); the specification allows 32% SLVT
   * - Power on the workload
     - 145.3 mW at the typical corner, 90.9 mW of it in the macros (estimate)
   * - Scan
     - 16 chains of 1,402 to 1,404 flops, every bit shifted through
       (``make scan-sim``)

Views
-----

``make views`` after ``make signoff`` builds the views into
``build/views/`` and reads each of them again in a fresh session
(:doc:`integration`). None is committed. On the 12:18 layout every view
loaded on its own, and the netlist with the view constraints gave sign-off's
port slack within 0.5 ps in 36 of 36 comparisons (shift-mode hold is not
compared). The port arcs of the Liberty models against sign-off's port
slack, functional mode, in ps:

.. code-block:: text

   port group             SS setup netlist sign-off   diff   FF hold netlist sign-off   diff
   -----------------------------------------------------------------------------------------
   ch_* inputs               263.8   270.4    270.4   -6.6      32.3    31.1     31.1   +1.2
   ch_ready                  295.2   297.4    297.4   -2.1     110.9   109.5    109.5   +1.4
   rpt_ready                  68.2    75.7     75.7   -7.5      30.4    40.1     73.3  -43.0
   rpt_* outputs             290.9   293.2    293.2   -2.3      50.7    49.2     49.2   +1.5
   reset and scan inputs     106.2   107.8    107.8   -1.5      45.4    46.0     46.0   -0.6
   scan_out                      -       -        -      -      83.9    82.7     82.7   +1.3

The models read setup 1.5 to 7.5 ps pessimistic and ``ch_*`` input hold at
FF 1.2 ps optimistic, because they are written without a driving cell.
Sign-off files each endpoint under the start of its worst path, so its
``rpt_ready`` row (73.3 ps) comes from endpoints where that port starts the
worst path. The port's own worst path, 40.1 ps, ends where a register path
is worse still, and the model reads it 9.7 ps pessimistic.

Open items
----------

- Method of the math stage (design review items A1 and Q8): the QR of H^H is
  evaluated in closed form on exact integers. Its R and Q equal a
  Householder QR's up to the sign of column 1, and the weaker column's error
  stays at about 2e-4 rad down to sigma2/sigma1 = 2^-12, but no reflector is
  applied. It awaits the specification owner's acceptance.
- Global-route overflow: 9 gcell edges one track over (``route-overflow`` in
  ``signoff/pending``), under the M9 strap columns and over the channel
  buffer on write-data nets that broadcast to four banks. Detailed routing
  ends with no marker.
- The SRAM figures rest on typical-only fakeram views and are estimates.
