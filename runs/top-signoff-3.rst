Top sign-off after the update-path revision
===========================================

Run ``top-signoff-3``: ``signoff run signoff/qsch_top.toml -j 8 --record`` on the revised top (routed in run ``top-route-3``) with the slices of ``slice-route-3``, each counted at 35.3 mW. The verdict is SIGNOFF PASS, with 29 checks passed, the levels check reading the slice's run ``slice-signoff-4``. An earlier run on the same layout failed its mutants (24 of 30), its levels (the slice's run then failed its mutants) and its goals, whose two pending rows no longer hid a failure. Tests for four survivors were added, the pending rows were removed, and the slice was signed off again.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-signoff-2`` (frozen RTL)
     - ``top-signoff-3``
   * - setup slack, slow corner
     - +67.8 ps
     - +66.4 ps
   * - hold slack, fast corner
     - +6.8 ps
     - +17.6 ps
   * - static drop, VDD and VSS
     - 1.62% and 1.97%
     - 1.39% and 1.16%
   * - loaded and single-slice rate
     - 0.9665, 0.2413
     - 1.0000, 0.2500
   * - mutants, whole draw and control
     - 28 of 30, 16 of 20
     - 28 of 30, 15 of 20
   * - coverage, lines and branches
     - 98.9%, 98.6%
     - 99.1%, 98.8%
   * - power
     - 178.1 mW
     - 180.5 mW

The two survivors of the whole draw are argued in the specification. The goals ``bench_loaded_dispatch_per_cycle`` and ``bench_single_slice_dispatch_per_cycle`` pass without a pending row.

Report lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 24 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  parasitics   3 of 3 items passed, 159 s
   PASS  electrical   13 of 13 items passed, 159 s
   PASS  slack        42 of 42 items passed, 161 s
   PASS  corners      11 of 11 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 322 s
   PASS  bench        16 of 16 items passed, 346 s
   PASS  crossings    6 of 6 items passed, 354 s
   PASS  coverage     3 of 3 items passed, 434 s
   PASS  constrained  19 of 19 items passed, 447 s
   PASS  clocks       16 of 16 items passed, 447 s
   PASS  exceptions   3 of 3 items passed, 448 s
   PASS  macros       15 of 15 items passed, 448 s
   PASS  sdc          23 of 23 items passed, 449 s
   PASS  rtl          6 of 6 items passed, 528 s
   PASS  routing      6 of 6 items passed, 606 s
   PASS  lvs          7 of 7 items passed, 620 s
   PASS  power        4 of 4 items passed, 644 s
   PASS  gatesim      24 of 24 items passed, 771 s
   PASS  ir           2 of 2 items passed, 786 s
   PASS  drc          3 of 3 items passed, 2478 s
   PASS  mutants      2 of 2 items passed, 2482 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS qsch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
