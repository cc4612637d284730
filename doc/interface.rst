Wicket-QSCH interface
=====================

Wicket-QSCH takes queue updates and configuration packets from the submission-queue manager on a 64-bit ingress stream, and returns commands to fetch and configuration read data to the command engine on a 48-bit dispatch stream. This document gives everything that can be seen at the block's ports and registers. The partition ports of ``qsch_slice`` are given at the end, because each slice is hardened and signed off alone.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.111 ns
   * - ``clk_ref``
     - in
     - 1
     -
     - time-base clock, 10 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low, asynchronous assertion
   * - ``rst_ref_n``
     - in
     - 1
     - async
     - time-base reset, active low, asynchronous assertion
   * - ``ingress_valid``
     - in
     - 1
     - ``clk_core``
     - ingress beat valid
   * - ``ingress_ready``
     - out
     - 1
     - ``clk_core``
     - ingress beat accepted when high together with ``ingress_valid``
   * - ``ingress_data``
     - in
     - 64
     - ``clk_core``
     - ingress beat
   * - ``dispatch_valid``
     - out
     - 1
     - ``clk_core``
     - dispatch record valid
   * - ``dispatch_ready``
     - in
     - 1
     - ``clk_core``
     - dispatch record taken when high together with ``dispatch_valid``
   * - ``dispatch_data``
     - out
     - 48
     - ``clk_core``
     - dispatch record
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``
     - scan shift enable, also the clock gates' test enable. Held low in functional mode
   * - ``scan_in``
     - in
     - 20
     - ``clk_core``, ``clk_ref``
     - scan chain inputs. Chains 0 to 15 are the slice chains, 16 to 18 the top's core chains, 19 the time-base chain
   * - ``scan_out``
     - out
     - 20
     - ``clk_core``, ``clk_ref``
     - scan chain outputs, low in the RTL until scan insertion

Both streams follow the usual valid/ready rules. A transfer takes place at a rising edge of ``clk_core`` where valid and ready are both high. Once ``dispatch_valid`` is high it stays high, with ``dispatch_data`` unchanged, until the record is taken. ``ingress_valid`` may fall without a transfer. ``ingress_ready`` and ``dispatch_valid`` come straight from registers, and ``ingress_valid``, ``ingress_data`` and ``dispatch_ready`` go only to registers.

Units and sizes
---------------

A command length counts in units of 64 bytes. The longest command is 2,047 units (131,008 bytes), called one maximum command below. A length of 0 is legal. It is charged to the buckets as one operation and no bytes, and to the tenant and group deficits as one unit. A tick is one period of ``clk_ref`` (10 ns), and ``now`` is the block's 16-bit tick count. While the time base runs, ``now`` counts every rising edge of ``clk_ref`` once, at the third or fourth rising edge of ``clk_core`` after it (two synchronizer stages, then the add), so it lags the time base by two to four core cycles.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - queues
     - 4,096, in four slices of 1,024. Queue ``q`` lives in slice ``q[11:10]``
   * - tenants
     - 256
   * - namespace groups per slice (``NUM_GROUPS``)
     - 48
   * - slice pull latency, pull to response at the slice ports
     - 9 cycles
   * - tenant overshoot bound
     - 16 commands
   * - minimum tenant quantum
     - 32,752 units (16 maximum commands)
   * - minimum group quantum
     - 2,047 units (one maximum command)

Ingress beats
-------------

Bits 63 to 60 of a beat hold its opcode. Fields not listed are ignored. A beat with any other opcode is accepted and dropped.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Beat
     - Fields
   * - ``0x1``
     - queue update
     - ``[43:32]`` queue, ``[10:0]`` head-command length
   * - ``0x2``
     - configuration write
     - ``[51:32]`` address, ``[31:0]`` data
   * - ``0x3``
     - configuration read
     - ``[51:32]`` address, ``[7:0]`` tag

A queue update tells the block that the queue holds a command at its head, of the given length. The manager sends one when a queue turns non-empty, and one after each dispatch record of a queue that still holds commands.

Dispatch records
----------------

.. list-table::
   :header-rows: 1

   * - Bits ``[47:46]``
     - Record
     - Fields
   * - ``01``
     - command
     - ``[43:32]`` queue, ``[31:24]`` tenant, ``[10:0]`` length
   * - ``10``
     - configuration read response
     - ``[39:32]`` tag, ``[31:0]`` data

