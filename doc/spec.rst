Wicket-QSCH specification
=========================

Wicket-QSCH is the I/O QoS scheduler of the storage processor. It meters 4,096 submission queues, grouped by namespace and owned by up to 256 tenants, and picks the next command to fetch. Four identical slices of 1,024 queues do the queue-level work. The top decodes the ingress stream, picks a tenant every cycle, pulls one command from a slice, charges the tenant and returns the command on the dispatch stream. Everything that can be seen at the block's ports and registers is given in the interface specification (Wicket-QSCH interface), which this document cites by section. Where the two differ, the interface specification applies.

Block overview
--------------

The block is built on ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C). It holds about 117,000 cells and 37 SRAM macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - Cells (estimate)
   * - ``qsch_slice``
     - ``u_slice0`` to ``u_slice3``
     - queue-update port, namespace-group picker, queue picker, metering pipeline, tenant-work vector, eight macros
     - 25,000 each
   * - ``qsch_top``
     - one
     - ingress decoder, time base, tenant picker, response merge and dispatch, tenant meter, five macros
     - 17,000

The slices are hardened partitions. Each slice port is registered inside the slice and registered again at the top, so no path runs combinationally through a slice or from one slice to another. The number of namespace groups per slice is the parameter ``NUM_GROUPS``. It is 48, set from the cell count of the first synthesis (see runs), and any value from 48 to 96 is legal. Throughput does not depend on it.

One dispatch per cycle comes from four loaded slices, each pulled once per four-cycle frame. A single loaded slice gives one dispatch per four cycles.

Slice
-----

Frame
~~~~~

The slice runs a fixed frame of four cycles. Its phase counter is cleared by ``rst_n`` to ``(4 - slice_id) mod 4`` (see Slice partition ports in the interface specification), so the top's rotating pull slot meets every slice in phase 0. The four state macros and the four parameter macros are banks selected by ``queue[1:0]``, each with its own port. No macro has a write mask, so every write of a word is a read-modify-write by the one writer of that field.

.. list-table::
   :header-rows: 1

   * - Phase
     - State banks
     - Parameter banks
   * - 0
     - dispatch read
     - dispatch read
   * - 1
     - link read of the old tail
     - update write (head length, or a configuration write)
   * - 2
     - dispatch write
     - maintenance read (configuration read, initialization)
   * - 3
     - link write of the old tail
     - update read, for the next frame's append

A state bank that no step uses in a slot serves the scrub, configuration reads and the parked lists, with one scrub cursor for each bank. Within a frame the pop is applied to the group's head, tail and count before the append. An append to a list that the pop has emptied sets the head and tail with no link access. A link that is still being written is forwarded to a pop of the old tail.

A read-modify-write that uses a free slot (the scrub, a parked-list step) compares its word address with every write that lands between its read and its write. If another step has written the word, or is writing it in the same cycle, the free-slot write is dropped and the step is retried at the next free slot of that bank. This keeps the scrub from restoring a stale link behind an append.

Queue-update port
~~~~~~~~~~~~~~~~~

The port accepts one update per frame. Its parameter read in phase 3 gives the queue's group one frame ahead, so the append and its link read-modify-write fall in the next frame. It writes the head-command length, sets the queue's pending bit (1,024 flops) and appends the queue to its group's ready list. Configuration writes of parameter words and the re-appends of parked queues use the same read-modify-write, in frames that carry no update. When a due re-append and an update both wait, the port takes them in turn, so a slice running at full rate still returns its parked queues. Each refused pull has already saved one update, so alternation costs no sustained dispatch rate.

The outcomes of an update that meets another request are given in Requests that meet in the interface specification.

Namespace-group picker
~~~~~~~~~~~~~~~~~~~~~~

The picker is a deficit round robin over ``NUM_GROUPS`` groups with all state in flops. Each group holds its owner tenant (8 bits), quantum (12 bits), signed deficit (16 bits), ready-list head and tail (10 bits each) and count (11 bits). On a pull for tenant ``t`` it picks, in round-robin order from the group after the one last picked in the slice, a group owned by ``t`` with a non-empty list and a positive deficit. When ``t`` has such lists but none with a positive deficit, only its non-empty groups are replenished, in the same cycle, and the pick is made among them. The pointer resets to group ``NUM_GROUPS - 1``, so the first pick after reset starts its search at group 0.

