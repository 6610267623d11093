Area and power recovery
=======================

Release 1.1 spent four fifths of its 54.8 mW outside the macros in registers
and their clock, although most registers load on only a few cycles of each
tone. ``make measure`` (``scripts/measure_units.py``) reads the routed DEF,
the cell LEFs and the per-instance power table of a sign-off run (the
workload on the final netlist at TT with extracted parasitics), and charges
every cell, its area and its power to a unit, and every buffer that layout
added to the class of path that it sits on. Its totals equal sign-off's
figures. The "before" column below is its run on the 17:20 layout of
release 1.1, the "after" column its run on the layout of the release 1.2
sign-off (the 23:44 run on commit ``5908389``).

Causes
------

- Registers. 18,809 of the 22,446 registers have a load enable. ASAP7 has no
  enabled flip-flop, so each one had a hold multiplexer (AO32, 18,605 of
  them, 2,170 um2) and clocked on every cycle: 31.3 mW of register power and
  13.0 mW in the tree, which was BUFx12 only.
- Setup repair. 9,144 ``rebuffer`` cells (682 um2): 4,150 inside the lanes,
  1,736 on SRAM write data, 464 on the ``scan_en`` tree.
- Hold repair. 2,963 hold buffers (244 um2): 992 on the ``ch_data`` inputs,
  1,081 inside the lanes, 443 on scan hops and 334 on macro inputs.

Fixes
-----

Synthesis gates the clock of each set of enabled registers on ICGx1 cells,
at most 32 registers a gate, and the hold multiplexers go. The gates' test
enables are moved to ``scan_en`` with the scan swap, every macro still takes
its clock from the tree above its read registers' gates, and the equivalence
check proves the gates with the hints that synthesis writes. Without the bit
limit synthesis cut the sets at 7 registers, 2,847 gates, and the tree put a
BUFx12 behind 2,574 of them.

Removing the multiplexers shortened many register-to-register paths, so
hold repair grew from 2,963 to 7,275 buffers on the gated netlist. The HB
delay cells, which the platform bars, are freed for hold repair alone. The
tree was built with BUFx12 only, and the leaves behind 800 bank gates took
2,240 buffers and 47 to 52 ps more insertion delay than a tree of BUFx4 to
BUFx12.

Trials
------

Each trial is a build from synthesis (or the stage that changed) to GDS at
two lanes. Area is the standard-cell area of the routed block, hold buffers
are the ``hold`` cells, and latency is the tree builder's report after the
tree (SS, estimated wires).

.. list-table::
   :header-rows: 1
   :widths: 9 31 10 10 8 8 8 8 14

   * - Run
     - Change
     - Cells
     - Area
     - Setup
     - Hold
     - Overflow
     - Hold buffers
     - Latency
   * - 17:12
     - release 1.1
     - 122,839
     - 18,426.6
     - +19.1
     - +10.3
     - 3
     - 2,963
     - 447.5 to 461.2
   * - 22:58
     - bank gates, no bit limit
     - 106,861
     - 17,548.2
     - +18.1
     - +0.6
     - 6
     - 7,570
     - 470.2 to 507.2
   * - 23:07
     - at most 32 bits a gate
     - 101,359
     - 16,673.3
     - +12.5
     - +10.1
     - 3
     - 7,275
     - 526.4 to 556.1
   * - 23:05
     - 32 bits, BUFx4 to BUFx12 tree
     - n/a
     - n/a
     - n/a
     - n/a
     - 26
     - n/a
     - 479.5 to 504.4
   * - 23:16
     - 32 bits, HB cells for hold
     - 100,106
     - 16,481.9
     - +11.7
     - +9.9
     - 7
     - 6,022
     - 526.4 to 556.1
   * - 23:21
     - 32 bits, HB cells, BUFx4 to BUFx12 tree
     - 99,899
     - 16,376.6
     - +15.4
     - +8.0
     - 6
     - 4,944
     - 479.5 to 504.4

Setup is the flow's slack at SS and hold the worst at FF, in ps; area is in
um2 and latency in ps. The run of 23:05 stopped at global routing on 26
congested edges, and the same tree on the netlist with HB cells routed with
6. The last row is the configuration of release 1.2, and the clean build of
the release sign-off gave the same DEF.

Two further trials were dropped. ``repair_timing -recover_power`` after the
tree was taken back by the repair itself (no area saved), and a clock slew
aim of 65 ps in place of 50 ps gave the same latency and left 12 congested
gcell edges.

Result
------

