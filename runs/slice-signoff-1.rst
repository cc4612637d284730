First whole sign-off of the slice
=================================

Run ``slice-signoff-1``: ``signoff run signoff/qsch_slice.toml`` on the routed slice of run ``slice-route-1``, with the bench of commit "Bench: oldest-update matching, backlogged weight checks, interleaved workload" while a later version of it was being written.

The verdict was SIGNOFF FAIL, with 23 checks passed. Timing, clocks, electrical rules, routing, DRC, LVS, equivalence, the RTL comparison, crossings, structure, placement, macros, the supply grid and power passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        3 of 3 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.1639 % (at most 1), 8.15 mV at u_param2.u_macro (97.654, 23.328)
           fail drop/VSS: 1.1221 % (at most 1), 7.85 mV at u_param2.u_macro (97.654, 22.944)
   FAIL  gatesim      20 of 22 items passed
           fail synth/test=metering: ... case 3: parked queue 3772 not dispatched by tick 5560

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack
     - +53.3 ps
   * - hold slack
     - +8.4 ps
   * - power on the workload
     - 34.7 mW (an estimate: the SRAM power is what their views state)
   * - worst static drop
     - 1.16% on VDD and 1.12% on VSS, at the parameter macro ``u_param2``, against 1.0%
   * - synthesized cells
     - 31,683
   * - cell area
     - 5,351 um2

Coverage, mutants and the gate-level runs failed on ``test=metering``, which the bench version read during the run did not pass: it read 64 tenant records back to back under full load and so delayed a parked queue's pull beyond the bench's own bound. The committed bench reads one tenant at a time, and the run was repeated with it (``slice-signoff-2``).

The drop is worst at the south parameter macros, the farthest from the six M6 supply pins that the slice's sparse straps give the top. The flow's own analysis had read 3.8%, which sign-off's extraction of the same grid does not confirm. Denser M6 straps over the parameter macros, or more supply pins along the south edge, are the next step. Not checked here: the top, which has had no whole sign-off run.
