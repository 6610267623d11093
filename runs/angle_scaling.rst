Angle operand scaling, scan_en timing and frozen pins
=====================================================

Release 1.5 changes the RTL of both lanes' angle engines and the shift-mode
constraints, so the block was laid out again from synthesis. This record
gives the cause of each change, the runs that measured it and the layouts
that were tried on the way.

Column 2 of the report
----------------------

When column 1 of V lies almost on antenna Nt, its upper entries are only a
few LSB. The phi and psi loops took their operands at the scale of the V
registers (2^16 per unit), where the shifts of the 12 micro-rotations round
by up to about 17 LSB, most of such an entry. Each phi and psi of column 1's
small entries left a residual that the write-back dropped, while the
followers turned column 2 by the same angle, so the working columns lost
their orthogonality by about 1e-3 of a column. psi(Nt,1), near pi/2, grows
that error by |V(Nt,1)| over the norm of the upper rows (about 200 on the
first tone below) and moves it into the imaginary part of V(Nt,2), which
psi(Nt,2) cannot see.

Each rotating vectoring now shifts its operand left until the larger part
reaches bit 14 and scales the corrected magnitude back before the
write-back (``doc/angle_engine.rst``, Vectoring). The model changes in
step. The five tones of the bench run ``accuracy`` rebuild column 2 as
follows (sine of the angle to the right singular vector of H, from
``tests/unit/angle/test_svd.py`` and ``tests/gen_cases.py``):

.. list-table::
   :header-rows: 1

   * - Tone (Nt)
     - Before
     - After
     - Standard's quantized angles
   * - 1 (7)
     - 0.162
     - 0.009
     - 0.006
   * - 2 (7)
     - 0.124
     - 0.018
     - 0.009
   * - 3 (7)
     - 0.133
     - 0.022
     - 0.007
   * - 4 (4)
     - 0.087
     - 0.008
     - 0.005
   * - 5 (6)
     - 0.070
     - 0.011
     - 0.007

The bench run ``accuracy`` fails on the RTL of ``743f21e``
(``BENCH FAIL accuracy``, 5 errors in 5 reports) and passes on the new RTL.
``test_svd.py`` passes on the new model (20,005 tones, worst excess over the
standard's angles +0.020 on column 2) and fails with the former arithmetic
(``--unscaled``: 96 tones above the bound, worst +0.156). The expected
reports of every bench run were regenerated: 47 of 99 reports changed. With
the math stage's degenerate-column rule taken out of the model, 61 of the
20,005 tones fail, so the rule stays.

Load path
---------

The shift adds a leading-one search and a shifter to the loops' load path in
cycle 0. Synthesis estimates the paths with ideal clocks before any repair:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Worst angle-engine path
   * - Release 1.4
     - 85,961
     - -172.9 ps (phi ``angle_reg``), second to the math stage
   * - Shift found after the pre-rotation
     - 88,504
     - -199.1 ps (psi ``x_reg``), the worst of the design
   * - Shift found from the operand as read
     - 87,693
     - -216.1 ps (psi ``x_reg``), slot decode to the operand mux
   * - The same, with one-hot operand selects registered a cycle ahead
     - 87,695
     - not among the 20 worst paths (all in the math stage, from -223.0 ps)

The last is the RTL of release 1.5. On the release layout ``make
loop-slack`` gives the loops +25.7 and +26.0 ps in lane 0 and +32.2 and
+26.8 ps in lane 1 (phi, psi), all single-cycle with no exception.

scan_en
-------

The functional constraints hold ``scan_en`` at 0 and the shift constraints
held it at 1, so no sign-off mode timed a path from it. The shift mode now
times it as an input with the 2 ns budget of every port. The flow's report
of the routed layout names its worst paths: to a clock gate's test enable
for setup, to a flip-flop's SE pin for hold.  ``make scan-en-slack`` on the release run's
parasitics gives setup +853.3 ps at SS and +1,742.5 ps at FF, and hold
+128.2 ps at SS and +44.7 ps at FF. In the release run sign-off's worst
shift-mode setup path is this one (+0.854 ns at SS).

Pins
----

The flow placed the pins at the floorplan with the pin placer, whose result
follows the netlist. On the first layout of the new RTL it moved 454 of the
489 signal pins of the release 1.4 abstract, by up to 41.7 um (3.9 um on
average). The abutting channel estimator and the chip level route to these
pins, so the flow now places every signal pin where the release abstract
has it (``flow/pins.tcl``, written by ``scripts/freeze_pins.py``).

Layouts
-------

Flow figures are the route stage's own report (slow corner setup, fast
corner hold), sign-off's from ``signoff run --only slack``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow setup, hold
     - Overflow
     - Cells
     - Sign-off setup, hold
   * - Pins placed by the pin placer
     - +19.8, +6.6 ps
     - 14
     - 105,007
     - +23.3, +4.2 ps
   * - Frozen pins
     - +8.7, +3.9 ps
     - 30
     - 104,674
     - -2.3, +7.2 ps
   * - Frozen pins, routed repair aiming 12 ps above zero
     - +12.9, +3.9 ps
     - 30
     - 104,673
     - +1.7, +7.2 ps
   * - The same aiming 24 ps above zero
     - +29.3, +3.9 ps
     - 30
     - 104,694
     - +26.7, +6.1 ps
   * - With the clock slew guard and the port register step
     - +24.9, +4.3 ps
     - 24
     - 104,327
     - +20.5, -1.1 ps
   * - The same with the routed repair aiming hold 10 ps above zero
     - +25.6, +4.3 ps
     - 24
     - 105,462
     - +18.4, +2.5 ps