All other bits of a record are zero. A command record names a queue that was pending, with the head length that its last update gave and the tenant that owned its namespace group when it was pulled. Its pending state ends with the record, so the queue is not dispatched again before a new update.

Read responses leave in the order of their reads. Commands and read responses share the stream, and a read response can leave ahead of commands that were pulled before the read was decoded, but never ahead of a command pulled before the read was issued to its target.

Scheduling
----------

Every queue belongs to one namespace group of its slice, and every group to one tenant, its owner. A queue is pending from its update until its dispatch record. A pending queue stands on its group's ready list, is in flight between its pull and its verdict, or is parked after a refusal.

Each cycle the top offers the pull slot to one slice in rotation (slice 0, 1, 2, 3, 0 and so on). It picks one tenant with work in that slice by deficit round robin over the tenants, and pulls a command of that tenant from the slice. The slice picks one of the tenant's groups by deficit round robin over its groups, pops the head queue of that group's ready list, and meters it. An admitted queue is dispatched. A refused queue is parked, and the pull returns nothing.

Tenant pick
~~~~~~~~~~~

A tenant is a candidate in the slot of slice ``s`` when its work bit from slice ``s`` is set and it is in profile, and an eligible candidate when it also has a positive deficit or a pending quantum. A tenant is active while its work bit is set in any slice and for 64 to 128 cycles after the last of its bits falls, which covers the gap between a queue's record and the append of its next update when that update is taken within the window. A slot with a candidate and room in the dispatch queue for the response issues a pull:

- When it has eligible candidates, it takes the first after the tenant last picked in that slot, in increasing tenant number with wrap-around.
- When none of its candidates is eligible and no in-profile active tenant has a positive deficit or a pending quantum, a new round starts. Every in-profile active tenant with neither gets a pending quantum, and the slot picks from the new round in the same cycle.
- When none of its candidates is eligible but some in-profile active tenant still has a positive deficit or a pending quantum, the slot makes a spare pick of the first candidate after its last pick. Such a tenant has no ready queue in this slice, so the slot would otherwise go unused.

The quanta act on queues whose updates have been appended. At one dispatch a cycle the ingress takes one update a cycle, so updates that wait at the ingress keep waiting while every slot issues a pull, and the shares then follow the order of their arrival.

After reset each slot's search starts at tenant 0.

A charge of tenant ``t`` for a command of length ``L`` is made when the slice returns the command, whether or not the record has left the dispatch stream yet:

1. Its buckets are refilled (see Token buckets).
2. A pending quantum is added to its deficit and cleared.
3. ``L`` units, or one unit for a length of 0, are taken from its deficit, except for a spare pick, which leaves the deficit as it is. ``L`` units are taken from its byte bucket and one operation from its operations bucket.
4. Its flags are set again: in profile when both buckets are positive (or unmetered), positive deficit when the deficit is above zero.

A tenant keeps its deficit while it has no work. A quantum is added only to a deficit of zero or less, so a deficit never exceeds the tenant quantum.

A tenant whose buckets are refilled while it is not charged is put back in profile within 600 cycles of the tick at which both buckets turn positive. A tenant can be picked again before its earlier charges land, so it can overshoot its profile and its deficit by at most 16 commands (the overshoot bound), counting the command whose charge takes it out of profile or to a deficit of zero or less. Its byte bucket therefore never falls below -16 maximum commands (-32,752 units), which the bucket's field holds. The tenant quantum is clamped to at least 16 maximum commands, so that one quantum always clears the debt of one round.

Group pick
~~~~~~~~~~

A pull for tenant ``t`` considers the groups that ``t`` owns and whose ready lists are not empty. If one of them has a positive deficit, the first such group after the group last picked in the slice, in increasing group number with wrap-around, is taken. If none has a positive deficit, every one of them gets its quantum added to its deficit, and the first of them after the group last picked is taken. If ``t`` owns no group with a non-empty list, the pull misses. A dispatched command's length, or one unit for a length of 0, is taken from its group's deficit. A group's deficit is zero while its list is empty. The charge is dropped when the group's list has turned empty between the pick and the charge, even if an append has filled it again since. Each pick sees the charges of every pull made two frames (eight cycles) or more before it, and every replenish and pop. The charge of the pull one frame earlier can come too late, so a group can be taken once more on a deficit that this charge would have made non-positive. After reset the search starts at group 0.

