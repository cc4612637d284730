release-1.2: revision A1 and revision B from a clean checkout
=============================================================

Run ``release-1.2b``: the same target in a new clean checkout of commit ``649f197``, from 21:20 to 23:07 UTC (106 minutes) on 15 cores. Every level said SIGNOFF PASS with the release bars, and every own check passed::

   qsch_slice_a1: SIGNOFF PASS qsch_slice_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   qsch_top_a1: SIGNOFF PASS qsch_top_a1: 31 passed; not applicable: antenna, rebuilt, faults
   qsch_slice_revb: SIGNOFF PASS qsch_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   qsch_top_revb: SIGNOFF PASS qsch_top_revb: 31 passed; not applicable: antenna, rebuilt, faults
   a1-checks: pass
   a1-equivalence: pass
   revb-checks: pass
   revb-equivalence: pass

The target ended with exit status 0 after ``signoff-verdict`` and ``make handoff``, which wrote the views of A0, A1 and revision B. Its figures equal those below. The first run, ``release-1.2``, follows.

Run ``release-1.2``: ``make release SIGNOFF_JOBS=5 LAYOUT_THREADS=8`` in a clean checkout of commit ``649f197``, with an empty build folder, from 20:26 UTC on 15 cores, with a CI run beside it for its first 12 minutes (724 s, passed). The target built A0's slice and top to GDS as the start, then A1's metal-only stages on both, revision B's ECO on A1's routed slice and revision B's top, and 37 minutes after its start ran sign-off's whole runs with the release bars on the four levels of A1 and revision B and the project's own checks beside them. Its summary::

   qsch_slice_a1: SIGNOFF PASS qsch_slice_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   qsch_top_a1: OSError: [Errno 28] No space left on device
   qsch_slice_revb: SIGNOFF PASS qsch_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   qsch_top_revb: OSError: [Errno 28] No space left on device
   a1-checks: pass
   a1-equivalence: pass
   revb-checks: pass
   revb-equivalence: pass

The machine's disk filled while both tops were in sign-off (the first error was in the ``constrained`` check of A1's top, ``error writing "file4": no space left on device``), and the target ended with exit status 2 after 47 minutes, so the run is no release. The space had gone to build folders of earlier runs, which were removed. Run ``release-1.2b`` repeats the release from a clean checkout of the same commit. The run before it, ``signoff-1.2``, gave SIGNOFF PASS at all four levels without the release bars and renewed the recorded figures, after its tops had failed the minimum period of the slices' views (run ``eco-a1``). Every figure of the two slices below equals that of ``signoff-1.2``, and the tops' are those of ``signoff-1.2``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qsch_slice_a1``
     - ``qsch_top_a1``
     - ``qsch_slice_revb``
     - ``qsch_top_revb``
   * - setup slack, func, slow corner
     - +1.1 ps
     - +74.2 ps
     - +1.3 ps
     - +74.2 ps
   * - hold slack, func, fast corner
     - +10.2 ps
     - +20.5 ps
     - +8.1 ps
     - +20.5 ps
   * - cells added, moved, removed, resized against the start
     - 0, 0, 0, 0 (start: A0's slice)
     - 0, 0, 0, 0 (start: A0's top)
     - 310, 0, 205, 0 (start: A1's slice)
     - 0, 0, 0, 0 (start: A0's top)
   * - nets whose wires differ from the start
     - 271
     - 66 (the ingress nets, run ``signoff-1.2``)
     - 1,061
     - 66 (the ingress nets, run ``signoff-1.2``)
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 28 of 30, 19 of 20
     - 27 of 30, 20 of 20
     - 28 of 30, 19 of 20
   * - simulation time of sign-off's bench check
     - 39.5 s
     - 64.0 s (39.2 s in run ``signoff-1.2``)
     - 42.1 s
     - 58.2 s (38.4 s in run ``signoff-1.2``)

Own checks: scan shift 4 of 4 chains in each slice and 20 of 20 at each top, no unknown sample in 871 cycles of the four-state check, the clock check (no new flop in A1, one in revision B on a leaf of the start's tree), flat timing (A1 setup +0.5 ps and hold +10.2 ps, revision B +0.8 ps and +8.2 ps), A1's floorplan check (161 of 161 pins on their edges), the fix's paths, the proof of the owner write's phase, the layer comparison (no layer below M1 differs), and the equivalence of both ECO netlists to their patched RTL.

In run ``release-1.2b`` the bench checks took 39.5 s and 42.1 s at the slices and 64.0 s and 58.2 s at the tops, with the four sign-offs side by side, so the bench time stays listed. Not checked in this run: the pin trial (``make a1-pin-trial``, run ``pins-a1``), which is outside ``make release``.
