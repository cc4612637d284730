release-1.3: revisions C and D from a clean checkout
====================================================

Run ``release-1.3`` is ``make release`` with its defaults (two sign-offs of five jobs beside one check of four threads, layouts with four threads) in a clean clone of commit ``bd0d7ff``, with an empty build folder, on 15 cores. The rows that ``runs/signoff.csv`` gives C's top and D's top came from their whole ``--record`` runs, which ended while the release run was under way: commits ``f3c521f`` and ``f6bbf72`` were pulled into the release's checkout after its layouts were built and before either top's sign-off began. Those commits change ``runs/signoff.csv`` and documents alone, so the run built and judged what ``f6bbf72`` holds.

Layouts
-------

The run built C's slice and top from C's own synthesis and D's slice by the ECO on C's slice in 15 minutes (06:52 to 07:07). Every database came out equal to those of run ``c-layout-5``: the slice's filled database has the same digest in both, and every recorded figure below matched its row in ``runs/signoff.csv`` (sign-off's ``record`` check, within its 2%).

Sign-off
--------

The run ended with exit status 0 after 6,231 s (104 minutes): every level said SIGNOFF PASS with the release bars, and every own check passed or was the listed miss.

.. list-table:: Levels, with the release bars
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, slow corner
     - Hold, fast corner
     - Logic power
     - Bench (s, from the run's notes)
   * - ``qsch_slice_c``
     - SIGNOFF PASS, 29 checks passed
     - +31.4 ps
     - +10.4 ps
     - 4.27 mW
     - 43.0
   * - ``qsch_slice_revd``
     - SIGNOFF PASS, 30 checks passed
     - +30.7 ps
     - +11.8 ps
     - 32.44 mW in all
     - 62.1
   * - ``qsch_top_c``
     - SIGNOFF PASS, 30 checks passed
     - +66.0 ps
     - +10.0 ps
     - 9.77 mW
     - 40.7
   * - ``qsch_top_revd``
     - SIGNOFF PASS, 30 checks passed
     - +66.0 ps
     - +10.0 ps
     - 9.77 mW
     - 42.7

The project's own checks beside them:

- ``c-checks``: pass. Scan shift through 4 of 4 chains of the slice and 20 of 20 of the top, the four-state reset check, the floorplan check of C's top view with every pin held to its edge, C's pins against A1's tables, A1's pin trial on C's view with both routers, flat timing of C in both modes at both corners, the targets check (SLVT 7.92% and 1.83% of the cells) and C's proof against A1's RTL unit by unit.
- ``c-hold-buffers``: a listed miss. The slice has 448 hold buffers (at most 500), the top 2,663 (C's goal 1,500), which ``signoff/pending`` lists.
- ``c-equivalence``: pass, C's routed slice against C's RTL.
- ``revd-checks``: pass. Scan shift with the new flop in one of C's chains, the four-state check, the clock check (the new flop on an existing leaf of C's tree), flat timing of C's top with four D slices.
- ``revd-equivalence``: pass, D's ECO netlist against D's RTL.

The bench's run times come from each run's notes (``build/signoff/bench.txt``) and are above the 40 s that sign-off advises at every level; the bench in ``tb/`` is locked, and the item stays listed.

Views
-----

``make c-handoff`` and ``make d-handoff`` wrote C's views to ``build/handoff/c`` and D's to ``build/handoff/revd``: for each level its GDS, LEF, netlist, Liberty and SPEF at the slow, typical and fast corners and the SDC of each mode, 22 files in each set with its ``SHA256SUMS``.

.. list-table:: Bench times from the run's notes (``build/signoff/bench.txt``)
   :header-rows: 1

   * - Level
     - Bench (s)
     - Bench check (s)
   * - ``qsch_slice_c``
     - 43.0
     - 754.9
   * - ``qsch_top_c``
     - 40.7
     - 558.2
   * - ``qsch_slice_revd``
     - 62.1
     - 1,732.0
   * - ``qsch_top_revd``
     - 42.7
     - 720.1