Ready lists and parking
~~~~~~~~~~~~~~~~~~~~~~~

An update of a queue that is not pending appends it to the tail of its group's list. Queues join a list in the order of their appends. That order can differ from the order in which the slice took their updates, because the update port lets a later update pass one that is blocked or held, and the slice's ports give no fixed bound on the difference. The pull pops the head. A refused queue leaves its list and its tenant's work, and is parked until the tick at which its refill covers its shortfall. With ``w`` the wait, or 1,024 ticks where the wait is longer or the bucket never refills, the queue is appended again between ``w`` and ``2w + 64`` ticks after the refusal. The upper bound holds while no more queues fall due within 32 ticks than the update port can take in that time (about 36 when updates arrive every frame). When due re-appends and updates both wait at a slice, they are taken in turn.

Above that load the queues that have fallen due wait in the slice's due list, in the order of their wheel slots, and the next slot is taken only when the list is empty. A queue is then appended again later than ``2w + 64`` ticks by the time that the update port needs for the queues ahead of it, which it takes in turn with updates and configuration writes. It is never appended before ``w`` ticks, lost or appended twice, while the due list runs less than 30 slots of 32 ticks (960 ticks) behind ``now``. Nothing is stated beyond that.

The shortfall of a refused queue's byte bucket is ``length * 256 - bucket`` under the base rule and ``min(length * 256, 1) - bucket`` with ``SLICE_CONTROL[1]`` set, so under the new rule the wait ``w`` is the time for the refill to make the bucket positive, not to cover the head length. The operations bucket's shortfall is the same under both rules. The queue's wait is the larger of the two, and the bounds above apply to it under either rule.

Work vector
~~~~~~~~~~~

Bit ``t`` of a slice's work vector is set while some group owned by ``t`` has a non-empty ready list and the slice is enabled. Parked and in-flight queues set no bit.

Token buckets
-------------

Each queue and each tenant has an operations bucket and a byte bucket, with a refill stamp. Both buckets are signed.

.. list-table::
   :header-rows: 1

   * - Level
     - Byte bucket
     - Operations bucket
     - Stamp
   * - queue
     - 24 bits, LSB 1/256 unit, depth 4,096 units
     - 14 bits, LSB 1/256 operation, depth 16 operations
     - 16 bits
   * - tenant
     - 20 bits, LSB 1/16 unit, depth 16,384 units
     - 12 bits, LSB 1/16 operation, depth 64 operations
     - 12 bits, with a saturating wrap count of 7 bits in flops

A rate code ``c`` has 7 bits. Code 0 means unmetered: the bucket is neither refilled, checked nor charged, and counts as positive. Any other code adds ``c[3:0] << c[6:4]`` LSBs of its bucket per tick, so a code with ``c[3:0]`` = 0 meters the bucket and never refills it.

A queue's dispatch refill takes ``now`` of the cycle eight cycles before its record can first be valid, and a tenant's charge takes ``now`` of the cycle two cycles before (the cycle in which the record enters the dispatch queue). A refill at tick ``now`` computes the elapsed ticks ``e = (now - stamp) mod 2^16`` for a queue. For a tenant, ``e`` is the wrap count times 4,096 plus ``(now - stamp) mod 4,096``, at most 2^19 - 1. Each bucket becomes ``min(bucket + e * rate, depth)``, unless it already exceeds ``depth``, and the stamp becomes ``now``. A dispatch write and a scrub write of a queue's state word refill and restamp it. A write of the link alone keeps the buckets and stamp, because refills compose exactly. The slice refreshes every idle queue at least once in 2^15 ticks, so ``e`` never wraps. The tenant wrap count is kept by the tenant sweep, which visits every tenant at least once in 2,048 ticks, and is cleared by a charge.

A queue is admitted when its operations bucket holds at least one operation and its byte bucket holds at least its head length. An admitted queue is charged one operation and its length in units. The charge is seen by the next access to the same state word, however soon it follows.

