a1-function: the owner-write test on the base revision and on A1
================================================================

``test=owner_write_clear`` (``eco/a1-tests.patch``, see Verification plan in the specification) moves groups away from a tenant that is the only eligible tenant of its slice's slot, four times in each of slices 1 and 3: twice where the old owner keeps another listed group, and twice where it loses its last. Each write's beat is taken in a chosen cycle of the slice's frame, and the slice must give a record in every slot but the write's own.

On the base revision's RTL with the bench patch applied, in Verilator and in the simulator, the first move of a last group lost one slot more than the write's own::

   owner write clear: slice 1, group 37 from tenant 68 to 69 (old owner keeps a group), beat in cycle 0 of the frame, next records for tenants 68 68 68, 1 slots without a record
   owner write clear: slice 1, group 0 from tenant 68 to 70 (old owner loses its last group), beat in cycle 0 of the frame, next records for tenants 69 70 69, 2 slots without a record
   BENCH FAIL owner_write_clear owner write clear: slice 1 lost 1 slots besides the write's own after group 0 moved from tenant 68 (old owner loses its last group)

With Verilator's error limit raised, every move of a last group failed the same way, and the cases after them failed on their preconditions. On A1 every move gave one slot without a record, the write's own, and the old owner that keeps a group was served within three slots::

   owner write clear: slice 1, group 0 from tenant 68 to 70 (old owner loses its last group), beat in cycle 0 of the frame, next records for tenants 69 69 69, 1 slots without a record
   owner write clear: slice 3, group 37 from tenant 77 to 76 (old owner keeps a group), beat in cycle 3 of the frame, next records for tenants 76 77 76, 1 slots without a record
   FIGURE cycles 2173
   BENCH PASS

The test takes 2,173 cycles and runs after ``test=early_clear_tenants`` in its entry, which grows from 117,068 to 119,229 cycles. Sign-off's bench check of A1's slice configuration passed 15 of 15 runs in 31 s, with 38.1 s of simulation, at a load average of 10 to 14. Three faulty copies of A1 failed the test: a clear of the new owner instead of the old, a clear of the raw bits alone, and no recompute of the old owner after the write. The model's five new self-tests pass on A1's model, and four of them fail on the base's.

Weaknesses: the write always reaches the slice in phase 0 of its frame, because a configuration access takes the slice's slot, so the four cycles vary only the time that the top waits for the slot. Only slices 1 and 3 are moved. The test relies on the old owner being the slot's only eligible tenant, which it checks from the records before each write. A write that changes only the quantum is covered by the model's self-tests alone.
