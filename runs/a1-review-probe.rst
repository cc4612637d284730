Revision A1 review probe
========================

Run ``a1-review-probe`` checked revision A1's RTL change (``eco/a1-rtl.patch``) on patched copies of the RTL, outside the repository, in Verilator. Three copies were built: the base revision, A1, and A1 with the clear gated by an owner change and a listed group (finding A1-1 of the design review). Neither the monitors nor the directed bench below are committed.

What was run
------------

- The committed bench, all twelve runs of the top's configuration, with a monitor bound into every slice and one into the top. The slice monitor flags an owner write outside phase 1 or together with ``pull_q_valid``, a pull whose owned mask is empty while the slice is enabled (a miss), a work bit that differs from the slice's own lists for five cycles or more, and an output bit that falls while its tenant stays listed for three more cycles. The top monitor flags, within 8 cycles of an owner write, a charge that zeroes the deficit of a listed tenant and a round start that passes one.
- A directed bench of one slice that drives its ports and models the top's slot, a register of the work vector and a round robin that picks in phase 3. It traces the frame of a write cycle by cycle and runs the cases listed in the review (moves, a quantum-only write, a write of an empty group, appends of either lane at every offset from -10 to +6 cycles, a pull of the old owner's last queue in G-1, writes in consecutive frames, the slice enable around the write, a core reset in G.2, a pull and a write in one phase 0) and then 4,000 frames of random owner and quantum writes under random updates, at seeds 1, 2 and 3. The directed cases were also run in the simulator on A1 and gave the same outcomes.
- The four-state check of the top's RTL (``xcheck_tb``) in the simulator on A1, and the bench of revision B on a copy with ``eco/a1-rtl.patch`` and then revision B's patches applied.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - A1
     - A1, gated clear
   * - bench runs passing, of twelve
     - 12
     - 12
     - 12
   * - owner writes in the twelve runs
     - 2,046
     - 2,042
     - 1,965
   * - pulls in the twelve runs
     - 252,203
     - 255,594
     - 245,992
   * - pulls that missed after an owner write
     - 2 (``test=tenants`` at seed 4)
     - 0
     - 0
   * - owner write outside phase 1 or with ``pull_q_valid``
     - 0
     - 0
     - 0
   * - work bit off its lists for five cycles or more
     - 0
     - 0
     - 0
   * - clears of a tenant still listed three cycles later
     - 0
     - 17
     - 5
   * - random writes at seeds 1, 2, 3: pulls that missed
     - 23, 25, 18
     - 0, 0, 0
     - 0, 0, 0
   * - random writes: slots without a pull in the frame after a write, with a tenant listed
     - 1, 0, 1
     - 15, 5, 3
     - 6, 3, 2
   * - random writes: clears of a tenant still listed
     - 3, 3, 3
     - 1,160, 1,169, 1,197
     - 573, 561, 596

The counts of writes and pulls differ between the copies because the bench's later set-ups depend on the timing of the earlier traffic. The random runs made about 1,330 writes at each seed, a quarter of them quantum-only. In the directed cases, a quantum-only write and a write of an empty group, each with the owner as the slot's only candidate, left the slot of G+1 without a pull in A1 and in no base run. Every directed case ended with the work vector equal to the lists.

The top monitor found no round start that passed a listed tenant within 8 cycles of a write, and one zeroing charge in the base revision and in A1 alike, so the bench does not reach finding A1-2. The four-state check passed on A1 (871 cycles, no unknown sample). Revision B's twelve runs passed on A1, and ``test=debt`` gave 1,374 records with digest ``07679f6ff5af477d``, the recorded one.

Not checked
-----------

The timing of the new paths, from the configuration address register through the owner multiplexer and the early-tenant multiplexer into the decode of the raw bits, the output copy and both clock-gate enables, was not checked, nor was the spare-cell change against the patch. Finding A1-2 rests on reasoning alone.