In the ECO revision, with ``SLICE_CONTROL[1]`` set, a queue's byte bucket passes the check when it holds at least ``min(length * 256, 1)`` LSBs, that is, when it is positive, or when it is at least zero for a head length of 0. The operations bucket, the charge and the tenant buckets keep the base rule, so an admitted queue is charged its full length and its byte bucket can go negative. A later refill repays the debt at the queue's rate, with no saturation below the depth, before the bucket is positive again. With the bit clear the ECO revision admits, charges and parks exactly as the base revision.

A queue's byte bucket never falls below ``1 - 2,047 * 256 = -524,031`` LSBs, just above minus one maximum command. The bit set admits a charge only from a bucket of at least one LSB (a head length of 0 charges nothing), the charge is at most one maximum command, refills only raise the bucket and a refusal writes back the refilled value. When the bit is cleared the debt stays, and the base rule then charges only a bucket that holds the whole length, which leaves it at zero or above. The 24-bit signed field reaches -8,388,608, so the debt never wraps it.

Over any window of ``T`` ticks, the bytes charged to a metered queue are at most its depth plus ``T`` times its rate in the base revision, and one maximum command more in the ECO revision.

Configuration
-------------

A configuration address has 20 bits. Bits 19 to 16 select the target.

.. list-table::
   :header-rows: 1

   * - ``addr[19:16]``
     - Target
   * - ``0x0``
     - top registers
   * - ``0x1``
     - tenant table
   * - ``0x4`` to ``0x7``
     - slice 0 to 3, with ``addr[15:0]`` as the slice address

Reads of an address that holds nothing return 0, and writes to it are dropped. Bits that no field of a register names read as 0, and writes to them are ignored. A read response carries the read's tag. Only one configuration access is in flight at a time, and a read is issued only against a free entry of the dispatch queue. A write lands within 600 cycles of its beat being taken, not counting the cycles in which a configuration read taken before it waits for ``dispatch_ready``. A read of the same address that follows a write can return the old value until the write has landed, so the order of a write and a later read of one address is free within that time.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - ``0x00000``
     - ``ID``
     - RO
     - ``0x51534348``
   * - ``0x00001``
     - ``STATUS``
     - RO
     - ``[0]`` initialization done, ``[1]`` time base counting
   * - ``0x00002``
     - ``NOW``
     - RO
     - ``[15:0]`` ``now`` of the cycle in which the response enters the dispatch queue, two cycles before it can first be valid

Tenant table
~~~~~~~~~~~~

The tenant table of tenant ``t`` starts at ``0x10000 + 4t``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0
     - ``TENANT_RATE``
     - RW
     - ``[6:0]`` operations rate code, ``[13:7]`` byte rate code, ``[31:14]`` quantum in units (writes below 32,752 are clamped to 32,752)
   * - 1
     - ``TENANT_BUCKETS``
     - RO
     - ``[19:0]`` byte bucket, ``[31:20]`` operations bucket, as stored
   * - 2
     - ``TENANT_DEFICIT``
     - RO
     - ``[11:0]`` stamp, ``[31:12]`` deficit (signed), as stored
   * - 3
     - ``TENANT_FLAGS``
     - RO
     - ``[0]`` in profile, ``[1]`` positive deficit, ``[2]`` pending quantum

A write of ``TENANT_RATE`` refills the tenant's buckets at the old rates and restamps them before the new rates apply. Reset leaves every tenant unmetered, with zero buckets, stamp and deficit and the minimum quantum, so ``TENANT_FLAGS`` reads 1.

Slice registers
~~~~~~~~~~~~~~~

Slice addresses are 16 bits. ``q`` is the queue number within the slice and ``g`` the group number.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - ``0x0000 + q``
     - ``QUEUE_PARAM``
     - RW
     - ``[6:0]`` operations rate code, ``[13:7]`` byte rate code, ``[20:14]`` group, ``[31:21]`` head length of the last update (read only), kept after its dispatch
   * - ``0x0800 + 2q``
     - ``QUEUE_STATE_LO``
     - RO
     - bits 31 to 0 of the state word
   * - ``0x0801 + 2q``
     - ``QUEUE_STATE_HI``
     - RO
     - bits 63 to 32 of the state word
   * - ``0x1000 + 2g``
     - ``GROUP_CONFIG``
     - RW
     - ``[7:0]`` owner tenant, ``[19:8]`` quantum in units (writes below 2,047 are clamped to 2,047)
   * - ``0x1001 + 2g``
     - ``GROUP_STATE``
     - RO
     - ``[15:0]`` deficit (signed), ``[26:16]`` ready-list count
   * - ``0x2000``
     - ``SLICE_CONTROL``
     - RW
     - ``[0]`` enable (reset 1), ``[1]`` byte debt (reset 0, ECO revision only). Bits 31 to 2 are reserved and read as 0. In the base revision bit 1 is reserved too
   * - ``0x2001``
     - ``SLICE_STATUS``
     - RO, W1C
     - ``[0]`` initialization done (RO), ``[1]`` group code refused (write 1 to clear)

