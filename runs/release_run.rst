Release run
===========

The release run judged the layout of the closure round again with the
release bars, on commit ``10a681c``, which removed the VSS drop row from
``signoff/pending`` after the run of 12:18 passed that check. In a checkout
of that commit ``make final checks check-closure`` routed again, because
the routing stage now reads ``signoff/pending``, and wrote a DEF identical to
the 12:18 run's. The project's checks passed again. Then
``signoff run signoff/chebec_cbf.toml --release`` started at 13:50, with the
12:18 run's ``runs/signoff.csv`` in place for the record check.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 77 s
   PASS  placement    4 of 4 items passed, 96 s
   PASS  structure    6 of 6 items passed, 115 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  grid         7 of 7 items passed, 135 s
   PASS  coverage     3 of 3 items passed, 142 s
   PASS  crossings    2 of 2 items passed, 334 s
   PASS  equiv        6 of 6 items passed, 548 s
   PASS  lvs          7 of 7 items passed, 858 s
   PASS  bench        14 of 14 items passed, 1142 s
   PASS  macros       15 of 15 items passed, 1244 s
   PASS  electrical   13 of 13 items passed, 1990 s
   PASS  parasitics   3 of 3 items passed, 1994 s
   PASS  slack        36 of 36 items passed, 2002 s
   PASS  corners      11 of 11 items passed, 2002 s
   PASS  rtl          7 of 7 items passed, 2244 s
   PASS  power        3 of 3 items passed, 2498 s
   PASS  ir           2 of 2 items passed, 3541 s
   PASS  routing      6 of 6 items passed, 3787 s
   PASS  exceptions   3 of 3 items passed, 3996 s
   PASS  constrained  19 of 19 items passed, 3997 s
   PASS  clocks       10 of 10 items passed, 3998 s
   PASS  sdc          20 of 20 items passed, 3998 s
   PASS  gatesim      22 of 22 items passed, 4064 s
   PASS  drc          3 of 3 items passed, 6070 s
   PASS  mutants      2 of 2 items passed, 6089 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS chebec_cbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed, ir with VDD 2.02% and VSS 2.80% now that the pending
row is gone, and record found all 17 recorded figures within 2% of the
12:18 run's. The verdict is the release's sign-off: ``SIGNOFF PASS`` at the
accepted lane count (2), with the sustained workload at 225 cycles per tone
per lane against the specification's 256. Not applicable: frozen (no ECO),
antenna (the kit has no rules), rebuilt (no committed view), levels (one
level, no hardened block) and faults (none listed).
