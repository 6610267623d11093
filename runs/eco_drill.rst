ECO drill
=========

On release 1.4
--------------

The drill was built again with ``make eco ECO=eco/drill`` on the layouts of
release 1.4 (the builds of ``69cdd6a`` and ``a6804fa``), whose clock stage
copies spread bank gates into 2,557 gates of compact groups. The first try,
on the build of ``5320f10``, stopped in the patch derivation:

.. code-block:: text

   eco_patch: ERROR: 3134 key points have no twin, first clock gate of 16 registers
   (u_streamer.rpt_data[0]$_DFFE_PP_...); a changed clock gating or macro is not supported

The patch now names a bank gate and its copies (``NAME_copyN``) by the union
of the registers behind them, with the original's enable (``27cb576``), and
two new tests of ``make eco-tests`` cover a copy and a copy without its
original. On the release 1.4 layout the drill then gave the same patch as
on release 1.3:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 base
     - Release 1.4 base
   * - Changed key points, of all
     - 55 of 26,316
     - 55 of 26,316
   * - Spares used, farthest
     - 46 gates and 1 flop, 34.8 um
     - 46 gates and 1 flop, 34.8 um
   * - Edits, nets touched
     - 471, 108
     - 471, 108
   * - Old wire removed
     - 782.5 um
     - 757.1 um
   * - Cells added, removed, moved or resized
     - none
     - none (419,294 cells on ``a6804fa``, 419,304 on ``69cdd6a``)
   * - Self-check, drill bench
     - PASS, DRILL BENCH PASS
     - PASS on 2,048 fresh patterns, DRILL BENCH PASS on both (28 s and
       21 s)

Its variant sign-off ran on the release layout itself: the drill's build
of ``a6804fa``, whose routed database and final DEF equal those of the
release run bit for bit, with the configuration of ``0eb715b`` (the same
checks; only its comments name release 1.4).
``signoff run signoff/chebec_cbf_eco_drill.toml --only
logic,timing,layout,decks,frozen,goals -j 8`` started at 21:32 and took 55
minutes:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 120 s
   PASS  structure    6 of 6 items passed, 158 s
   PASS  placement    4 of 4 items passed, 165 s
   PASS  crossings    2 of 2 items passed, 353 s
   PASS  equiv        6 of 6 items passed, 557 s
   PASS  frozen       9 of 9 items passed, 782 s
   PASS  grid         7 of 7 items passed, 790 s
   PASS  macros       15 of 15 items passed, 961 s
   PASS  parasitics   3 of 3 items passed, 1066 s
   PASS  electrical   13 of 13 items passed, 1066 s
   PASS  slack        36 of 36 items passed, 1080 s
   PASS  corners      11 of 11 items passed, 1081 s
   PASS  lvs          7 of 7 items passed, 1135 s
   PASS  power        3 of 3 items passed, 1614 s
   PASS  ir           2 of 2 items passed, 1995 s
   PASS  routing      6 of 6 items passed, 2150 s
   PASS  exceptions   3 of 3 items passed, 3128 s
   PASS  constrained  19 of 19 items passed, 3130 s
   PASS  clocks       10 of 10 items passed, 3130 s
   PASS  sdc          20 of 20 items passed, 3131 s
   PASS  drc          3 of 3 items passed, 3260 s
   PASS  rtl          7 of 7 items passed, 3286 s
   ERROR goals        5 of 6 items passed, 0 s
           error lane_cycles_per_tone: this run measured no figure bench_cycles_per_tone; ...
           pass die_area_um2: 68721 (at most 68721)
           pass cells_added: 0 (at most 0)
           pass cells_removed: 0 (at most 0)
           pass cells_resized: 0 (at most 0)
           pass cells_moved: 0 (at most 0)
   SIGNOFF FAIL chebec_cbf_eco_drill (not signed off): 22 passed; failed: goals; not applicable: antenna;
   not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, faults, record

