Bench 1.1
=========

Run ``bench-1.1`` covers the bench changes after release 1.0: clock edges that both simulators place alike, a time-base reset check that no longer depends on the phase of the clocks, a count of the cases that ``test=scrub_dispatch`` reaches, a due-list pattern for review R4, and a stated bound for parked queues under bursts of configuration reads. Each new catch was seen to fail on a hand-made copy of the RTL in the build folder and to pass on the design, in Verilator and in the simulator. The runs of sign-off's bench check that measured the time are ``bench-speed-0`` to ``bench-speed-3``.

Clock edges
-----------

The bench delayed by ``core_period_ns * 0.5 * 1ns`` and took its time unit and precision from the command line, so a clock edge fell where the simulator rounded 555.5 ps to the precision in effect, and both clocks could share a time step, where the order of the two clock processes decides what the bench's tick counter shows. The specification recorded that the simulator gave 1,352 records with digest ``929dd466890c1b37`` in ``test=debt``, against the recorded 1,374 and ``07679f6ff5af477d``. Run here with a precision of 1 ps (``1ns/1ps``, the kit's models first), the committed bench gave the recorded figures in the simulator as well, so that failure was not reproduced. The bench module now sets its own time unit and precision of 1 ps, and every delay is a whole number of picoseconds. Core edges fall on even picoseconds (half period 556 ps) and ``clk_ref`` edges on odd ones (start at 371 ps, even half periods), so no time step holds both clocks, and the edges no longer depend on how a simulator rounds or on the precision it is given. The time-base reset delays of the ECO bench patch were converted in the same way.

Given a precision of 1 ns instead (``--timescale 1ns/1ns``, the bench first and the kit's models without their own timescale), the committed bench gave 520 records with digest ``e3c9c946d50e9dfe`` in the bit-clear part on revision B, and the new bench gave the recorded 1,374 and ``07679f6ff5af477d``.

With these edges ``test=debt`` gave the recorded sequence in both simulators on revision B, and the recording run on the base gave it too. ``scripts/record_base_sequence.py`` now takes the bench from the checkout and the RTL from the committed tree, and it wrote the recording again unchanged.

::

   SEQUENCE records 1374 digest 07679f6ff5af477d
   FIGURE cycles 70081
   BENCH PASS

Time-base reset
---------------

The check in ``test=ref_reset`` compared each ``NOW`` read with the ``clk_ref`` edges up to its answer, and it needed a read inside the reset to find the stopped value. With the 4-tick resets the poll seldom had such a read, so only the four 16-tick resets with traffic could catch a count one edge early, and only where a read fell right. In the eight resets without traffic the bench now reads ``NOW`` once inside the reset and 24 times back to back from the release. It records the core cycle of every ``clk_ref`` edge, and an answer may count only the edges from the fourth on that came at least three core cycles before it. In the design the answers come 13 cycles apart and an edge reaches an answer 6 cycles later, so two answers in a row can't both miss an early count.

The old check also failed the design once a read inside a 4-tick reset was answered, because its allowance fell below zero for answers less than three ticks after the release. It now judges only reads that moved.

The fault copy has the first stage of the time-base reset synchronizer stuck at 1 (``stage2`` loads 1 in ``u_ref_reset`` alone). With the error limit raised, both simulators failed the new check in all eight resets without traffic, 16 or 17 of the 24 answers in each, besides the failures of the old check in the resets with traffic. The design passed in both.

Scrub and dispatch
------------------

``test=scrub_dispatch`` now counts its meetings from the stamps and fails on none. On the design the distances from each stamp's ``clk_ref`` edge to the record were 6 to 9 cycles up to queue 57 and 1, -3, -8 and so on after it, so queue 57 is counted. The fault copy starts every scrub cursor at 1, which moves the visits 32 frames earlier. All 24 watched queues then had the dispatch write last (6 to 9 cycles), and the test failed in both simulators (Verilator's lines)::

   scrub and dispatch: cycles from the stamp's edge to the record: 8 8 9 9 7 7 8 8 9 6 7 7 8 8 9 7 7 7 8 8 9 7 7 7
   BENCH FAIL scrub_dispatch scrub and dispatch: no watched queue was pulled in the frame of the scrub's read

Due list (review R4)
--------------------

