Wicket-QSCH design review
=========================

Before design work the plan was reviewed by working concrete cases through it and recomputing its budgets. Every finding below was shown with a failing case, and the plan was fixed before the specification was written. D1 to D11 are serious and D12 to D14 minor. The runs named are those of the verification plan in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A group holds one queue, which is popped in the frame in which a second queue of the group is appended. The second queue is linked behind the popped one, or the pop follows a stale link into another list, and a queue is lost with its tenant's work bit left set.
     - serious
     - The update reads its group one frame ahead, the pop is applied before the append, an append to an emptied list needs no link access, and a link in flight is forwarded to the pop.
     - ``test=lists``
   * - D2
     - A refused queue rejoined its list at once, so with half the queues of a slice throttled every other pull missed, and its re-append took the frame's link slot and stalled the ingress.
     - serious
     - A refused queue is parked until its refill covers the shortfall and then re-appended through the update port. The work vector shows admissible work only.
     - ``test=single_slice``
   * - D3
     - A group whose quantum is smaller than its commands needed several pulls in a row to replenish, and empty groups replenished with the rest until their deficits wrapped.
     - serious
     - Group quanta are clamped to one maximum command, only non-empty groups are replenished, and a group's deficit is cleared when its list empties.
     - ``test=deficits``
   * - D4
     - A loaded tenant waited for the sweep at each round boundary and lost two thirds of its rate, and an idle tenant banked quanta that later held all others off.
     - serious
     - A round start gives every tenant with work a pending quantum that counts as positive, and a tenant whose work has gone loses its deficit at its next charge.
     - ``test=deficits``
   * - D5
     - With all loaded tenants in one half of the tenant space, the charges used every read port of the pair, so the sweep stopped, and a sweep write and a charge write of one tenant overwrote each other.
     - serious
     - The charge is the only writer and reads only the first macro of the pair. The sweep reads only the second and writes no memory.
     - ``test=tenants``
   * - D6
     - At one dispatch per frame the scrub had no slot left, so either the rate fell below one per cycle or an idle queue refilled from a wrapped elapsed time.
     - serious
     - State and parameter macros are banks by ``queue[1:0]``, each with its own port, and an idle bank serves the scrub with a cursor of its own.
     - ``test=metering``
   * - D7
     - A configuration write of a queue's rate and an update of its head length met between read and write, and one of the two fields was lost.
     - serious
     - Parameter writes from configuration use the update port's read-modify-write in frames with no update.
     - ``test=lists``
   * - D8
     - A group changed owner under traffic, and per-tenant work counters left the old owner with phantom work and wrapped the new owner's count.
     - serious
     - The work vector is a registered bit per tenant, recomputed on every list or owner change by matching all groups.
     - ``test=tenants``
   * - D9
     - About 826 wires, 512 of them work bits, met the 641 horizontal tracks of a 10 um channel at the cut east of S0 and S1, and the band under the notch was short as well.
     - serious
     - The top routes the buses over the slices on M6 and M7, the slices keep their M6 straps to a small share of the M6 tracks (3.1% as placed), and the floorplan script counts wires against tracks at every cut.
     - wire count of the floorplan script in run ``top-place-48`` (at most 0.26 of the tracks at any cut). The overflow of the top's global route with the slice abstracts is not yet run
   * - D10
     - The flops counted as scan flops put the slice at 60% utilization, so three slices no longer fit in a row of the L.
     - serious
     - Work counters were replaced by the matched vector, and the outlines are derived from the measured cell area. At 48 groups the slice core is 149.0 by 108.0 um at 53.7% and the L is 476.5 by 239.2 um.
     - runs ``groups-trial``, ``slice-place-48`` and ``top-place-48``
   * - D11
     - A time-base reset cleared several Gray bits at once, and the core added a false increment, so ``now`` jumped and every bucket refilled.
     - serious
     - A separately synchronized counting flag falls before the counter clears and rises before it counts, and the core adds increments only while it is high.
     - ``test=ref_reset``, ``test=both_resets``
   * - D12
     - A configuration read found no dispatch entry while ``dispatch_ready`` was low, and at full load its response met a pull response in one cycle.
     - minor
     - Configuration reads take a pull slot and the same credits as pulls.
     - ``test=config``
   * - D13
     - At 48 groups a queue written to group 50 joined a group with no flops and stayed pending for ever.
     - minor
     - Group codes at ``NUM_GROUPS`` and above are refused and set a status bit.
     - ``test=lists``, and ``groups_tb`` at 48 and 96 groups
   * - D14
     - ``ingress_ready`` stayed high at the edge where the core reset acted, so a beat counted as sent was dropped.
     - minor
     - ``ingress_ready`` falls before the logic behind it is reset (see case 6 below for the final rule).
     - ``test=core_reset``

