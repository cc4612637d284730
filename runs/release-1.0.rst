release-1.0: both revisions from a clean checkout
==================================================

Run ``release-1.0``: ``make release SIGNOFF_JOBS=5 LAYOUT_THREADS=8`` in a clean checkout of commit ``30d450e``, with an empty build folder, from 00:11 to 01:56 UTC on 15 cores. The target built every level of both revisions to GDS (the base slice, the base top with the slice's views, revision B's ECO on the routed base slice, its views, and the top's GDS merged again with revision B's slice), then ran sign-off's whole run with the release bars on each of the four levels, each revision's slice before its top, the two revisions side by side, and the project's own checks beside them.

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

The target itself then failed, because its last step read the summary wrongly: it wanted each verdict line to end at ``SIGNOFF PASS``, where sign-off's verdict line goes on with the count of checks. ``make release`` therefore stopped before its hand-off step. The reading was fixed in commit ``1f92322`` (target ``signoff-verdict``), which passes on this summary and fails on copies with one failed verdict, one failed check or a missing line. ``make handoff`` was then run in the same checkout, from 01:59, and wrote the views of both levels of both revisions (22 files and their checksums for each revision). A second ``make release`` on commit ``1f92322``, which also holds the two bench tests extended for the top's survivors, ran from a new clean checkout from 01:59 to 03:23 UTC as run ``release-1.0b``, with CI runs beside it for part of the time. Its four levels said SIGNOFF PASS with the release bars, its five own checks passed, ``signoff-verdict`` passed, the views of both revisions were written, and the target ended with exit status 0. Its figures equal those of the first run but for the tops' control-logic mutants, 19 of 20 at both revisions against 17 of 20, and the time of the bench runs. Its views equal the first run's byte for byte, except the four GDS files, whose bytes differ and which were not compared further.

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
     - +36.5 ps
     - +66.4 ps
     - +25.3 ps
     - +66.4 ps
   * - hold slack, func, fast corner
     - +10.8 ps
     - +17.6 ps
     - +10.1 ps
     - +17.6 ps
   * - static drop, VDD and VSS
     - 0.42%, 0.46%
     - 1.39%, 1.16%
     - 0.42%, 0.46%
     - 1.39%, 1.16%
   * - power, TT, ``test=workload``
     - 35.26 mW
     - 180.5 mW
     - 35.29 mW
     - 180.5 mW
   * - loaded and single-slice rate
     - 1.0000, 0.2500
     - 1.0000, 0.2500
     - 1.0000, 0.2500
     - 1.0000, 0.2500
   * - mutants, whole draw and control logic
     - 27 of 30, 20 of 20
     - 28 of 30, 17 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 17 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 99.05%, 98.79%
     - 100%, 100%
     - 99.06%, 98.80%
   * - cells
     - 35,667
     - 25,240
     - 35,986
     - 25,240
   * - ECO: added, moved, resized, removed, nets rerouted
     -
     -
     - 322, 0, 0, 206, 994
     -

The record check compared every main figure with ``runs/signoff.csv`` and passed at each level. The own checks gave scan shift through 4 of 4 chains in each slice and 20 of 20 at each top, no unknown sample in 871 cycles of the four-state check, SLVT shares of 2.90% and 2.80% and a slice utilization of 57.6%, flat timing of +29.0 ps setup and +6.7 ps hold for the base and +14.2 ps and +6.0 ps for revision B, and the ECO netlist equivalent to the patched RTL.

Survivors
---------

The slice's draws left the three survivors that the specification argues. The top's control-logic draw left three: the force of slice 2's raw work bits for one tenant, the count check of slice 0's early clear for one group, and the read-path flag of slice 2 that the specification argues. The first two got extended tests after this run (commit ``0e5cc5b``), and run ``release-1.0b`` caught 19 of 20 at both tops. Revision B's top draw also left ``u_slice0.u_meter.s5_byte[3]`` stuck at 0, a bit of the byte bucket written back by slice 0's metering stage 5, which no test of either run could see. ``test=config`` was made exact down to that bit later (commit ``b0d45e8``).

Not run
-------

DRC ran on sign-off's sample of windows (39 of 192 in a slice, 245 of 1,225 at the top), as every whole run does. The drop is static and its power an estimate from the bench's activity, with the SRAMs' power as stated.