All 22 checks of the logic, timing, layout and decks groups and ``frozen``
passed, and so did the drill's own goals: no cell added, removed, resized or
moved, and the die unchanged, with 110 nets rerouted. The one error is the
locked ``lane_cycles_per_tone`` goal, which rests on the locked bench and
errs in every drill run, as on release 1.3 (below); the function group was
not run for the same reason, and the drill's own bench stands in for it.
Against the release run, the drill read the same worst setup slack at SS
(+22.8 ps, an SRAM write from ingest), hold at FF of +4.82 ps against
+4.86 ps, 125.0 mW with 13.22 mW in the clock tree, a VSS drop of 1.95%
and 1.1488e6 um of wire against 1.1477e6 um.

Earlier on 1.4, the same variant was run on the layout of ``69cdd6a``, which
differs from the release only in the routing stage's slew margin: size,
structure, placement, grid, crossings and equiv passed before the run was
stopped at 18:44 for memory beside the release run, and a run of
``--only frozen,placement,goals`` (18:49, 306 s) gave the same goals as
above.
The sections below are those of the drill on release 1.3.

On release 1.3
--------------


The drill in ``eco/drill/`` proves the metal-only ECO path on the routed
database of release 1.3. It rounds the SU 4/2 psi of both lanes to the
nearest index with saturation at 3, and marks a partly filled last report
beat in bit 255 from a new register in the streamer. It was first built
with ``make eco ECO=eco/drill`` at 06:58 on the release layout (the 05:46
build, rebuilt at 06:57 from commit ``60d19c0`` with the same figures). It
was built again at 10:33 on a new machine, on the layout of the release
run's clean checkout of ``f99c86b``, whose flow report gives the 05:46
build's cells, area, slack and 12 edges of overflow, and a third time at
13:02, after the stage stopped renaming the used spare flop (Sign-off,
below). The later builds gave the same patch (471 edits, 47 spares,
farthest 34.8 um), the same 782.5 um of removed wire, the same slack of the
whole design and a passing bench; the wire lengths by layer and the timing
of the changed registers below were measured on the first build and not
again. The third build was signed off as the variant
``signoff/chebec_cbf_eco_drill.toml``.

Patch
~~~~~

The patch derivation compared 26,316 key points of the routed netlist and
the netlist of the changed RTL. It found 55 changed: 26 ``psi_indices``
registers in each lane, ``u_streamer.rpt_data[255]`` and
``u_streamer.skid_data[255]``, and the new register
``u_streamer.partial_last``. The cones of the changed functions, cut at nets
that the release netlist already has, took 27 gates of the new netlist and
44 base nets (9 of them inverted). Mapped onto the spare types they came to
46 gates and one flip-flop:

.. list-table::
   :header-rows: 1

   * - Type
     - Used
   * - ``INVx1``
     - 14
   * - ``AOI21x1``
     - 9
   * - ``OAI21x1``
     - 7
   * - ``AO22x1``
     - 5
   * - ``NOR2x1``
     - 5
   * - ``NAND2x1``
     - 3
   * - ``AOI22x1``
     - 2
   * - ``OAI22x1``
     - 1
   * - ``DFFHQNx1``
     - 1

The self-check applied the 471 edits to the base netlist and found all key
points equal to the new netlist over 2,048 fresh random words.

Spares used and left
~~~~~~~~~~~~~~~~~~~~

Each group is counted with the region of the changed register nearest to
it. The region's groups are those within 40 um of its changed registers,
the reach of the mapping.

.. list-table::
   :header-rows: 1

   * - Region
     - Groups used
     - Spares used
     - Farthest spare from its ideal place
     - Spares left in the region's groups
   * - Lane 1 (x = 205 to 230 um)
     - 2
     - 17
     - 16.0 um
     - 163 of 180
   * - Lane 0 (x = 379 to 420 um)
     - 4
     - 23
     - 34.8 um
     - 187 of 210
   * - Streamer (x = 440 um)
     - 2
     - 7, with the flip-flop
     - 17.1 um
     - 83 of 90

