Bench speed
===========

Sign-off advises keeping the bench runs under 40 s together, because its gate-level simulation and mutants check repeat them. After run ``bench-1.1`` they took 53 to 71 s. Run ``bench-speed-4`` measured sign-off's bench check of both levels on the committed bench and on this one, alternately, in two rounds, and run ``bench-speed-5`` ran sign-off's bench and mutants checks of both levels, revision B's bench and the simulator on this one.

Where the time goes
-------------------

Each run was first timed in Verilator, six at a time and built as sign-off builds it. The runs made about 9,000 to 13,000 cycles a second whatever their traffic, idle waits included, so the time follows the cycles. ``valgrind --tool=callgrind`` on ``test=workload`` (12,609 cycles) counted about 340,000 instructions a cycle. The functions that the bench's class compiles to took 0.4% of them, and the rest went to the design's logic and to Verilator's scheduler. The heaviest functions are the top's and the slices' logic, each called once a cycle::

   386,631,205 ( 9.01%)  Vbench_qsch_tb___act_sequent__TOP__qsch_tb__2
   336,069,974 ( 7.83%)  Vbench_qsch_tb___act_sequent__TOP__qsch_tb__3
   297,532,950 ( 6.94%)  Vbench_qsch_tb___nba_sequent__TOP__qsch_tb__2
   147,519,370 ( 3.44%)  Vbench_qsch_slice___nba_comb__TOP__qsch_tb__dut__DOT__u_slice0__95

The first of these holds the bench's port monitor beside the tenant meter's wrap-count ring, whose 256 entries are stepped in a loop. The bench's per-cycle code therefore offers no saving, and only fewer cycles can shorten the runs.

Set-up writes
-------------

Of the 11,172 configuration writes, about 200 wrote a value that the register already held, and every set-up ended with a write, so neither redundant writes nor the 650-cycle wait after the last write gave much back. The writes themselves did. The top carries one configuration access at a time, and a slice takes about one write in three frames, so a set-up that wrote one slice after another took about 11 cycles a write. Where the writes went to several slices, the bench now sends the queued writes in turn over their targets (the four slices and the top), keeping the order of the writes to each target. ``test=config_reads`` gives its 804 set-up writes in 4,005 cycles instead of 9,125. Set-ups of a single slice are unchanged.

With that change ``test=metering`` failed its check of the wrap tenants::

   BENCH FAIL metering cycle 31604 tenant 200 byte bucket 11695 after two commands 7871 ticks after its stamp, expected 7599

The difference is exactly 4,096 ticks of refill at one LSB a tick, so the design had counted one wrap of the 12-bit stamp more than the bench. The bench took the number of wraps from its own ticks since its first read of the tenant words, which is right only while the first stamp's age at that read and the time since the second command stay under 2,048 ticks together. The stamps come from the tenants' rate writes, which the faster set-up sent earlier. The check now counts the wraps from the tick at which each tenant's rate write was taken to the record of its second command, which brackets both stamps within a few hundred ticks. The exact comparison of the bucket is unchanged.

Ticks of test=metering
----------------------

``test=metering`` was 172,293 cycles long, bound by an idle time past 2^16 ticks and by some 58,000 ticks of debt repayment at 2.51 core cycles a tick. The committed bench at 1.51 core cycles a tick, the trial of run ``bench-1.1``, was run again and failed the same check in the same way (bucket 12600 against 8504, again 4,096 ticks apart). With the wrap count fixed the run passes at that rate, and it now runs at it. The rate keeps to the design's rules: Gray steps more than one core period apart, the scrub's sweep of 32,768 cycles within 2^15 ticks (21,700 ticks) and the tenant sweep's 256 cycles within 2,048 ticks. Bounds of the run that mix ticks and cycles convert with the run's own rate. The one check whose margin follows the rate is the scrub's refresh of the idle queues, which now reads stamps up to 14,715 ticks old against the 32,768 allowed, where 2.51 core cycles gave 2,988::

   scrub: queue 700 stamp 14715 ticks old at tick 51536
   D6: slice 0 gave 0.24993 dispatches per cycle over 93516 cycles
   D6: queue 700 idle for 65668 ticks, dispatched 66 ticks after its update

