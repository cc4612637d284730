c-review-probe: revision C against A1, in simulation and on the first slice layout
==================================================================================

Run ``c-review-probe`` checked revision C's clock gating for the design review. Nothing under it is committed. The copies, probes and timing scripts lay in a scratch folder outside the repository. A1 is the frozen RTL with A1's RTL and bench patches, and C is the same with both of C's RTL patches.

Lockstep runs
-------------

A1 and C were each built in Verilator 5.046 from the top's file list, with the memory models, a latch model of the gate cell and a watcher bound into every module that C changes. The watcher prints the time and value of each gated register group whenever the group changes, sampled at the falling edge. It watches 23 register groups, 17 in each slice from ``pending`` to ``cfg_rdata`` and 6 at the top from ``work_seen`` to the request fields. All twelve bench runs of the top's configuration were made on both copies, with registers starting at zero, and the two traces of each run were compared as sets of (time, group, value).

.. list-table::
   :header-rows: 1

   * - Copy
     - Bench runs passing
     - Group changes, all runs
     - Changes not in A1's trace
   * - A1
     - 12
     - 3,227,085
     - none
   * - C
     - 12
     - 3,227,085
     - 0 in every run

Every group changed in the runs. The fewest changes were 1,187 in the wheel heads, 2,468 in ``cfg_rdata`` and 4,622 in the read capture. The comparison was seen to fail on copies of C with one enable changed:

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Bench runs passing
     - Differences from A1
   * - 1
     - flag gates without the sweep term
     - 8 of 12
     - 74,560 in ``test=workload``, from 642 ns, in ``u_meter`` flags
   * - 2
     - ``work_seen`` gates comparing 16 of their 32 bits
     - 2 of 12
     - 113,665 in ``test=workload``, from 3,801 ns
   * - 3
     - ``u_picker`` pending gates without ``!reset_n``
     - 12 of 12
     - 2 in ``test=core_reset``, 547 in ``test=ref_reset,both_resets``, at the core resets
   * - 4
     - slice pending gates without ``!rst_n``
     - 10 of 12
     - 51,204 in ``test=core_reset``
   * - 5
     - wheel gate without ``!rst_n``
     - 12 of 12
     - 152 in ``test=core_reset``, all in the reset cycles
   * - 6
     - flag gates without ``!reset_n``
     - 12 of 12
     - 260 in ``test=core_reset``, 438 in ``test=both_resets``, from power-up and at each reset
   * - 7
     - ``work_seen`` gates without ``!core_reset_n``
     - 12 of 12
     - 4 in ``test=core_reset``, all in the reset cycles

Copies 3 and 6 are the review's finding C-1: the bench passes although pending quanta and flags survive a core reset. Copies 5 and 7 differ only while the reset is asserted, because the wheel gate also opens through the initialization pass and a ``work_seen`` gate opens on the cleared slice bits.

Timing of the first slice layout
--------------------------------

C's first slice layout (gated RTL, today's flow, with its own slow and fast extraction) and A1's routed slice were timed in OpenROAD, four threads, with the slice's functional constraints, A1's exception for A1 and the platform's libraries of each corner. The worst setup slack at every gate's ``ENA`` pin was read at the slow corner, along with the hold and setup of the memory paths and the clock arrivals. A1's routed top was timed in the same way for the D pins of the groups that C gates and for its 21 gates. Each run took about 1.5 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - A1
     - C, first layout
   * - worst enable setup, all gates (slow)
     - +52.0 ps, ``u_work.u_out_gate``
     - +39.9 ps, group gate 43, from ``rst_n``
   * - median enable setup of A1's 50 gates (slow)
     - +85.0 ps
     - +68.8 ps
   * - worst new enable (slow)
     -
     - +103.2 ps, ``u_wheel_gate``, from ``rst_n``
   * - gate clock arrival, and mean flop arrival (slow)
     -
     - 143 to 243 ps, and 296 ps
   * - memory inputs, worst hold (fast)
     -
     - +23.2 ps, ``u_state1`` ``wd_in[59]`` from ``link_value[15]``
   * - ``link_data`` and ``cfg_rdata``, worst setup (slow)
     -
     - +358.9 ps and +288.8 ps
   * - scan inputs and D pins, worst hold (fast)
     -
     - +8.6 ps and +12.4 ps
   * - hold buffers
     - 1,300
     - 1,889

The worst enable path of C's slice::

   851.3 v input external delay (555 ps after the mean clock arrival of 296.3 ps)
   877.5 v input117/Y (BUFx6f_ASAP7_75t_SL)
   986.6 v remap7103/Y (AND2x2_ASAP7_75t_SL)
  1130.4 v u_group_picker.g_group[43].u_group.u_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
  1258.5 ^ u_group_picker.g_group[43].u_group.u_gate.u_cell/CLK, 147.5 ps clock latency
  -55.2    library setup time
    39.9   slack (MET)

In A1's top the 21 gates' clocks arrive at 369.6 to 400.5 ps and the flops of ``u_picker.pending`` at about 500 ps. Those D pins keep +198.6 ps on a path from ``u_issue.phase`` through the picker's reductions, ``work_seen`` +282.7 ps (from ``core_reset_n``), ``in_profile`` +160.0 ps and ``last_pick`` +82.3 ps. The enable of the top's pending gates is estimated from these figures (review finding C-5).

Not run or not checked
----------------------

- No layout, enable timing, power or flat timing of C's top exists, so every top figure for C is an estimate from A1's top.
- The first slice layout was built with today's scan order and margins, not those of the flow-hold record, so its hold figures do not show the new flow.
- The lockstep runs use a latch model of the gate cell and two-state registers that start at zero. Registers without a reset therefore agree from the start, and unknown values were not followed. The four-state check was not run on the copies, so whether it catches copy 6 is open.
- The mutant runs of the sign-off bench, the scan shift check, and the equivalence of C's netlists against A1's RTL were not run in this probe.