The two lanes' patches differ in size (23 and 17 spares) for the same RTL
change, because each lane's cut lands on the nets that its own netlist
offers. The farthest gate, an AOI21 of lane 0, went to group 38 in the upper
row, 34.8 um from its ideal place (Manhattan), because the two AOI21 cells
of each of the two nearest groups (17 and 39) were already taken. With two
AOI21 and two OAI21 a group, these run out first, and the mapping leaves one
gate to drive up to 13 register inputs across a lane.

Wires
~~~~~

The edits touched 108 nets: 47 new ones, the nets of the cut, the D pins of
the changed registers and the spares' tie nets. Their old wire (782.5 um)
was removed, and global and detailed routing of the touched nets took 9 s.
The nets that the patch drives or reads had 495.5 um of wire in the release
and 1,789.9 um after the drill:

.. list-table::
   :header-rows: 1

   * - Layer
     - Release (um)
     - Drill (um)
   * - M2
     - 92.7
     - 228.5
   * - M3
     - 128.3
     - 310.9
   * - M4
     - 104.2
     - 505.9
   * - M5
     - 73.7
     - 397.9
   * - M6
     - 95.6
     - 343.7
   * - M7
     - 1.0
     - 3.0

M1, M8 and M9 carry no change. The router may move other wires to make way,
which these lengths leave out. No cell was added, removed, moved or resized,
as the stage checked on the database.

Timing
~~~~~~

.. list-table:: Flow timing, extracted, functional mode
   :header-rows: 1

   * - Figure
     - Release
     - Drill
   * - Setup at SS, whole design
     - +16.1 ps
     - +16.1 ps
   * - Hold at FF, whole design
     - +5.0 ps
     - +5.0 ps
   * - Setup at SS, worst changed register
     - +246.9 ps (``rpt_data[255]``)
     - +165.8 ps (``psi_indices[36]`` of lane 0)
   * - Hold at FF, worst changed register
     - +27.6 ps (``rpt_data[255]``)
     - +30.6 ps (``skid_data[255]``)

The worst patched path runs from lane 0's psi loop through three base gates
and six spares to a spare inverter that drives 13 ``psi_indices`` registers
(104 ps for that inverter alone). Timing needed no repair, so none was made.

Run time
~~~~~~~~

``make eco`` took about three minutes at 06:58, with four threads and a
sign-off run beside it: synthesis of the changed RTL 36 s (its first run at
05:27, which the 06:58 run could keep because the sources had not changed),
the netlist of the base 3 s, the patch derivation 50 s, rewiring and routing
22 s, and the GDS 33 s. The 10:33 build, from an empty ECO folder with the
synthesis included, took 2 min 13 s of wall time with four threads beside a
sign-off run and a CI run.

Sign-off
~~~~~~~~