Second review of the plan
-------------------------

A second review of the plan found six more cases. The specification adopted each fix before the RTL was written. All six are serious.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A tenant driven about 1.3 MB into debt needs more than 2^16 ticks to repay it, but its refill saw only the stamp's 16 bits and the top had no scrub, so it never came back into profile.
     - serious
     - The sweep keeps a saturating wrap count and a half-period bit for each tenant, both refills include them, and a charge clears them.
     - ``test=metering``
   * - 2
     - The scrub read an old tail in a free slot, an append then wrote the tail's link, and the scrub's later write restored the old link, losing the appended queue and all behind it.
     - serious
     - A free-slot read-modify-write drops its write and retries when another step has written the same word in between.
     - ``test=lists``
   * - 3
     - At full rate every frame carried an update, so a parked queue, allowed back only in frames without one, was never re-appended.
     - serious
     - Due re-appends and updates are taken in turn.
     - ``test=metering``
   * - 4
     - An out-of-profile tenant with a positive deficit kept a new round from starting, so all in-profile tenants that had used their deficits stopped.
     - serious
     - A round starts for a slot when its in-profile tenants with work have no positive deficit or pending quantum, and only they get the quantum.
     - ``test=deficits``
   * - 5
     - A tenant picked several times before its first charge landed entered each round in debt, and its pending quantum still counted as positive, so its debt grew and weights of 1 to 8 were not honored.
     - serious
     - The tenant quantum is clamped to the overshoot bound of 16 maximum commands, so one quantum always clears a round's debt.
     - ``test=deficits``
   * - 6
     - Clearing ``ingress_ready`` directly from the asynchronous reset could change it inside the setup window of the running submission-queue manager.
     - serious
     - ``ingress_ready`` is cleared synchronously from the reset synchronizer at the first edge, and the logic behind it is reset one edge later.
     - ``test=core_reset``

Review of the update-path revision
----------------------------------