A group quantum is at least one maximum command (2,047 units), and smaller writes are clamped, so one replenishment always makes the deficit of a group that was not positive reach at least zero. A group's deficit is cleared when its list turns empty, at the pop, and stays zero while the list is empty. The charge of a command that emptied its list is therefore dropped. A parameter write whose group code is ``NUM_GROUPS`` or above is refused whole and sets ``SLICE_STATUS[1]``.

Queue picker
~~~~~~~~~~~~

The queue picker is a round robin within the chosen group, kept as the group's ready list and linked through the link field of the state words. A pick pops the head. A queue enters at the tail when its next update arrives or when it is re-appended after parking.

Metering pipeline
~~~~~~~~~~~~~~~~~

The pipeline reads the queue's state word (operations and byte buckets, refill stamp) and parameter word (rate codes, head length), refills both buckets from the elapsed time and the rate codes, saturates at the bucket depth, checks, charges and writes the word back. The arithmetic and the admission rule are those of Token buckets in the interface specification. The charge is forwarded to any access of the same word that reads before the write lands.

A refused queue leaves its ready list and its tenant's work bit. It is parked in a timer wheel of lists chained through the link field, until the tick at which its refill covers the shortfall. It is then re-appended through the update port. Let ``w`` be the wait computed at the refusal, or 1,024 ticks where the rate never covers the shortfall or the wait is longer. The re-append falls no earlier than ``w`` and no later than ``2w + 64`` ticks after the refusal. A refused queue therefore costs one pull per shortfall, not one per round.

Every read-modify-write of a state word refills and restamps it. The scrub visits every queue at least once in 2^15 ticks, so the elapsed time ``(now - stamp) mod 2^16`` never wraps. A parameter write does not touch the state word, so the refill that follows a rate change uses the new rate for the whole time since the word's last restamp, which the scrub keeps below 2^15 ticks.

The admission compare and charge are one small module beside the state macros. The ECO revision changes only that module and adds bit 1 of ``SLICE_CONTROL``, which resets to 0. With the bit set, a queue is also admitted while its byte bucket is positive, and the charge carries the debt into later refills. The debt is bounded by one maximum command below zero because the bucket was positive before the charge. The operations bucket keeps the base rule.

Stage detail follows the RTL.

Tenant-work vector
~~~~~~~~~~~~~~~~~~

The work vector is a registered 256-bit vector behind a clock gate. When a group's list turns empty or non-empty, or its owner is written, the bits of the tenants concerned are recomputed by matching every group's owner and list count. Parked and in-flight queues therefore raise no bit, and the vector is zero while ``SLICE_CONTROL[0]`` is low.

Top
---

Ingress decoder
~~~~~~~~~~~~~~~

The decoder splits each 64-bit beat into a queue update, a configuration write or a configuration read, as Ingress beats in the interface specification gives. Updates go to a small FIFO for each slice. Configuration packets address the top registers, the tenant table or a slice. ``ingress_ready`` comes straight from a register, and a skid buffer keeps a beat that arrives while ready falls.

Time base
~~~~~~~~~

A Gray counter on ``clk_ref`` counts ticks. Each bit is synchronized into ``clk_core`` on its own, converted to binary, and its increments are added to the core time ``now``. The Gray register feeds the first synchronizer stages directly, and the paths between them are bounded to one core period, so the sampled code is never more than one step from a code that the counter held.

A counting flag, synchronized on its own, falls one ``clk_ref`` cycle before the counter clears and rises one cycle before it counts again. The core adds increments only while the synchronized flag is high, and it reloads its last sample otherwise and in the first cycles after a core reset. ``now`` therefore stands still through a time-base reset and never jumps.

Tenant picker
~~~~~~~~~~~~~

Each cycle one slice holds the pull slot, in the rotation 0, 1, 2, 3. The picker masks that slice's registered work vector with the in-profile bits, the positive-deficit or pending-quantum bits, and the dispatch credit, and picks the first tenant after the one last picked in that slot, in one cycle. Each slot keeps its own pointer, which resets to tenant 255.

A new round is started for a slot when tenants with work in its slice are in profile but none of them has a positive deficit or a pending quantum. Each of those tenants gets a pending quantum, and the pick is made from them in the same cycle. Tenants that are out of profile take no part, so one throttled tenant with a positive deficit can't hold back the round of the others.

