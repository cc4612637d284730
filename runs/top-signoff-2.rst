Second whole sign-off of the top
================================

Run ``top-signoff-2``: ``signoff run signoff/qsch_top.toml --record`` on the routed top of run ``top-route-2``, over the slices of run ``slice-route-2``, whose own whole run (``slice-signoff-3``) had said SIGNOFF PASS on the same GDS. Each slice draws its recorded 34.7 mW. Its figures are those of ``runs/signoff.csv``.

The verdict was SIGNOFF OPEN with 28 checks passed. Only the goals failed, and both stand in the open list.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 443 s
   PASS  mutants      2 of 2 items passed, 1145 s
   PASS  drc          3 of 3 items passed, 1234 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        0 of 2 items passed, 0 s
           fail bench_loaded_dispatch_per_cycle: 0.9665 (at least 1)
           fail bench_single_slice_dispatch_per_cycle: 0.2413 (at least 0.25)
   SIGNOFF OPEN qsch_top (not signed off): 28 passed; open: goals

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-signoff-1``
     - ``top-signoff-2``
   * - checks passed
     - 26
     - 28
   * - setup slack
     - passed
     - +67.8 ps (``u_issue.phase[1]`` to ``u_issue.line_tenant[7]``)
   * - hold slack
     - passed
     - +6.8 ps
   * - worst slew
     - passed (364 ps in the stopped attempt)
     - 270.5 ps against 320 ps
   * - worst static drop
     - 15.25%, slices drawing nothing
     - 1.62% on VDD at ``u_tstate2``, 1.97% on VSS at ``u_slice2``
   * - power on the workload
     - 35.5 mW without the slices
     - 178.1 mW with four slices at 34.7 mW
   * - lines and branches covered
     - passed
     - 98.9% (1,291 of 1,305) and 98.6% (491 of 498)
   * - mutants caught, all and control
     - passed
     - 28 of 30 and 16 of 20

The drop rests on the analysis's point model of the slices and on the macros' stated power, so it is an estimate, and it leaves 0.03 points of margin on VSS. The lines that the bench does not reach are in the metering unit (``qsch_meter``), and no exclusion was needed to pass the bar.