The revision of the update path after the first full pass (two update lanes, the early clear of the work bit, the scrub's reservation and the stated bounds) was reviewed against the requirements and the revised sections alone, before its RTL. R1 to R5 are serious and m1 to m8 minor. Case 2 of the second review (a scrub write restoring an old link) was worked through the new schedule: the scrub now reserves its bank, so no link write can reach its word between its read and its write, and only a dispatch write, which restamps the word, can.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The top's update queue skipped phase 0 after an offer in phase 3 and phase 3 of every other frame. In the frame after a phase-3 offer only two adjacent cycles were offered, so a slice could take three updates in eight cycles, not the two per frame claimed.
     - serious
     - The update queue offers in every cycle in which it holds an entry. The slice's ``upd_ready`` is low in the cycle after every take, which refuses the repeated offer.
     - ``test=update_burst``, spread case
   * - R2
     - A burst of 100 updates all naming one queue that is pulled in every frame held each lane for the queue in flight, so the slice took one update in two frames and the stated stall bound of about 400 cycles was exceeded by 300.
     - serious
     - The bound is stated for distinct queues, and separately for a burst naming one queue under continuous pulls, with the sharing of the slice's rate with due-list and configuration items.
     - ``test=update_burst``, one-bank case and one-queue case
   * - R3
     - With every pull of a slice in bank 0, every phase 2 of bank 0 carried a dispatch write, so the due list never read the link of a parked queue in bank 0 and the rest of its list stayed parked while the load lasted.
     - serious
     - The due list also reads in phase 1, and while a read is wanted it reserves its head's bank against the lanes' link accesses at the commit, so the read is made within two frames.
     - ``test=due_bank``
   * - R4
     - A due-list queue handed to a lane before its successor was read, followed by an append behind it, would let the due list read the new ready-list link as its successor, losing a parked queue and listing another twice.
     - serious
     - The RTL already hands the due head to a lane only when its successor is known. The text now says so.
     - ``test=due_bank``
   * - R5
     - The commit step read as if a due-list item found pending were not appended, losing a parked queue, and as if a ``QUEUE_PARAM`` item set pending and appended its queue.
     - serious
     - The commit step now states the action for each source. The RTL already distinguished them.
     - ``test=metering``, ``test=config``
   * - m1
     - 50 clock gates holds only at 48 groups.
     - minor
     - The count is that of the sized design, with ``NUM_GROUPS`` at 48.
     - none needed
   * - m2
     - A charge that lands after the next pick can leave a deficit below zero after one replenishment, against the text.
     - minor
     - The text now states that the pick is then made among the tenant's listed groups, so no pull misses.
     - ``test=deficits``
   * - m3
     - The listed miss after an owner write in the frame of a pull cannot occur, and the miss after a ``GROUP_CONFIG`` write that moves a group away was not listed.
     - minor
     - The known limitation was corrected.
     - none
   * - m4
     - Both lanes write counts and tails in phase 0, against the rule that no two writers share a phase.
     - minor
     - The text states the exception.
     - ``test=lists``
   * - m5
     - The eligible tenant's wait is at most 256 picks, 1,024 cycles, and only with a pull in every slot.
     - minor
     - The figure and its conditions were corrected.
     - ``test=tenants``
   * - m6
     - The ingress wait behind a configuration read assumed ``dispatch_ready`` high.
     - minor
     - The condition is stated.
     - ``test=config_reads``
   * - m7
     - The due list's earliest read of a newly parked queue was given in the wrong phase.
     - minor
     - The text now bounds it by the slot's due time.
     - ``test=metering``
   * - m8
     - A candidate that the round robin reaches before ``t`` in the new round can take one more command than the stated sum allowed.
     - minor
     - One maximum command is added for each candidate.
     - ``test=tenants``

Review of revision A1
---------------------

Revision A1 removes the first known limitation with a metal-only change of the group picker. A ``GROUP_CONFIG`` write drives the early-clear port of the work vector in G.1, the phase at whose end it lands, with the written group's old owner as the tenant. The old owner's bit is cleared in the raw bits and the output copy at the end of G.1, the recompute of G.2 sets it again where the owner keeps a listed group, and the new owner's recompute follows in G.3. The change was worked through the frame of the write against every other writer of the work bit in ``slice_work``, ``slice_group_picker`` and ``qsch_slice``, and against the tenant picker and the top's register of the four work vectors. The top picks for a slice only in the slice's phase 3, from the vector registered at the end of phase 2, and it reads the OR of all four vectors in every cycle, for a round start and for the idle test of a charge. Where reasoning was not enough, copies of the RTL with the patch applied were run in Verilator (run ``a1-review-probe``).

The top's registered bit from the write to the slot's second pick after it:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Old owner whose only listed group moves, base revision
     - The same, A1
     - Old owner that keeps a listed group, A1
     - Old owner whose only listed group moves, with a first-lane append to it in G.0, A1
     - New owner, both revisions
   * - G.1
     - 1
     - 1
     - 1
     - 1
     - 0
   * - G.2
     - 1
     - 1
     - 1
     - 1
     - 0
   * - G.3, pick
     - 1
     - 0
     - 0
     - 0
     - 0
   * - G+1.0
     - 1
     - 0
     - 0
     - 1
     - 0
   * - G+1.1
     - 0
     - 0
     - 1
     - 0
     - 0
   * - G+1.2
     - 0
     - 0
     - 1
     - 0
     - 1
   * - G+1.3, pick
     - 0
     - 0
     - 1
     - 0
     - 1

In the base revision the pick of G.3 names an old owner that has lost its last listed group, and its pull in G+1 misses. In A1 no pick after the write lands sees that owner. An old owner that keeps a listed group is absent for two cycles and is back for the pick of G+1.3. The new owner can first be picked in G+1.3 in both revisions.

Each other writer of the work bit was worked through the same frame. None lets a stale bit reach a pick of the slice, and none leaves a bit clear beyond the recompute of G.2 or G.3.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Writer
     - Outcome
   * - Early clear of a pull
     - Never in the frame of a write, because the top gives a slot either a pull or a configuration access (see A1-3). If both came, the write would win the port and the pull's clear would be lost, so the pulled tenant's stale bit would reach the pick of G.3, as a directed probe showed.
   * - Set of the second lane
     - A second-lane append in G.2 reads its owner after the write has landed, so an append to the moved group sets the new owner in G.3. An append to another group of the old owner lands after that owner's recompute in G.2, and the set in G.3 restores the raw bit, so the top sees the owner again from G+1.1.
   * - Recompute after a pop
     - A frame with a write has no pull, so no pop falls in G.3. The pop of the pull of G-1 is recomputed in G.0, before the write lands, and where it took the old owner's last queue both clears agree.
   * - Recompute after an append
     - A first-lane append in G.0 to a group of the old owner is recomputed in G.1 with the owners before the write, and that recompute wins the raw bit over the clear. The output copy is still cleared at the end of G.1. It takes the stale raw bit at the end of G.2 and the corrected one at the end of G.3, so the top sees the stale bit in G+1.0 alone, when no pick of the slice is made. An append in G+1.0 reads the new owner.
   * - ``SLICE_CONTROL[0]``
     - The output copy is zero while the slice is disabled. A write in that state clears and recomputes the raw bits alone, and the enable later loads them into the output copy. A control write takes its own frame, so it falls in G-1 or G+1 at the nearest, before or after both recomputes.
   * - Core reset
     - A reset between the clear and the recomputes clears the group state and both copies of the vector together.
   * - Owner writes in consecutive frames
     - The registers of the old and new owner are loaded again at the end of G+1.1, after the recomputes of G.2 and G.3. A second write that moves a group of the first write's new owner clears that owner one cycle after its bit reached the output, so no pick sees it.
   * - Quantum-only write, and a write naming the present owner
     - The owner is cleared and set again, and the pick of G.3 skips it without cause (A1-1).
   * - Write of an empty group
     - The old owner's bit does not depend on the group, and the pick of G.3 skips it without cause (A1-1).

A write to ``GROUP_STATE`` or to a group code at ``NUM_GROUPS`` or above asserts no group write, so it clears nothing. The findings follow. A1-4 is serious and the others are minor. A1-3 to A1-5 are closed, and A1-1 and A1-2 are accepted as costs of a fix made from spare cells.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1-1
     - A quantum-only write, a write that names the present owner, or a write of an empty group clears the owner's bit although no bit changes. Where that owner is the slot's only candidate, the slot of G+1 carries no pull, which the base revision never lost. In the directed probe a quantum-only write and a write of an empty group, each with one listed tenant in the slice, left the slot of G+1 without a pull in A1 and in no base run. Under random writes and traffic A1 cleared a still-listed tenant at 1,160 to 1,197 of about 1,330 writes.
     - minor
     - Accepted, and listed under Known limitations of the specification. Gating the clear in G.1 by ``owner_selected != cfg_q_wdata[7:0]`` and ``count_selected != 0``, both read at the written group in phase 1, removes these cases and still clears every bit that the write makes stale. With the gate the probe's clears of a listed tenant fell to 561 to 596, the slots without a pull after a write from 15, 5 and 3 to 6, 3 and 2 at the three seeds, no pull missed, and all twelve bench runs passed. By estimate it needs about 26 spare cells, eight of them XOR2 from eight islands. The gate was not built: its compare needs the owner multiplexer's output, which reaches the early clear's root 50 ps after the 90 ps budget of that path allows (run ``eco-a1``), and about 26 spare cells, 8 of them XOR2, one to an island.
     - run ``a1-review-probe`` only
   * - A1-2
     - An old owner that keeps a listed group, and has no bit in another slice, is missing from the OR of the vectors in G.3 and G+1.0. A round started in either cycle (the written slice's slot in G.3, the next slice's in G+1.0) gives it no pending quantum, so it waits for the next round. A charge of it whose first meter stage falls in either cycle sets its deficit to zero, although the rule gives that only to a tenant that no slice reports. The charges of the written slice's own pulls reach that stage in its phase 2 and can't meet these cycles. Those of pulls in the next two slices of the rotation can.
     - minor
     - Accepted, and listed under Known limitations of the specification. In G.1 the slice can't tell whether the old owner keeps another listed group without a second match over all owners, which spares can't build. The interface specification should state the outcome (A1-5).
     - reasoning only. The bench reached it at no round start and at no charge that the base revision did not also zero
   * - A1-3
     - The fix relies on ``owner_write`` being high only in phase 1 and never together with ``pull_q_valid``. Both follow from the RTL, because ``cfg_q_valid`` and ``pull_q_valid`` are registered from phase 0 alone and the top's issue stage gives a slot's slice either a pull or a configuration access. No check holds it, so a change of the issue rules could let a write take the port from a pull that takes its tenant's last queue, and bring back the base revision's miss with no failing test.
     - minor
     - Closed. ``make a1-phase-proof`` proves both facts by k-induction on A1's slice RTL, given that the top never drives a pull and a configuration access to one slice in the same cycle, and proves that on the top's issue stage. It failed on a copy of the slice that takes a configuration access in another phase and on a copy of the issue stage that lets a pull beside an access (see the own-checks record).
     - run ``a1-review-probe`` only
   * - A1-4
     - The bench passes on the base revision and on A1 alike. In its twelve runs the base revision made two pulls that missed after an owner write (``test=tenants`` at seed 4) and no check failed. A mutant that drops the new clear, or leaves the pull's tenant on the port, would survive.
     - serious
     - Closed by ``test=owner_write_clear`` (see Verification plan), which fails on the base revision and passes on A1 (run ``a1-function``).
     - ``test=owner_write_clear``
   * - A1-5
     - The documents give the base revision's behavior. The specification's Tenant-work vector section and first known limitation, and the interface specification's Work vector rule and its row for an owner write under traffic, don't say that a write clears the old owner until the recompute of G.2, that the owner is absent from the slot's next pick, or what A1-2 states.
     - minor
     - Closed. The specification's Tenant-work vector and Known limitations and the interface specification's row for an owner write under traffic state the rule, the skipped pick and A1-2.
     - none needed

The timing of the new paths, from the configuration address register through the owner multiplexer and the early-tenant multiplexer into the decode of the raw bits, the output copy and both clock-gate enables, was not checked in this review, and neither was the spare-cell change against the patch. Both are covered by sign-off's slack and equivalence checks of A1's slice (runs ``eco-a1`` and ``release-1.2``).


Review of revision C
--------------------

Revision C, as reviewed here, kept A1's function and added 35 clock gates in the slice and 98 at the top, each through the ``clock_gate`` wrapper with ``scan_en`` as its test enable. Its layout flow is to order the scan chains along the built tree and to give hold margins by class of path. The change was reviewed from A1's RTL, the two RTL patches of C, the gating records of both levels (runs ``c-gating-slice`` and ``c-gating-top``), the power analysis of A1 and the flow-hold record, and worked through as below. Where reasoning was not enough, copies of A1 and C were run in Verilator side by side and C's first slice layout and A1's routed levels were timed in OpenROAD (run ``c-review-probe``).

The repairs of C's tenant pick, length-0 charge, park slot and zero-mantissa wait (run record ``c-repairs``) came after this review and are not covered by it.

Equal function. Every new enable was set against the A1 condition under which its registers load. The gates of 13 slice groups and those of the top's FIFO entries, request fields and initialization count open on exactly that condition and drop the ``if``. The others open on a wider condition and keep it: the flags on ``s3_valid``, which ``sweep_profile`` contains, the pending quanta on ``slot_round``, which every ``round_tenants`` bit contains, and the lane items on the choice window. ``link_target`` opens on ``lane_try``, which contains both lanes' appends, and ``work_seen`` opens whenever the slice's bits differ from the copy, the only cycles in which A1 changes it. The initialization count may drop ``if (!init_done)``, because its gate opens on exactly that term or the reset. No enable is narrower than A1's condition. In the twelve bench runs the value of every gated group changed in the same cycles and to the same values in A1 and in C. The 3.2 million changes covered every group, 1,187 of them in the wheel heads.

Reset and initialization. The pending bits, wheel flags and pointer, scrub cursors, flags, pending quanta, ``work_seen`` and the initialization count reset synchronously, and each of their gates opens on the reset. The wheel gate also opens through the slice's initialization pass, and the top's initialization count through its own. The other gated groups have no reset, as in A1. The bench does not check the new reset terms at the top (C-1).

Scan. Every new gate passes the clock while ``scan_en`` is high, so every gated flop shifts. In capture a gated group loads only when its functional enable is true, as the group state already does. No finding was made beyond C-7.

Memories and forwarding. No memory clock is gated at either level. ``link_data`` and ``cfg_rdata`` capture memory outputs on gated clocks, and ``link_target``, ``link_value``, ``link_data``, ``lane_param`` and the parameter buffer drive memory inputs from gated clocks. In C's first slice layout these paths keep +358.9 ps (``link_data``) and +288.8 ps (``cfg_rdata``) of setup at the slow corner, and +23.2 ps of hold at the memory inputs at the fast corner, where the worst input is ``wd_in[59]`` of ``u_state1`` from ``link_value[15]``. No stage of the top meter, its ``history`` or ``e_word``, and no data stage of the slice meter is gated. The word forwarded to a charge that reads before the last write lands is therefore A1's, and the lockstep runs agree.

Enable timing. The gates sit ahead of the leaf buffers. At the slow corner the gate clocks of C's first slice arrive at 143 to 243 ps, against a mean of 296 ps at the flops, which is also the reference of the ports' input delay. The reset port, with its 555 ps budget, is now the slice's tightest enable source:

.. list-table:: Worst enable setup slack at the slow corner, routed slices (ps)
   :header-rows: 1

   * - Gate
     - A1
     - C, first layout
   * - worst of A1's 50 gates
     - +52.0 (``u_work.u_out_gate``)
     - +39.9 (group 43, from ``rst_n``)
   * - median of A1's 50 gates
     - +85.0
     - +68.8
   * - ``u_timer_wheel.u_wheel_gate``, from ``rst_n``
     -
     - +103.2
   * - ``u_update_port.g_pending_gate``, worst of 16, from ``rst_n``
     -
     - +128.3
   * - ``u_scrub.u_cursor_gate``
     -
     - +141.6
   * - other new gates
     -
     - +278.2 and more

No layout of C's top exists. In A1's top the clocks of the existing gates arrive at 370 to 400 ps and those of ``u_picker.pending`` at about 500 ps, and its D pins keep +198.6 ps behind the picker's reductions. A gate fed by ``slot_round`` therefore keeps about 60 to 100 ps by estimate (C-5).

Hold margins. The margins of the flow-hold record were checked class by class against the paths that C adds or moves (C-2 to C-4). The findings follow. C-1 and C-2 are serious, C-3 to C-5 minor, and C-6 and C-7 notes. None changes the RTL of C.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - A gate of ``u_picker.pending`` or of the flags that lost its reset term would leave a tenant's pending quantum, positive deficit or out-of-profile flag set across a core reset. The tenant would then be picked ahead of those waiting for a round, or would stay out of profile until its sweep visit. Copies with ``!reset_n`` removed from ``u_picker.g_pending_gate`` or ``u_meter.g_flag_gate`` passed all twelve bench runs, although both differed from A1 after the core resets of ``test=core_reset`` and ``test=both_resets``. The top's gating record (Functional checks) reports the first case as a surviving mutant and add no test.
     - serious
     - Add to C's bench patch a check that every tenant whose pending quantum, deficit flag or profile flag was set before a core reset reads its reset value at the first access after it (the tenant status word), in ``test=core_reset`` and ``test=both_resets``. The test must fail on both copies.
     - run ``c-review-probe`` (copies 3 and 6) until the test exists, then the bench and the mutant run of C's top
   * - C-2
     - At the top the slice pins keep 25 ps after the tree and only 10 ps after global route, although flat timing reads them about 16 ps worse than the top alone. The only flat timing with the new margins used A0's slices. The one top built on new slice views (run ``flow-hold``) failed at global route and had 966 hold buffers on slice outputs into ``work_seen``. In C each ``work_seen`` flop is now clocked through one of 32 new gates, so the capture branch has a gate of its own below the common point, under 5% derate.
     - serious
     - Build C's top only on C's own routed slice views, set ``ROUTE_HOLD_BOUNDARY_CELLS=qsch_slice`` for C so that the slice pins keep 20 ps after global route, and accept the top only after flat timing with four C slices.
     - flat timing of C (``make c-flat-timing``), not yet run
   * - C-3
     - C's make file sets only ``INGRESS_PIN_EDGE=1``, so C is built with the chains stitched at placement and one margin for all paths, against the flow-hold record. C's first slice layout has 1,889 hold buffers (A1: 1,300), against C's goal of 500 for the slice.
     - minor
     - Add ``SCAN_STITCH_STAGE=tree HOLD_MARGIN_SCOPE=ports`` to C's flow settings.
     - ``make c-hold-buffers``
   * - C-4
     - The memory models have typical views only, which sign-off also reads at the fast corner. The margin is therefore the only allowance for their fast-corner hold. With margins by class the top's memory pins drop from 25 ps (20 ps after global route) to the core margin of 10 ps. In A1's top, 28 of the 148 buffered memory pins would fall more than 8 ps short without their chains. The record gives no reason for the cut.
     - minor
     - Keep the memory pins out of the hidden paths of the third pass, so that they keep the level's margin, or state the reason for 10 ps.
     - sign-off hold of C's top
   * - C-5
     - The top's 98 enables were never timed on a layout. The ``u_picker.g_pending_gate`` enables come from ``slot_round``, behind the picker's reductions and ``pull_issue``, and are estimated at about 60 to 100 ps in place of the 198.6 ps of the D pins, because the gate's clock arrives about 100 ps early and its setup is 20 to 40 ps longer.
     - minor
     - Report the worst enable of each new gate at the top's first layout, and open the pending gates on ``pull_issue`` if any falls below 20 ps. That condition is wider and keeps the ``if``.
     - C's top layout (``make c-top``)
   * - C-6
     - The reset port feeds 18 more enables in the slice, and in C's first layout it sets the worst enable of the slice (+39.9 ps, A1 +52.0 ps). Nothing fails.
     - note
     - None. The enables stay in the slice's setup report and sign-off.
     - run ``c-review-probe``, sign-off of C's slice
   * - C-7
     - ``scan_en`` is held at a constant in both modes, so its transitions to the SE pins of the flops and of the now 85 gates in the slice and 119 at the top are timed in neither mode. This is as in A1, with 133 more gate pins. The scan shift check of C's routed levels has not run.
     - note
     - None for C. The scan shift check must pass on both of C's routed levels.
     - ``make c-scan-check``

The redundant reset terms were tried as well. Without its reset term the wheel gate still opens through the initialization pass, and a ``work_seen`` gate opens because the cleared slice bits differ from the copy. Both copies differed from A1 only in the cycles of the reset. The scan shift, the equivalence proofs of C's netlists against A1, and any timing or power of C's top were not run in this review.

Every finding was settled before the release run. C-1 is closed by ``test=reset_pending`` in C's bench patch, which spends 16 tenants before a core reset and fails on both copies of the review's probe, and on a copy where either flag alone is not reset (the specification's verification plan). C-2 is closed: C's top is built on C's own routed slice views, and flat timing with four C slices passes in both modes at both corners, with crossing paths at +92.5 ps setup and +28.3 ps hold while the slice pins keep 10 ps on the global routes; it failed at the ports instead, by 11.2 ps, and C's port paths now take 35 ps there (run ``c-layout``). C-3 is closed: C's settings order the chains along the tree and give margins by class, and the slice has 448 hold buffers. C-4 stays as designed: the top's memory pins keep the core margin of 10 ps, because the 25 ps was set for flat timing's port reference, which memory pins do not touch, and sign-off times their hold at the fast corner with its 10% derate on the typical-only views; sign-off's hold check of C's top is the judge. C-5 is closed: on C's first top layout the worst enable of its 119 gates keeps +50.4 ps of setup (the pending gates fed by the round start) and +88.0 ps of hold, above the 20 ps that would have opened the pending gates on ``pull_issue`` (run ``c-layout``). C-6 and C-7 need nothing; the scan shift check runs on both of C's routed levels in ``make c-checks``.
