update-bounds: the slice's update port, from a take to its commit
=================================================================

The interface gives, at the slice's ports, when a ``QUEUE_PARAM`` write lands, when an update taken at ``upd_valid`` is committed, and how far the order of appends can differ from the order of the takes. Their lower ends follow from C's RTL: a configuration item never holds in a lane and commits one frame after its choice, so a write taken in F.0 lands at the end of F+2.1 at the earliest, and an update taken in cycle T commits in a phase 0 no earlier than T + 4. The upper ends were first written as 64 cycles from a random probe of the slice, which saw at most 37, 46 and 32 cycles. They were then derived and checked, and 64 did not hold.

Time in a lane, from the choice in phase 1 to the commit in phase 0, has a bound: a configuration item commits at once, a due item is held at most four times (the scrub's reservation of its bank for three frames once every eight, and one hold as the second lane on a bank conflict), and an update at most eight times (two for a pop of its own queue in flight, then at most five frames of the scrub's reservation with the due reads that surround it, then one bank conflict), 35 cycles. The wait in the entry buffer before the choice has none that could be shown. The second choice of a frame prefers an entry over a waiting configuration item, the round robin moves on while the write is blocked by an item of its own bank that holds a lane, and due re-appends take their turn as well.

A bench assertion (``slice_update_bounds``, bound into every slice, not in the repository) ran with every entry of C's slice bench list at 64, 60 and 64 cycles and passed. It saw at most 38 cycles from an update to its commit, 16 cycles of one update passing another and 17 cycles for a write, and failed on a copy of the RTL whose pops held every update lane ("update ... committed 848 cycles later"). A formal job (sby, k-induction to depth 72 with the yices engine) took ``slice_update_port`` with C's ``slice_meter``, ``slice_timer_wheel`` and ``slice_scrub``, the slice's phase counter and configuration stage, and left the due lists, memories, verdicts and pending bits free, which allows traces that a whole slice may not make. It failed in 5 minutes:

.. list-table::
   :header-rows: 1

   * - Bound
     - Result
   * - write lands within 64 cycles
     - fails at step 67: a write to a bank-2 queue, taken in cycle 3, lands in cycle 68
   * - write lands within 80 cycles
     - fails at step 83, the same pattern repeating
   * - update commits within 64 cycles
     - fails at step 70: an update waits 41 cycles in the entries, then is held seven times in its lane
   * - one update passes another taken at most 60 cycles earlier
     - no violation to step 69, a bounded check alone; induction did not close

In the 68-cycle trace the write loses the second choice to an update of its own bank twice, and each of those updates holds bank 2 through its own pop, a due read and the scrub's reservation, while the other lane takes due re-appends and updates in turn.

So the interface gives no fixed upper bound at the slice's ports, and the block's 600 cycles, which the bench's scoreboard checks on every run, stand for the block. A bound would need a change of the port's choice, such as a turn that a waiting write or the oldest entry can't lose, which no issue asks for. The job, its wrapper and its trace summary are not in the repository.