Response merge and dispatch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Responses return in pull order, one per cycle at most, into a dispatch FIFO. Pulls and configuration reads are issued only against free FIFO entries, and a configuration read takes a pull slot, so ``dispatch_ready`` low never loses a response.

Stage detail follows the RTL.

Tenant meter
~~~~~~~~~~~~

The charge pipeline is the only writer of tenant state. For each dispatched command it reads the tenant's word from the first macro of the tenant's pair and the rate codes and quantum from ``u_trate``. It refills from the stamp and the wrap count, adds a pending quantum, charges as Tenant pick in the interface specification gives, writes the word to both macros of the pair and sets the tenant's in-profile and positive-deficit flops. A charge of the same tenant that reads before the last write lands takes the forwarded word.

The sweep reads only the second macro of each pair. It refills the buckets of tenants that are not being charged in arithmetic alone, and sets their in-profile flops when both buckets are positive again. It visits every tenant at least once in 2,048 ticks and writes no memory. It also keeps each tenant's saturating 7-bit wrap count and one bit that records in which half of the 4,096-tick stamp period ``now - stamp`` lay at the last visit. A refill adds one to the count when that bit is set and ``now - stamp`` now lies in the lower half, so a wrap that the sweep has not yet seen is still counted. A charge clears both.

A tenant can be picked again before its earlier charges land. The overshoot is at most the number of picks issued between a pick and the flag update of its charge, one per cycle, which is bounded at 16 commands. The slice takes 9 of those cycles, so the top's stages before the pull and after the response may take at most 7 cycles together. The tenant quantum is clamped to at least 16 maximum commands (32,752 units), so one quantum always clears the debt of one round, as in the slice.

Stage detail follows the RTL.

Memories and word formats
-------------------------

Each macro sits behind a wrapper module (``sram_256x64``, ``sram_256x32``, ``regfile_128x64``) with a behavioral model that keeps the LEF's pin names.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Macro
     - Word
   * - slice
     - ``u_state0`` to ``u_state3``
     - ``fakeram_256x64``
     - state word of a queue, as ``QUEUE_STATE_LO`` and ``QUEUE_STATE_HI``
   * - slice
     - ``u_param0`` to ``u_param3``
     - ``fakeram7_256x32``
     - parameter word of a queue, as ``QUEUE_PARAM``
   * - top
     - ``u_tstate0`` to ``u_tstate3``
     - ``fakeregfile_128x64``
     - tenant words, two pairs chosen by the tenant's top bit
   * - top
     - ``u_trate``
     - ``fakeram7_256x32``
     - rate codes and quantum of a tenant, as ``TENANT_RATE``

Queue ``q`` of a slice lives at address ``q[9:2]`` of bank ``q[1:0]``. The state and parameter words hold the fields of the registers named above, at the same bit positions (see Slice registers in the interface specification). The first macro of a tenant pair holds ``[19:0]`` byte bucket, ``[31:20]`` operations bucket, ``[43:32]`` stamp and ``[63:44]`` deficit, which ``TENANT_BUCKETS`` and ``TENANT_DEFICIT`` read. The second holds the same buckets and stamp with ``[45:32]`` rate codes in place of the deficit, for the sweep.

The field widths follow from the limits. A queue's byte bucket of 24 bits holds the depth of 2^20 LSBs and, in the ECO revision, a debt of one maximum command (524,032 LSBs). A tenant's byte bucket of 20 bits reaches down to -524,288 LSBs, which holds the overshoot of 16 maximum commands (524,032 LSBs) charged to a bucket of one LSB. At the slowest non-zero rate of one LSB per tick that debt is repaid in 524,032 ticks, within the 2^19 - 1 ticks that the stamp and its 7-bit wrap count cover.

After a core reset an initialization pass clears every memory in 260 cycles or less, and ``ingress_ready`` stays low until it ends.

Pipelines
---------

The slice returns a pulled command, or a miss, exactly 9 cycles after ``pull_valid``, and read data exactly 9 cycles after the read is taken. The group pick, pop, state read, refill, admission and write-back fit into those cycles, with each pick seeing the charges of every earlier pull of the slice.

Stage detail follows the RTL.

The top's path from pick to dispatch record, the charge pipeline and the sweep are bounded by the overshoot rule above.

