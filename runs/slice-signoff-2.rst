Second whole sign-off of the slice
==================================

Run ``slice-signoff-2``: ``signoff run signoff/qsch_slice.toml --record`` on the routed slice of run ``slice-route-1``, with the bench of commit "Bench: checks that reach every slice instance, group and stamp wrap". Its figures are those of ``runs/signoff.csv``.

The verdict was SIGNOFF FAIL with 25 checks passed. With the committed bench every run passed at RTL, on the synthesized netlist and on the final netlist from three random starts and from all ones, and coverage reached 100% of lines and branches.

.. code-block:: text

   PASS  coverage     3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.1639 % (at most 1), 8.15 mV at u_param2.u_macro (97.654, 23.328)
           fail drop/VSS: 1.1221 % (at most 1), 7.85 mV at u_param2.u_macro (97.654, 22.944)
   FAIL  mutants      1 of 3 items passed
           fail all: 80 % (at least 85), 24 of 30 caught

The mutant run also flagged the pending row for the control-logic draw, which this run's bench now passes (16 of 20), so that row was removed. The static drop misses its limit by 0.16 points at the south parameter macros. Both misses are now listed as open. No run has been made since with that list, so an OPEN verdict is expected but not shown.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-signoff-1``
     - ``slice-signoff-2``
   * - checks passed
     - 23
     - 25
   * - setup slack
     - +53.3 ps
     - +53.3 ps
   * - hold slack
     - +8.4 ps
     - +8.4 ps
   * - power on the workload
     - 34.7 mW
     - 34.7 mW
   * - worst static drop
     - 1.16%
     - 1.16%
   * - lines and branches covered
     - not run (bench failed)
     - 100% and 100%
   * - mutants caught, all and control
     - not run (bench failed)
     - 24 of 30 and 16 of 20
