c-plan: revision C's plan for logic power and hold buffers
==========================================================

Revision C has exactly A1's function, outline, pins, memories and locked limits, and is built on every layer from its own synthesis. Its goals, set in its own sign-off configurations beside the specification's limits, are logic power (``power_mw - macro_power_mw``, sustained workload, typical corner) at least 20% below A1's at each level, at most 500 hold buffers in the slice and 1,500 at the top, and no more placed cells than A1. The plan stands on three records: run ``power-analysis`` (where A1's power goes and why each hold buffer is there), runs ``c-gating-slice`` and ``c-gating-top`` (the register groups, their load conditions and the fraction of cycles in which each loads on the workload) and run ``flow-hold`` (the chains and margins, measured on A0's netlists).

Where the power goes
--------------------

A1's logic power is 7.28 mW in the slice and 13.32 mW at the top. The flops draw 52% and 57% of it and the clock tree 26% and 28%, because 3,221 of the slice's 6,949 flops and 6,629 of the top's 7,641 are clocked in every cycle and each draws about 1.1 uW even when it holds its value. The hold buffers draw 0.7% and 1.2%: they cost cells and area (7.9% of the top's cell area), not power. Memory power is the same in these views whether a memory is busy or idle, so it is left out of the goal, and no memory clock is gated.

Clock gates
-----------

Each gate is the ``clock_gate`` wrapper, as the group state and the work vector already use it: the group's own load condition, with the synchronous reset and any initialization pass, as enable, and ``scan_en`` as test enable, so that every flop shifts. Every register keeps its name, width, reset value and next-value logic. Where the enable equals the old load condition the ``if`` is dropped, so the flop's enable multiplexer goes and pays for the gate; where the enable is wider, the ``if`` stays.

.. list-table:: Gated groups and the expected gain (flops x 1.1 uW x closed fraction, less the gates)
   :header-rows: 1
   :widths: 10 34 10 10 24 12

   * - Level
     - Groups
     - Gates
     - Flops
     - Enable and source
     - Expected gain
   * - slice
     - update port's pending bits (64 a gate)
     - 16
     - 1,024
     - reset, or a pending write to the gate's 64 queues; flops and ``rst_n``
     - 1.08 mW
   * - slice
     - timer wheel heads, and its valid bits and pointer
     - 2
     - 710
     - a park; reset, initialization, a take or a park
     - 0.76 mW
   * - slice
     - update port's lane items, parameters, links and link data, parameter buffer
     - 10
     - 329
     - each lane's valid and phase, a link read's end, a parameter accept; flops
     - 0.29 mW
   * - slice
     - group picker's pick and select registers, charge deficit, work tenants, pop, response, scrub cursors, read capture and read data
     - 7
     - 245
     - the stage's valid or strobe; flops, and ``rst_n`` for the cursors
     - 0.23 mW
   * - top
     - copies of the four work vectors (32 bits a gate)
     - 32
     - 1,024
     - reset, or the slice's 32 bits differ from the copy; slice pins
     - 1.08 mW
   * - top
     - update FIFO entries of the ingress
     - 32
     - 672
     - the entry's write; flops
     - 0.70 mW
   * - top
     - in-profile and positive-deficit flags (16 tenants a gate)
     - 16
     - 512
     - reset, a charge or a sweep visit of the gate's tenants; meter stage flops
     - 0.45 mW
   * - top
     - pending quanta (16 tenants a gate)
     - 16
     - 256
     - reset, a round start of a slot, or a clear; picker flops
     - 0.26 mW
   * - top
     - issue stage's request fields, meter's initialization count
     - 2
     - 59
     - a slice request taken; reset or initialization
     - 0.06 mW

The expected gains add up to about 2.36 mW in the slice (to about 4.9 mW, goal 5.82 mW) and 2.55 mW at the top (to about 10.8 mW, goal 10.66 mW), before the clock tree's own share: the leaf buffers below a closed gate stop toggling too, which A1's tree puts at about 0.37 uW a flop, up to 0.9 mW more at the top. The top is the tight level.

Not gated, each with its reason:

- The slice meter's stage data (555 flops, 0.70 mW) and the top's charge stages, ``history``, the sweep, ``beat``, ``dispatch_data`` and ``pull_tenant``: they load in nearly every cycle of the workload, and a gate on a stage's valid would let a register hold where A1 loads it, which is not A1's register behavior.
- ``wrap_ring`` and ``wrap_stale`` at the top (2,304 flops, 2.65 mW): a ring that shifts in every cycle, so no gate on it can close. Only a rewrite as an addressed array would save that power, with new registers and a 256-to-1 read for the sweep, which is more than a clock-gating revision takes.
- ``cfg_rdata_seen`` (0.14 mW): its gate would need a 32-bit compare per slice on a path with 207 ps of slack in A1. It is the next candidate if the top needs more.
- ``last_pick``: on the top's most critical path (82 ps in A1).
- Memory clocks: a real memory gates itself through its enable, and these views draw the same clock power busy or idle.

Chains against the tree
-----------------------

In A1 the chains are stitched after global placement, before the tree exists, so 2,664 of the slice's 6,722 hops join flops on different leaves, and every hold buffer between two flops of a chain sits on such a hop. In C each chain is ordered again once the tree is built, leaf by leaf in tree order, gated leaves included, with its flops, ports, length and group rules kept (``SCAN_STITCH_STAGE=tree``). On A0's netlists the leaf crossings fell to 408 in the slice and 364 at the top. Expected gain: the scan-input hold buffers, 886 of the slice's and about 4,000 of the top's.

Hold margins by class of path
-----------------------------

A1 repairs every path to the level's margin: 10 ps in the slice, 25 ps at the top after the tree and 20 ps after global route. C keeps those margins where their reasons apply and gives the other paths the slice's 10 ps (``HOLD_MARGIN_SCOPE=ports``):

- Ports, and at the top the slice pins after the tree: 25 ps at the top, because flat timing reads the paths through them worse than the top alone; 20 ps on the top's port paths after global route, the dispatch interface's margin.
- The level's own register and memory paths: 10 ps, the margin that the base slice signed off with. These paths read alike flat and alone.
- Scan inputs: 10 ps. In tree order the launch and capture flops share a leaf at all but a few hundred hops, and at 25 ps the same-leaf hops alone took 2,154 buffers at the top.

Expected gain, on A0's netlists at global route: the slice from 1,300 to 446 hold buffers and the top from 5,480 to 843 (run ``flow-hold``). The top's own paths then keep about 10 ps of hold at sign-off, no longer 20 ps.

Review
------

The plan and C's RTL were reviewed by a reviewer with no part in them, through enable timing at the gates, scan shift and capture, reset, the memory write and read paths and the registers that the meter forwards, while C's first slice was laid out (run ``c-review-probe``). The design review records each finding under Review of revision C, with what was done about it.