The last row is the layout of release 1.5.

The miss of the frozen-pin layout is a path from ``u_chanbuf.issue_slot``
(core domain) to ``u_ingest.ring_space``, whose capture clock comes 154 ps
before its launch clock. Sign-off read the core domain's trunk 20 to 27 ps
later than the route stage's extraction (``clkbuf_trunk_core_spine1`` 299.3
against 278.3 ps, ``clkbuf_trunk_core_tap8`` 401.6 against 374.1 ps), and
the path 11 ps worse. The routed repair now aims setup above zero, which
mends that path on the routed database without moving a cell.

Clock slew and port skew
------------------------

``signoff --record --only logic,timing,layout`` on the layout with the
24 ps aim failed only the clocks check:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.05495 ns (at most 0.045045), u_ingest.ch_ready$_DFF_P_/CLK
        at 0.4602, mean 0.4053; 1 of 455 port registers over
   fail slew/func/TT: 65.152 ps (at most 60), u_ingest.input_data[2][61]$_DFFE_PP_/CLK; 7 of 22730 pins over

The seven pins hang on one bank gate, ``clockgate$_259``, which the clock
stage's sizing towards the median had taken down to ICGx1 with 7 registers.
It read 117 ps of clock slew at SS on the placement estimate and 98 ps
after routing, and 80 leaf drivers read more than 60 ps there. The stage now
sizes a leaf driver up until its worst register clock slew at SS is at most
80 ps on the estimate, which took 12 size steps on this layout.

The ``ch_ready`` register sits in the pocket beside the exponent macro,
where its cluster buffer and leaf buffer stand 40 um above the tap. The
clock stage's placement estimate put it at 403.8 ps, inside the registers'
347.8 to 421.5 ps (``make clock-tree`` on the clock stage's database).
Routing brought it 45 ps after the routing stage's mean of the 471 port
registers, and sign-off read it 55 ps after its own mean. The routing stage now moves a port register
more than 35 ps late on a leaf buffer onto that buffer's input net, routes
the two nets again, and then runs its repair. On the release layout it
moved ``ch_ready`` alone. A threshold of 30 ps moved 20 registers on the
earlier layout and left hold at FF at -4.4 ps before any repair, so the
step comes before the repair on the extracted routes.

Sign-off's slack check of that layout then failed one hold path at FF by
1.1 ps, from ``u_chanbuf.load_data[119]`` into ``tone[247]`` of lane 1's
math stage, captured behind lane 1's spine 60 ps after its launch. The
routing stage's report read +4.3 ps there. As on the core trunk, sign-off
reads the long spine later than the stage's extraction. The repair on the
extracted routes now aims hold 10 ps above zero, which left +2.5 ps at
sign-off for 1,135 more cells.

Global routing overflow moves between 14 and 30 one-track edges over these
layouts, all but a few beside M9 strap pairs in the band of the channel
buffer's read registers and ingest, where it has stood since release 1.1
(:doc:`congestion`). Detailed routing ends with no marker in each.

Not done
--------

- The cause of the trunk's later arrival at sign-off was not traced further
  than the stage delays above.
- The scan_en buffer tree is a chain of up to 27 buffers from the west pin
  to the farthest clock gate, about 2.1 ns at SS on the clock-stage
  estimate. It meets the shift budget with the margin given in
  ``doc/release.rst``, but it was not rebuilt as a balanced tree.
