Namespace groups from trial synthesis
=====================================

The slice was synthesized at the slow corner with the project's synthesis script at three values of ``NUM_GROUPS``, on the slice RTL of commit "Slice: shared group arithmetic, fixed ready-list links and back-to-back reads". Only the parameter's default was changed between the runs.

.. list-table::
   :header-rows: 1

   * - ``NUM_GROUPS``
     - Cells
     - Registers
     - Cell area (um2)
     - Estimated slack (ps)
   * - 48
     - 25,315
     - 6,711
     - 8,076.5
     - 4
   * - 64
     - 28,582
     - 7,815
     - 8,665.0
     - 4
   * - 96
     - 35,872
     - 10,031
     - 9,891.3
     - 0

Each group adds about 205 cells, most of them its 67 state flops and its replenish adder. At 48 groups the slice comes nearest the planned 25,000 cells, so ``NUM_GROUPS`` is set to 48. The cell area figures are the synthesis script's own, which count the unscaled flops before scan. The first synthesis of the first slice RTL gave 44,118 cells at 64 groups, before the group arithmetic was shared.