Stage detail follows the RTL.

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

``clk_core`` has one tree at the top, over the four slice clock pins, the top's registers and its macros. Each slice has its own tree inside, and all four slices have the same insertion delay. SRAM clock pins hang on the register tree. Clock gates with a test enable (ICG cells behind the ``clock_gate`` wrapper) gate the group state and the work vector. The only crossing between the clocks is the time base (Gray bits and counting flag), each through a two-stage synchronizer.

``rst_core_n`` and ``rst_ref_n`` are asserted asynchronously and each passes a two-stage synchronizer in its own domain. All other registers reset synchronously, because no ASAP7 scan flop has an asynchronous reset. The slices get a registered ``rst_n`` from the top.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect alone
   * - ``rst_core_n``
     - 8 cycles of ``clk_core``
     - Clears every core register and the configuration, then every memory by the initialization pass. ``now`` restarts at 0. ``ingress_ready`` falls at the first ``clk_core`` edge after the assertion, from the synchronizer's output, and the logic behind it is reset one edge later. ``dispatch_valid`` falls by the second edge.
   * - ``rst_ref_n``
     - 4 cycles of ``clk_ref``
     - Stops and clears the time-base counter behind the counting flag. ``now`` stands still from at most two ticks after the assertion until the counter runs again. Traffic goes on.

The core length covers the first edge that clears ``ingress_ready``, the edge that resets the logic behind it, the registered ``rst_n`` of the slices and the slices' own input registers, with margin for the synchronizer's release. The time-base length covers the synchronizer, the flag falling one cycle ahead of the clear, and one cycle in which the counter holds zero. With both resets asserted together, the core reset's effect applies and ``now`` restarts at 0 when the time base runs again. ``ingress_ready`` changes only at a ``clk_core`` edge, so the submission-queue manager never sees it move inside its setup window.

Partitions and floorplan
------------------------

All figures in this section are estimates from the cell counts of Block overview and the macros' LEF sizes, and are replaced by the measured cell area at the first synthesis. The SRAM timing rests on the typical-only Liberty views of the macros.

Slice outline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - state macros
     - 2,809 um2
     - 4 x 16.72 x 42.0 um
   * - parameter macros
     - 1,404 um2
     - 4 x 8.36 x 42.0 um
   * - scan flops
     - 2,030 um2
     - 1,024 pending bits, 4,288 bits of group state (67 per group at 64 groups) and 256 work bits, at 0.3645 um2 (1.35 x 0.27 um) each
   * - other cells
     - 1,770 um2
     - estimate for 19,400 logic cells
   * - core at 54% utilization
     - 14,840 um2
     - (4,213 + 3,800) / 0.54
   * - slice outline
     - 145 x 105 um
     - core of 143 x 103 um (54.4%) inside a 1 um margin

The state macros stand in two columns of two on the west and east edges, 84 um tall, with their pin edges turned to the center (MY on the west, R0 on the east). The parameter macros stand in two facing pairs along the south edge between the columns. The metering pipeline sits in the center, within reach of all eight macros, and the ports, the group picker and the work vector lie along the north edge in the 19 um above the columns. Macros keep R0, MY, MX or R180, because their pins are on M4. The slice routes on M1 to M5 and carries its supply up to M6.

Top and outline
~~~~~~~~~~~~~~~

The outline is an L, with the northeast quarter given to the submission-queue manager. S1, S2 and S3 stand in the southern band from west to east, and S0 in the west of the northwest quarter. The top's logic and its five macros (1,475 um2) fill the northwest quarter's east part, against the notch's west-facing edge where the ingress pins are, and reach down to the inner corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - width
     - 470 um
     - 3 slices of 145 um, 2 channels of 10 um, 7.5 um at each outer edge
   * - height
     - 235 um
     - 2 slices of 105 um, 1 channel of 10 um, 7.5 um at each outer edge
   * - notch
     - 235 x 117.5 um
     - the northeast quarter
   * - area of the L
     - 82,840 um2
     - three quarters of 470 x 235 um
   * - top region
     - about 72 x 105 um
     - northwest quarter east of S0 and its channel
   * - top need at 54%
     - about 7,520 um2
     - 17,000 cells at the slice's mean of 0.152 um2 (2,584 um2) and 1,475 um2 of macros

Channels and tracks
~~~~~~~~~~~~~~~~~~~

