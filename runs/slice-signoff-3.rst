Third whole sign-off of the slice
=================================

Run ``slice-signoff-3``: ``signoff run signoff/qsch_slice.toml --record`` on the routed slice of run ``slice-route-2`` (slice grid of run ``top-ir3``, outputs loaded with 20 fF), with the bench of commit "Bench: checks aimed at the slice's surviving mutants". Its figures are those of ``runs/signoff.csv``.

The verdict was SIGNOFF PASS with 27 checks passed. Frozen, antenna, rebuilt, levels, goals and faults had nothing to judge, and the record check wrote the run's 17 figures.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 496 s
   PASS  mutants      2 of 2 items passed, 816 s
   SIGNOFF PASS qsch_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-signoff-2``
     - ``slice-signoff-3``
   * - checks passed
     - 25
     - 27
   * - setup slack
     - +53.3 ps
     - +51.9 ps (``rst_n`` to a group's clock gate enable)
   * - hold slack
     - +8.4 ps
     - +10.3 ps
   * - power on the workload
     - 34.7 mW
     - 34.7 mW
   * - worst static drop
     - 1.16%
     - 0.48% on VDD, 0.44% on VSS
   * - lines and branches covered
     - 100% and 100%
     - 100% (650) and 100% (284)
   * - mutants caught, all and control
     - 24 of 30 and 16 of 20
     - 27 of 30 and 20 of 20

The three surviving mutants are argued in the specification's testbench section. The drop was judged with the slice's own M6 pins as ideal sources, and the memories' power is that of their Liberty views and the stated macro power, so it is an estimate.