The layout of the release 1.2 sign-off has 99,899 cells of logic against
122,839 and 16,376.6 um2 of standard cells against 18,426.6, 11.1% less.
Power outside the macros on the workload fell from 54.8 to 29.4 mW, 46%
less. Both aims (10% and 15%) are met.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Unit
     - Cells 1.1
     - Cells 1.2
     - Area 1.1
     - Area 1.2
     - mW 1.1
     - mW 1.2
   * - lane 0 math
     - 24,300
     - 20,160
     - 3,535.9
     - 3,145.5
     - 8.78
     - 5.69
   * - lane 0 rest
     - 16,296
     - 13,190
     - 2,430.9
     - 2,084.2
     - 5.58
     - 2.66
   * - lane 1 math
     - 24,786
     - 20,373
     - 3,575.3
     - 3,159.2
     - 9.07
     - 5.89
   * - lane 1 rest
     - 16,251
     - 13,368
     - 2,453.6
     - 2,102.8
     - 5.69
     - 2.73
   * - ingest
     - 6,461
     - 4,785
     - 1,054.8
     - 835.6
     - 2.47
     - 1.28
   * - channel buffer
     - 10,856
     - 6,815
     - 1,571.9
     - 1,296.8
     - 2.98
     - 0.84
   * - packer
     - 10,359
     - 6,731
     - 1,642.7
     - 1,309.9
     - 3.48
     - 0.27
   * - SNR
     - 1,529
     - 1,602
     - 278.5
     - 281.0
     - 0.69
     - 0.64
   * - streamer
     - 10,985
     - 8,631
     - 1,697.4
     - 1,431.5
     - 3.10
     - 0.78
   * - reset tree
     - 16
     - 18
     - 3.8
     - 4.1
     - 0.01
     - 0.01
   * - top-level glue
     - 311
     - 559
     - 22.3
     - 33.5
     - 0.01
     - 0.02
   * - clock tree
     - 689
     - 3,667
     - 159.5
     - 692.6
     - 12.96
     - 8.63
   * - total
     - 122,839
     - 99,899
     - 18,426.6
     - 16,376.6
     - 54.82
     - 29.45

Area is in um2 and power in mW at TT on the workload. The clock tree row
holds the 803 bank gates (210.7 um2) and the tree's 2,861 buffers, which the
units no longer carry.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Power outside the macros, mW (sign-off classes)
     - 1.1
     - 1.2
     - Change
     - Share
   * - Clock tree and gates
     - 12.96
     - 8.63
     - -4.33
     - -33%
   * - Registers
     - 31.36
     - 10.95
     - -20.41
     - -65%
   * - Combinational
     - 10.50
     - 9.87
     - -0.63
     - -6%
   * - Total outside the macros
     - 54.82
     - 29.45
     - -25.37
     - -46%
   * - Block, macros' estimate included
     - 145.75
     - 120.37
     - -25.38
     - -17%

The registers behind bank gates clock only when they load, which took 65% of
the register power. The tree drives 803 gates and 3,637 ungated registers
in place of 22,446 flip-flops, and its leaves behind the gates are BUFx4 and
BUFx6f.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Added buffers by path class
     - Hold 1.1
     - Hold 1.2
     - Rebuffer 1.1
     - Rebuffer 1.2
   * - scan enable
     - 5
     - 4
     - 464
     - 465
   * - scan hop
     - 443
     - 1,921
     - 67
     - 85
   * - macro input
     - 334
     - 95
     - 1,736
     - 856
   * - input port
     - 992
     - 468
     - 9
     - 58
   * - lane-internal
     - 1,081
     - 1,600
     - 4,150
     - 2,710
   * - unit-internal
     - 48
     - 570
     - 1,999
     - 1,005
   * - cross-unit
     - 59
     - 285
     - 605
     - 523
   * - total (all classes)
     - 2,963
     - 4,944
     - 9,144
     - 5,881

The rebuffers fell by a third, most on SRAM write data and inside the lanes,
because the hold multiplexers no longer sit on the late paths. The hold
buffers rose by 1,981, although their area rose only from 244 to 325 um2
because 4,516 of them are HB delay cells. The gates took the multiplexer
off many short paths, and the scan hops took most of the rise, because
neighbouring flops of a chain now often hang under different bank gates
and leaf buffers. The ``ch_data`` inputs need half the hold buffers of
release 1.1.

Clock tree levels
-----------------

``make clock-tree`` (SS, extracted, no derate) on the final database of each
release gives the levels and arrivals below. A level counts the tree cells
and gates between the clock pin and the pin.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Point
     - Release 1.1 (17:12 build)
     - Release 1.2 (23:44 build)
   * - Lane 1 gate, CLK / GCLK
     - level 2, 115.3 / 135.5 ps
     - level 3, 144.9 / 167.0 ps
   * - Lane 0 gate, CLK / GCLK
     - level 5, 211.3 / 234.2 ps
     - level 4, 209.1 / 232.9 ps
   * - Ingest gate, CLK / GCLK
     - level 5, 229.2 / 254.8 ps
     - level 4, 209.8 / 238.4 ps
   * - Bank gates, CLK
     - none
     - levels 6 to 11, 302.7 to 450.6 ps
   * - Registers behind the lane gates
     - level 10, 398.2 to 428.0 ps
     - levels 11 to 13, 443.2 to 488.7 ps
   * - Ungated registers
     - levels 9 to 10, 411.0 to 451.6 ps
     - levels 10 to 12, 444.9 to 498.8 ps
   * - All registers, skew
     - 53.4 ps
     - 55.7 ps

Below each unit gate the tree now runs five to nine levels to a bank gate or
a leaf, and one or two more behind a bank gate. The tree builder balances
the ungated registers to the gated ones, so the whole tree came about one
level and 46 ps later. The unit gates still sit where the builder put them
on the trunk. Placing them nearer the root, or a hand-built trunk, was not
tried.

What stays open from the job: the math stage's registers are listed by live
range in the math stage notes (``doc/math_stage.rst``, Register live
ranges), and 765 of 3,826 bits a lane could share a register, but no
storage is shared yet. The scan chains are still ordered
by location and then by clock leaf, and the macro leads keep their aim of
30 ps before the read registers (47 to 105 ps reached). Neither was changed.
