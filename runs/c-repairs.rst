c-repairs: four faults of revisions C and D, their tests and the tenant rule
============================================================================

Four faults in C's RTL, which D carries, were mended in ``eco/c-rtl-slice.patch`` and ``eco/c-rtl-top.patch``, and C's bench patch (``eco/c-tests.patch``) gained a test for each. Every test failed on C as released in 1.3 and passes on the repaired RTL, at both C and D. The simulator's lines below are from those runs, each test run alone with ``+period_ns=1.111``.

Tenant shares at full load
--------------------------

At full load each queue's next update follows its record, so a tenant's list in a slice empties for a few cycles in most frames while the tenant still has commands waiting. Two rules took that as the end of its work. A slot started a round whenever none of its own slice's candidates was eligible (``slot_round = pull_issue && !found[1]``), which handed the spent tenant of that slice a new quantum while the heavy tenant still held most of its own, and a charge made while no work vector showed the tenant set its deficit to minus the length. Tenants of quanta 1:8 got equal service.

The repair keeps a tenant active for 64 to 128 cycles after its last work bit falls (two flag vectors over 64-cycle epochs). A round starts only when no in-profile active tenant holds a positive deficit or a pending quantum. A slot whose candidates are all spent while such a holder exists, with no ready queue in this slice, makes a spare pick, whose charge takes nothing from the deficit. The charge no longer zeroes an idle tenant's deficit.

``test=tenant_weights`` gives tenants of quanta 32,752 and 262,016 units five to eight queues a slice and sends each queue's next update after its record:

.. code-block:: text

   before  BENCH FAIL tenant_weights cycle 12258 tenant weights: tenant 121 with quantum 8 got 3729 of 6000 records, at least 4302 expected (alone 0.8490 a cycle)
   after   heavy tenant alone 0.8490 records a cycle, then 4572 and 1425 of 5997 records for quanta 8 and 1, floor 4302

Its bound is 8/9 of the smaller of the records and the heavy tenant's rate alone, less 5%. The stricter aim, at least the smaller of 8/9 of the records and the rate alone (5,094 records here), is not met: the heavy tenant gets 4,572. The test's five-tenant part (quanta 1:2:3:5:8, eight queues each, listed before the slices are enabled) passes within two rounds of each tenant.

