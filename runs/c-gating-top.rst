c-gating-top: clock gates of revision C at the top
==================================================

Revision C has the function of revision A1 and clocks six register groups of
the top through the ``clock_gate`` wrapper: 98 new gates over 2,523 flops. Each
gate takes the group's own load condition, or a shallow condition that covers
it, as its enable and ``scan_en`` as its test enable. Every register keeps its
name, width, reset value and next-value logic. No memory clock is gated, and
the five macros of the top stay on ``clk_core``.

The change touches ``qsch_top``, ``qsch_ingress``, ``qsch_update_port``,
``qsch_picker``, ``qsch_issue`` and ``qsch_meter``. The last four gain a
``scan_en`` input for the test enables.

Register groups
---------------

The load fractions were counted on A1's RTL with the sign-off bench in Verilator
(``+test=workload``, seed 1, 1.111 ns period), with a counting probe bound into
a scratch copy. The run column covers all 12,578 cycles of the test, which is
also the span of the activity behind the sign-off power figures. The window
column covers the 3,500 cycles from 5,434.8 ns to 9,326.8 ns, the test's power
window at one dispatch per cycle. Power is that of the flops of each group in
release-1.2b's sign-off power check of A1's top (typical corner, sustained
workload), summed over the instances named after the registers.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Load condition
     - Run (%)
     - Window (%)
     - A1 power (mW)
   * - ``u_meter.wrap_ring``
     - 2,048
     - every cycle, since the ring rotates with the sweep
     - 100
     - 100
     - 2.333
   * - ``work_seen``
     - 1,024
     - every cycle; a group of 32 tenants changes only while the slice's bits
       differ from the copy
     - 1.93
     - 3.71
     - 1.110
   * - ``u_meter`` stages a to e and the charge refill products
     - 684
     - every cycle; a charge or tenant write is in flight
     - 40.8
     - 95.7
     - 0.824
   * - ``u_ingress.g_update[s].u_port.entries``
     - 672
     - a push to the entry (per port 10.1 and 25.0)
     - 1.26
     - 3.12
     - 0.682
   * - ``u_meter.in_profile``, ``positive_deficit``
     - 512
     - a charge of the tenant, or the sweep's set, per 16 tenants
     - 9.05
     - 12.1
     - 0.556
   * - ``u_meter.history``, ``history_tenant``, ``history_change``
     - 265
     - every cycle (forwarded to stage d)
     - 100
     - 100
     - 0.316
   * - ``u_meter.wrap_stale``
     - 256
     - every cycle, since it rotates with the ring
     - 100
     - 100
     - 0.315
   * - ``u_picker.pending``
     - 256
     - a round start or a clear, per 16 tenants
     - 2.26
     - 3.97
     - 0.278
   * - ``u_meter`` sweep stages
     - 209
     - every cycle
     - 100
     - 100
     - 0.262
   * - ``u_issue.line_kind``, ``line_tenant``
     - 121
     - every cycle
     - 100
     - 100
     - 0.163
   * - ``cfg_rdata_seen``
     - 128
     - every cycle; the slice's data never changed in the test
     - 0
     - 0
     - 0.139
   * - ``resp_hit_seen``, ``resp_queue_seen``, ``resp_length_seen``
     - 88
     - every cycle; the slice's fields changed, per slice
     - 20.1
     - 47.9
     - 0.098
   * - ``u_ingress.beat``
     - 56
     - ``ingress_ready``
     - 52.3
     - 100
     - 0.066
   * - ``u_dispatch.dispatch_data``
     - 48
     - ``load && !empty``
     - 41.3
     - 95.7
     - 0.056
   * - ``u_issue.cfg_write``, ``cfg_address``, ``cfg_wdata``
     - 49
     - ``cfg_take && target_slice``
     - 7.06
     - 0
     - 0.052
   * - ``u_picker.last_pick``
     - 32
     - ``pull_issue && slot[s]``, per slice
     - 10.1
     - 23.9
     - 0.035
   * - ``u_meter.init_count``, ``init_done``
     - 10
     - reset or ``!init_done``
     - 2.52
     - 0
     - 0.011
   * - ``u_issue.pull_tenant``
     - 8
     - ``pull_issue``
     - 40.3
     - 95.7
     - 0.010
   * - pointers, flags and the time base (``u_ingress``, ``u_issue``,
       ``u_dispatch``, the ``*_seen`` flags, resets)
     - 136
     - every cycle
     - 100
     - 100
     - 0.167
   * - ``u_dispatch`` entries, gated in A1
     - 736
     - a write to the entry
     - 2.58
     - 5.98
     - 0.061
   * - ``u_ingress`` skid entries, gated in A1
     - 216
     - a push to the entry
     - 11.5
     - 25.0
     - 0.038
   * - ``u_ingress`` hold register, gated in A1
     - 53
     - ``hold_load``
     - 5.60
     - 0
     - 0.006

The groups add up to A1's 7,607 registers. The 34 spare flops of the layout
(0.036 mW) are not part of the RTL.

