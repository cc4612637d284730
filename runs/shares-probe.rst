shares-probe: tenant shares at full load on revision C's RTL
===========================================================

Run ``shares-probe`` is C's bench with ``runs/shares-probe.patch``, whose ``test=probe_shares`` is a probe, not a check of the bench: it prints figures and judges nothing beyond the bench's own scoreboard. ``make c-shares-probe`` builds C's tree, applies the patch to a copy of the bench, runs each case of ``C_SHARES_CASES`` in the simulator at ``+period_ns=1.111`` one after another, and writes the probe's lines to ``build/c/shares-probe/shares.txt``. A case whose run ends without its line or without BENCH PASS fails the target; with the simulator's command replaced by ``false`` it failed with "queues=5: no result". Two runs of the whole list gave the same lines. It took 1 minute 46 seconds.

Set-up
------

Tenants A (110) and B (111) are unmetered, with ``TENANT_RATE`` quanta of 32,752 and 262,016 units. In each slice A owns group 1 and B group 2 (``GROUP_CONFIG`` quantum 4,095), with ``+queues=`` queues each. Every command has the maximum length, and the bench's queue manager sends each queue's next update after its record. ``dispatch_ready`` stays high. All first updates are sent together. ``+drain=1`` holds ``dispatch_ready`` low until every beat sent so far has been taken, ``+reads=1`` reads B's ``TENANT_DEFICIT`` and ``TENANT_FLAGS`` back to back every 200 cycles, and ``+alone=1`` loads B alone. The records are counted over 16,000 cycles after 3,000 of warm-up. In each of those cycles the probe counts the beats waiting at the ingress (the bench's beat queue) and B's queues in the block (an update taken, its record not yet out).

Results
-------

Records of A and B over the 16,000 cycles, the beats waiting at the ingress (mean and largest) and B's queues in the block (mean and largest):

.. list-table::
   :header-rows: 1

   * - Case
     - A
     - B
     - Waiting beats
     - B's queues in the block
   * - 32 queues
     - 6,912
     - 9,088
     - 194.0 / 194
     - 17.4 / 32 of 128
   * - 32 queues, drained
     - 1,776
     - 14,224
     - 23.0 / 23
     - 106.7 / 116 of 128
   * - 32 queues, drained, reads
     - 7,362
     - 8,220 (of 15,582)
     - 213.7 / 234
     - 15.9 / 36 of 128
   * - 32 queues, reads
     - 7,576
     - 7,930 (of 15,506)
     - 221.4 / 233
     - 15.0 / 30 of 128
   * - 5, 6, 8, 10, 16 queues
     - 5,528, 5,778, 6,399, 6,428, 6,972
     - 10,472, 10,222, 9,601, 9,571, 9,028
     - 0, 8, 22, 36.2, 82
     - 19.3, 18.2, 18.2, 17.8, 17.2 (means)
   * - 8, 10, 16 queues, drained, reads
     - 7,063, 7,172, 7,393
     - 8,068, 8,014, 7,917
     - 30.9, 46.8, 94.8 (means)
     - 15.2, 15.0, 14.8 (means)

With the first updates taken (drained), and B alone in the same set-up:

.. list-table::
   :header-rows: 1

   * - Queues a slice
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 12
     - 16
   * - B with A
     - 10,437
     - 10,955
     - 12,770
     - 13,181
     - 13,760
     - 14,224
     - 14,224
     - 14,224
   * - B alone
     - 11,250
     - 15,000
     - 14,000
     - 14,000
     - 16,000
     - 16,000
     - 16,000
     - 16,000

No beat waited at the ingress in any drained case up to 16 queues.

Reading
-------

At one dispatch a cycle each record brings one update beat and the ingress takes one beat a cycle, so the number of beats waiting stays where it is: 194 throughout with 32 queues, 23 once drained. With the first updates waiting, B had 17.4 of its 128 queues in the block on average and never more than 32, and its share of the records, 0.57, was near its share of the waiting beats (109 of 194 at the end), not the 8/9 of its quantum. Held low once, ``dispatch_ready`` let the updates land, and the quanta gave B 14,224 records, 8/9 of 16,000, which it kept with 23 beats still waiting. Each tenant read takes a pull slot and holds the ingress behind it while dispatch goes on, so reads every 200 cycles brought the waiting beats back up and B's share down to about half, at every queue count tried.

With few queues the waiting beats are few or none, and B is limited by its own rate: alone it gets 11,250 records at 5 queues a slice, and beside A's spare picks, whose records bring ingress beats of their own, less. From 10 queues a slice B got 14,224. The rows of run ``c-repairs`` at 6 and 8 queues (10,222 and 9,601) had 8 and 22 beats waiting throughout, so they hold both effects.

Not done
--------

The probe's figures come from one seed and one clock ratio. The order of the first updates, the length of the warm-up and the read pattern were not varied beyond the cases above.
