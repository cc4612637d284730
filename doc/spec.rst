Wicket-QSCH specification
=========================

Wicket-QSCH is the I/O QoS scheduler of the storage processor. It meters 4,096 submission queues, grouped by namespace and owned by up to 256 tenants, and picks the next command to fetch. Four identical slices of 1,024 queues do the queue-level work. The top decodes the ingress stream, picks a tenant every cycle, pulls one command from a slice, charges the tenant and returns the command on the dispatch stream. Everything that can be seen at the block's ports and registers is given in the interface specification (Wicket-QSCH interface), which this document cites by section. Where the two differ, the interface specification applies.

Measured figures name the run that produced them, and the runs are listed in the document Runs.

Block overview
--------------

The block is built on ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C). It holds 37 SRAM macros and, after synthesis, 168,175 standard cells (run ``release-1.1``).

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - Cells
   * - ``qsch_slice``
     - ``u_slice0`` to ``u_slice3``
     - queue-update port, namespace-group picker, queue picker, metering pipeline, timer wheel, scrub, tenant-work vector, eight macros
     - 35,667 standard cells each at 48 groups (run ``release-1.1``)
   * - ``qsch_top``
     - one
     - ingress decoder, time base, slot schedule and tenant picker, dispatch queue, tenant meter and sweep, five macros
     - 25,507 standard cells (run ``release-1.1``)

The first estimate was 25,000 cells for each slice and 17,000 at the top. With ``NUM_GROUPS`` at 48, the lowest value allowed, synthesis of the frozen RTL with its registers kept and scan ports declared gave 31,815 cells for the slice and 28,434 for the top (runs ``slice-signoff-3`` and ``top-signoff-2``), and the outlines were derived from those netlists. The revision of the update path changed both levels, so the planned sizes are corrected to its synthesis: about 35,700 cells per slice and 25,200 at the top. The table gives the release's synthesis of the revised RTL, and the total above is 4 x 35,667 + 25,507. The top's synthesis reads the slice's timing view, so its count moves with the slice's layout (25,240 cells in run ``release-1.0b``). The sign-off limits carry a ceiling on the planned size of 50,000 cells per slice and 34,000 at the top, and both levels are well inside it. Nothing was added or removed to approach an estimate.

Cells and area by unit
~~~~~~~~~~~~~~~~~~~~~~

The tables are written by ``make unit-areas`` (``scripts/unit_areas.py``), from a synthesis of the revised RTL that keeps each unit as a module of its own. Logic is not optimized across those borders, so the totals are 2.6% above the cells of the slice's normal synthesis and 17.7% above the top's (run ``release-1.1``). A unit's row counts its own cells, so ``u_meter`` leaves out ``u_meter.u_admit``. The time base is counted in the top's glue logic.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Share of standard-cell area
   * - ``u_group_picker``
     - 15,787
     - 2,206.2
     - 44.6%
   * - ``u_update_port``
     - 8,286
     - 1,122.4
     - 22.7%
   * - ``u_work``
     - 4,325
     - 495.3
     - 10.0%
   * - ``u_timer_wheel``
     - 3,322
     - 469.3
     - 9.5%
   * - ``u_meter``
     - 2,287
     - 334.2
     - 6.8%
   * - ``u_meter.u_admit``
     - 189
     - 17.5
     - 0.4%
   * - ``u_port_schedule``
     - 913
     - 100.6
     - 2.0%
   * - ``u_queue_picker``
     - 427
     - 52.3
     - 1.1%
   * - ``u_scrub``
     - 227
     - 30.8
     - 0.6%
   * - glue logic in ``qsch_slice``
     - 833
     - 113.2
     - 2.3%
   * - standard cells
     - 36,596
     - 4,941.8
     - 100.0%
   * - ``u_state0`` to ``u_state3`` (fakeram_256x64)
     - 4
     - 2,809.0
     -
   * - ``u_param0`` to ``u_param3`` (fakeram7_256x32)
     - 4
     - 1,404.5
     -

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Share of standard-cell area
   * - ``u_meter``
     - 14,751
     - 2,257.7
     - 51.7%
   * - ``u_picker``
     - 5,771
     - 589.9
     - 13.5%
   * - ``u_ingress``
     - 3,373
     - 546.4
     - 12.5%
   * - ``u_dispatch``
     - 1,409
     - 303.1
     - 6.9%
   * - ``u_issue``
     - 751
     - 111.8
     - 2.6%
   * - ``u_ref_reset``
     - 5
     - 0.9
     - 0.0%
   * - ``u_core_reset``
     - 5
     - 0.9
     - 0.0%
   * - glue logic in ``qsch_top``
     - 3,955
     - 558.3
     - 12.8%
   * - standard cells
     - 30,020
     - 4,368.8
     - 100.0%
   * - ``u_slice0`` to ``u_slice3`` (qsch_slice)
     - 4
     - 72,559.4
     -
   * - ``u_trate`` (fakeram7_256x32)
     - 1
     - 351.1
     -
   * - ``u_tstate0`` to ``u_tstate3`` (fakeregfile_128x64)
     - 4
     - 1,123.6
     -

The slices are hardened partitions. Each slice port is registered inside the slice and registered again at the top, so no path runs combinationally through a slice or from one slice to another. The number of namespace groups per slice is the parameter ``NUM_GROUPS``. It is 48, the value nearest the estimated slice size in run ``groups-trial`` (25,315 cells at 48 groups, 28,582 at 64 and 35,872 at 96). Any value from 48 to 96 is legal, and throughput does not depend on it.

One dispatch per cycle comes from four loaded slices, each pulled once per four-cycle frame. A single loaded slice gives one dispatch per four cycles.

Slice
-----

Frame
~~~~~

The slice runs a fixed frame of four cycles. Its phase counter is cleared by ``rst_n`` to ``(4 - slice_id) mod 4`` (see Slice partition ports in the interface specification), so the top's rotating pull slot meets every slice in phase 0. Cycles below are named frame.phase. A pull or configuration access is at the ports in phase 0 of frame F (cycle F.0), and the slice first acts on it in F.1 because every port is captured in a register.

The four state macros and the four parameter macros are banks selected by ``queue[1:0]``, each with its own port. A step owns a bank in a phase only when its queue lies in that bank, and any other bank is free in that phase. No macro has a write mask, so each write of a word is a read-modify-write by the one writer of that field.

.. list-table::
   :header-rows: 1

   * - Phase
     - State bank
     - Parameter bank
   * - 0
     - dispatch read of the popped queue, or a configuration read in the frame after a configuration access
     - dispatch read, or a configuration read
   * - 1
     - link read of an old tail by either update lane, otherwise the scrub write, otherwise the link read of the due list
     - parameter write of either update lane (head length or ``QUEUE_PARAM``)
   * - 2
     - dispatch write, six cycles after its read, otherwise the link read of the due list
     - parameter read of either update lane
   * - 3
     - link write of an old tail by either update lane, otherwise the scrub read
     - scrub read of the rate codes

The queue-update port has two lanes with the same timing. The items of the two lanes always lie in different parameter banks, and their link accesses in different state banks, so each bank still serves at most one step in each phase.

A pull and a configuration access never share phase 0 of one frame, so the configuration read in phase 0 of the next frame never meets a dispatch read.

Pops commit in phase 3 and the appends of both lanes in phase 0, so the pop of a frame is applied to the group's head, tail and count before the following appends. An append to a list that the pop has emptied sets the head and tail and makes no link access. When both lanes append to one group in the same cycle, the first lane's queue is linked behind the old tail and the second lane's queue behind the first lane's queue, so the second lane's link access goes to the first lane's queue.

No read-modify-write of a state word can read the word between another step's read and write of it, so the state path has no forwarding multiplexer:

- The link write of an old tail lands in phase 3, and the earliest pop of that tail reads it in the next phase 0. This holds for both lanes, and for a second lane linking behind the first lane's queue, whose word is free because that queue is neither listed nor popped.
- A popped queue is written six cycles after its read. It can be popped again only after its verdict, a new update through the update port and a new pick, at least 12 cycles after the read.
- A refused queue joins the timer wheel one cycle before its write lands, and its slot falls due one tick later at the earliest, so the due list never reads a link that is still being written.

The scrub is the exception. It reserves its bank against link accesses while it holds a word, as described below.

Queue-update port
~~~~~~~~~~~~~~~~~

The port makes up to two read-modify-writes of parameter words per frame, one in each of its two lanes. It serves three sources: queue updates from a two-entry update buffer, re-appends of parked queues from the due list, and buffered ``QUEUE_PARAM`` writes. A lane holds one item from its choice to its commit. Each lane takes at most one item per frame, so the port takes up to two updates per frame against one pull, and the ready lists can grow under load.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - U.1
     - each free lane chooses an item. An update is copied into the lane and its buffer entry freed
   * - U.2
     - parameter read, which gives the queue's group
   * - U.3
     - parameter word registered
   * - U+1.0
     - commit, or hold (see below). An update sets the pending bit and appends the queue to the group named by the word, unless the queue is already pending. A due-list item is appended and its pending bit, still set from its refusal, is left as it is. A ``QUEUE_PARAM`` item appends nothing
   * - U+1.1
     - parameter write, link read of the old tail
   * - U+1.2
     - old tail's word captured with the new link
   * - U+1.3
     - link write of the old tail

A lane that holds keeps its item, reads its parameter word again in phase 2 and tries again at the next phase 0. The lane whose item was chosen first is the first lane at the commit, and the other is the second. The choice follows these rules:

- The first free lane takes the next source in turn. After an update the due list goes first, then configuration, then the next update, so a slice at full update rate still returns its parked queues. The other free lane then takes another source, updates first.
- An item may enter a lane only if its parameter bank differs from the bank of the item in the other lane, held or chosen in the same cycle. Two items of one queue therefore never meet in the two lanes, and no lane reads a parameter word that the other lane is about to write.
- At most one due-list item and one configuration item are in the lanes at a time. The due list hands its head to a lane only after it has read the head's link, so the successor is known before an append can reuse that link field.
- The update buffer holds two entries. The second entry can be chosen ahead of the first only when the first is blocked by the bank rule, and then the two lie in different banks, so updates of one queue keep their order.

A lane holds in these cases:

- an update of a queue that is popped and not yet judged (in flight), as before. It commits at a later phase 0, at most two frames later;
- the second lane, when both lanes need a link access in the same state bank;
- either lane, when its link access falls in a bank that the scrub or the due list has reserved.

The due list reads the link of its head in phase 1 or phase 2 of any frame in which that state bank is free. Phase 2 of a bank can be taken by a dispatch write in every frame, so while a read is wanted the due list also reserves the head's bank against the lanes' link accesses at the commit, as the scrub does, and phase 1 is then free unless the scrub writes there. The read is therefore made within two frames of being wanted.

The first lane never holds because of the second, and an item that held is the older at the next commit, so it becomes the first lane. An item therefore holds for the other lane at most once in a row.

The group is known one frame before the append. The parameter write at U+1.1 takes its data from the lane's length register or from the configuration buffer, which hold until then. ``upd_ready`` is high when the update buffer will have a free entry after the current edge and no update was taken in the current cycle, so the slice never takes updates in two consecutive cycles and a repeated offer of the top is refused.

The 1,024 pending bits have one registered write port. The first lane's set lands in phase 1, clears of admitted queues in phase 2 and the second lane's set in phase 3. Both commits read their bits in phase 0, and an update that commits in the cycle of the verdict (F+2.0 below) is held as in flight, so no commit acts on a bit whose clear is still on its way.

Sustained rates follow from the rules. With items spread over the banks the port takes two items per frame. With every item and every old tail in one bank it takes one per frame, less the reserved commits of the scrub (three in 32 frames in any one bank) and of the due list (one for each read that found both phases busy). Updates then share that rate with due-list and configuration items, in turn. An update of a queue that is popped and not yet judged holds its lane for up to two frames, so a burst of updates that all name one queue under continuous pulls of that queue is taken at one update in two frames.

The outcomes of an update that meets another request are given in Requests that meet in the interface specification. A ``QUEUE_PARAM`` write whose group code is ``NUM_GROUPS`` or above is refused whole and sets ``SLICE_STATUS[1]``.

Namespace-group picker
~~~~~~~~~~~~~~~~~~~~~~

The picker is a deficit round robin over ``NUM_GROUPS`` groups with all state in flops. Each group holds its owner tenant (8 bits), quantum (12 bits), signed deficit (16 bits), ready-list head and tail (10 bits each) and count (11 bits), 67 flops in all. On a pull for tenant ``t`` it picks, in round-robin order from the group after the one last picked in the slice, a group owned by ``t`` with a non-empty list and a positive deficit. When ``t`` has such lists but none with a positive deficit, only its non-empty groups are replenished by their quanta, in the same cycle, and the pick is made among them. The pointer resets to group ``NUM_GROUPS - 1``, so the first search after reset starts at group 0.

A group quantum is at least one maximum command (2,047 units), and smaller writes are clamped. A deficit that a replenishment does not lift above zero (possible because a charge lands after the next pick, see below) does not stop the pick, which is then made among the tenant's listed groups, so no pull misses for a deficit. A group's deficit is cleared when its list turns empty, at the pop, and stays zero while the list is empty. The charge takes the command's length from the deficit, and one unit for a length of 0, so a group of length-0 commands spends its quantum like any other.

Each group has one clock gate, open when any of its fields is written, and each field (owner and quantum, deficit, count, head, tail) has a plain enable behind it. The slice has 50 clock gates, one for each group and two for the work vector (its raw bits and its output copy). The arithmetic is built once, for the group that changes, on shared reads whose index depends on the phase. The appends of the two lanes in phase 0 each have their own shared reads, and each group takes its new count, head and tail from one lane or, when both append to it, from the pair. Only the replenish adder, a 12-bit add with a carry into the upper four bits, is repeated in each group. Apart from the two appends, no two writers of a field share a phase. A ``GROUP_CONFIG`` write lands at the end of F.1 of its frame, so the pull of the next frame sees the new owner.