Gates
-----

.. list-table::
   :header-rows: 1

   * - Gates
     - Flops
     - Enable
     - Enable source
     - Open, run and window (%)
     - Plain ``if``
   * - ``g_work[s].g_group[g]``, 32
     - 1,024
     - ``!core_reset_n`` or the 32 bits of ``work[s]`` differ from
       ``work_seen[s]``
     - ``core_reset_n``, the slice's ``work`` flops behind its pins and up to
       about 300 um of wire, and ``work_seen`` itself. 32 XNOR and four levels
       of OR.
     - 1.93, 3.71
     - none in A1
   * - ``u_ingress.g_update[s].u_port.g_entry[i]``, 32
     - 672
     - ``push && write_pointer == i``
     - ``push`` from the skid buffer's ``count`` and ``read_pointer``, the head
       entry's opcode and slice bits, and the port's pointers (``full``). About
       five levels.
     - 1.26, 3.12
     - dropped
   * - ``u_meter.g_flag_gate[g]``, 16
     - 512
     - ``!reset_n`` or ``d_change`` with ``d_tenant[7:4] == g`` or
       ``s3_valid`` with ``s3_tenant[7:4] == g``
     - flops only, one level of decode
     - 9.06, 12.1
     - kept
   * - ``u_picker.g_pending_gate[g]``, 16
     - 256
     - ``!reset_n`` or ``slot_round`` or ``clear_valid`` with
       ``clear_tenant[7:4] == g``
     - ``slot_round`` from the picker's two ``found`` reductions over
       ``work_seen``, ``in_profile``, ``positive_deficit`` and ``pending``, and
       from ``pull_allowed``. The clear from the meter's ``d_consume`` and
       ``d_tenant`` flops.
     - 3.74, 6.85
     - kept
   * - ``u_issue.u_cfg_gate``, 1
     - 49
     - ``cfg_take && target_slice``
     - the hold register, ``hold_issued``, ``phase``, ``reserved``,
       ``block_count`` and ``init_done``
     - 7.06, 0
     - dropped
   * - ``u_meter.u_init_gate``, 1
     - 10
     - ``!reset_n || !init_done``
     - flops only
     - 2.52, 0
     - dropped

The gates of the flags and of ``pending`` open on a condition wider than the
writes, because the exact terms settle late (``sweep_profile`` behind the
sweep's refill adders, ``round_tenants`` one reduction behind ``slot_round``).
Their flops therefore keep the plain ``if`` of A1. The other four gates open on
exactly the load condition. There the ``if`` was dropped, which removes the
write mux of each flop. ``work_seen`` had no ``if``, since it loaded every cycle.

Every gate that serves a register with a synchronous reset opens in reset. The
update FIFO entries and the request fields have no reset and never had one.

Expected saving
---------------

The saving of a group is its flops at 1.1 uW times the fraction of run cycles
with the gate closed, less its gates. An ICG is counted at 1.5 flops (1.65 uW)
in the rule. A1's 21 ICGs drew 0.42 uW each in the power check, which gives the
second figure, taken from the group's own A1 power.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Gates
     - Closed (%)
     - By the rule (mW)
     - From A1 power (mW)
   * - ``work_seen``
     - 1,024
     - 32
     - 98.07
     - 1.052
     - 1.075
   * - update FIFO entries
     - 672
     - 32
     - 98.74
     - 0.677
     - 0.660
   * - ``in_profile``, ``positive_deficit``
     - 512
     - 16
     - 90.94
     - 0.486
     - 0.499
   * - ``pending``
     - 256
     - 16
     - 96.26
     - 0.245
     - 0.261
   * - request fields
     - 49
     - 1
     - 92.94
     - 0.048
     - 0.048
   * - initialization count
     - 10
     - 1
     - 97.48
     - 0.009
     - 0.010
   * - total
     - 2,523
     - 98
     -
     - 2.517
     - 2.553

The flops alone bring the top's logic from 13.32 mW to about 10.77 mW, short of
the 10.66 mW goal by about 0.1 mW. The rest has to come from the clock tree.
A1's 167 leaf buffers of ``clk_core`` drew 2.83 mW for 7,641 flops, about
0.37 uW per flop. If the tree builder puts the leaf buffers of the gated flops
below their gates, they stop with the gates and save up to 0.90 mW more, for
about 9.9 mW in all. Both figures are estimates. No layout or power check of
revision C was run.

Synthesis
---------

Both columns are the top's block synthesis (slices as macros, ``make
synth-top``), A1 from a clone of the local base and C from the patched tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - A1
     - C
   * - cells
     - 25,439
     - 25,659
   * - registers
     - 7,607
     - 7,607
   * - clock gates
     - 21
     - 119
   * - cell area (um2)
     - 5,469.2
     - 5,577.0
   * - spare time on the 1,111 ps clock, by synthesis's estimate (ps)
     - 2
     - 5
   * - cells of the units synthesis
     - 28,902
     - 27,824

