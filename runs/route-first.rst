First routing of both levels
============================

Runs ``slice-route-1`` and ``top-route-1``. The slice netlist came from the slice RTL of commit "Slice: one clock gate per group, update port at one update per frame" and the top's from commit "Top: update ports offer every cycle, eight entries per slice", synthesized against the placed slice's slow view.

The first tree of the slice put two SRAMs on one leaf buffer, and sign-off's clocks check read a clock-pin slew of 75.9 ps at the typical corner against its 60 ps limit (``slew/func/TT: 75.864 ps (at most 60)``). The SRAM clock pins are now taken off the clock net while the tree is built, and each is then driven by its own copy of the nearest leaf buffer. The tree is bounded to 30 ps of skew.

At the top, the router's repair on global routes buffered 27,768 nets that lie over the slices (31,424 buffers), and the reroute stopped with 11% of the die over capacity. That repair is now off at the top, and timing repair is left to the stages before and after it. The kit's register-file LEF puts its M4 supply bars 24 nm from the signal pins, which gave about 1,200 M4 spacing faults and shorts. The flow now writes a run-time copy of that LEF with the bars and the obstruction moved 0.176 um past the pin edge, and the sign-off configuration names the copy. The slices' supply grid also joined the top's own M6 straps over the slices, with two via arrays 8 nm apart (1,441 faults). The slices are closed on M6 only while the top's grid is built.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup, slow (ps)
     - Hold, slow (ps)
     - Setup, fast (ps)
     - Hold, fast (ps)
   * - ``qsch_slice``
     - clock tree
     - +25.8
     - +22.9
     - +267.5
     - +9.9
   * - ``qsch_slice``
     - global route
     - +21.7
     - +24.5
     - +257.8
     - +10.7
   * - ``qsch_slice``
     - final, extracted
     - +45.4
     - +26.0
     - +270.8
     - +9.6
   * - ``qsch_top``
     - clock tree
     - +35.0
     - +23.9
     - +221.6
     - +10.0
   * - ``qsch_top``
     - global route
     - +10.3
     - +22.4
     - +237.5
     - 0.0 (one endpoint)
   * - ``qsch_top``
     - final, extracted
     - +37.2
     - +25.7
     - +246.5
     - +8.8

Global routing left no edge over its full capacity at either level, with 57 (slice) and 80 (top) tracks over the adjusted capacity. Detailed routing ended with no violations and no antenna faults at both levels. The slice is at 56% utilization after routing and the top at 67%. The flow's own static analysis at 0.63 V read a worst drop of 24 mV in the slice (3.8%, against the 1.0% limit) and 169 mV at the top (27%, against 2.0%), so the power grids do not yet meet the IR targets. Sign-off's own drop analysis had not run on these layouts when this record was written.