The block addresses of ``SLICE_CONTROL`` are ``0x42000``, ``0x52000``, ``0x62000`` and ``0x72000`` for slices 0 to 3. A write sets both bits, so software keeps bit 0 when it sets bit 1 (``0x3`` enables a slice with byte debt). Bit 1 reads back as written in the ECO revision and as 0 in the base revision, which tells software the revision.

The state word holds ``[23:0]`` byte bucket, ``[37:24]`` operations bucket, ``[53:38]`` stamp and ``[63:54]`` ready-list link. It reads as stored, without a refill.

A ``QUEUE_PARAM`` write whose group is ``NUM_GROUPS`` or above is refused whole: no field changes and ``SLICE_STATUS[1]`` is set. Group registers of a group at ``NUM_GROUPS`` or above read as 0 and drop writes. While ``SLICE_CONTROL[0]`` is low, the slice's work vector is zero and its pulls miss, and updates are still taken. Reset leaves every queue unmetered in group 0, and every group owned by tenant 0 with the minimum quantum.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - update of a pending queue, listed or parked
     - the head length is replaced, and the queue keeps its place
   * - update of a listed queue and a pull of it
     - a pull picked 600 cycles or more after the update's beat carries the new length or a later one
   * - update of a queue in flight
     - waits for the verdict, then acts as an update of a queue that is pending (after a refusal) or not pending (after a dispatch)
   * - ``QUEUE_PARAM`` write and update of one queue
     - both land, in either order
   * - ``QUEUE_PARAM`` read and update of one queue
     - the read shows the head length of an update whose beat came 600 cycles or more before the read's, or of a later one. Because updates go on while the read waits for its slot, that can be an update whose beat came after the read's
   * - ``QUEUE_PARAM`` write of a listed or parked queue's group
     - takes effect at the queue's next append
   * - ``QUEUE_PARAM`` write of a rate while the queue is in flight
     - the verdict uses the old or the new rate, in either order
   * - ``QUEUE_PARAM`` write of a rate while the queue is parked
     - the queue keeps the wait computed at its refusal, up to 2,112 ticks, and the new rate applies when it is pulled again
   * - ``QUEUE_PARAM`` write of a rate
     - no refill at the old rate is made first, so the new rate applies back to the word's last refill
   * - back-to-back charges of one queue or one tenant
     - each sees the one before it
   * - ``GROUP_CONFIG`` owner write under traffic
     - a pull issued before the write lands can still take the group's queue, charged to the old owner. Both tenants' work bits are recomputed. From revision A1, once the write has landed no pull is issued for the old owner on a work bit that the write has made stale: the old owner is left out of the next pull slot of its slice, and is picked again from the slot after where it still owns a listed group. The base revision can issue one such pull, which misses
   * - pull for a tenant whose work has gone
     - misses, and changes nothing
   * - configuration read of a state word during traffic
     - returns the word before or after a concurrent write
   * - configuration write of tenant rates during a charge of that tenant
     - the charge uses the old or the new rates, in either order
   * - ``SLICE_CONTROL[1]`` set while queues are parked under the base rule
     - each parked queue keeps the wait computed at its refusal and is appended again when it falls due, then judged under the new rule. No parked queue is judged again at the write
   * - ``SLICE_CONTROL[1]`` cleared while queues are parked or carry debt
     - each parked queue keeps its shorter wait and is judged under the base rule when appended again, so it is parked again, with the base shortfall, while its bucket is below its head length. Debt stays and is repaid by refills
   * - ``SLICE_CONTROL`` write and the verdict of a pull of the same slice
     - the verdict uses the old or the new rule, in either order, as for any configuration write within its landing time. At the slice's ports the order is fixed, as Metering pipeline in the specification states

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect alone
   * - ``rst_core_n``
     - 8 cycles of ``clk_core``
     - Clears every core register, the configuration and, by an initialization pass that ends at most 270 cycles after release, every memory. ``now`` is 0 from the second ``clk_core`` edge after the assertion, the edge that resets the core logic, and counts again from the seventh edge after the release. ``ingress_ready`` falls at the first ``clk_core`` edge after the assertion, and the logic behind it is reset one edge later, so no beat is taken by logic in reset. ``dispatch_valid`` falls by the second edge. ``ingress_ready`` rises when initialization ends.
   * - ``rst_ref_n``
     - 4 cycles of ``clk_ref``
     - Stops and clears the time-base counter. ``now`` stands still from at most two ticks after the assertion until the counter runs again, and never jumps or goes back. Traffic goes on.

