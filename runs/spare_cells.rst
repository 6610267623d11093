Spare cells of release 1.3
==========================

Release 1.3 adds the spare groups that the specification describes, as the
flow stage ``flow/spares.tcl`` between the first and the timed global
placement. This record covers what they cost. The layout is the 05:46 build
(rebuilt at 06:57 from ``60d19c0`` with the same figures); its placement
trials are in :doc:`congestion`.

Plan figures
------------

``make check-floorplan`` on the clock tree database:

.. code-block:: text

   pass: every flop is a scan flop (0 plain flops, 100 spare flops off the chains)
   pass: every spare flop takes the clock (0 of 100 without one)
   pass: every register lies within 30 um of one of 50 spare groups (farthest 24.2 um, ...)
   pass: spares take 170.6 um2, 1.04% of the standard-cell area (1 to 2%)

The same check failed on the first layout with spares, whose spare flops had
no clock: ``FAIL: every spare flop takes the clock (100 of 100 without
one)``. The stage had skipped pins of signal type CLOCK, and the ECO drill's
bench showed the register that it put on a spare stuck unknown.

Area and power, release 1.2 against 1.3
---------------------------------------

``make measure-compare`` on the routed DEF and sign-off's power table of
each release (1.2: the 23:44 run, 1.3: the record run of 06:58):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Change
   * - Standard cells
     - 99,899
     - 101,318
     - +1.4%
   * - Standard-cell area
     - 16,376.6 um2
     - 16,460.1 um2
     - +0.5%
   * - Spare cells and ties
     - none
     - 1,600 cells, 175.0 um2, 0.14 mW
     -
   * - Registers, with the spare flops
     - 22,446
     - 22,546
     - +0.4%
   * - Clock tree cells
     - 3,667
     - 3,723
     - +1.5%
   * - Clock tree power
     - 8.61 mW
     - 8.36 mW
     - -2.9%
   * - Register power
     - 10.88 mW
     - 11.01 mW
     - +1.2%
   * - Combinational power
     - 9.72 mW
     - 9.66 mW
     - -0.7%
   * - Power outside the macros
     - 29.45 mW
     - 29.24 mW
     - -0.7%
   * - Hold buffers, rebuffers
     - 4,944 and 5,881
     - 4,648 and 5,856
     -

The spares took 175.0 um2, but repair added 91 um2 less than in release 1.2,
so the standard-cell area grew by 83.5 um2. The spare flops draw 0.14 mW of
clock-pin power. No logic unit changed by more than 3% in cells or area, and
the clock tree lost 4.3% of its area.

Timing and clock
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Sign-off setup at SS, hold at FF
     - +21.8 ps, +10.2 ps
     - +23.8 ps, +10.7 ps
   * - Register clock arrival at SS (``make clock-tree``)
     - 443.2 to 498.8 ps
     - 452.6 to 528.4 ps
   * - Worst loop slack (``make loop-slack``)
     - +31.1 ps
     - +20.8 ps

The 100 spare flops are sinks of the ungated tree. The registers are
clocked 9 to 30 ps later than in release 1.2. The spare flops themselves
arrive at 455.6 to 509.7 ps, inside the range of the other registers, so
the rise comes from the tree that the builder made over the new placement,
not from the spares' own clock pins; no run measured how far that tree
moves between two placements. The angle-engine loops keep positive slack with no exception, but
lost 4 to 15 ps. Global routing leaves 12 single-track edges beside the strap
pairs, against 6 (:doc:`congestion`).