.. list-table::
   :header-rows: 1

   * - Field
     - Written in phase
   * - count
     - 3 by the pop, 0 by the appends of both lanes
   * - head
     - 0 by an append to an empty list, 1 with the link of the popped queue
   * - deficit
     - 1 by the charge, 2 by the replenishment, 3 cleared by the pop that empties the list
   * - owner and quantum
     - 1 by a configuration write

The charge of a command pulled in frame F lands in its group's deficit in F+2.1, after the pick of the next frame (F+1.2) and before the pick of the frame after (F+2.2). The pick of the next frame does not see it, so a group can be taken once more on a deficit that this charge would have made non-positive (see Group pick in the interface specification). The charge is dropped when a pop emptied the group's list after the pick, either the pull's own pop or the pop of the next frame. The deficit cleared by that pop stays as it is, even where an append has refilled the list before the charge. No other pop falls between a pick and its charge.

Queue picker
~~~~~~~~~~~~

The queue picker is a round robin within the chosen group, kept as the group's ready list and linked through the link field of the state words. A pick pops the head. A queue enters at the tail when its next update arrives or when it is re-appended after parking.

Metering pipeline
~~~~~~~~~~~~~~~~~

The pipeline reads the queue's state word (operations and byte buckets, refill stamp, link) and parameter word (rate codes, head length), refills both buckets from the elapsed time and the rate codes, saturates at the bucket depth, checks, charges and writes the word back. The arithmetic and the admission rule are those of Token buckets in the interface specification. Its stages are given under Pipelines.

A refused queue leaves its ready list and its tenant's work bit and is parked in the timer wheel until its refill covers the shortfall. A refused queue therefore costs one pull per shortfall, not one per round.

Every dispatch write and scrub write of a state word refills and restamps it. A link write keeps the buckets and stamp, because refills compose exactly. A parameter write does not touch the state word, so the refill that follows a rate change uses the new rate for the whole time since the word's last restamp, which the scrub keeps below 2^15 ticks.

The admission compare and charge are one small module (``slice_admit``) inside the metering pipeline (``slice_meter``), beside the state macros. The ECO revision changes only the compare of that module and adds one flop, bit 1 of ``SLICE_CONTROL``, which resets to 0 and reaches ``slice_admit`` as its enable through a port of ``slice_meter``. With the enable set, the byte compare is made against ``min(length * 256, 1)`` instead of ``length * 256`` and the shortfall is taken to that same target. The charge subtracts the full length in both cases. The operations bucket keeps the base rule, and with the enable clear the module computes exactly what the base revision's does.

A ``SLICE_CONTROL`` write taken at the slice's configuration port in F.0 is registered at the end of F.0, decoded in F.1 and lands at the end of F.1. The verdict of a pull is made in the pull's frame plus two, phase 0, so the write applies to every verdict from F+1.0 on. That is the pull of frame F-1 and every later pull, since a pull and a configuration access never share phase 0 of one frame. The pull of frame F-2 and every earlier one is judged under the old value. At the block's ports the write lands within the general 600 cycles of its beat.

The shortfall field has 20 bits. Its largest value, 1,048,063 LSBs, is a maximum command against a bucket at the debt floor of -524,031 LSBs, after the enable has been cleared.

Timer wheel
~~~~~~~~~~~

The wheel has 64 slots of 32 ticks each. A slot is a list chained through the link field of the state words. The slot head registers have plain enables on the ungated clock. A list ends at a queue linked to itself.

For each metered bucket the wait of a refused queue is ``(shortfall >> (m + c[6:4])) + 1`` ticks, where ``c`` is the bucket's rate code and ``m`` the position of the highest set bit of ``c[3:0]``. This is at least the true wait and less than twice it plus one. A code with ``c[3:0]`` = 0 never refills its bucket, and its wait is 1,024 ticks. The queue takes the larger wait of its two buckets, capped at 1,024 ticks. Its due tick is the later of its refill stamp plus the wait and ``now`` in the cycle of the park, in the wheel's modular tick count, and it is placed in slot ``(due >> 5) + 1``. It therefore falls due more than ``wait`` ticks after the stamp and at most 32 ticks after the due tick, on a slot that the drain pointer has not yet reached, whatever the rate of ``clk_ref``. A drain pointer follows ``now[10:5]`` and moves one due slot at a time to the due list, which re-appends through the update port. The pointer takes the next slot only when the due list is empty, so under a load of re-appends beyond the update port's rate it falls behind ``now``, and the placement holds while it is less than 30 slots behind.

The shortfall is that of the rule in force at the verdict: ``length * 256 - bucket`` under the base rule and ``min(length * 256, 1) - bucket`` with ``SLICE_CONTROL[1]`` set. Under the new rule the bucket at a refusal is at most 0 and at least -524,031 LSBs, so the byte wait is at most ``(524,032 >> shift) + 1`` ticks. A queue keeps the slot it was given at its refusal when the enable changes, because the wheel holds no rule, and is judged under the rule in force when it is pulled again.

With ``w`` the true wait, or 1,024 ticks where the rate never covers the shortfall or the wait is longer, the re-append falls between ``w`` and ``2w + 64`` ticks after the refusal. The wheel itself takes less than ``2w + 33`` ticks of that, and the rest is left to the due list and the update port, as Ready lists and parking in the interface specification states.

Scrub
~~~~~

The scrub refills and restamps idle state words so that the elapsed time ``(now - stamp) mod 2^16`` never wraps. It makes one attempt every 8 frames (32 cycles), rotating over the four banks, with an 8-bit cursor for each bank. It reads the state word and the rate codes in phase 3 of the attempt's frame and writes the refilled word in phase 1 two frames later, after the six stages of the metering pipeline. The cursors and the bank of the next attempt reset to 0, so after a core reset the scrub visits queue ``k`` of a slice about ``32 * (k + 1)`` cycles after initialization ends.

The scrub reserves its bank against link accesses for the three commits of its window, in phase 0 of the frame of its read and of the two frames after it. A lane whose link access would fall in that bank holds, so no link read meets the scrub's read or write and no link write reaches the word in between. A dispatch write of the same word can still land between the read and the write. It restamps the word itself, so the scrub then drops its own write and counts the word as refreshed. Every attempt therefore moves its cursor, and each bank is swept in exactly 256 attempts, 32,768 cycles (3,641 ticks at 10 ns), against the 2^15 ticks allowed. The bound does not depend on the traffic.

The reservation costs a lane at most three held commits, and only for an append whose old tail lies in the scrub's bank.

Tenant-work vector
~~~~~~~~~~~~~~~~~~

The work vector is a registered 256-bit vector, with its raw bits and its output copy each behind a clock gate. When a group's list turns empty or non-empty, or its owner is written, the bits of the tenants concerned are recomputed by matching every group's owner and list count. Parked and in-flight queues therefore raise no bit, and the vector is zero while ``SLICE_CONTROL[0]`` is low. Each cycle recomputes up to two tenants: the popped tenant in phase 0, the tenants of both lanes' appends in phase 1, and the old and new owners of a written group in phases 2 and 3.

A pull that takes its tenant's last listed queue clears the tenant's bit early. In F.1 the pull's owned mask is known. When it holds exactly one group and that group's count is 1, the pop in F.3 will empty the tenant's last list, so the bit is cleared in both the raw bits and the output copy at the end of F.1. The top registers the cleared bit at the end of F.2 and its pick in F.3, the next pick of the slot, no longer names the tenant. The recompute after the pop gives the same value, and an append that lands before it sets the bit again.

In revision A1 a ``GROUP_CONFIG`` write also clears the bit of its group's old owner through the same port. The write lands at the end of F.1 of a frame that carries no pull, and in F.1 the owner multiplexer reads the written group's owner from before the write, so that owner's bit is cleared in both copies at the end of F.1. The top's pick in F.3 therefore never names an owner whose bit the write has made stale. The recompute of phase 2 sets the raw bit again when the old owner still has a listed group, and the output copy follows at the end of F.3, so such an owner only misses the slot's next pick. Every ``GROUP_CONFIG`` write clears its owner in this way, a write that keeps the owner too. The base revision (A0) has no such clear (see Known limitations), and Revision A1 gives the layout of the fix.

Initialization
~~~~~~~~~~~~~~

For 256 cycles after ``rst_n`` is released the slice writes all eight macros together. Parameter words become 0 (unmetered, group 0, length 0) and state words get both buckets 0, the stamp ``now`` and link 0. ``SLICE_STATUS[0]`` rises at the end, and ``upd_ready`` and ``cfg_ready`` stay low until then. The slice has no port for the end of initialization, so the top counts on it ending within 256 cycles.

Top
---

Ingress decoder
~~~~~~~~~~~~~~~

The port register takes ``ingress_valid`` and the used fields of the beat, and a four-entry skid buffer follows it. ``ingress_ready`` is a register that is high only when at most two entries will be occupied after the current edge. Beats with an unknown opcode are dropped before the buffer. The head of the buffer goes to one of four update queues of eight entries, chosen by queue bits 11 and 10, or to the configuration hold register. The beat fields are those of Ingress beats in the interface specification. The update queues use plain enables, not clock gates.

An update queue offers its head (``upd_valid`` high) in every cycle in which it holds an entry. ``upd_ready`` is registered at the top, so a take at one edge is seen in the next cycle and the pointer moves at the end of that cycle. The head taken is therefore still offered for one more cycle. This is safe because the slice's ``upd_ready`` is low in the cycle after every take, so the slice refuses the repeated offer. A take every other cycle, two per frame, is therefore possible in every frame.

An update that waits for a full update queue holds every beat behind it. A burst of ``N`` updates of distinct queues for one slice, with nothing else on the ingress and no due-list or configuration items in that slice, fills the slice's update queue, its skid entries and the slice's two-entry buffer, and the rest is taken at the slice's rate. The slice then takes at least 29 updates in any 32 frames (one per frame with every queue and old tail in one bank, less the scrub's three reservations), so ``ingress_ready`` is low for at most ``4 * ceil((N - 12) * 32 / 29) + 8`` cycles of the burst, where the last term covers the registered handshakes. With the queues and old tails spread over the banks the slice takes two per frame and the burst stalls the ingress for about ``2 * (N - 12)`` cycles. A burst whose updates all name one queue that is pulled in every frame is taken at one update in two frames, so the bound is then ``8 * (N - 12) + 8`` cycles, and due-list and configuration items in the same bank share the slice's rate in turn.

Time base
~~~~~~~~~

In the ``clk_ref`` domain the counting flag is a register of the synchronized time-base reset. The 4-bit Gray register counts only when the flag was high in the cycle before, and clears otherwise. The flag therefore falls one ``clk_ref`` cycle before the counter clears and rises one cycle before the first count.

Each Gray bit and the flag pass their own two-stage synchronizer (``sync_bit``) into ``clk_core``. The Gray register feeds the first synchronizer stages directly, and the paths between them are bounded to one core period, so the sampled code is never more than one step from a code that the counter held. The core converts the sample to binary every cycle, keeps the last sample, and adds the difference to ``now`` only when the synchronized flag is high in this cycle and the one before. The first cycle of a high flag and the cycles after a core reset only reload the sample, so ``now`` stands still through a time-base reset and never jumps.

Slot schedule
~~~~~~~~~~~~~

The top keeps a copy of each slice's phase counter, reset by the same registered ``rst_n``. The slot decided in cycle P belongs to the slice whose copy reads 3 in P, and that slice sees the access in its phase 0 at P + 1. Exactly one of these is issued in a slot: the pending configuration access if its target accepts the slot, else a pull from the tenant picker, else nothing. Slice accesses take only their own slice's slot, and reads of the tenant table and the top registers take any slot. Writes to read-only or empty addresses complete at once and take no slot.

Each issued slot enters an 11-stage history of its kind and tenant. The response of a slot is handled one cycle after the slice drives it, ten cycles after the slice saw the access, because every slice output is registered again at the top. Responses therefore reach the dispatch queue in slot order, one per cycle at most.

Only one configuration access is in flight at a time. A slice write that is not taken (``cfg_ready`` low in phase 0, seen one cycle later) is offered again at that slice's next phase 0.

Tenant picker
~~~~~~~~~~~~~

Each cycle one slice holds the pull slot, in the rotation 0, 1, 2, 3. The picker decides in one cycle from registered state. The candidates are the work vector of the slot's slice, as registered at the top, masked with the in-profile bits. The eligible tenants are the candidates with a positive deficit or a pending quantum. Four 256-bit lowest-set-bit trees run in parallel, over the eligible tenants above the slot's last pick, all eligible tenants, the candidates above the last pick and all candidates. The first tree that finds a tenant gives the pick. Each slot keeps its own last pick, which resets to tenant 255.

A tenant is active while its work bit is set in any slice and for 64 to 128 cycles after the last of its bits falls. Two 256-bit flag vectors over the 64-cycle epochs of a free-running 6-bit counter keep this. Any work bit of a tenant sets its flag of the current epoch, and at the end of an epoch the flag of the previous epoch takes the current flag or the work bits, and the current flag takes the work bits. A tenant is active while it has a work bit or either flag. Both vectors have a clock gate for each 16 tenants, enabled at the epoch's end and, for the current flags, when a bit of the 16 is about to be set. The window covers the gap between a queue's record and the append of its next update when the ingress takes that update within the window, as it does from a manager that answers within about 50 cycles while no updates wait at the ingress, so a tenant whose list in a slice empties for a few cycles at full load is then still counted as waiting.

A holder is an in-profile active tenant with a positive deficit or a pending quantum, and a reduction over the holders runs beside the trees. When a pull is issued in a slot that has candidates but no eligible candidate, one of two things happens:

- With no holder, a new round starts. At the same edge every in-profile active tenant with neither a positive deficit nor a pending quantum gets a pending quantum, so the slot picks from the new round at once (the first candidate above the last pick, else the first candidate).
- With a holder, which has no ready queue in this slice, the slot makes a spare pick of the same candidate. The spare flag travels with the pull through the slot history to the charge, which takes nothing from the tenant's deficit. The buckets are charged as for any command, and a pending quantum that is set when the charge lands is added and cleared as usual.

Out-of-profile tenants are neither candidates nor holders, so a throttled tenant with a positive deficit can't hold back the round of the others, and a tenant with work in another slice alone holds no slot back, because the slot makes spare picks meanwhile. The charge leaves the deficit of a tenant with no work as it is. A quantum is added only to a deficit of zero or less, so a deficit is at most the tenant quantum.

A pull is issued only with a free dispatch credit, no configuration access in the slot, initialization done, and no tenant rate write in flight (see Tenant meter).

The wait of a tenant follows from the rounds. While tenant ``t`` is eligible in a slot it is picked before any other tenant is picked twice in that slot, so at the latest with the 256th pick of the slot, 1,024 cycles when every slot issues a pull. Configuration accesses in the slot, a full dispatch queue and rate writes can each take slots and lengthen that time. Once ``t`` has used its deficit it waits for the next round start, which gives it a quantum. A round starts when no holder is left, and each other tenant ``u`` can take at most its quantum plus the overshoot of 15 commands of the tenant pick (Overshoot below) before it stops being a holder, plus one more command where the round robin of a slot reaches it before ``t``. So between the pick that spends the deficit of ``t`` and its next pending quantum, the other tenants take at most the sum over them of ``Q(u) + 16 * 2,047`` units from their deficits, where ``Q(u)`` is the tenant quantum, and every command counts at least one unit. To that come at most 128 cycles in which a tenant that has lost its work still counts as active. Spare picks take nothing from a deficit and are not counted, and ``t`` itself can get spare picks in that time. ``test=tenants`` runs at seeds 1, 2 and 4, and checks the waits that it sets up against this bound.

A slice configuration read takes the pull slot of its slice, and only one configuration access is in flight at a time, so under full load each slice read costs its slice exactly one pull and no other slice loses any. A read is in flight from its slot to its response, 11 cycles, plus at most 4 cycles of waiting for the slice's slot, so back-to-back reads of one slice take at most one pull in every 15 cycles, and with ``dispatch_ready`` high the ingress waits at most 15 cycles behind each of them. A low ``dispatch_ready`` holds the response, and the wait grows by the cycles it stays low.

Dispatch queue
~~~~~~~~~~~~~~

The dispatch queue has 16 entries, each behind its own clock gate, and a separate output register that drives ``dispatch_valid`` and ``dispatch_data``. ``dispatch_ready`` steers only the output register and the read pointer.

A pull or a configuration read reserves an entry at its issue edge, and only while fewer than 16 are reserved. The reservation ends when the entry moves to the output register (counted one cycle later) or when the pull returns no command. At full rate a reservation lasts 14 cycles, so 16 entries sustain one dispatch per cycle. Because configuration reads take a pull slot and a reservation, a low ``dispatch_ready`` never meets a full queue with a response in flight.

Tenant meter
~~~~~~~~~~~~

The charge pipeline is the only writer of tenant state. For each command response it reads the tenant's word from the first macro of the tenant's pair and the rate codes and quantum from ``u_trate``. It refills from the stamp and the wrap count, adds a pending quantum, charges as Tenant pick in the interface specification gives, writes the word to both macros of the pair and sets the tenant's in-profile and positive-deficit flops. The deficit is charged the command's length, one unit for a length of 0, and nothing for a spare pick. Its stages are given under Pipelines.

An operation of the same tenant in stages B, C, D or E, or one cycle past E, has not landed in the macro when a later one reads it. The newest such result replaces the read word in stage D. A forwarded charge uses zero elapsed ticks and keeps the forwarded stamp, so the refill that it skips is made by the next charge that reads the macro.

A ``TENANT_RATE`` write goes down the same pipeline with no charge and no change of the deficit. It refills at the old rates and restamps, then writes the new rates to ``u_trate`` and to the copy in the second macro. Because it writes ``u_trate`` in stage E, the five slots after it carry no pull and no tenant access, so no charge reads ``u_trate`` or a stale rate copy while the write is in flight.

The sweep reads only the second macro of each pair (``u_tstate1`` for tenants 0 to 127, ``u_tstate3`` for 128 to 255). It visits one tenant per cycle in a fixed order from reset on, all 256 in 256 cycles (about 28 ticks), and writes no memory. It refills the buckets of tenants that are not being charged in arithmetic alone and sets their in-profile flops when both buckets are positive or unmetered. A sweep result is dropped when a charge of the same tenant reaches stage D between the cycle before the sweep's read and its update, because the sweep then worked from a stale word. A tenant refilled while not charged is set back in profile within 260 cycles of the first sweep visit after its buckets turn positive, so within about 520 cycles of that tick.

Wrap counts
~~~~~~~~~~~

The tenant stamp has 12 bits, and a saturating 7-bit wrap count for each tenant extends the elapsed time to 2^19 - 1 ticks. Each tenant has 8 flops and a stale flag. Bit 0 follows bit 11 of ``(now - stamp) mod 4096`` as the sweep last saw it, and bits 7 to 1 hold the count. Visits are less than 2,048 ticks apart, so a wrap is a change of bit 11 from 1 to 0, and a charge or sweep that has not yet seen the latest change adds it itself (count + (bit 0 and not bit 11)). A saturated count gives the largest elapsed time, 2^19 - 1 ticks.

The counts are held in a ring of 256 entries that turns one place per cycle with the sweep pointer, so entry ``i`` holds tenant ``(pointer + i) mod 256``. The sweep reads entry 0 and writes its result back into entry 254, where that tenant has moved by then. A charge does not clear a count in place. It sets the tenant's stale flag in a second 256-bit ring, a read of a stale count gives 0, and the sweep's next write-back stores the cleared or incremented count and drops the flag. Reset sets every stale flag. The charge reads its tenant's entry through one 9-bit 256-to-1 multiplexer. Odd entries hold the count inverted, so each step of the ring is a bare connection from a flop's QN output to the next D input. The pointer and the ring run from reset on, and sweep results count only after initialization.

Overshoot
~~~~~~~~~

The flags of the charge of a pick made in cycle P are updated at the end of P + 14. Picks in P + 1 to P + 14 do not see them, so a tenant can be picked at most 14 more times after the pick whose charge exhausts it. With the exhausting command that makes 15, within the overshoot bound of 16 commands of the interface specification. The tenant quantum is clamped to at least 16 maximum commands (32,752 units), so one quantum always clears the debt of one round.

Memories and word formats
-------------------------

Each macro sits behind a wrapper module (``sram_256x64``, ``sram_256x32``, ``regfile_128x64``) with a behavioral model that keeps the LEF's pin names.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Macro
     - Size (um)
     - Word
   * - slice
     - ``u_state0`` to ``u_state3``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - state word of a queue, as ``QUEUE_STATE_LO`` and ``QUEUE_STATE_HI``
   * - slice
     - ``u_param0`` to ``u_param3``
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - parameter word of a queue, as ``QUEUE_PARAM``
   * - top
     - ``u_tstate0`` to ``u_tstate3``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - tenant words, two pairs chosen by the tenant's top bit
   * - top
     - ``u_trate``
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - rate codes and quantum of a tenant, as ``TENANT_RATE``

Queue ``q`` of a slice lives at address ``q[9:2]`` of bank ``q[1:0]``. The state and parameter words hold the fields of the registers named above, at the same bit positions (see Slice registers in the interface specification). The first macro of a tenant pair (``u_tstate0`` or ``u_tstate2``) holds ``[19:0]`` byte bucket, ``[31:20]`` operations bucket, ``[43:32]`` stamp and ``[63:44]`` deficit, which ``TENANT_BUCKETS`` and ``TENANT_DEFICIT`` read. The second holds the same buckets and stamp, with the two rate codes in place of the deficit, for the sweep.

The field widths follow from the limits. A queue's byte bucket of 24 bits holds the depth of 2^20 LSBs and, in the ECO revision, a debt of one maximum command (524,032 LSBs). A tenant's byte bucket of 20 bits reaches down to -524,288 LSBs, which holds the overshoot of 16 maximum commands (524,032 LSBs) charged to a bucket of one LSB. At the slowest non-zero rate of one LSB per tick that debt is repaid in 524,032 ticks, within the 2^19 - 1 ticks that the stamp and its wrap count cover.

Pipelines
---------

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - ``pull_valid`` to the response at the slice ports
     - 9
   * - configuration read taken to ``cfg_rvalid`` at the slice ports
     - 9
   * - group charge to the first pick of the slice that sees it
     - two frames
   * - tenant pick to ``dispatch_valid``, with an empty dispatch queue
     - 13
   * - configuration read beat taken to ``dispatch_valid``, with the hold register free
     - about 14
   * - tenant pick to the flag update of its charge
     - 14
   * - sweep over all 256 tenants
     - 256
   * - release of the slices' ``rst_n`` to the end of initialization
     - 260

Slice pull pipeline
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - F.0
     - ``pull_valid`` and ``pull_tenant`` registered
   * - F.1
     - owned mask (group owner equals the tenant, list not empty, slice enabled)
   * - F.2
     - deficit round robin, with positive groups first, else every owned group replenished and the owned set used
   * - F.3
     - pop of the chosen group's head. Count decremented, deficit cleared if the list empties
   * - F+1.0
     - state and parameter read of the popped queue
   * - F+1.1
     - elapsed ticks ``now - stamp``. The word's link becomes the group's head, unless the pop emptied the list
   * - F+1.2
     - refill amounts ``(e * c[3:0]) << c[6:4]``, clamped above the depth
   * - F+1.3
     - refill with saturation at the depth (kept when already above it), wait shift for each rate
   * - F+2.0
     - ``slice_admit`` compare and charge, shortfall and wait in ticks. Response registers loaded. The group's new deficit computed from the shared deficit read
   * - F+2.1
     - response at the ports. Group deficit loaded, pending clear issued (lands in F+2.2), refused queue pushed on the timer wheel
   * - F+2.2
     - dispatch write of the state word

The configuration read answer is loaded into ``cfg_rdata`` when the memory data arrives, four cycles before ``cfg_rvalid``, and held there, because a read in the next frame captures its own memory data in the same cycle.

Top pick to dispatch
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - P
     - tenant pick
   * - P + 1
     - ``pull_valid`` at the slice, in its phase 0
   * - P + 10
     - response at the slice ports
   * - P + 11
     - response registered at the top and written to the dispatch queue
   * - P + 12
     - moved to the output register
   * - P + 13
     - ``dispatch_valid`` high

Charge pipeline
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - read
     - P + 10
     - read of the first macro of the pair and of ``u_trate`` for the slot's tenant, wrap count sampled
   * - A
     - P + 11
     - words arrive with the response, hit known. Pending quantum read and cleared, spare flag taken from the slot history, elapsed ticks from the stamp, ``now`` and the wrap count, forwarding match against the five operations still to land
   * - B
     - P + 12
     - elapsed ticks times the rate mantissa, for both buckets
   * - C
     - P + 13
     - exponent shift, saturation, and the terms that do not depend on the word (refill less charge, depth less refill, depth less charge, deficit addend)
   * - D
     - P + 14
     - one-cycle loop of the bucket and deficit update from the forwarded or read word. In-profile, positive-deficit and wrap-count flops updated at the end of the stage
   * - E
     - P + 15
     - write of both macros of the pair, the second with the rate-code copy, and of ``u_trate`` for a rate write

Sweep
~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Z
     - read of the second macro, wrap count sampled from ring entry 0
   * - S1
     - elapsed ticks. The wrap count is written back at the end of the stage
   * - S2
     - elapsed ticks times the rate mantissa
   * - S3
     - shift, saturation and addition to the buckets. In-profile set at the end of the stage when both are positive or unmetered

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Loads
   * - ``clk_core``
     - 1.111 ns (900 MHz), 10 ns in scan shift
     - the top's registers and five macros, and the four slice clock pins
   * - ``clk_ref``
     - 10 ns, asynchronous to ``clk_core``
     - the time base only

``clk_core`` has one tree at the top, over the four slice clock pins, the top's registers and its macros. Each slice has its own tree inside, and all four slices have the same insertion delay. SRAM clock pins hang on the register tree. Clock gates with a test enable (ICG cells behind the ``clock_gate`` wrapper) gate each group and the work vector in the slice, and the dispatch queue entries at the top. The only crossing between the clocks is the time base (Gray bits and counting flag), each bit through its own two-stage synchronizer.

``rst_core_n`` and ``rst_ref_n`` are asserted asynchronously and each passes a two-stage synchronizer in its own domain. All other registers reset synchronously, because no ASAP7 scan flop has an asynchronous reset. The output of the core synchronizer clears ``ingress_ready`` synchronously, and one register of that output, one edge later, resets all other core logic and drives the slices' ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect alone
   * - ``rst_core_n``
     - 8 cycles of ``clk_core``
     - Clears every core register and the configuration. ``now`` restarts at 0. ``ingress_ready`` falls at the first ``clk_core`` edge after the assertion, and the logic behind it is reset one edge later. ``dispatch_valid`` falls by the second edge. After the release the slices clear their macros in 256 cycles, and the tenant meter writes zeros to the four tenant macros (128 cycles) and the minimum quantum with unmetered rates to every ``u_trate`` word (256 cycles). Initialization ends 260 cycles after the release of the slices' ``rst_n``, and ``ingress_ready`` rises at the next edge.
   * - ``rst_ref_n``
     - 4 cycles of ``clk_ref``
     - Stops and clears the time-base counter behind the counting flag. ``now`` stands still from at most two ticks after the assertion until the counter runs again. Traffic goes on.