Plain channels between slices are 10 um wide at most. The ASAP7 technology LEF gives horizontal pitches of 0.036 um on M2, 0.048 um on M4 and 0.064 um on M6, so a 10 um channel holds 277, 208 and 156 tracks, 641 in all. The platform's track pattern places seven M2 tracks in each 0.270 um cell row, which leaves 259 on M2 and 623 in all where the router uses that pattern.

At the cut east of S0 and S1 about 826 wires cross, 512 of them work bits, against those 641 tracks. Under the notch, the band between S2 and S3 and the notch edge is 5 um (117.5 - 105 - 7.5), which holds 320 tracks against about 600 wires. The top therefore routes the buses across the slices on M6 and M7 as well. Over a 105 um slice M6 offers 1,640 horizontal tracks, and each slice keeps its M6 supply straps to at most half of them, which leaves about 820 tracks, against the 185 wires that the channel at S0 and S1 can't take. The work vectors of S0 and S1 run east and S2's rise straight into the top region. S3's run west under the notch and turn up at the inner corner. The floorplan script counts the wires crossing every cut against its tracks before the outline is frozen.

The top routes to M7 and carries power on M8 and M9 down to the slices' M6 pins.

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
     - 16 commands
     - pick-to-flag latency of 16 cycles at one pick per cycle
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

Verification plan
-----------------

The reference model (``model/``) is a transaction-level model of the block in Python. It covers rate codes and refill, admission, charge and parking, both deficit round robins, the ingress and dispatch formats and the configuration register map. ``python3 -m unittest`` runs its self-test on the worked examples of the interface specification, and ``python3 -m model.vectors FILE`` writes vector files for the testbench, each naming its generator in its first line.

The self-checking testbench ``qsch_tb`` is written from the interface specification alone and judges the block only at its ports. Its scoreboard checks that every command record names a pending queue with its latest head length and the tenant that owned its group, that no record repeats and no queue is lost, that rates hold within the stated bounds, and that configuration reads return what the interface specification gives. Each run below is one plusargs entry of the sign-off bench.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``test=workload``
     - All four slices loaded with many tenants at generous rates, ``clk_ref`` at 10 ns. Measures the loaded dispatch rate (goal 1.0 per cycle) over a steady window and gives the activity for power.
   * - ``test=single_slice``
     - One slice loaded. Measures the single-slice rate (goal 0.25 per cycle), with throttled and unthrottled queues and tenants mixed, and checks that the unthrottled ones keep one dispatch per frame.
   * - ``test=lists``
     - A one-queue group popped in the frame that appends a second queue, at every phase offset. A rate write and an update of one queue in every relative cycle. Refusal of group codes at ``NUM_GROUPS`` and above, with the status bit and its clear. Appends during long idle periods, against the scrub.
   * - ``test=deficits``
     - Smallest group quantum with maximum commands, a group left empty through many rounds, throughput across many round boundaries, a tenant idle for many rounds then woken, a throttled tenant with a positive deficit beside loaded tenants, and tenant weights of 1 to 8.
   * - ``test=metering``
     - Rate codes, depth, admission, unmetered codes, parking and re-append timing. A queue idle past 2^16 ticks found with a full bucket. A parked queue re-appended under a full update load. A tenant driven deep into debt that returns to profile at the right time across stamp wraps.
   * - ``test=tenants``
     - All loaded tenants in one half of the tenant space at one dispatch per cycle with a throttled tenant among them. Owner writes during traffic, also while the group is being popped.
   * - ``test=config``
     - Every register class, reset values, clamps, read tags and order, and reads while ``dispatch_ready`` is held low and at full load.
   * - ``test=core_reset``
     - The core reset alone at 8 cycles in mid-traffic and in every cycle of an ingress transfer, and a beat offered in the first cycle after the reset ends.
   * - ``test=ref_reset``
     - The time-base reset alone at 4 ``clk_ref`` cycles, in mid-traffic and in every phase of the crossing, with ``NOW`` read throughout.
   * - ``test=both_resets``
     - Both resets together at their minimum lengths from a random start state, then normal operation.
   * - ``test=random``
     - Random traffic and configuration under the full scoreboard.

A second bench outside the sign-off set runs the slice alone at 48 and 96 groups and checks the refusal of group codes and picks at the edge groups.