Three rules were measured on probe benches outside the repository (the issue's 1:8 case over 16,000 cycles after 3,000 of warm-up; records of A, B and in all):

.. list-table::
   :header-rows: 1

   * - Case
     - B alone
     - Spare picks (landed)
     - Slot waits for any holder, 16 offers
     - Slot waits for its own share tenant
   * - 1:8, 5 queues a slice
     - 11,249
     - 5,528 / 10,472 / 16,000
     - 1,330 / 10,663 / 11,993
     - 1,471 / 10,665 / 12,136
   * - 1:8, 6 queues
     - 15,000
     - 5,778 / 10,222 / 16,000
     - 1,600 / 12,764 / 14,364
     - 1,665 / 12,772 / 14,437
   * - 1:8, 8 queues
     - 14,000
     - 6,399 / 9,601 / 16,000
     - 1,744 / 13,912 / 15,656
     - 1,737 / 13,757 / 15,494
   * - five tenants 1:2:3:5:8, 6 queues, 40,000 cycles, loaded live
     -
     - 7,951 / 8,404 / 7,472 / 7,149 / 9,023
     - 2,064 / 4,128 / 6,184 / 10,279 / 16,430
     - 2,077 / 4,120 / 6,168 / 10,285 / 16,483
   * - C's bench, both levels
     -
     - 24 of 24 runs pass
     - metering, due_bank, early_clear, tenants and workload fail
     - workload (0.9255 dispatches a cycle), tenants (upper half 0.971 and 0.959) fail

Every record brings an update beat on the one ingress, so at one dispatch a cycle the ingress is full and each spare pick of A delays one of B's updates. Only the rules that leave a slot idle give B its 8/9, and they break the loaded throughput of 1.0 and the single-slice throughput that the specification's limits ask for, so the spare picks stay. With few queues a tenant, loaded live, the shares then follow the queue counts more than the quanta (the five-tenant row), and the 1:8 aim above is missed by 7 to 31%. The spare picks are the landed rule; the misses are listed in the README. Run ``shares-probe`` later separated two causes in these rows: updates that wait at the ingress from the burst of first updates (8 and 22 beats waiting throughout at 6 and 8 queues), and, with few queues, the heavy tenant's own rate.

Length 0
--------

A command's length was all that a charge took from a deficit, at the top (``d_deficit_add``) and in the group picker (``charge_deficit``), so a backlog of length-0 commands never spent a quantum and every tenant or group after it waited for good. A length of 0 now takes one unit from both deficits.

.. code-block:: text

   before  BENCH FAIL zero_length_wait ... tenant 140 deficit fell from 8188 to 8188 over 1107 commands of length 0, one unit each expected within 64
   after   tenant 141 waited while tenant 140 took 6038 commands, bound 6141
   before  BENCH FAIL group_zero_length cycle 10507 group zero length: group 7 not served while group 3 took 2056 commands of length 0, bound 2055
   after   group zero length: group 7 served after 1804 records of group 3, at most 2055 allowed

On a probe bench with the issue's set-up, tenant B was served after 29,964 cycles, while A took 29,963 commands, within the wait bound of 65,504.

Timer-wheel parking
-------------------

``park_tick`` took the slot from the refill stage's stamp, four cycles before the park, while the drain follows ``now`` of the park's own cycle, so with ``clk_ref`` under about 4.5 core periods a queue could be parked on the slot being drained. The due tick is now the later of the stamp plus the wait and ``now`` at the park. ``test=wheel_parking`` refuses metered queues again and again at ``clk_ref`` of 2.51 core periods:

.. code-block:: text

   before  BENCH FAIL wheel_parking cycle 3476 wheel parking: queue 2550 not dispatched by tick ...
   after   wheel parking: 6656 waits checked, 0 late, 6657 records

Whether a park meets the drained slot depends on the phase of the two clocks: on C as released the test's own line gave 187 failures, other contexts 2 to 187. A script that copies the RTL's arithmetic covered 167 million cases of stamp age, wait and pointer lag up to 30 slots, and every park landed on a slot other than the pointer's. The placement holds while the drain pointer trails ``now`` by fewer than 31 slots, and nothing in the design bounds that lag beyond the interface's load condition on re-appends.

Zero mantissa
-------------

A code with ``c[3:0]`` = 0 got a wait of the shortfall shifted by ``c[6:4]``, plus one, though it never refills. Its wait is now the 1,024-tick cap.

.. code-block:: text

   before  BENCH FAIL zero_mantissa zero mantissa: queue 650 at codes 50 00 appended again 118 ticks after its update, expected 1022 to 2192
   after   zero mantissa: codes 50 00, length 1579, dispatched 1045 ticks after its update

Set-ups moved to the new rule
-----------------------------

``owner_write_clear`` and ``reset_pending`` reached their states through per-slot rounds. On the repaired RTL they failed in their set-ups ("slice 1, tenant 69 never the only tenant served before the move of group 37"; "read 10007 gave 00000001, expected 00000005"). Their set-ups now serve the heavy tenant alone first and hold pulls off while the tenants' queues land. Both still fail on a copy of the repaired RTL with A1's owner clear taken out (four failures, one on each move that takes the old owner's last group) and on a copy whose core reset keeps the pending quanta (272 failures).

Not checked
-----------

The rules of the tenant pick are checked by the bench and the reference model, not proved. The probe benches and the scripts of the wheel's arithmetic are not in the repository. C's proof against A1 no longer covers the units that these repairs change (``make c-a1-equivalence-units`` lists them as changed).