Every other run keeps its rate.

Results
-------

The seconds are sign-off's note of the runs' time in all, with the check's own time in parentheses, for the committed bench and this one checked alternately (run ``bench-speed-4``). In the first round other jobs loaded the machine (load averages 13.7 to 20.7 on 15 cores), and in the second it was otherwise quiet (3.0 to 4.6, the check's own six runs included). Sign-off prints the note only above 40 s, so the top's second figure is known only to be below it. The cycles do not depend on the load. No check was removed and no bound was changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
   * - ``test=workload``
     - 12,609
     - 12,577
   * - ``test=single_slice,due_bank,double_update``
     - 40,471
     - 40,471
   * - ``test=lists,update_burst,scrub_bank``
     - 113,942
     - 113,122
   * - ``test=deficits,early_clear,early_clear_tenants``
     - 127,028
     - 117,068
   * - ``test=metering``
     - 172,293
     - 104,900
   * - ``test=tenants,second_append_tenants,...,scrub_dispatch``
     - 72,810
     - 69,970
   * - ``test=tenants +seed=2``
     - 29,641
     - 23,997
   * - ``test=tenants +seed=4``
     - 26,325
     - 27,317
   * - ``test=config,config_reads``
     - 38,522
     - 32,018
   * - ``test=core_reset,group_order``
     - 26,857
     - 25,789
   * - ``test=ref_reset,both_resets``
     - 31,021
     - 28,806
   * - ``test=random,owner_moves,owned_pair +seed=1``
     - 23,009
     - 22,045
   * - all runs
     - 714,528
     - 618,080
   * - ``qsch_slice``, loaded
     - 65 s (51 s)
     - 57 s (42 s)
   * - ``qsch_top``, loaded
     - 57 s (39 s)
     - 51 s (42 s)
   * - ``qsch_slice``, quiet
     - 46 s (34 s)
     - 41 s (31 s)
   * - ``qsch_top``, quiet
     - 48 s (36 s)
     - below 40 s (31 s)

The order of the writes also moves the random traffic of ``test=tenants``, which is why its seeds 2 and 4 changed in opposite directions. The advice of 40 s is met at the top on a quiet machine, but the slice level took 41 s there, and both levels took 51 to 57 s under load. The remaining causes are listed in the specification (Known limitations).

Checks
------

Sign-off's bench check passed both levels (15 and 16 items). The simulator ran all twelve runs of the base bench and of revision B's top and passed them, with 623,748 cycles in all on the base, because some of its random traffic differs from Verilator's. Revision B's sign-off bench check (``make revb-tree``, then ``signoff/qsch_slice_revb.toml``) passed its 15 items, and ``test=debt`` gave the recorded sequence in Verilator and in the simulator::

   SEQUENCE records 1374 digest 07679f6ff5af477d
   FIGURE cycles 69013
   BENCH PASS

``scripts/record_base_sequence.py``, written to a file in the build folder, gave the committed recording again. The bench patch of revision B was written again for the moved lines, with the same content.

Sign-off's mutants check, run once on this bench outside a recorded sign-off run, caught as many as in run ``bench-1.1``, with the same survivors, which the specification argues (Verification plan). It took 317 s at the slice level and 702 s at the top, against 360 s and 750 s there::

   PASS  mutants      2 of 2 items passed, 317 s
   all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control pass 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
   PASS  mutants      2 of 2 items passed, 702 s
   all pass 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Not run
-------

Gate-level simulation and coverage were not run, and no recorded sign-off run was made. The mutants check ran on the bench before its last change, which rewords one comment. The other checks above ran on the final bench.
