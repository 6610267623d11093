Clock skew of the macro hook-up
===============================

The whole run of 08:51 read 93.0 ps of clock skew, against 51.7 ps in the
run before it and the tree's own aim of 30 ps. ``make clock-tree`` measures
the clock arrival at every register and macro of the routed design, by unit,
port group, gate subtree and macro, one corner a session on extracted wires.

Diagnosis
---------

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
---

``flow/cts.tcl`` now aims each macro clock 30 ps ahead of the mean of the
macro's own read registers (its wrapper's ``rdata``), and a tree net that is
driven from more than 40 um away feeds the macro through a BUFx4 placed
beside the net's driver. The long wire then loads the tap, not the balanced
net. A first trial that only refused far nets (no tap) kept the skew down
but left the macros 18 to 68 ps late, which would have cost hold buffers on
every macro input.

Result
------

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