``signoff run signoff/chebec_cbf_eco_drill.toml --only logic,timing,layout,decks``
ran on the third build from 13:05 to 14:43, four checks at a time, beside a
CI run. Every check of the four groups passed; the verdict is PARTIAL
because ``--only`` leaves the other groups out:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 132 s
   PASS  structure    6 of 6 items passed, 163 s
   PASS  placement    4 of 4 items passed, 173 s
   PASS  grid         7 of 7 items passed, 252 s
   PASS  crossings    2 of 2 items passed, 339 s
   PASS  frozen       9 of 9 items passed, 654 s
   PASS  equiv        6 of 6 items passed, 860 s
   PASS  lvs          7 of 7 items passed, 937 s
   PASS  electrical   13 of 13 items passed, 1559 s
   PASS  parasitics   3 of 3 items passed, 1559 s
   PASS  slack        36 of 36 items passed, 1566 s
   PASS  corners      11 of 11 items passed, 1566 s
   PASS  power        3 of 3 items passed, 2477 s
   PASS  macros       15 of 15 items passed, 2638 s
   PASS  ir           2 of 2 items passed, 2883 s
   PASS  exceptions   3 of 3 items passed, 3390 s
   PASS  constrained  19 of 19 items passed, 3393 s
   PASS  clocks       10 of 10 items passed, 3394 s
   PASS  sdc          20 of 20 items passed, 3395 s
   PASS  rtl          7 of 7 items passed, 4108 s
   PASS  routing      6 of 6 items passed, 4192 s
   PASS  drc          3 of 3 items passed, 5851 s
   figures: synth_cells=85831 die_area_um2=68721 core_area_um2=66347 cell_area_um2=16460 wire_length_um=1.1345e+06 power_mw=120.18 period_ns=0.9009 setup_slack_ns=0.023815 hold_slack_ns=0.010672 timed_endpoints=97444 exceptions=4 excepted_endpoints=32
   SIGNOFF PARTIAL chebec_cbf_eco_drill (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The drill's own goals need only the ``frozen`` figures, so a run of
``--only frozen,placement,goals`` beside it (13:05, 377 s) judged them:

.. code-block:: text

   pass cells_added | 0 (at most 0)
   pass cells_removed | 0 (at most 0)
   pass cells_resized | 0 (at most 0)
   pass cells_moved | 0 (at most 0)
   pass die_area_um2 | 68721 (at most 68721)
   error lane_cycles_per_tone | this run measured no figure bench_cycles_per_tone

Against the release run, sign-off read the same worst setup slack at SS
(+23.8 ps, the same lane 1 CORDIC path), hold at FF of +10.67 ps against
+10.68 ps, 120.18 mW against 120.17 mW, and 1.1345e6 um of wire against
1.1334e6 um: the router also moved wires of untouched nets to make way.
Sign-off's ``frozen`` check counted 113 rerouted nets. The locked limits'
``lane_cycles_per_tone`` goal rests on the locked bench, which the drill
cannot run, so that goals item errs in every drill run, and the function
group (lock, design, bench, coverage, mutants, gatesim) was not run: the
locked bench checks the release's function, which the drill changes on
purpose. The drill's own bench below stands in for it.

Two earlier sign-offs of the drill failed, and each failure changed the
stage:

- On the 06:58 build, ``equiv`` failed on the two report registers behind
  the new register: the spare flop that held it kept its spare name, and
  the proof found no partner for it in the changed RTL's netlist. The stage
  was changed to rename the used spare flop as its register.
- On the 10:33 build, which carried that rename, the groups above passed
  (22 checks), but ``frozen,goals`` read one cell added and one removed,
  because the cell counts go by name, while ``base_layers`` showed the same
  cells in the same places. The stage now keeps every cell name and writes
  ``patch/reference.v``, the changed RTL's netlist with each new register
  named as its spare, which the variant takes as ``files.synth``. A trial of
  that pairing on the 10:33 layout (``--only equiv,frozen,goals,placement``)
  gave equiv 6 of 6 and all four cell counts 0 before the stage was
  changed.

``rtl`` compares the layout with the changed RTL itself, so the renamed
reference stands between the layout and synthesis only, where it changes
one instance name.

Bench
~~~~~

``eco/drill/bench.sh build/eco/drill/flow/6_final.v`` ran the routed netlist
of the drill in the top-level testbench against the drill model on six
soundings, with the kit's cell models: ``DRILL BENCH PASS`` in 28 s, all six
reports equal to the drill model bit for bit. The comparison of the two
models found 160 SU 4/2 psi indices rounded up (82 in lane 0, 78 in lane 1),
one saturation in each lane, five marked last beats and one full last beat
without a mark, and no other difference. The same bench on the release
netlist fails with exactly those differences. The first ECO netlist of the
drill failed the bench with bit 255 unknown: the spare flops had no clock,
because the spare stage skipped pins of signal type CLOCK. The stage was
mended and the release rebuilt before this run.

What limited it
~~~~~~~~~~~~~~~

- The AOI21 and OAI21 spares run out first (two of each a group). A larger
  patch would take them from groups further away.
- One spare drives every load of a patch net, so a net that feeds many
  registers ends on a single x1 gate.
- The spare flip-flop that the drill used is not on a scan chain.
- The locked testbench and the function group do not apply, because the
  drill changes the function.