A core reset clears ``SLICE_CONTROL[1]`` with the rest of the configuration, and every byte bucket becomes 0, so no debt survives it. A time-base reset alone keeps the bit and every bucket. Because ``now`` stands still during it, no debt is repaid and no parked queue falls due until the time base runs again.

With both asserted together, the core reset's effect applies and ``now`` restarts at 0 when the time base runs again.

Slice partition ports
---------------------

Every port but ``rst_n`` is registered inside the slice, and every output is registered again at the top. ``slice_id`` is a tie, and ``scan_en`` goes only to the clock gates' test enables.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's synchronizer
   * - ``slice_id``
     - in
     - 2
     - tied at the top
   * - ``now``
     - in
     - 16
     - tick count
   * - ``pull_valid``, ``pull_tenant``
     - in
     - 1, 8
     - pull for a tenant
   * - ``resp_valid``, ``resp_hit``, ``resp_queue``, ``resp_length``
     - out
     - 1, 1, 10, 11
     - response, exactly 9 cycles after the pull. ``resp_hit`` low means no command
   * - ``upd_valid``, ``upd_ready``, ``upd_queue``, ``upd_length``
     - in, out, in, in
     - 1, 1, 10, 11
     - queue update, at most two taken per frame
   * - ``cfg_valid``, ``cfg_ready``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in, out, in, in, in
     - 1, 1, 1, 16, 32
     - configuration access
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - read data, exactly 9 cycles after the read is taken
   * - ``work``
     - out
     - 256
     - work vector
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan, outputs low until insertion

The slice runs a frame of four cycles. Its phase counter reads ``(4 - slice_id) mod 4`` in the first cycle in which ``rst_n`` is high and counts up by one each cycle. The top keeps a copy of each counter, and ``pull_valid`` and ``cfg_valid`` are high only in phase 0, and never together. A read is always taken. A write is taken when ``cfg_ready`` is high, and otherwise offered again at the next phase 0.

A configuration write taken in cycle F.0 (phase 0 of frame F) takes effect as follows.

.. list-table::
   :header-rows: 1

   * - Register
     - Takes effect
   * - ``GROUP_CONFIG``
     - at the end of F.1, so the pull of frame F+1 sees it
   * - ``SLICE_CONTROL``
     - at the end of F.1
   * - ``SLICE_STATUS`` clear
     - at the end of F.1
   * - ``QUEUE_PARAM``
     - when the update port gives it a lane, at the end of F+2.1 at the earliest. ``cfg_ready`` is low until then. The port takes it in turn with updates and due re-appends, and holds it while an item of its memory bank waits in a lane, so the slice's ports give no fixed bound. At the block's ports the 600 cycles of Configuration apply

``upd_ready`` comes from a register, and the slice takes at most two updates per frame, never in two consecutive cycles. The top sees ``upd_ready`` a cycle late, so it offers an update it has just seen taken once more, and relies on the slice refusing that offer. An update taken in cycle T is committed in a phase 0 at T + 4 at the earliest. It is appended then, or replaces the head length of a queue that is already pending, and a pull at the slice's ports in that cycle or later sees the append and the new length. As with a ``QUEUE_PARAM`` write, the slice's ports give no fixed bound on the commit, and at the block's ports the 600 cycles of Requests that meet apply.