The fault copy hands the due head to a lane without waiting for its successor (``due_ready = due_valid``). When the link read is held off in both phases of the pick's frame, the commit advances the list to the stale successor, so a parked queue is lost. ``test=due_bank`` alone passed on this copy with the committed bench. In the sign-off run, after ``test=single_slice``, the first part failed on it by the alignment of that run. The new part parks 36 queues, each alone in a group, on one slot and lets them fall due while a pre-listed tenant keeps a dispatch write of bank 0 in every frame and no update waits. The due list then runs for more than the 32 frames between two scrub writes of bank 0, and ``test=due_bank`` alone failed in both simulators::

   due list: 36 queues of 905 units parked on the slot due at tick 5194, filling list ready at tick 5134
   BENCH FAIL due_bank cycle 13979 due list: queue 1904 not dispatched within 978 cycles

A second copy, whose due list hands the head out early but moves on only when the link read lands, passed with both benches. The due-list reservation holds every append behind the head until that read, so that copy cannot reach the case.

Reads of the tenant table
-------------------------

``test=metering`` now reads the 64 tenant words of its wrap check as one burst under full load, and its parked queue is held to the re-append bound plus one frame for each read answered during its wait. The queue was dispatched at least 565 bench ticks inside that bound, with 64 reads in flight during one wait.

Time
----

No change shortened the bench, so the advice of 40 s is still not met. The figures are sign-off's bench check of both levels, run alternately on the committed tree and on this one. Other jobs loaded the machine during ``bench-speed-1`` and ``bench-speed-2`` (load averages 14 to 20 on 15 cores) and less during ``bench-speed-3`` (4 to 7, with the check's own six runs). The same tree took between 44 s and 71 s, so these seconds are far from any one timing of the runs, and only the cycle counts, which do not depend on the load, compare the two trees.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Before
     - After
   * - ``bench-speed-0``
     - ``qsch_slice``
     - 44 s
     - not run
   * - ``bench-speed-1``
     - ``qsch_slice``
     - 53 s
     - 57 s
   * - ``bench-speed-1``
     - ``qsch_top``
     - 55 s
     - 57 s
   * - ``bench-speed-2``
     - ``qsch_slice``
     - 63 s
     - 65 s
   * - ``bench-speed-2``
     - ``qsch_top``
     - 59 s
     - 56 s
   * - ``bench-speed-3``
     - ``qsch_slice``
     - 70 s
     - 71 s
   * - ``bench-speed-3``
     - ``qsch_top``
     - 67 s
     - 61 s
   * - cycles of all runs
     - both
     - 709,761
     - 714,434

The only changes in cycles are the due-list part (36,172 to 40,471 in ``test=single_slice,due_bank,double_update``), the reads of ``test=ref_reset`` (30,969 to 31,021) and the stamp reads of ``test=scrub_dispatch`` (72,794 to 72,810). ``test=metering`` makes 172,293 cycles, bound by a queue idle past 2^16 ticks at 2.51 core cycles a tick, and the set-ups make about 133,500: about 11,000 configuration writes at about 11 cycles each, because the top has one configuration access in flight, and 650 cycles after the last write of each set-up. A trial at 1.51 core cycles a tick failed the wrap tenants' bucket check of ``test=metering``, so the tick was left as it is.

Mutants and revision B
----------------------

Sign-off's mutants check, run once on this tree outside a recorded sign-off run, caught 27 of 30 in the slice's whole draw and 20 of 20 in its control draw, and 28 of 30 and 19 of 20 at the top. The survivors are the ones argued in the specification (Verification plan): the two recompute mutants of the work vector and the reset value of the pull valid in the slice, and at the top the unused merge value, bit 0 of slice 2's popped tenant and the load condition of slice 2's ``read_memory`` flag. Sign-off's bench check of revision B (``make revb-tree``, then ``signoff/qsch_slice_revb.toml``) passed its 15 items.

::

   PASS  mutants      2 of 2 items passed, 360 s
   all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control pass 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
   PASS  mutants      2 of 2 items passed, 750 s
   all pass 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Not run
-------

Gate-level simulation and coverage were not run. The simulator ran the twelve base runs and revision B's ``test=debt,core_reset,group_order``, but not revision B's other runs.