By cell type, the block netlist gains 974 XOR and XNOR cells, most of them the
compares of ``work_seen``, 500 OR4 and OR5 cells and 98 ICGs. It loses 988 AO32
and 493 OR3 cells, in large part the write muxes of the FIFO entries and
request fields. In all it grows by 220 cells (0.9%) and by 2.0% in area. The
units synthesis, which keeps each unit whole, moved the other way by 1,078
cells, so the sign of the difference depends on how synthesis structures the
logic. The goal of no more placed cells than A1 can only be judged after
layout, where the 98 gates also bring buffers of their own into the clock tree.

Functional checks
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Result
   * - bench, coverage, mutants of the top
     - ``c_func_top``
     - 12 of 12 runs pass. Lines 99.06% (1,472 of 1,486), branches 98.79%
       (571 of 578). Mutants 27 of 30 and 19 of 20 control (A1: 28 of 30, 19
       of 20).
   * - bench, coverage, mutants of the slice
     - ``c_func_slice``
     - 12 runs pass. Lines and branches 100%. Mutants 27 of 30 and 20 of 20
       control, as in A1.
   * - four-state run from an unknown start (``make xcheck``)
     - A1 and C
     - both pass, with 0 unknown samples in 871 cycles
   * - output and probe counts of A1 and C
     - scratch builds, all 12 bench runs
     - identical

The uncovered lines and branches are those of A1 (the meter's saturation
arms). Mutant 0 of the top survives in the new lines. It holds ``pending`` out
of reset, and the bench misses it although the core reset tests assert the
reset while one or two pending quanta are set. A tenant whose quantum survives
a reset would be eligible in the first round after it, ahead of the tenants
that wait for the round. The same fault was possible in A1, where the draw did
not pick it. The bench needs a check that a core reset clears the pending
quanta, for example a tenant status read (offset 3) after the reset. No test
was added.

Review points
-------------

Enable timing. An ICG's clock pin sits ahead of the leaf buffers, so its clock
arrives earlier than the flops'. Before layout (SS, ideal clocks, no wires,
release 1.2's slice view) the worst enable slacks are 312 ps for ``pending``,
394 ps for ``work_seen``, 429 ps for the FIFO entries, 453 ps for the flags,
505 ps for the initialization count and 602 ps for the request fields. After
A1's layout, ``work_seen`` reached its D pins from ``u_slice3`` with 421 ps to
spare and ``pending`` with 199 ps. The compare adds four levels to the first
path, and the second runs through the picker's reductions, so both must be
checked in the first layout of C.

D paths. In the same synthesis the D slack of ``pending`` fell from 267 to
219 ps and that of ``in_profile`` from 217 to 180 ps, because the flag and
pending logic is now built per tenant. The enables do not lie on these paths.

Reset and start-up. The gates of every group with a reset open while the reset
is asserted. Until then their latches hold an unknown value, which the
four-state run shows to be cleared by the first reset cycle.

Scan. Every gate passes the clock while ``scan_en`` is high, and the functional
constraints hold ``scan_en`` low, so the gates are timed on their functional
enables. In capture the gates follow their functional enables. The register
names are those of A1. The netlist instances of the FIFO entries, request
fields and initialization count change suffix (``$_DFFE_PP_`` to ``$_DFF_P_``,
``$_SDFFE_PP0P_`` to ``$_SDFF_PP0_``), because their enable moved into the gate.
No constraint or script of the project names them.

Forwarding. No forwarded stage is gated. ``e_word``, ``history`` and the b to
d stages still load every cycle, so the word forwarded to stage d is A1's in
every case.

Memories. No macro clock is gated. The initialization count is now behind a
gate, which stays open for the whole pass (``!init_done``).

Coding. To keep the registers' names, each gated group is still one packed
vector written by several ``always_ff`` blocks, each through a constant
select. Verilator reports ``MULTIDRIVEN`` (driven under different clocks) for
``work_seen``, ``pending``, ``in_profile``, ``positive_deficit`` and
``entries``. The warning does not affect the result.

Groups left ungated. ``wrap_ring`` and ``wrap_stale`` (2,304 flops, 2.65 mW) are
the largest consumers and rotate every cycle, so a gate could never close. Only
a rewrite as an addressed array would save their power, with new names and new
next-value logic and a 256-to-1 read for the sweep. The charge stages,
``history``, the sweep, ``line_tenant``, ``beat``, ``dispatch_data`` and
``pull_tenant`` load in nearly every window cycle. ``cfg_rdata_seen`` (0.14 mW)
never changed in the test, but its gate would need a 32-bit compare per slice
on a path that had 207 ps to spare from ``u_slice3`` in A1. ``last_pick``
(0.035 mW) loads in 24% of window cycles, but its D pins end the top's most
critical path (82 ps in A1), and ``pull_issue`` would put the picker's
reduction on its gate.

Not run. No layout, equivalence check, gate-level simulation or power check of
revision C was run. The power figures above are estimates from A1's data.
