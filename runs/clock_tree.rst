Clock tree
==========

Release 1.4 builds the clock by design in ``flow/cts.tcl``, as the
specification's clock plan lays out. Release 1.3 had the stock tree builder's
tree, balanced over the whole strip. Both columns below are on the routed and
extracted database with the same netlist and the same placement, read by
``make clock-tree`` one corner a session without derate, and by ``make
measure-buffers``. The 1.4 column is the release layout, the build of
a6804fa, whose clock stage equals that of 6b8a98d: ``make clock-tree``
reads the same arrivals on both.
The sign-off figures of both releases are in the release notes of the
documentation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Cells from the pin to a register
     - 10 to 13
     - 8 to 11 (eight, plus up to three delay cells)
   * - Unit gates' clock pin at SS (level)
     - 151.3 to 237.0 ps (3 to 5)
     - 103.8 to 104.0 ps (2)
   * - Register arrival at SS
     - 452.6 to 528.4 ps
     - 363.2 to 438.2 ps
   * - Register skew at SS, FF
     - 75.8, 37.1 ps
     - 75.0, 81.8 ps
   * - Register arrival at FF
     - 268.0 to 305.1 ps
     - 224.1 to 305.9 ps
   * - Tree buffers, clock gates
     - 2,917, 806
     - 1,012, 2,560
   * - Clock wire on M2/M3/M4/M5/M6/M7 (``make doc/images/chebec_cbf_clock.png``)
     - 6.7/16.0/20.7/9.6/23.9/6.3 mm (83.2)
     - 8.8/21.8/19.1/4.4/5.8/3.8 mm (63.7)
   * - Hold buffers (scan hops)
     - 4,648 (1,784)
     - 6,272 (524)
   * - Clock-tree power, TT workload (sign-off's power table)
     - 8.37 mW
     - 13.22 mW

Arrivals by unit and gate, at SS (mean, spread):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.3
     - Release 1.4
   * - Lane 0, lane 1
     - 478.9, 476.4 ps (37.2, 43.9)
     - 392.5, 395.1 ps (63.3, 59.4)
   * - Ingest, channel buffer
     - 489.7, 490.6 ps (69.6, 52.2)
     - 399.8, 410.3 ps (64.8, 53.5)
   * - SNR, packer, streamer
     - 471.3, 471.9, 472.5 ps (39.2, 43.0, 39.0)
     - 398.9, 406.1, 392.8 ps (41.2, 59.5, 42.7)
   * - Ungated, behind a unit gate
     - 478.3 ps (75.8), 477.2 to 480.0 ps (35.1 to 43.9)
     - 403.7 ps (68.8), 391.0 to 393.9 ps (45.7 to 49.8)
   * - Port registers ``ch_*``, ``rpt_*``
     - 497.0, 467.6 ps (44.7, 15.5)
     - 405.1, 391.9 ps (35.5, 11.6)

Hold buffers by path class (``make measure-buffers``):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.3
     - Release 1.4
   * - scan enable, clock-gate enable, reset
     - 2, 0, 1
     - 11, 0, 2
   * - scan hop
     - 1,784
     - 524
   * - macro input, macro output
     - 83, 0
     - 905, 0
   * - input port, output port
     - 458, 13
     - 504, 86
   * - lane-internal, unit-internal, cross-unit
     - 1,403, 759, 145
     - 3,248, 660, 332
   * - total
     - 4,648
     - 6,272

What the design bought
----------------------

Every unit gate now stands at the centre of the trunk and clocks at 104 ps
(151 to 237 ps before), so the gated fan-out starts early. The latest
register comes 90.2 ps earlier at SS. The clock wire fell by a fifth, most
of it on M5 and M6, where the stock tree ran its H-tree. The scan chains
visit their clusters from the latest clock to the earliest, and the scan-hop
hold buffers fell from 1,784 to 524.

What missed
-----------

The skew did not fall. ``make clock-tree`` splits the register spread by
the tree cells above each register (branch lines: ancestor 1 is the leaf
driver, 2 the cluster buffer, 3 the tap or a delay cell in front of the
cluster) and gives the share of the arrival variance that lies between the
groups of each ancestor. On the release layout:

.. list-table::
   :header-rows: 1

   * - Between the groups of
     - SS, clock stage
     - SS, routed
     - FF, clock stage
     - FF, routed
   * - 403 cluster buffers and delay cells (ancestor 2)
     - 76.9%
     - 88.5%
     - 93.8%
     - 97.4%
   * - 102 taps and delay cells (ancestor 3)
     - 59.3%
     - 79.2%
     - 89.3%
     - 95.4%
   * - Their group means
     - 368.9 to 408.3 ps
     - 379.6 to 430.2 ps
     - 223.1 to 263.7 ps
     - 233.7 to 299.1 ps

The clock stage columns are the clock stage's database on placement
estimates (``CLOCK_TREE_PLACEMENT=1``). The leaf drivers and the copies of
the bank gates add little: below the cluster buffers lie 11.5% of the
variance at SS and 2.6% at FF. The spread is set at the taps, for two
reasons. Routing brought the clock to the taps 6 to 29 ps later than the
placement estimate at SS (tap inputs in the sink files of ``make
clock-tree``): to those of lane 0 by 8 to 18 ps, to those of the core
domain by 19 to 29 ps, most to the tap farthest from its spine buffer (core
tap 8, 167 um away: +29.4 ps). And the stage balances at SS only: the HB
delay cells in front of 22 taps and 45 clusters lose more of their delay at
FF than buffers and wires do. The clock reaches the 22 taps behind delay
cells at FF in 0.63 to 0.68 of its time at SS, and the 32 others in 0.68
to 0.74, so at FF the delayed lane 0 and ingest taps come first and the far
core taps last. That is also why the skew at FF (81.8 ps)
is larger than at SS (75.0 ps). The tap level was evened out on estimates
at one corner and is the place to balance again on the routes at both. The
hold repair pays for the skew inside the lanes (1,403 to 3,248 buffers), on
the SRAM inputs (83 to 905, with the extra margin that the routing stage
now gives them) and at the outputs (13 to 86).

A clock stage without the delay cells at the taps, leaving the evening out
to the clusters, read 335.6 to 407.4 ps at SS (71.8 ps) and 203.6 to 269.6
ps at FF (66.0 ps) on the same estimates, worse at both corners; it was not
kept.

Clock power
-----------

``make measure`` splits the clock-tree power of the sign-off's power table
(TT, extracted, the workload's activity) by the role and the level of each
clock cell. It was run on the release layouts of 1.3 and 1.4 with their
release runs' tables; the totals equal the sign-off's clock figures, 8.37
and 13.22 mW. Dynamic power of a cell includes the switching of the nets
that it drives.

.. list-table::
   :header-rows: 1

   * - Role (1.4)
     - Cells
     - Load pins
     - mW
   * - Trunk: feeders, centre buffers, spines, taps
     - 69
     - 481
     - 1.40
   * - Cluster buffers
     - 396
     - 2,999
     - 6.09
   * - Leaf buffers
     - 442
     - 3,737
     - 2.98
   * - Bank gates, bank gate copies
     - 803, 1,754
     - 7,649, 11,160
     - 0.79, 1.28
   * - Macro feeds, delay cells, unit gates
     - 31, 74, 3
     - 31, 75, 3
     - 0.53, 0.13, 0.01

By the nearest gate above each cell (``make measure``, clock tree by gate):

.. list-table::
   :header-rows: 1

   * - Part of the tree
     - Release 1.3
     - Release 1.4
   * - Ungated, and below a unit gate only
     - 849 cells, 6.54 mW
     - 1,015 cells, 11.14 mW
   * - Below a bank gate, the gates included
     - 2,874 cells, 1.82 mW
     - 2,557 cells, 2.06 mW

The trunk and the delay cells are a small part. What costs is where the
bank gates stand. In release 1.3 the stock builder put the 803 bank gates
high in their branches (they drove 875 pins), and 2,071 of its buffers sat
below them, where the clock runs only while the bank is enabled. In release
1.4 every bank gate is a leaf driver, and its copies bring them to 2,557,
so every buffer of the tree stands above the bank gates and runs whenever
its unit gate is open: the 396 cluster buffers,
291 of them BUFx12 or larger after the sizing, drive the clock pins of 2,999
leaf drivers. The HB delay cells take 0.13 mW, and the trunk with its
wider wires 1.40 mW. A tree that meets the aim needs the gates above their
leaf buffers again, or far fewer copies with smaller cluster cells.

Clock power trials
~~~~~~~~~~~~~~~~~~

Three variants of the clock stage aimed at the power, each run on the
release 1.4 placement (the build of a6804fa, ``make cts`` at 6 threads) and
read on the clock stage's database with placement estimates: ``make
clock-power`` on the release run's activity table, and ``make clock-tree``
with ``CLOCK_TREE_PLACEMENT=1``. ``make clock-power`` read 13.21 mW on the
routed release database with the sign-off's TT parasitics, against the
sign-off's 13.22 mW; on the clock stage's database the same tree reads
13.46 mW.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Clock stage
     - Clock power
     - Registers at SS (skew)
     - Registers at FF (skew)
   * - Release 1.4
     - 13.46 mW
     - 351.1 to 408.4 ps (57.2)
     - 213.1 to 269.0 ps (55.9)
   * - 1: one bank gate copy per tap column, hung on the tap, over leaf
       buffers of its compact groups (653 copies, 1,717 gated leaf
       buffers)
     - 12.35 mW
     - 366.8 to 443.7 ps (77.0)
     - 222.1 to 300.1 ps (78.0)
   * - 2: cluster buffers from BUFx6f in place of BUFx12, taps BUFx6f and
       BUFx12 in place of BUFx8 and BUFx16f
     - 12.49 mW
     - 349.4 to 446.7 ps (97.3)
     - 210.9 to 268.7 ps (57.9)
   * - 3: both
     - 11.77 mW
     - 346.1 to 435.7 ps (89.6)
     - 209.5 to 289.9 ps (80.4)

None comes near 8.36 mW, and each adds 20 to 40 ps of skew at SS. In the first,
the 703 gates over leaf buffers hang on the taps beside the cluster
buffers, and the taps' load took 94 more tap buffers (3.16 mW on the trunk
against 1.40). An ICGx5 cannot drive its leaf buffers as fast as a sized
cluster buffer: the latest group at the cluster level came at 463.0 ps
against 417.9 ps, and the stage added 423 delay cells to even out the
rest. In the second, the three sizing rounds made 391 steps up on cluster
buffers that came late, and the cluster level fell only from 6.13 to
5.18 mW. The 442 leaf buffers of the ungated registers and of those under
the unit gates run on every cycle and take 3.0 to 3.3 mW in the release
and in the second trial. The release 1.3 tree reached 8.37 mW with smaller
buffers and 90 ps more insertion delay. None of the trials was kept or
routed.

Area and power, release 1.3 against 1.4
---------------------------------------

``make measure-compare`` on the routed DEF and the sign-off power table of
each release run (1.3: the release run of 8179725, 1.4: the release run of
a6804fa). Power is at TT on the workload, dynamic unless named otherwise,
and leaves out the macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
     - Change
   * - Standard cells
     - 101,318
     - 103,056
     - +1.7%
   * - Standard-cell area
     - 16,460.1 um2
     - 16,895.7 um2
     - +2.6%
   * - Registers
     - 22,546
     - 22,546
     - 0
   * - Clock tree cells
     - 3,723
     - 3,572
     - -4.1%
   * - Clock tree area
     - 663.0 um2
     - 944.2 um2
     - +42.4%
   * - Clock tree power
     - 8.36 mW
     - 13.21 mW
     - +58.0%
   * - Register power
     - 11.01 mW
     - 11.02 mW
     - +0.1%
   * - Combinational power
     - 9.66 mW
     - 9.62 mW
     - -0.4%
   * - Standard-cell leakage
     - 0.21 mW
     - 0.20 mW
     - -3.3%
   * - Power outside the macros
     - 29.24 mW
     - 34.06 mW
     - +16.5%

The units' own power moved by 0.02 mW at most; the rise is the clock
tree's. 1,624 of the 1,738 more cells are hold buffers, and the clock tree
has 151 cells fewer.

Trials
------

Each trial ran the clock stage on the placement of release 1.3. The first
rows read the clock-stage database with placement estimates, the rows
marked routed the extracted routed database, all at SS without derate.

.. list-table::
   :header-rows: 1
   :widths: 52 24 12 12

   * - Tree
     - Registers
     - Skew
     - Kept
   * - Binary H-tree trunk of five levels, stock builder below 40 taps
     - 333.3 to 579.7 ps
     - 246.4 ps
     - no
   * - Two half spines, stock builder below the taps (four settings)
     - best 380.9 to 536.6 ps
     - 155.8 ps
     - no
   * - As above, bank gates sized and left to drive their registers
     - 339.5 to 730.1 ps
     - 373.3 ps
     - no
   * - Own clusters and leaves, each bank gate driving its registers
     - 317.8 to 588.0 ps
     - 270.2 ps
     - no
   * - Bank gates copied for compact groups, sized towards the median,
       crowded taps shared, copies on their own column's tap; routed
       (969eb46)
     - 333.2 to 442.1 ps
     - 109.0 ps
     - no
   * - Taps at their clusters, spines at the weight of their taps, delay
       cells before early groups; routed (5320f10)
     - 367.0 to 446.9 ps
     - 79.8 ps
     - yes
   * - Delay chains of BUFx2 in place of the HB delay cells; routed
     - 352.2 to 447.6 ps
     - 95.4 ps
     - no
   * - Every macro fed through a tap buffer
     - global routing left 16 edges, over the 12 allowed
     -
     - no
   * - Macros hung on the tree before the sizing; routed
     - 370.0 to 555.7 ps
     - 185.7 ps
     - no

The stock builder below the taps built six to eight levels even for a
column of 32 um, because it balanced every register against the deepest
bank gate behind it, so it was dropped for the flow's own leaves. Feeding
every macro through a tap buffer took the macro feeds up to the trunk's
centre, and their long wires congested the strip. Hanging the macros before
the sizing led the sizing to even out groups that the macro buffers then
moved, and left 3,865 hold buffers on macro inputs.

First sign-off
--------------

``signoff run --only timing,layout --record`` on the build of 5320f10
(started 16:54) failed two items:

.. code-block:: text

   FAIL  slack   fail hold/func/FF: -0.002711 ns (at least 0), u_ingest.tone_data[279]$_DFFE_PP_/QN
                 to u_chanbuf.g_bank[11].u_sram.u_macro/wd_in[24]; 1 of 50216 endpoints miss
   FAIL  ir      fail drop/VDD: 3.4199 % (at most 3), 23.9 mV at clkbuf_macro_tap_4_5 (255.609, 24.84)

The hold miss is an SRAM write-data input on a broadcast net with a 158 ps
edge, which the routing stage had read met with its 5 ps margin. The
routing stage now reads 16 ps of hold uncertainty at the SRAM clock pins in
place of 8 (a431ad7). The drop sat among 13 macro tap buffers that the SRAM
hook-up had put at the trunk's centre, each driving a wire across up to
half the strip: the walk up the tree had climbed to the centre because each
of the eight levels below is a large step in time. The walk now ends at the
spines, and a spine or a far net feeds a macro through a tap at its pin
nearest the macro (6b8a98d). The release run of bf2a031 then read another
SRAM input 1.3 ps short of hold, and that of 69cdd6a one pin over its slew
limit (hold20807/A, 335.5 ps against 320 ps at SS): the repair on the
extracted routes now reads 30 ps of hold uncertainty at the SRAM clock pins
(69cdd6a) and keeps 10% of each slew limit in hand (a6804fa).

Loop slack
----------

The worst loop slack fell from +31.1 ps (release 1.2) to +20.8 ps in
release 1.3 (lane 0 phi loop, ``iteration[2]`` to ``angle_reg[17]``). The
path itself is the CORDIC step of the loop (789 ps of data). Its launch and
capture registers sit behind two bank gates whose branches part after the
lane gate's first buffer: the launch clock arrived at 506.9 ps and the
capture clock at 435.8 ps with the derates, so 71 ps of skew ran against
the path. The loss was the tree's, not the spare groups' or the repair's.

On the release 1.4 layout (``make loop-slack`` on the build of 6b8a98d) the
loops read +20.7 ps (lane 0 phi), +35.6 ps (lane 0 psi), +23.0 ps (lane 1
phi) and +39.3 ps (lane 1 psi). The worst is again the lane 0 phi loop,
``iteration[0]`` to ``angle_reg[17]``, now 0.1 ps short of the +20.8 ps
that release 1.3 held. Its two registers share the clock down to one
cluster buffer, and part under two bank-gate leaves: an ICGx5 copy with 14
registers (43.7 ps) launches and an ICGx3 with 9 (28.3 ps) captures, so
15 ps of skew still runs against the 808 ps data path. On the build of
5320f10, with the macros fed from the trunk's centre, the worst loop had
read +22.7 ps.

Macro hook-up (release 1.2)
---------------------------


The whole run of 08:51 read 93.0 ps of clock skew, against 51.7 ps in the
run before it and the tree's own aim of 30 ps. ``make clock-tree`` measures
the clock arrival at every register and macro of the routed design, by unit,
port group, gate subtree and macro, one corner a session on extracted wires.

Diagnosis
~~~~~~~~~

On the 08:51 database at the slow corner it read a register skew of
90.0 ps. The gated lanes were not early because of their gates: the
registers on no hooked net sat at the tree's design point (397.8 ps mean,
the tree builder's own 388 to 413 ps), and everything else was late.

.. code-block:: text

   unit   lane 0                         5345   369.2   381.2   456.5    87.3
   unit   ingest                         1197   430.7   440.2   446.9    16.2
   unit   channel buffer                 1842   431.9   439.8   453.1    21.2
   macro  all macros                       18   306.1   376.6   423.7   117.6

Timing the clock-tree stage with the 18 macro clock buffers disconnected
gave a spread of 24.6 ps, and with them connected 100.7 ps. The tree script
fed each macro's buffer from whatever tree net brought the macro clock
nearest 30 ps ahead of one nearby register, walking up the tree without a
limit. Three balanced nets took all 18 buffers, one of them with 467 um of
new wire, and the 1,288 to 5,885 registers below them came out 23 to 55 ps
late. The lead was also measured against the register nearest the pin,
which for some macros belonged to another macro, so the leads ranged from
-30 to +105 ps.

Fix
~~~

``flow/cts.tcl`` now aims each macro clock 30 ps ahead of the mean of the
macro's own read registers (its wrapper's ``rdata``), and a tree net that is
driven from more than 40 um away feeds the macro through a BUFx4 placed
beside the net's driver. The long wire then loads the tap, not the balanced
net. A first trial that only refused far nets (no tap) kept the skew down
but left the macros 18 to 68 ps late, which would have cost hold buffers on
every macro input.

Result
~~~~~~

Same netlist (registered channel port), same placement, slow corner, routed
and extracted, no derate:

.. list-table::
   :header-rows: 1

   * - Figure
     - 08:51 database
     - Trial of 10:53
   * - Register skew
     - 90.0 ps
     - 37.8 ps
   * - Spread within lane 0, lane 1
     - 87.3, 86.0 ps
     - 34.5, 28.4 ps
   * - Port registers ch_*, rpt_* (mean arrival)
     - 439.1, 406.0 ps
     - 405.8, 391.9 ps
   * - Macro lead on their read registers
     - -30 to +105 ps
     - 29.7 to 80.0 ps
   * - Hold slack, fast corner (flow report)
     - +10.4 ps
     - +10.9 ps

At the fast corner the trial read 26.9 ps of register skew. The trial also
extracts with the kit's via resistance (:doc:`timing_correlation`), which
the 08:51 column's flow did not, so its arrivals are a little later for
the same tree. The sign-off
figures of the final layout are in :doc:`signoff_closure`.
