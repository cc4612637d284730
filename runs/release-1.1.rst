release-1.1: both revisions from a clean checkout, with spare cells
===================================================================

Run ``release-1.1``: ``make release SIGNOFF_JOBS=5 LAYOUT_THREADS=8`` in a clean checkout of commit ``fb87787``, with an empty build folder, from 08:44 to 09:54 UTC (69 minutes) on 15 cores, with a CI run beside it for its first 12 minutes. The target built every level of both revisions to GDS, with the spare cells of both levels and revision B's ECO on the routed base slice, ran sign-off's whole run with the release bars on each of the four levels and the project's own checks beside them, and then wrote the hand-off views of both revisions.

Every level said SIGNOFF PASS with the release bars, and every own check passed::

   qsch_slice: SIGNOFF PASS qsch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   qsch_top: SIGNOFF PASS qsch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   qsch_slice_revb: SIGNOFF PASS qsch_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   qsch_top_revb: SIGNOFF PASS qsch_top_revb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   base-checks: pass
   base-floorplan: pass
   base-flat-timing: pass
   revb-checks: pass
   revb-equivalence: pass

The target ended with exit status 0 after ``signoff-verdict`` and ``make handoff``. The run before it, ``signoff-1.1b`` (``make signoff`` on commit ``589d350`` in the working build, whose bench checks read the bench of commit ``2a1165d``, merged while it ran), gave SIGNOFF PASS at both base levels, and revision B failed only its record check, on the ECO's counts that the recorded figures still held from release 1.0 (320 cells and 992 nets, against 342 and 1,092). Commit ``fb87787`` renewed those figures from that run. Its predecessor ``signoff-1.1a`` stopped on the name of the spare islands' tie nets (run ``spares-1``). Every figure of the release run equals that of ``signoff-1.1b``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qsch_slice``
     - ``qsch_top``
     - ``qsch_slice_revb``
     - ``qsch_top_revb``
   * - setup slack, func, slow corner
     - +43.2 ps
     - +74.2 ps
     - +40.7 ps
     - +74.2 ps
   * - hold slack, func, fast corner
     - +10.2 ps
     - +20.5 ps
     - +10.2 ps
     - +20.5 ps
   * - static drop, VDD and VSS
     - 0.38%, 0.48%
     - 1.39%, 1.16%
     - 0.38%, 0.48%
     - 1.39%, 1.16%
   * - power, TT, ``test=workload``
     - 35.38 mW
     - 180.9 mW
     - 35.41 mW
     - 180.9 mW
   * - loaded and single-slice rate
     - 1.0000, 0.2500
     - 1.0000, 0.2500
     - 1.0000, 0.2500
     - 1.0000, 0.2500
   * - mutants, whole draw and control logic
     - 27 of 30, 20 of 20
     - 28 of 30, 19 of 20
     - 27 of 30, 20 of 20
     - 28 of 30, 19 of 20
   * - synthesized cells
     - 35,667
     - 25,507
     - 35,986
     - 25,507
   * - ECO cells added, moved, removed, nets rerouted
     - 
     - 
     - 342, 0, 206, 1,092
     - 

Against release 1.0 (run ``release-1.0b``) the slice gained 6.7 ps of setup and lost 0.6 ps of hold, and the top gained 7.8 ps and 2.9 ps. The slice's power rose by 0.12 mW (0.35%), with the spares and their flops on the clock tree. Revision B's top draw now catches the byte-bucket bit of slice 0 that survived release 1.0's run, with ``test=config`` exact to it, so both tops' draws leave only the survivors that the specification argues. Flat timing of the top with its slices gave +40.7 ps of setup and +10.2 ps of hold for the base and +38.4 ps and +10.2 ps for revision B, in both modes at both corners. The floorplan check held both levels' spares (612 in 51 islands and 408 in 34) and the top's written LEF to the L.

The bench's runs took 36.0 s, 36.9 s, 39.2 s and 39.4 s of simulation in sign-off's bench checks of the four levels, beside the other runs, so sign-off noted none as over its advice of 40 s. In run ``signoff-1.1b`` the two slices' took 41.3 s and 44.8 s, with the same bench, and release 1.0's took 62 to 65 s.

``make handoff`` wrote 22 files and their checksums for each revision. The top's LEF holds the L as OVERLAP shapes, and ``make outline-table OUTLINE_RUN=release-1.1`` on this run's top wrote the integration notes' tables again, unchanged but for the run's name, because the outline and pins are frozen. The layout pictures in ``doc/images`` are this run's.
