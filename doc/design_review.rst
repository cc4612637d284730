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