The core length covers the first edge that clears ``ingress_ready``, the edge that resets the logic behind it, the registered ``rst_n`` of the slices and the slices' own input registers, with margin for the synchronizer's release. The time-base length covers the synchronizer, the flag falling one cycle ahead of the clear, and one cycle in which the counter holds zero. With both resets asserted together, the core reset's effect applies and ``now`` restarts at 0 when the time base runs again. ``ingress_ready`` changes only at a ``clk_core`` edge, so the submission-queue manager never sees it move inside its setup window.

Partitions and floorplan
------------------------

The floorplan script derives both outlines from the synthesized netlists and the LEF sizes. The RTL is frozen at commit ``4acc83f`` ("Top: pending quantum held until the deficit flag is set, rounds start in every starved slice"), the last to change ``rtl/``. A later RTL change needs a reason from a report, a review or a failing test, and the frozen outlines are a slice die of 155.520 x 116.640 um (18,139.9 um2) and a top die of 489.456 x 247.860 um less a 233.064 x 119.340 um notch (93,502.7 um2). The figures below are those of the frozen RTL (runs ``slice-route-2`` and ``top-route-2``), with one clock gate for each group. They replace the first estimate of a 145 x 105 um slice in a 470 x 235 um outline and the outlines of runs ``slice-place-48`` and ``top-place-48``, whose RTL had a clock gate for each group field.

Slice outline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - state macros
     - 2,809.0 um2
     - 4 x 16.72 x 42.0 um
   * - parameter macros
     - 1,404.5 um2
     - 4 x 8.36 x 42.0 um
   * - standard cells, at RTL freeze
     - 4,446.5 um2
     - 31,815 cells at their LEF sizes, 6,722 of them flops
   * - scan swap, at RTL freeze
     - 490.0 um2
     - area of the scan flops over their plain twins
   * - core at 54% utilization
     - 16,944.3 um2
     - (4,213.4 + 4,446.5 + 490.0) / 0.54
   * - core at RTL freeze
     - 153.4 x 112.3 um
     - width from the 145 : 105 aspect, rounded up to the 0.432 um grid, height rounded up to the 2.16 um grid, 53.1% planned
   * - die, frozen
     - 155.5 x 116.6 um (18,139.9 um2)
     - 1.08 um margin at the west and east, 2.16 um at the south and north
   * - standard cells and scan swap, revised RTL
     - 4,875.8 um2 and 502.9 um2
     - 35,667 cells, 6,898 of them flops
   * - core, revised RTL
     - 153.4 x 114.2 um
     - the frozen die with its north margin narrowed to 0.27 um (one row), 54.8% planned

The slice placed at 55.9% at RTL freeze (routed, run ``slice-route-2``). The revision of the update path added about 430 um2 of cells, which would have planned the frozen core at 55.7%, against the target of 54% with its tolerance of one point. The outline, the macro slots and the pins stay frozen, so the core gained the seven rows of its north margin instead, and the pins are placed from the positions that the pin placer chose at RTL freeze.

The state macros stand in two columns of two on the west and east edges, 87.4 um tall, with their pin edges turned to the center (MY on the west, R0 on the east). The parameter macros stand along the south edge between the columns, in two pairs whose pin edges face each other across a 10 um channel. The floorplan script chose that arrangement over the other candidates by the capacity-weighted bounding-box net cost. The metering pipeline sits in the center, within reach of all eight macros, and the ports, the group picker and the work vector lie along the north edge in the 20.6 um above the columns. Macros keep R0, MY, MX or R180, because their pins are on M4. The slice routes on M1 to M5 and carries its supply up to M6.

Top and outline
~~~~~~~~~~~~~~~

The outline is an L, with the northeast part given to the submission-queue manager. S1, S2 and S3 stand in the southern band from west to east, and S0 (mirrored, MX) in the west of the northern band. The top's logic and its five macros fill the region east of S0, against the notch's west-facing edge where the ingress pins are, and reach down to the inner corner. The macros stand in two columns against the notch with their pins turned west to the logic.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - vertical channels
     - 9.99 um
     - 10 um rounded down to the 0.054 um site
   * - horizontal channel
     - 9.72 um
     - 10 um rounded down to two 0.27 um rows
   * - core width
     - 487.3 um
     - 3 slices of 155.52 um, 2 channels of 9.99 um and 0.756 um of slack for the placement of the slices on tracks
   * - core height
     - 243.5 um
     - 2 slices of 116.64 um, the 9.72 um channel and two rows
   * - die
     - 489.5 x 247.9 um
     - 1.08 um margin at the west and east, 2.16 um at the south and north
   * - top region
     - 98.7 x 117.2 um
     - (4,887.2 um2 of cells with scan swap + 1,474.7 um2 of macros) / 0.55, over the height from the channel to the core's north edge
   * - notch
     - 233.1 x 119.3 um
     - east of the top region and north of the channel
   * - area of the L
     - 93,502.7 um2
     - 489.456 x 247.860 um less the 233.064 x 119.340 um notch

The outline was fixed at RTL freeze with these figures, which the floorplan script derives from the frozen netlists.

Channels and tracks
~~~~~~~~~~~~~~~~~~~

The ASAP7 technology LEF gives pitches of 0.036 um on M2 and M3, 0.048 um on M4 and M5, and 0.064 um on M6 and M7. The 9.72 um channel between S0 and the southern band therefore holds 270, 202 and 151 horizontal tracks on M2, M4 and M6, 624 in all (623 as whole tracks). The platform's track pattern places seven M2 tracks in each 0.27 um cell row, which leaves 252 on M2 and 605 in all where the router uses that pattern. The 9.99 um channels between S1, S2 and S3 hold 642 vertical tracks on M3, M5 and M7.

The top routes the buses across the slices on M6 and M7 as well. The slices' M6 supply straps take 9.9% of the M6 tracks, so each slice leaves about 1,640 of its 1,822 horizontal M6 tracks open. The work vectors of S0 and S1 run east and S2's rise straight into the top region. S3's run west under the notch and turn up at the inner corner. The notch's south edge lies on the north edge of the channel, so the band under the notch is the full channel.

The floorplan script counts the wires crossing each cut against its tracks (run ``top-route-2``).

.. list-table::
   :header-rows: 1

   * - Cut
     - Wires
     - Channel tracks
     - Tracks over slices
     - Use
   * - S0/S1 channel, east end
     - 828
     - 624
     - 3,285
     - 0.21
   * - S1/S2 channel
     - 60
     - 642
     - 0
     - 0.09
   * - S2/S3 channel
     - 9
     - 642
     - 0
     - 0.01
   * - under the notch, inner corner
     - 577
     - 624
     - 1,642
     - 0.25
   * - top region, south edge
     - 828
     - 6,341
     - 0
     - 0.13

The S1/S2 channel carries the 50 dispatch pins, ``clk_core`` and the scan pins of S2. The top routes to M7 and carries power on M8 and M9 down to the slices' M6 pins. The global route of run ``top-route-2`` left 119 tracks over the adjusted capacity on 113 edges and none over the full capacity, and detailed routing ended with no violation.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - ingress, pin to first register
     - 634 ps
     - 1,111 - 444 (input delay) - 33 (setup uncertainty)
   * - dispatch, last register to pin
     - 467 ps
     - 1,111 - 611 (output delay) - 33
   * - SRAM clock to output
     - 240 ps (estimate)
     - 218 ps in the macros' typical view, derated by 10% because no slow view exists
   * - slice to top
     - one cycle
     - register to register, up to about 300 um of wire around the notch
   * - tenant overshoot
     - 15 commands, bound 16
     - pick to flag update in 14 cycles at one pick per cycle, with the exhausting command
   * - minimum tenant quantum
     - 32,752 units
     - 16 maximum commands of 2,047 units
   * - static IR drop
     - 1.0% in a slice, 2.0% at the top
     - 3% per rail in all, 6.3 mV and 12.6 mV at 0.63 V
   * - macro power at full activity
     - 7.6 mW per slice, 3.9 mW at the top
     - 4 x 1.2 + 4 x 0.7 mW, and 4 x 0.8 + 0.7 mW
   * - SLVT
     - at most 28% of cells
     - at each level

Sign-off times the routed levels with their extracted parasitics, 5% OCV and the SRAMs' typical-only views derated by 10%, so its slack rests on those views and is an estimate where an SRAM's path binds. In run ``release-1.1`` the slice's worst setup slack is +43.2 ps and its worst hold slack +10.2 ps, and the top's +74.2 ps and +20.5 ps, with each slice timed by its views. Flat timing of the top with its four slices gives +40.7 ps and +10.2 ps.


Power grid
~~~~~~~~~~

Both grids are built by script. The slice carries its supply up to M6, whose straps are its supply pins, and the top joins them from M7 and carries both rails up to M8 and M9, whose straps are the block's supply pins. The memories' M4 supply bars at both levels have M5 straps of their own every 2.16 um, joined to M6, because a single strap of the core's M5 over a narrow memory left one via on each bar for the memory's whole current.

.. list-table::
   :header-rows: 1

   * - Layer
     - Slice
     - Top
   * - M1, M2
     - rails on every row
     - rails on every row
   * - M5
     - 0.12 um every 5.4 um, and every 2.16 um over the memories
     - as in the slice
   * - M6
     - 0.416 um pairs every 10.8 um, the supply pins
     - 0.288 um pairs every 10.8 um outside the slices
   * - M7
     - none
     - 0.544 um pairs every 10.8 um, over each slice with a VDD strap on the slice's centre line
   * - M8, M9
     - none
     - 1.2 um pairs every 5.4 um, M9 the supply pins

The sign-off analysis draws a slice's whole current at the top at one point of each of its M6 pins, on the slice's centre line for the full-length pins and at the middle of the two short VDD pins above the state macros, so that current runs along the slice's strap to the nearest M7 strap of its net. Over each slice the top's grid therefore lays M7 pairs of its own, at the core's pitch of 10.8 um, placed so that a VDD strap lies on the slice's centre line and a VSS strap 0.672 um beside it. From there the same pitch puts a VDD strap within 0.8 um of the middle of each short pin. Every V6 array of the top has a cut every 0.08 um in both directions, so that cuts stand 48 nm apart against the kit's 45 nm. The slice's M6 pairs stand every 10.8 um and are 0.416 um wide for the same reason. M7 pairs every 5.4 um overflowed the top's global route. With the slices drawing 34.7 mW each, the drop at the top is 1.39% on VDD and 1.15% on VSS, both worst at ``u_tstate2`` (run ``top-drop-2``), and the slice's own is 0.48% and 0.44% (run ``slice-signoff-3``).

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a fix after tapeout can be made in the metal layers alone. The fixes they serve are those of small logic faults: a wrong or missing term in a compare or a select, an inverted condition, a value taken one cycle late, or a second source for a register. Such a fix needs a few two-input gates, an inverter or buffer, a complex gate for a select, an XOR for a compare, a two-way mux and now and then a flop. An island holds one set of these, and islands are spread so that a fix anywhere finds every type nearby.

.. list-table::
   :header-rows: 1

   * - Cells of an island
     - Count
     - Use
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any small term, an enable or a clear
   * - ``INVx1``
     - 2
     - an inverted condition, the select of a mux
   * - ``BUFx2``
     - 1
     - a split load or a hold delay
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a two-way select or a compare term in one cell
   * - ``XOR2x1``
     - 1
     - an equality or parity term
   * - ``AO22x1``
     - 1
     - a two-way mux with one of the inverters (the kit has no mux cell)
   * - ``DFFHQNx1``
     - 1
     - a register stage
   * - ``TIELOx1``
     - 1
     - holds every spare input of the island low

