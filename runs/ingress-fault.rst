ingress-fault: dropped opcodes on revision C's RTL
==================================================

Run ``ingress-fault`` checks ``test=unknown_opcodes`` of C's bench against one fault of the ingress decoder: the port register takes ``ingress_data[62:60]`` where it should take ``ingress_data[63:60]``, so bit 63 of every beat is lost and opcodes 0x9, 0xa and 0xb act as an update, a write and a read. The fault is one line of ``rtl/top/qsch_ingress.sv``, which C's patches leave as the frozen RTL has it. No RTL is changed for it.

``make c-ingress-fault`` builds C's tree, writes a copy of ``qsch_ingress.sv`` with the fault (the target fails unless exactly one line differs) and runs ``+test=unknown_opcodes`` with seed 1 in the simulator, once on C's RTL and once with the copy in its place. It fails unless the first run says BENCH PASS and the second says no BENCH PASS and fails in ``unknown_opcodes``. With ``C_INGRESS_FAULT_TEST=config`` it failed, as it should, with "the test passes on the copy with the fault". CI runs the target.

Results
-------

In the simulator (``make c-ingress-fault``, about 3 s):

- C's RTL: exit 0, BENCH PASS, 2,925 cycles from the start of the run, and the line "39 beats of 13 unknown opcodes taken and dropped among 39 beats of listed opcodes".
- With the fault: exit 1, no BENCH PASS, 13 ``BENCH FAIL unknown_opcodes`` lines. The first three are a read response with tag 6c and no read outstanding at cycle 321 (opcode 0xb in the shape of an update, taken as a read whose tag is the length's low byte), queue 2672 dispatched while not pending at cycle 328 (opcode 0x9), and ``QUEUE_PARAM`` of queue 2672 reading ``0d400000`` at cycle 1,236. The rest come from the same three opcodes in the shapes of a write and a read: dispatches of queues that no update named, a ``GROUP_CONFIG`` register changed by a dropped write, responses out of order, and the run's watchdog.

In sign-off's bench of C's top (``signoff run signoff/qsch_top_c.toml --only bench -j 5``, each with its own ``--out``):

- C's tree: PASS, 16 of 16 items. The entry ``test=config,config_reads,unknown_opcodes`` ran 35,443 cycles, against 32,530 for ``test=config,config_reads`` on C's bench without the test, and 3.4 and 3.6 s in two runs against 3.0 s. Sign-off noted 61 and 70 s for all runs together, and 67 s on the bench without the test, on the same quiet machine, so the spread between runs is larger than the test's share.
- A copy of C's tree with the fault (``-D design_dir`` naming its designs): FAIL, 15 of 16 items. Only ``test=config,config_reads,unknown_opcodes`` failed, in ``unknown_opcodes`` at cycle 32,839 with "read response with tag 6c and no read outstanding", after ``test=config`` and ``test=config_reads`` had run without a fault.
- D's tree (``-D top_name=qsch_top_revd -D design_dir=build/revd/designs``): PASS, 16 of 16 items, the test's line as on C.

Not run: sign-off's mutants, coverage and gate-level checks with the test, the slice's list (which does not run it) and any seed but 1.
