revb-function-2: function checks of the ECO revision on the revised update path
===============================================================================

The RTL and bench patches of the ECO revision were applied to a copy of the project at the revision of the update path (two update lanes, units in modules of their own), and sign-off ran its function checks on the slice (``--only lock,design,bench,coverage,mutants``). The base revision's twelve runs already fill the limit, so ``test=debt`` was joined to the run of ``test=core_reset`` as ``test=debt,core_reset``, with its recording passed by ``+sequence=``. The recording was written again on the revised base, which changed the bit-clear sequence from 1,458 to 1,374 records. The same checks were run on the unpatched tree of the same commit for comparison.

Lock, design, bench and coverage passed. The mutants check failed on the draw over all modules, with the same six survivors, all in the revised update path, on both revisions, so the verdict was SIGNOFF FAIL. The control draw passed with 15 of 20 against 14, its five survivors being the same on both revisions as well. The failure is not caused by the ECO revision, and its survivors still need better tests.

::

   PASS  bench        15 of 15 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 146 s
   FAIL  mutants      1 of 2 items passed, 876 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
           note: survivor 0 (all): rtl/slice/slice_group_picker.sv:314: u_group_picker.last_pick[0] stuck at 1
           note: survivor 16 (all): rtl/slice/slice_update_port.sv:377: u_update_port.pending[787] stuck at 0
           note: survivor 19 (all): rtl/slice/slice_work.sv:34: u_work.work_append_valid stuck at 1
           note: survivor 20 (all): rtl/slice/slice_work.sv:34: u_work.work_pop_valid inverted
           note: survivor 22 (all): rtl/slice/slice_work.sv:145: u_group_picker.early_clear stuck at 0
           note: survivor 26 (all): rtl/slice/slice_meter.sv:63: 'pop_valid && (phase == 2'd0)' stuck at 1

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - ECO revision
   * - mutants caught, all and control
     - 24 of 30, 15 of 20
     - 24 of 30, 15 of 20
   * - lines and branches covered
     - 100% (835), 100% (369)
     - 100% (838), 100% (371)
   * - bench runs, and their time in all
     - 12, 58 s
     - 12, 61 s
   * - ``test=debt``, large queue's byte rate against its code
     - not run
     - 103.23% over 6,081 ticks, tolerance 6.17%
   * - ``test=debt``, lowest byte bucket read
     - not run
     - -385,280 LSBs against the floor of -524,031

The draw was the same on both revisions, and every mutant had the same verdict. No mutant of the ECO revision's compare or of its flop was drawn, and one drawn mutant of the scrub was caught by ``test=debt,core_reset``. Two hand-made faults of ``slice_admit``, outside the draw, were caught by that run: a compare that admits buckets down to -200,000 LSBs failed the floor check, and a charge one LSB short failed the exact bucket check. With ``test=debt`` placed second in a run, the bench fails it at once. The bench runs took 61 s in all on the ECO revision and 58 s on the base, above the 40 s that sign-off advises. Gate-level simulation and the layout checks were not run here.

After this run the bench gained ``test=group_order``, ``test=double_update`` and ``test=early_clear_tenants`` for the base revision's survivors, and ``test=group_order`` joined this run list as ``test=debt,core_reset,group_order``. The mutant figures above are those of this run, before those tests.