The cells are RVT at drive x1 (x2 for the buffer), the smallest that the flow may use, because the kit's xp sizes are excluded from the layout. An island of 12 cells takes 1.4 um2. Islands stand on a square grid, one in each pitch square that rows fill to at least 30%, at the row point nearest the square's center. Strips of rows that fill less (the top's channels, ends of rows) are then covered, farthest point first, until every row point lies within the reach of an island. Beside the units in which the known limitations lie, the registers' positions after global placement give a zone (the middle 60% of the unit's registers in each direction), in which every row point lies within half the reach. These are the admission compare and charge (registers of metering stages 4 and 5), the queue-update port and the namespace-group picker in the slice, and the tenant picker and the tenant meter's charge pipeline at the top.

.. list-table::
   :header-rows: 1

   * - Item
     - ``qsch_slice``
     - ``qsch_top``
   * - pitch
     - 26 um
     - 40 um
   * - reach, in every row
     - 22 um (20.3 um reached)
     - 32 um (30.1 um reached)
   * - reach in a zone
     - 11 um (at most 9.5 um reached)
     - 16 um (at most 13.9 um reached)
   * - islands
     - 51: 27 on the grid, 4 at admission and charge, 10 at the update port, 9 at the group picker, 1 for the reach
     - 34: 7 on the grid, 2 at the tenant picker, 6 at the charge pipeline, 19 for the reach
   * - spare cells
     - 612 of 71.4 um2, 1.60% of the 38,267 other cells after placement
     - 408 of 47.6 um2, 1.38% of the 29,461 other cells after placement
   * - tie cells
     - 51
     - 34

The top's pitch is the larger because most of its rows lie in the channels between the slices, whose cells are repeaters, and its dense zones cover the units of its known limitations. The slice's cells, taps and macros fill 56.8% of its core after placement with the spares, against 56.4% without them and the 54% at which the outline was planned. The figures are those of runs ``spares-1`` (the slice) and ``spares-4`` (the top).

A stage of the flow inserts the spares after global placement, before the resizer, and writes the plan that the floorplan check reads. The gates and the tie cells are held from repair and sizing. The flops are not held, because the tree builder stops on a held flop. Their clock pins join the level's ``clk_core`` root before the clock tree is built, so the tree gives them a leaf like any register, and a fix that uses one connects only its data pin and output. Their outputs are open, and their data pins are tied low.

Revision B's ECO, a change of function made on the routed base slice, adds cells of its own as before (342 added and none moved, run ``spares-4``) and leaves the spares in place for a later fix.

Spare flops join no scan chain. Their inputs are tied, so in a chain they would only lengthen the shift, and a fix that uses one then changes no chain, so the release's scan patterns still apply. The flop that a fix takes into use is not scan tested, and the fix's record must say so.

The floorplan check (``scripts/check_floorplan.py``) holds the spares of each level to the plan. Every planned island must hold the full mix within 5 um of its site, its inputs on its own tie net and its flop's clock on ``clk_core``, the spares must come to between 1% and 2% of the level's other cells, and every sampled row point must lie within the reach (half of it in a zone). CI runs it on the slice after global placement, and ``make signoff`` on both levels after placement. On a copy of the slice's placement with island 7 removed it failed, naming the island and the update-port zone's point that then lay 11.2 um from an island.


Revision A1
~~~~~~~~~~~

Revision A1 is a metal revision of the base (A0), whose layers below the metal are taken as taped out. Its RTL is the base's with ``eco/a1-rtl.patch``, which adds the clear of a written group's old owner (see Tenant-work vector), and its layouts are the base's routed slice and top changed in the metal and via layers alone, by scripted stages (``make a1-top``). No cell is added, removed, moved or resized, and sign-off holds each level's placement and base layers to the base's.

In the slice the fix is built from 18 spare cells on seven islands (run ``eco-a1``): two BUFx2 that repeat the group configuration write and its inverse, eight multiplexers that put the old owner on the early-tenant inputs of the work vector's force multiplexers while the write is valid, and an OR of the write into the early clear. Each multiplexer is an AO22 or a gate and an inverter of one island. The spares are found by the stage, nearest first to the pins of each function's timing path, from the list in ``eco/a1-spares.txt``. The spare table above gives the base's spares, and A1 leaves 594 in the slice, with its islands 18, 19, 41, 42, 43, 44 and 48 partly used. No spare flop is taken, so the scan chains are the base's.

The budget of the fix was taken from the base's routed slice before any layout. The owner multiplexer's output arrives up to 1,043 ps after the clock edge, from the owner index of phases 0 and 2, where the force multiplexers need it by 997 to 1,011 ps. The fix reads that output only during a group configuration write, which is valid in phase 1 alone, where the index is ``cfg_group``. Paths from the indexes of phases 0 and 2 through the force multiplexers' early-tenant inputs are therefore false, and ``constraints/qsch_slice_a1.sdc`` gives the exception, which A1 and revision B carry. ``make a1-phase-proof`` proves on A1's RTL that a group write is valid only in phase 1 and never with a pull. The remaining path, from the phase register through the index select, left about 95 ps for the spares and their wires, and the fix closed with +1.1 ps at the slow corner, the slice's worst path (run ``eco-a1-5``). The slice's timing views carry a minimum period that is timed with this exception, because the view writer leaves such exceptions out (run ``eco-a1``).

The base RTL leaves the owner of a group index above the last group open. The base's netlist reads the owner 16 groups below it there, and the patch names that value, so that A1's synthesis, the reference of sign-off's equivalence check, agrees with the frozen layout in that unreachable case too.

At the top, A1 draws each ingress pin on to the notch's edge and its view leaves every signal pin open to its edge on its own layer (run ``pins-a1``, see the integration notes).


Revision C
~~~~~~~~~~

Revision C is an all-layer revision of A1 for power and hold buffers. Its function is A1's except in the tenant pick (active tenants, round start and spare picks, no reset of an idle tenant's deficit), the deficit charge of a length of 0, the timer wheel's due tick and the wait of a rate code with a zero mantissa, which this document gives. Its RTL is the frozen RTL with A1's patches and then ``eco/c-rtl-slice.patch`` and ``eco/c-rtl-top.patch``, which synthesize A1's fix as logic, add clock gates and make those changes, and its bench is A1's with ``eco/c-tests.patch``. Its outline, pins, memories and locked limits are A1's, its ingress pins stand on the notch's edge from the start, and both levels are built by the base's flow from their own synthesis (``make c-top``).

Each new gate is the ``clock_gate`` wrapper, with its register group's own load condition, the synchronous reset and any initialization pass included, as enable and ``scan_en`` as test enable, so every flop shifts and a gated group captures only when its enable is true. Apart from those changes, every register of A1 keeps its name, width, reset value and next-value logic. The slice gates 2,308 flops behind 35 new gates (the update port's pending bits, lanes, links and parameter buffer, the timer wheel, the scrub and queue picker's cursors and the rarely loaded registers of the group picker, work vector and meter). The top gates 3,035 flops behind 130 gates: its copies of the four work vectors, which load when a slice's bits differ from the copy, the ingress FIFO entries, the tenant flags, pending quanta and active flags (16 tenants a gate), the issue stage's request fields and the meter's initialization count. No memory clock is gated, because a memory gates itself through its enable and these views draw the same clock power busy or idle. Groups that load in most cycles, the meters' stage data and the top meter's rotating ring among them, stay on the free clock (run ``c-plan``).

The flow orders the scan chains again along the built tree and repairs hold by class of path (run record ``flow-hold``), and takes the gates of the top's copies of the work vectors two levels up the tree (run ``c-layout``). C keeps none of A1's exceptions: the fix's logic is synthesized with the rest and meets the clock without the false path that A1's spare-cell fix needed.

Revision D
~~~~~~~~~~

Revision D is revision B's debt rule on revision C: B's patches apply after A1's and C's, and B's ECO runs on C's routed slice, adding the debt enable flop on an ungated leaf of C's tree and in one of C's chains. D's top is C's top layout with D's slices. After reset D behaves as C, and with ``SLICE_CONTROL[1]`` set as revision B.


Verification plan
-----------------

The reference model (``model/``) is a transaction-level model of the block in Python. It covers rate codes and refill, admission, charge and parking, both deficit round robins, the ingress and dispatch formats and the configuration register map. Options let a tenant's charge land a number of picks late (up to 15, to check the overshoot bound) and a group's charge land after the next pick of its slice. In revisions A1 and B, after a ``GROUP_CONFIG`` write the next pick of the slice's slot passes over the written group's old owner, as the block's pick does, while the new owner counts from the write on, one pick earlier than in the block. ``python3 -m unittest`` runs its self-test on the worked examples of the interface specification, and ``python3 -m model.vectors FILE`` writes vector files for the testbench, each naming its generator in its first line.

The self-checking testbench ``qsch_tb`` is written from the interface specification alone and judges the block only at its ports. Each test below runs in the sign-off bench. Sign-off allows twelve plusargs entries, so some entries run several tests in turn (``test=single_slice,due_bank,double_update``, ``test=lists,update_burst,scrub_bank`` (with ``wheel_parking`` after them in revisions C and D), ``test=deficits,early_clear,early_clear_tenants`` (with ``owner_write_clear`` after them in revisions A1, B, C and D), ``test=tenants,second_append_tenants,single_group,in_flight_update,paired_appends,reset_listed_work,scrub_dispatch`` (with ``group_zero_length,zero_mantissa`` after them in C and D), ``test=config,config_reads`` (with ``unknown_opcodes`` after them in the top's list of C and D), ``test=core_reset,group_order`` (with ``reset_pending`` after them in the top's list of C and D), ``test=ref_reset,both_resets``, ``test=random,owner_moves,owned_pair`` (with ``tenant_weights,zero_length_wait`` after them in the top's list of C and D)), with a core reset between them. ``test=tenants`` runs with seeds 1, 2 and 4, and the six tests that follow it only with seed 1. ``test=random`` runs with ``seed=1``. ``clk_ref`` runs at 10 ns in ``test=workload``, ``test=ref_reset`` and ``test=both_resets``. The other runs shorten time by running it at 2.51 core periods (2.788 ns), and ``test=metering``, which waits past 2^16 ticks, at 1.51 (1.676 ns). Both rates keep to the rules that the design's time base and refreshes rest on: Gray steps more than one core period apart (see Time base), a scrub sweep of 32,768 cycles within 2^15 ticks (21,700 ticks at 1.51 core periods) and a tenant sweep of 256 cycles within 2,048 ticks. Bounds of ``test=metering`` that mix ticks and cycles convert with the run's own rate, so the faster rate changes no bound. The one check whose margin follows the rate is the scrub's refresh of the idle queues, which comes nearer its bound at the faster rate (stamps up to 14,715 ticks old against 2^15 allowed, where 2.51 core periods gave 2,988, run ``bench-speed-4``). The bench sets its own time unit and precision of 1 ps, and every delay is a whole number of picoseconds. Each half period of ``clk_core`` is 556 ps (a period of 1.112 ns against the 1.111 ns given to the bench), so its edges fall on even picoseconds, and ``clk_ref`` starts at 371 ps with half periods of an even number of picoseconds, so its edges fall on odd ones. Both simulators therefore place every edge at the same time, and the two clocks never share a time step.

The scoreboard applies to every run:

- A command record names a pending queue, with one of the head lengths sent since its last record, and none older than the latest one that has had 600 cycles to land.
- The record's tenant owned one of the queue's recent groups, with 700 cycles for an owner write and 4,000 cycles for a group write to land.
- No record comes from a slice disabled more than 700 cycles before.
- Over any window the bytes and operations of a metered queue stay within its depth plus its rate, and those of a metered tenant within its depth, its rate and 17 of its longest commands. Each bound has 32 ticks of slack and starts 700 cycles after a rate write.
- Spare record bits are zero, read responses come in the order of their reads with their tags, and a record held by a low ``dispatch_ready`` does not change.
- ``ingress_ready`` moves only at a ``clk_core`` edge, is low from the first edge of a core reset and rises within 286 cycles of the release. ``dispatch_valid`` is low from the second edge and during initialization.
- At the end of a run every rate is made unmetered and every slice enabled, and every pending queue must leave, so no queue is lost. Every group used must then read a count of 0 and a deficit of 0.

The landing windows count cycles with ``dispatch_ready`` high. Each run has a watchdog.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``test=workload``
     - 32 tenants with fast rates and quanta of 32,752 to 64,496 units, 32 groups in each slice with quanta of 2,047 to 4,031 units and two queues each, loaded with commands of 1 to 64 units. The load is sent slice by slice, 64 updates at a time, so the window 1,500 cycles later still includes the recovery from the blocked ingress described under Ingress decoder. Prints the loaded dispatch rate over 2,000 cycles with ``dispatch_ready`` high (goal 1.0 per cycle) and checks that every tenant gets at least a quarter of its fair share. Then 1,500 cycles with ``dispatch_ready`` high 90% of the time. The printed window gives the activity for power.
   * - ``test=single_slice``
     - Slice 2 alone, 16 tenants with one group of four queues each. Prints the single-slice rate over 1,500 cycles (goal 0.25 per cycle). Then the unthrottled queues move to maximum commands, eight queues throttled at byte rate code 0x01 and four throttled tenants with their own groups are added, and over 3,000 cycles the unthrottled work must keep 0.24 dispatches per cycle and every unthrottled tenant 60% of its share.
   * - ``test=lists``
     - A one-queue group popped as a second queue is appended, at offsets of 0 to 23 cycles, first alone and then under load in the other slices, and both queues must leave within 3,000 cycles. A ``QUEUE_PARAM`` write and an update of one queue in a disabled slice, 8 cycles before to 8 cycles after each other, after which ``QUEUE_PARAM`` must show both. Group codes ``NUM_GROUPS``, ``NUM_GROUPS + 1``, 100 and 127 refused with ``SLICE_STATUS[1]`` set, a write of 0 that leaves it and a write of 1 that clears it, group registers at codes ``NUM_GROUPS`` and 127 reading 0, and queues of the first and the last group dispatched. 512 updates spread over long idle periods in a disabled slice, against the scrub, which must all leave once it is enabled. All 1,024 queues of each slice are appended to group 0 while the slice is disabled, in rising order in slices 0 and 2 and in falling order in slices 1 and 3. ``GROUP_STATE`` must then read a count of 1,024, and every queue must leave once the slice is enabled. For every group number, two queues of one group are popped in consecutive frames, and ``GROUP_STATE`` must read 0 afterwards, because the first charge comes after the list emptied. Before the group sweep every group gets its own owner and quantum, which ``GROUP_CONFIG`` must read back twice after the sweep's traffic.
   * - ``test=deficits``
     - Eight tenants of slice 0 with group quanta written as 100 (read back as 2,047) and maximum commands, which must give 0.245 dispatches per cycle, while an empty group of one of them reads a ``GROUP_STATE`` of 0 four times. The empty group then joins, and it may take at most two picks in a row and must stay within four picks of its tenant's other group. One tenant across many round boundaries at 0.98 per cycle. A tenant woken after 3,000 cycles, with neither of the others waiting more than 250 cycles and the woken one getting no more than 64 dispatches above them. A throttled tenant with a positive deficit beside seven loaded tenants, at 0.95 per cycle with each of them over 1/14 of the dispatches. Tenant quanta in the ratio 1 to 8 must give a service ratio within 15% of 8 over 6,000 cycles. Three groups of one tenant (18, 28 and 46) with quanta 1, 1 and 2 must give service ratios between 0.85 and 1.15 and between 1.7 and 2.3 over 3,000 cycles, and eight samples of their ``GROUP_STATE`` under that load must show no deficit above the group's quantum.
   * - ``test=metering``
     - A tenant at byte rate code 0x01 driven into debt by maximum commands, which must stop with a negative bucket, then given a rate that repays it in about 58,000 ticks, across some 14 wraps of the tenant stamp. It must not return before its bucket can be positive, and must return within 4,600 cycles of the latest tick at which the bucket turns positive. Six queues with byte rate codes 0x71, 0x35, 0x18, 0x0f and 0x23 and operations rate codes 0x11 and 0x21 under full load, each served at least as often as the re-append bound allows. A parked queue re-appended under a full update load within the ``2w + 64`` bound, with one frame added for each read that is answered after its wait began (see the tenant-table reads under Known limitations). Thirty-two tenants at byte rate code 0x01 have their words read, stay idle for two wraps of their stamps and 800 ticks more, and then take two commands of 8 and 9 units. Each stored byte bucket must then equal the one read first, refilled over the stamps and charged 17 units, exactly. The bench counts the wraps between the stamps from the tick of the tenant's rate write, which restamps it, to the record of its second command. The tenant words of this check are read as one burst of 64 reads under full load, which overlaps a wait of the parked queue. A queue at byte rate code 0x7f, idle until its bucket is full, whose first command of 1,024 units leaves a byte bucket between the depth less 1,024 units and that plus the refill since, and which then takes at least five commands of 1,024 units in 1,500 ticks. Slices 0 to 2 at 0.249 dispatches per cycle under full load, and a queue idle for more than 2^16 ticks that reads a full byte bucket after one unit.
   * - ``test=tenants``
     - Ten tenants numbered 0 to 9 loaded in all slices, with tenant 12 at byte rate code 0x35 among them in the same half of the tenant space, at 0.98 dispatches per cycle over 8,000 cycles, with the throttled tenant getting at least half of its rate. Twenty owner writes of a loaded group at random times, after which the last owner and the other tenant of the slice are served, the first owner is not, and slice 0 keeps 0.24 dispatches per cycle over 3,000 cycles.
   * - ``test=config``
     - Reset values of ``ID``, ``STATUS``, ``NOW``, the tenant table of tenants 0, 1, 127, 128 and 255 (``TENANT_FLAGS`` reads 1), sample queues of each slice, ``GROUP_CONFIG`` and ``GROUP_STATE`` of every group of every slice (with ``NUM_GROUPS`` reading 0), ``SLICE_CONTROL`` and ``SLICE_STATUS``. Eleven addresses that hold nothing read 0 after a write, and read-only registers drop writes. Clamps of both quanta for writes below the minimum, and the values one above the minimum and the largest value, read back unchanged. Read-only head-length bits, reserved ``SLICE_CONTROL`` bits, ``TENANT_FLAGS`` without work. The head length from an update and its replacement read back in ``QUEUE_PARAM``, and the count of a listed queue. 48 reads issued while ``dispatch_ready`` is held low under load, answered in order once it rises, and 200 reads at full load with ``dispatch_ready`` high 70% of the time. Queue 910 of each slice, at byte rate code 0x0d and operations rate code 0x01, takes five commands of 20 to 75 units and then commands of one unit, up to 16 in all, until its stored byte bucket has shown every bit of its low byte at both values. After each command the stored word must equal the word read before it, refilled over the two stamps and charged, exactly, and the refilled byte bucket must stay below the depth. The rate's exponent is 0 so that refills reach every bit of the low byte, because a write back that drops a low bit can otherwise match the expected word.
   * - ``test=core_reset``
     - The core reset alone at 8 cycles in mid-traffic, with a ``TENANT_RATE`` write offered from the first cycle after the release that must land, and configuration back at its reset values. The reset asserted in each of 8 cycles of an ingress transfer, early and late in the period. A reset under load with ``dispatch_ready`` high 60% of the time, then normal traffic.
   * - ``test=ref_reset``
     - ``NOW`` read every few cycles under traffic, which must never go back or jump beyond the ticks between reads. Eight time-base resets of 4 ``clk_ref`` cycles at eight phases of the ``clk_ref`` period, and four of 16 cycles with ``STATUS[1]`` low during and high after. ``NOW`` must stand still from two ticks after the assertion to the release and must have moved in reads issued 16 ticks after the release, and records must keep coming. Eight more resets of 4 cycles follow with no traffic. After every release ``NOW`` may have moved by at most the ``clk_ref`` edges since the release less three, because the first count comes at the fourth edge (two synchronizer stages and the counting flag). In the eight resets without traffic ``NOW`` is read once inside the reset and then 24 times back to back from the release. Each answer may count only the edges from the fourth on that came at least three core cycles before it (two synchronizer stages and the registered dispatch output), counted in core cycles from the bench's own ``clk_ref`` edges. The answers come 13 cycles apart, no multiple of the 9 cycles of a tick, so two answers in a row can't both miss the cycles in which a count one edge early would show, whatever the phase of the clocks.
   * - ``test=both_resets``
     - Four rounds of random traffic, an owner write and a tenant rate write, then both resets asserted together at a random point of the period, for 8 core cycles and 4 ``clk_ref`` cycles. A ``TENANT_RATE`` write offered in the first cycle after the core release must land, ``NOW`` must be no more than 2 ticks past the time-base release count, ``STATUS`` must read 3, and the written group and tenant must be back at their reset values. Then eight loaded tenants must give 0.9 dispatches per cycle.
   * - ``test=update_burst``
     - A burst of 64 updates for one disabled slice with every queue and old tail in one bank, then spread over the banks, then all naming one queue that is pulled in every frame. ``ingress_ready`` may be low for at most the cycles that Ingress decoder gives for each case (240, 136 and 424), and every update must land.
   * - ``test=scrub_bank``
     - Slice 2 loaded so that every append links behind an old tail in bank 3, while an idle queue's stamp age is read every 4,096 cycles for 48,000 cycles. The age must stay within one sweep of the scrub at the bench's time base. With ``+scrub_wrap``, outside sign-off, the idle queue stays idle past 2^16 ticks and must then show a full bucket.
   * - ``test=due_bank``
     - Slice 1 loaded with queues of bank 0 alone, so every pull's dispatch write takes phase 2 of bank 0, and six throttled queues of bank 0 parked on one wheel slot, so that they come due as a list. Each parked command must be dispatched within the re-append bound plus the pick, each queue must be parked at least three times, the slice must pop at least 0.95 queues per frame, and records of watched groups must leave in the order of their appends. After a core reset, 36 throttled queues of bank 0 in slice 1, each alone in a group of tenant 92, are refused at their first pull with nothing else listed. Their byte rate is one unit per tick and their length is chosen from their initialization stamps, so every wheel wait is exact and all of them fall due on one slot. Tenant 93 then gets 120 queues of bank 0 listed while the slice is disabled, and the slice is enabled 8 ticks before the slot falls due. The due list then hands out its queues back to back, with a dispatch write of bank 0 in every frame and no update waiting, for more than the 32 frames between two scrub writes of bank 0, so that a link read of the due head meets a frame with both of its phases taken (review R4). Every parked queue must leave, each within 978 cycles of the one before it (three wheel slots, the 64 ticks of slack and four frames for each queue), and the filling list must outlast them.
   * - ``test=early_clear``
     - In each slice a tenant's last listed queue is taken while it is the only eligible tenant. The slice's next record must follow four cycles after its last, and no slot may go without a record.
   * - ``test=config_reads``
     - 24 back-to-back ``GROUP_CONFIG`` reads of slice 2 under full load. Slice 2 must give one record less for each read and the other slices one record in every frame, and the ingress may wait at most 15 cycles behind each read.
   * - ``test=random``
     - Twelve random tenants, 16 groups in each slice and 256 queues with random rates, then 20,000 cycles of random actions: ``dispatch_ready`` patterns, gaps in ``ingress_valid``, head-length replacements, owner, queue rate and tenant rate writes, slices disabled for 50 to 350 cycles, reloads, and reads of ``GROUP_CONFIG``, ``TENANT_RATE`` and ``QUEUE_PARAM`` that must show the written value within 4,000 cycles.
   * - ``test=group_order``
     - Slice 0 alone. One tenant with groups 10, 11 and 12 and commands of one unit, whose 90 records must take the groups in turn, each the next listed group after the last pick. Then 24 tenants, each owning an even group of quantum 2,047 and the odd group above it at 4,094, all backlogged with maximum commands, and over 6,000 cycles every odd group must get 1.6 to 2.4 times the dispatches of its even group, which must get at least 10.
   * - ``test=double_update``
     - Every queue of every slice gets two updates of different lengths while the slices are disabled, with the slices taken in turn. ``GROUP_STATE`` of group 0 must read a count of 1,024 in each slice, and once the slices are enabled every queue must leave exactly once, with the second length.
   * - ``test=early_clear_tenants``
     - For each of the 256 tenants in turn, 24 queues of one unit in slice 0 beside a waiting tenant with maximum commands (tenant 42, or 43 while tenant 42 is tested). The slice's next record after the tenant's last must come in the next slot.
   * - ``test=owner_moves``
     - Group 5 of slice 2, with eight queues listed while the slice is disabled, moves from tenant 50 to tenant 51, and owner writes of groups 6 to 13 follow it back to back. Once the slice is enabled every queue of group 5 must leave within the enable window.
   * - ``test=owned_pair``
     - Tenant 44 owns groups 18 and 21 of slice 2, one bunch of eight in the picker, with one queue listed in each. In four rounds the slice is enabled, and the second record must follow the first in the next slot, because the first pull leaves the tenant listed.
   * - ``test=owner_write_clear``
     - Revisions A1, B, C and D. Slices 1 and 3 are loaded together. In each, a light tenant with commands of one unit is the only eligible tenant of the slot, and a heavy tenant with maximum commands has spent its deficit and keeps listed work. Four ``GROUP_CONFIG`` writes in each slice move a group away from the tenant that has had the slice's last three records, one in each slot: twice a group whose old owner keeps another listed group, and twice the old owner's last listed group, handed to a tenant without work and back. Each write's beat is taken alone at the ingress in a chosen cycle of the slice's frame, and over both slices each kind of move is taken in all four cycles. The slice must give a record in every slot but the write's own, and an old owner that keeps a listed group must have a record within three slots of the write. On the base revision each move of a last group loses one more slot (run ``a1-function``). In C and D the slices are loaded and moved one at a time, because a light tenant of the other slice would hold its deficit and keep the rounds from starting. The heavy tenant first has a quantum of 64 maximum commands and is served alone until it holds a deficit, then the light tenant's queues are listed, and the order of the moves starts with the group that its old owner keeps.
   * - ``test=reset_pending``
     - Revisions C and D only, after ``test=core_reset,group_order`` in their entry. Every tenant owns one group with one queue whose refill can't admit its command for thousands of ticks, so its pull is refused and its pending quantum stands, and 16 tenants, one in every block of 16, spend their deficit on 17 unmetered queues until they read out of profile with a positive deficit. Pulls are held off, by reads against a low ``dispatch_ready``, while each batch of tenants' queues lands, so that one round start gives every tenant of the batch its quantum. After a core reset the 16 spent tenants, read first, and then all 256 must read ``TENANT_FLAGS`` 1. It fails where the gates of the pending quanta or of the tenant flags lose their reset term (the design review's finding C-1).
   * - ``test=tenant_weights``
     - Revisions C and D, top. Two unmetered tenants of quanta 32,752 and 262,016 units, each owning a group of 5 to 8 queues in every slice, with maximum commands and each queue's next update sent after its record. The heavy tenant's rate alone is measured first. With both loaded, over 6,000 cycles after 2,000, the heavy tenant must get at least 8/9 of the smaller of the records and its rate alone, less 5%, and the block at least 0.98 records a cycle. Then five tenants of quanta 1, 2, 3, 5 and 8 times the minimum, eight queues each in every slice, listed while the slices are disabled, must each get its share of 4,000 cycles within two of its rounds.
   * - ``test=zero_length_wait``
     - Revisions C and D, top. Tenant 140 owns group 0 of every slice with 32 queues, spends most of its quantum on maximum commands and then takes only commands of length 0. Its ``TENANT_DEFICIT`` must fall by one unit for each record, within 64, and tenant 141, given one command of 100 units, must be served before tenant 140 has taken its deficit as read plus 112 commands.
   * - ``test=unknown_opcodes``
     - Revisions C and D, top, after ``test=config,config_reads`` in their entry. Each of the 13 opcodes that Ingress beats in the interface specification does not list (0x0 and 0x4 to 0xf) comes in three beats, shaped as an update, a write and a read, and each of those follows a beat of a listed opcode. All of them must be taken. No queue named by a dropped update may be dispatched, and its ``QUEUE_PARAM`` must read 0, while the update before it is dispatched. The ``TENANT_RATE``, ``GROUP_CONFIG`` and ``QUEUE_PARAM`` registers named by dropped writes must keep their reset values, while the ``TENANT_RATE`` write before each lands. No dropped read may be answered, and the ``ID`` read before each must be answered in order, one response for each. Opcodes 0x9, 0xa and 0xb differ from an update, a write and a read in bit 63 alone, so the test fails where the port register loses that bit: a copy of C's RTL with that fault fails it in the simulator and in sign-off's bench, where every other run of the top's list passes (``make c-ingress-fault``, run ``ingress-fault``).
   * - ``test=group_zero_length``
     - Revisions C and D, both levels. In slice 1, group 3 of tenant 30 keeps 32 queues busy with commands of length 0, and group 7 of the same tenant then gets one command of 100 units, which must be served within group 3's quantum plus 8 of its records.
   * - ``test=wheel_parking``
     - Revisions C and D, both levels. In each slice 6 to 8 queues of one tenant at operations rate codes 0x0b, 0x0d and 0x0f, refused again and again under the manager's updates for 12,000 cycles at ``clk_ref`` of 2.51 core periods. Each update must be dispatched within the re-append bound plus two pick times, no queue may be dispatched twice without an update or lost, and at least 2,000 waits must be checked.
   * - ``test=zero_mantissa``
     - Revisions C and D, both levels. One queue in each slice at operations rate code 0x50 (length 1,579), byte rate code 0x60 (length 164), operations rate code 0x10 (length 1), and operations 0x7f with byte 0x70 (length 100), each refused at its first pull and made unmetered 200 cycles after its update. Each record must come 1,022 to 2,192 ticks after the update (the 1,024-tick wait less two ticks of the time base's lag, up to 2,112 ticks and the pick).
   * - ``test=second_append_tenants``
     - Every tenant, 128 at a time, owns a group of its own in a disabled slice and gets one queue in it. The update of that queue follows an update of a listed queue of another tenant, in another bank, so that the slice takes the two in one frame and appends the tenant's queue in its second lane. A tenant's queue shares its bank with the listed queue's next update, so a pair that falls out of step is taken alone and the next one is in step again. Once the slices are enabled every tenant's queue must leave. In these two passes each slice sees 64 tenants, so six more passes of 32 tenants give slice 2 alone the other 192, and slice 2 sees every tenant number. Those passes wait for the owner writes by reading them back, and send four listed updates ahead of the pairs instead of two.
   * - ``test=single_group``
     - Tenant 0, the reset owner of every group, gets four queues in one group of each disabled slice and has no other work. Once the slices are enabled each of them must give a record in every slot up to the last of the four, because the tenant keeps a listed queue after every pull but the last. In 48 rounds every slice takes every group. In the first 12 each slice takes every fourth group number, and each later set of 12 moves them up by one. A queue moves to its group of 12 rounds later only after its round has drained, because a configuration write takes its slice's pull slot.
   * - ``test=in_flight_update``
     - A queue of slice 2 is updated, and a second update follows 0 to 31 cycles later, right behind an update of another tenant's queue in the next bank, so that the slice can take it in its second lane. At every offset the queue's last record must carry the second update's length within the landing window, because an update of a queue in flight waits for the verdict and then lists the queue again.
   * - ``test=paired_appends``
     - Five queues of consecutive banks in each group, every fourth group number in each slice, are updated back to back while the slices are disabled, so that both lanes append to one group in one frame. Whichever updates a slice pairs, every group takes at least one second-lane append to a list that holds a queue. Once the slices are enabled every queue must leave, those of each group in the order of their updates.
   * - ``test=reset_listed_work``
     - Tenant 60 has eight queues listed in group 7 of slice 0 while the slice is disabled, and a core reset follows with the slice idle. Tenant 60 then has no work, so its ``TENANT_FLAGS`` must read 1 after initialization and again under load, and tenant 61 with 16 backlogged queues in group 8 must get 0.24 dispatches per cycle from slice 0.
   * - ``test=scrub_dispatch``
     - Slice 0 is disabled and given one list of 168 queues in group 0, in which 24 consecutive queues, metered at byte rate code 0x2f with commands of 64 units, stand seven places apart among unmetered queues of one unit. The slice is enabled 1,700 cycles after the core reset, and the first watched queue is the one that the scrub visits shortly before (see Scrub). With one pull in every frame each watched queue is taken one frame nearer to the scrub's visit than the one before, so one of them is pulled in the frame before the scrub reads its word. The byte bucket of each watched queue was 0 at tick 0 or later, so its stored value must be at most the rate times its stamp less the 64 units charged, and its operations bucket must read 0. The meetings are counted from the stamps, and there must be at least one. A word that the dispatch wrote last is stamped at its dispatch read, a fixed number of cycles before its record, and one that the scrub wrote last at least seven cycles later. Counted in core cycles from the ``clk_ref`` edge of its stamp to its record, the first kind lies at most three below the largest value of the watched queues and the second at least six below it. A watched queue that the dispatch wrote last, after another such queue and followed 28 cycles later by one that the scrub wrote last, was pulled in the frame of the scrub's read, because the scrub's visits are 32 cycles apart.

A second bench outside the sign-off set, ``groups_tb``, runs the slice alone at 48 and 96 groups side by side. It checks ``SLICE_STATUS`` after initialization, group registers at codes 0, 47, 48, 95, 96 and 127 (reading 0 at ``NUM_GROUPS`` and above), the refusal of queue group codes at ``NUM_GROUPS`` and above with ``SLICE_STATUS[1]`` and its clear, and pulls of queues in groups 0, 47 and 95 with their work bits. It also checks that responses and read data come 9 cycles after the access.

``test=workload`` and the first part of ``test=single_slice`` print the loaded and the single-slice dispatch rates but do not fail below their goals, so those two figures are checked only by reading them.

Three mutants of the slice's sign-off draw survive the bench, and no port-level check can tell them apart from the design.

- The recompute of the work bit in phase 1 is made in every frame, for the tenant of the last first-lane append. A recompute copies the groups' owners and counts into the bit, which the bit already shows, except in F.1 of a pull whose early clear names the same tenant. The recompute then keeps the raw bit set, so the output copy shows the bit again from F.3 until the recompute after the pop clears it at the end of F+1.1. The slot's picks read the copy of F.2 and F+1.2, which are cleared in both. The copy's extra two cycles can reach only the tenant picker's active flags, whose window after the last work bit falls the interface specification gives only as 64 to 128 cycles.
- The recompute of the popped tenant in phase 0 is skipped after every pop and made in every frame without one. A pop that empties a tenant's last list is always announced by the early clear in F.1 of its frame, which has already cleared both copies, and a pop that leaves the tenant listed does not change its bit. The extra recomputes give the value that the bit already holds, so the vector is the same in every cycle.
- The reset value of the pull valid at the first metering stage is taken from the pop valid instead of zero. The pop valid is itself a register reset to zero, and ``rst_n`` is low for at least 8 cycles, so the stage holds zero at the release either way.

In revisions C and D the top's draw of run ``signoff-c8`` left three survivors. The first, bit 7 of the wheel's stamp-plus-wait inverted in the compare that picks the later of it and ``now``, parks a queue behind ``now`` in half of the cases the repair is for, and survived because ``test=wheel_parking`` ran only in the slice's list. The top's list now runs it too (with ``test=group_zero_length`` and ``test=zero_mantissa``), and a copy of the RTL with that change in all four slices fails there four times, in slices 1 and 3. Sign-off's mutant changes ``u_slice0`` alone, and it still survives the top's list: in CI's mutants check on a clean clone of commit ``d562109`` it survived every run, and its ``test=lists,update_burst,scrub_bank,wheel_parking`` run, repeated from that check's folder, checked 6,652 waits with none late. No test reaches the case in slice 0, so it stays a listed survivor. The other two can't be told apart from the design at the ports:

- A constant bit of the issue stage's response length, taken when no slice holds the response slot, is inverted. The copies of the phase counters reset to four different values and count together, so exactly one slice holds the response slot in every cycle and the constant is never taken.
- The reset term of the clock gate of the active flags of tenants 96 to 111 is stuck off, so those flags keep their values through a core reset. The epoch counter is reset, and its first two epoch ends, 64 and 128 cycles after the release, load the flags from the work vectors, which are zero until the slices are initialized and enabled. No pull is issued before initialization ends, at least 256 cycles after the release, and the holders also need a positive deficit or a pending quantum, which the reset clears, so the stale flags reach no round start.

The control-logic draw of run ``slice-signoff-4`` caught 16 of 20. Each of its four survivors changes the slice at one tenant, group or lane, and each now has a test that covers every tenant, group or offset in turn. Each test was seen to fail in the simulator on a copy of the RTL with the change applied and to pass on the design:

- the second lane's set of the work bit of tenant 169 stuck off, so that the tenant's bit stays clear when its first listed queue is appended by the second lane (``test=second_append_tenants``);
- the list count of group 27 left out of the early clear's test for a tenant with more than one listed queue, so that a tenant whose only listed group is group 27 loses its bit at every pull (``test=single_group``);
- the second lane's test for an update of a queue in flight inverted, so that such an update commits at once, finds the queue pending and is lost with the verdict (``test=in_flight_update``);
- the head of group 27 loaded by every second-lane append, not only by one to an empty list, so that the queues listed before it are lost (``test=paired_appends``).

The mutants check of the slice was run again with these tests, outside a recorded sign-off run. It caught 27 of 30 in the whole draw, with the three survivors above, and 20 of 20 in the control-logic draw. In its Verilator runs the head fault of group 27 was first caught by ``test=single_group``, whose four updates to one group also make second-lane appends to a list that holds a queue.

The top's draw (the top and its four slices) first caught 24 of 30. Four of its survivors now have tests, which were each seen to fail in the simulator on a copy of the RTL with the change made by hand and to pass on the design: a pending bit of slice 3 stuck at 0 (``test=double_update``), owner recomputes of slice 2 made only in frames without an owner write (``test=owner_moves``), the pair of groups 18 and 21 missing from the early clear's bunch test in slice 2 (``test=owned_pair``), and the first stage of the time-base reset synchronizer stuck at 1, which starts the counter one ``clk_ref`` cycle early (``test=ref_reset``). Run ``top-signoff-3``, with these tests, caught 28 of 30. Two survivors of that draw can't be seen at the ports.

- A bit of the value that the response merge takes when no slice's phase copy selects the response slot. The top's four phase copies reset to distinct values and count together, so exactly one of them selects the slot in every cycle after reset, and that value is never used.
- Bit 0 of the tenant of the slice 2 pop, which names the tenant whose bit the recompute in phase 0 refreshes. A pop that empties a tenant's last list is always preceded by the early clear in F.1 of its frame, and no owner write or append can change that tenant's lists between F.1 and the pop, so the recompute gives the value that the bit already holds. The recompute of the neighbouring tenant instead also gives the value that its bit holds, because raw bits differ from the groups' state only in phases 1 to 3. The vector is therefore the same in every cycle.

The top's control-logic draw of the same run caught 15 of 20. Two of its five survivors now have tests, which were each seen to fail in the simulator on a copy of the RTL with the change made by hand in the one slice instance and to pass on the design:

- The reset term of the clock gate of slice 0's raw work bits stuck at 0. A core reset that finds no recompute due leaves the raw bits as they were, and the output copy shows them again from the release, so the top gives a tenant with no work a quantum and pulls for it in slot 0 for good (``test=reset_listed_work``).
- The check of slice 0's scrub for a dispatch write of its word stuck at 0. The scrub then writes its older word over the dispatch write, and the charge is lost (``test=scrub_dispatch``).

With these tests and those for the slice's survivors, sign-off's mutants check of the top, run outside a recorded sign-off run, caught 28 of 30 and 17 of 20 in control logic. Two of the three control survivors change one slice instance at one index that the tests did not reach, and both tests were then extended to every index:

- The force of slice 2's raw work bits stuck at 0 for one tenant, so that neither the second lane's set nor the early clear reaches that tenant's bit. ``test=second_append_tenants`` gave each slice only 64 tenants and now gives slice 2 all 256.
- The count check of slice 0's early clear inverted for one group, so that a tenant whose only listed group holds several queues loses its bit at every pull. ``test=single_group`` gave each slice every fourth group and now gives every slice every group.

Each extended test was seen to fail in Verilator on copies of the RTL with the change made by hand in that one slice instance, at each of the 256 tenants and at each of the 48 groups in turn, and to pass on the design. Two of those copies (tenant 97 and group 47) and the design were also run in the simulator, with the same results. With the extended tests the mutants check of the top, again outside a recorded sign-off run, caught 28 of 30 and 19 of 20 in control logic, and its three survivors are the ones argued here.

The third control survivor can't be seen at the ports:

- The load condition of slice 2's ``read_memory`` flag inverted, so that the flag is loaded in every cycle except the one in which a read is captured. The flag tells a read to take its answer from a macro, and is used only in F+1.0 and F+1.1 of a read that is at the ports in F.0, where it addresses the macro and loads ``cfg_rdata``. In those two cycles the mutant holds the value computed in F.3 and F+1.0 instead of F.1, from the same configuration address and ``init_done``. The address register is loaded only at the end of a cycle with ``cfg_valid`` high, which the top drives in phase 0 alone, so it holds the read's address from F.1 to the end of F+1.0. ``init_done`` rises 256 cycles after the release of ``rst_n``, and the top issues its first slice access only after its own initialization, 260 cycles after the same release, so it is high in all three cycles. In a core reset the read's delay line is cleared at the first edge, and until then the flag holds a value computed before the reset. The flag therefore has the same value in every cycle in which it is used.

The whole draw of revision B's top in run ``release-1.0`` caught 27 of 30. Besides the two survivors argued above, it left bit 3 of the byte bucket that slice 0's metering stage 5 writes back stuck at 0. ``test=config`` then compared queue 910's stored word exactly at byte rate code 0x35, whose refills are multiples of 40 LSBs, and in slice 0 every gap between two of its writes was an even number of ticks, so bit 3 never changed. The test now uses byte rate code 0x0d and adds one-unit commands until every bit of the low byte has been seen at both values. It was seen to fail on copies of the base and revision-B RTL with that bit stuck in slice 0 alone and to pass on both designs. The mutants check was not run again with it.

ECO revision bench
~~~~~~~~~~~~~~~~~~

The ECO revision's bench is the base bench with its patch applied (``eco/revb-tests.patch``).

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``test=debt,core_reset,group_order``
     - ECO revision only. ``test=debt`` opens the run, and ``core_reset`` follows it after a core reset. First, with ``SLICE_CONTROL[1]`` written to 1 and back to 0 in slice 1, a large-block queue (maximum commands, byte rate code 0x7f) among seven queues of 4 units in one group of tenant 40 takes 10 commands. Every command record (cycle offset, queue, tenant, length) is folded into a 64-bit FNV-1a digest, which must equal the recording of the same part on the base revision in ``tests/cases``, and the byte bucket read every 32 cycles must never be negative. Second, with the bit set in slice 1 alone (``SLICE_CONTROL`` reading 3 there and 1 elsewhere), the same queue takes 24 maximum commands. Its byte bucket, read every 32 cycles, must go negative and never below -524,031 LSBs, the bytes charged between its first and last record must be within the tolerance of Byte rate under debt, and its stored word after the last command must equal the word after the first command plus the refill over the stamps less the 24 charges, exactly. Third, in slice 2, four large-block queues are parked under the base rule. The bit is set while at least one has 100 ticks of its wheel wait left, and each such queue must be dispatched no earlier than the wheel slot that the base rule gave it (the write does not judge it again) and no later than ``2w + 64`` ticks plus 36 ticks of list wait and latency after its refusal. Every large queue must then carry debt, the bit is cleared, and from 700 cycles on no bucket may fall while negative, and every queue must be dispatched within 2,048 ticks. Fourth, with the bit set in every slice and the large queue in debt, a core reset alone of 8 cycles, with a ``SLICE_CONTROL`` write of 3 to slice 1 offered in the first cycle after the release, which must land while the other slices read 1 and the queue reads its reset parameter and a byte bucket of 0. After debt again, a time-base reset alone of 4 ``clk_ref`` cycles, with a ``SLICE_CONTROL`` write to slice 0 offered in the first cycle after the release, which must land, slice 1 still reading 3 and records still coming.

``test=debt`` must be the first test of its run, because the recorded sequence depends on the phases of both clocks from power-up, and the bench fails it elsewhere. The run passes the recording as ``+sequence=tests/cases/revb_bit_clear_sequence.txt``. ``test=config`` of the ECO revision's bench expects ``SLICE_CONTROL`` to read 2 and 3 after the writes of ``0xfffffffe`` and ``0xffffffff``, and writes 1 afterwards. The scoreboard's byte window of a queue allows one maximum command more while its slice's bit is set, and the windows of a slice start again 700 cycles after the bit is cleared. The model's ``DebtRevision`` tests check the same rules on the reference model: the base sequence with the bit clear, the floor and the byte rate, exact repayment, the waits of both rules, a zero length, a parked queue that keeps its wait at the write, and the bit across each reset.

The recording of the bit-clear part is written by ``scripts/record_base_sequence.py``, which takes the base RTL from the committed tree and the bench from the checkout, applies the bench patch, builds the bench in Verilator and runs ``test=debt +record``. It holds 1,374 records with digest ``07679f6ff5af477d``, and the ECO revision gives the same with the bit clear. The digest includes cycle offsets, so it depends on the times of both clocks' edges. The bench sets its own time unit and precision of 1 ps and places every edge on a whole picosecond (see Verification plan), so Verilator and the simulator run the same sequence whatever precision they are given. In run ``bench-1.1`` the bit-clear part gave 1,374 records with digest ``07679f6ff5af477d`` in both, on the ECO revision and in the recording run on the base, and ``test=debt,core_reset,group_order`` passed in both with 70,081 cycles. With the bench of run ``bench-speed-5``, whose set-up writes rotate over the slices, it takes 69,013 cycles and gives the same sequence in both. The recording was written again with the new bench and came out unchanged, because Verilator already rounded the core half period to 556 ps.

Byte rate under debt
^^^^^^^^^^^^^^^^^^^^

A queue that stays backlogged under the new rule is charged, over any window from one of its admissions to a later one, ``C = r * T + b0 - b1``, where ``r`` is its byte rate per tick, ``T`` the window in ticks and ``b0`` and ``b1`` its byte bucket just after the first and the last charge, provided that no refill reaches the depth. Just after a charge the bucket is at least ``1 - L``, with ``L`` the length in LSBs (at most 524,032). A refused queue has a bucket ``b_r`` of at most 0 and is appended again within ``2w + 64`` ticks, with ``w = ceil((1 - b_r) / r)``, so it then holds less than ``2 - b_r + 66 * r``, which is at most ``L + 1 + 66 * r``. It then waits at most ``tau`` ticks in its ready list before the pull. Hence ``b0`` and ``b1`` lie between ``1 - L`` and ``1 + r * (66 + tau)`` and

``|C - r * T| <= L + r * (66 + tau)``

The largest bucket at an admission, ``L + 1 + r * (66 + tau)``, stays below the depth of 1,048,576 LSBs while ``tau`` is below 207 ticks at the fastest code (0x7f, 1,920 LSBs per tick), so the refill never saturates and the long-run byte rate equals ``r``. The bench takes ``tau`` as 32 ticks for a group of eight queues and adds 4 ticks for the spread of record latencies at the two ends, so its tolerance is ``2,047 * 256 + 102 * r``. For the run below, with ``r`` = 1,920 and 24 maximum commands, that is 6.17% of the refill over the 6,081 ticks from the first record to the last (run ``revb-function-2``).

Known limitations
-----------------

The following were found by the bench, by probes on the RTL or by reasoning, and are not fixed.

- In the base revision (A0), after a ``GROUP_CONFIG`` write that moves a group away from a tenant in frame G, the recompute of the old owner's bit reaches the top after the slot's pick in G.3, so a pull for the old owner in G+1 can miss and its slot is lost. It happens only after such a write. Revision A1 and revision B clear the old owner's bit at the write (see Tenant-work vector).
- In revision A1 every ``GROUP_CONFIG`` write clears its group's owner for the slot's next pick, a write that keeps the owner or names an empty group too. Where that owner is the slot's only candidate, the slot after the write carries no pull, which the base revision would not lose. A gate on an owner change and a listed group was not built: its compare needs the owner multiplexer's output, which comes too late for the early clear, and about 26 spare cells (see the review of revision A1 in the design review record).
- In revision A1 an old owner that keeps a listed group, and has no work bit in another slice, is missing from the top's vectors for two cycles after the write. A round started in those cycles gives it no pending quantum, so it waits for the next round, one more than the wait under Tenant picker counts. This is found by reasoning and was not reached by the bench.
- The ingress holds every beat behind an update whose slice's update queue is full. A burst of updates for one slice therefore stalls the other slices for the time given under Ingress decoder, and for twice that when all its queues and old tails lie in one bank.
- Configuration reads take pull slots (see Slot schedule), and a read of the tenant table takes whichever slot comes next, so a burst of them takes slots of every slice. Each slot taken delays the later pulls of its slice by one frame. A parked queue is therefore dispatched within its re-append bound of ``2w + 64`` ticks, plus the wait of its tenant in the slot of its slice (see Tenant picker), plus ``4 * B`` cycles for the ``B`` reads answered while it waits. At 10 ns ticks that adds ``ceil(4 * B * 1.111 / 10)`` ticks, 29 ticks for a burst of 64 reads. ``test=metering`` reads its 64 tenant words as one burst under full load, over a wait of its parked queue, and holds the queue to that bound. In run ``bench-1.1`` the queue was dispatched at least 565 ticks of the bench (2.788 ns each) inside it, with 64 reads in flight during one wait, and in run ``bench-speed-4`` at least 544 ticks of 1.676 ns.
- A tenant that has used its deficit waits for the next round start, which can take as many units as the other tenants' quanta and overshoots together. With large quanta that is many thousand cycles, as deficit round robin intends.
- In revisions C and D the quanta set the shares of tenants only among queues whose updates have been appended. At one dispatch a cycle every record brings its queue's next update, and the ingress, which takes one beat a cycle, stays full, so updates that wait there, after a burst of first updates or behind configuration reads, keep waiting while the block dispatches every cycle. The shares then follow the order in which those updates arrive, at any number of queues. The updates land, and the quanta act again, only while the block dispatches less than one command a cycle, for example while ``dispatch_ready`` is low. With unmetered tenants of quanta 32,752 and 262,016 units, 32 queues each in every slice, maximum commands and all first updates sent together, the larger tenant got 9,088 of 16,000 records with 194 beats waiting at the ingress throughout and no more than 32 of its 128 queues in the block; with ``dispatch_ready`` held low until the first updates had been taken it got 14,224, 8/9 of the records, and with two tenant reads every 200 cycles on top of that the waiting beats rose to 234 and it got 8,220 of 15,582 (run ``shares-probe``).
- A tenant with few queues is limited by its own rate beside the other tenants' spare picks, whose records bring ingress beats of their own. With the waiting updates taken as above and 5 to 9 queues a slice, the larger tenant got 10,437, 10,955, 12,770, 13,181 and 13,760 records of 16,000, against 11,250, 15,000, 14,000, 14,000 and 16,000 alone, and from 10 queues a slice 14,224 (run ``shares-probe``).
- The update port gives no fixed bound on the time from an update or a ``QUEUE_PARAM`` write taken at the slice's ports to its commit. Its choices take updates and due re-appends ahead of a waiting write, and an item waits while another of its memory bank holds a lane, so traffic that keeps supplying due re-appends and updates of one bank can hold a write there. A formal trace of the port with its neighbours' RTL, and the due lists, memories and verdicts left free, landed a write 65 cycles after its port cycle and kept another waiting past 81 cycles (run ``update-bounds``). The bench saw at most 38 cycles from an update to its commit and 17 for a write, and the block's landing bound of 600 cycles rests on the bench's scoreboard.
- The timer wheel's placement of a refused queue holds while the drain pointer trails ``now`` by fewer than 31 slots. The pointer stops while the due list re-appends, and nothing in the design bounds that lag beyond the load condition of Ready lists and parking in the interface specification.

The bench and the checks have these weaknesses, found while writing them:

- The scrub and due-list reservations make the hazard of review R4 need a scrub write and a dispatch write of the due head's bank in one frame. The due-list part of ``test=due_bank`` reaches it because its due list hands out queues for more than the 32 frames between two scrub writes of bank 0. A change of the scrub's rate, of the update port's turn order or of the wheel's slot arithmetic can move that case. The first part of ``test=due_bank`` reaches it only by the alignment of its run.
- The burst check of ``test=ref_reset`` relies on the answers to back-to-back reads of ``NOW`` coming 13 cycles apart. If a change made them come a whole number of ticks apart, its catch would depend on the phase of the clocks again.
- ``test=second_append_tenants``, ``test=in_flight_update`` and ``test=paired_appends`` reach their cases only when a slice takes two updates in one frame, which can't be seen at the ports. In the simulator, copies of the RTL with the faults at every tenant and at every group showed that each tenant and each group takes the second-lane append that its test needs, and a probe of the lanes showed the second update of ``test=in_flight_update`` held in the second lane for its queue in flight at four of the 32 offsets. Three queues for each group, the first choice for ``test=paired_appends``, left two groups without such an append, because an append that held put the pairs out of step, so the test uses five. In the passes of slice 2 alone two listed updates ahead of the pairs left the queue of the pass's second tenant in the first lane in four of the six passes, as copies of the RTL with the fault at every tenant of slice 2 showed in Verilator, so those passes send four. A change of the ingress or update-port timing can move these cases.
- ``test=second_append_tenants`` misses copies of the RTL with slice 2's force of the raw work bit, or its second-lane set, stuck at tenant 193, with the committed bench, alone and in its sign-off run (run ``bench-setup``), so the statement above that each tenant takes the second-lane append its test needs no longer holds for that tenant of slice 2.
- ``test=scrub_dispatch`` places its watched queues by the scrub's timing from the core reset. If a change moved the scrub's visits more than 14 frames later or 9 frames earlier against the list, no watched queue would meet the scrub, and the test now fails for that reason. Its count of meetings rests on the stamps, a dispatch write stamped at its read and a scrub write at least seven cycles later, so a change of the metering stages can also make it fail without a fault. The test must then be placed again.
- The bench runs are near the 40 s after which sign-off's gate-level simulation and mutants run slowly, so a busier machine or a longer test can take them over it again. In the release run ``release-1.1`` sign-off's bench checks measured 36.0 s (slice), 36.9 s (top), 39.2 s (revision B's slice) and 39.4 s (revision B's top) of simulation, with the other runs of the release beside them, and in run ``signoff-1.1b`` 37.9 s to 44.8 s. Before these changes they took 62 to 65 s (run ``release-1.0b``). In sign-off's bench check on an otherwise quiet machine they took 41 s in all at the slice level and less than 40 s at the top, where sign-off printed no note of the time (run ``bench-speed-4``, load average 3.0 to 4.6, the check's own six runs included). The bench of run ``bench-1.1``, checked alternately with them, took 46 s and 48 s. Under other jobs (load average 14 to 21 on 15 cores) the same pairs took 57 s and 51 s against 65 s and 57 s. The runs make 618,080 cycles together, against 714,528. Nearly all of the time goes to the model of the design, so it follows the cycles. In a profile of ``test=workload`` the bench's own tasks took 0.4% of about 340,000 instructions a cycle. The longest runs are now ``test=deficits,early_clear,early_clear_tenants`` (117,068 cycles), ``test=lists,update_burst,scrub_bank`` (113,122) and ``test=metering`` (104,900), and their length comes from the checks: the early clear of each of the 256 tenants in turn (about 230 cycles each), one and a half scrub sweeps of 32,768 cycles, and some 60,000 ticks of debt repayment and idle time. Each of the 79 set-ups still waits 650 cycles after its last write (51,350 cycles in all), because a write may land up to 600 cycles after it is taken, and the writes to a single slice still take about 11 cycles each.

Before the revision of the update path, the block gave 0.9665 dispatches per cycle in ``test=workload`` and 0.2413 in ``test=single_slice`` (run ``throughput-probe``). Every miss was a pull of a tenant whose last listed queue the pull of the frame before had taken, and a slice took one update per frame, its pull rate, so its ready lists could only shrink under load. The early clear of the work bit and the second update lane are the fixes, and the run records give the figures after them.
