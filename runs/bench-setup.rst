bench-setup: set-ups that end on readbacks, tried and not landed
================================================================

Each of the bench's 79 set-ups waits 650 cycles after its last write (51,350 cycles of the 618,080 of run ``bench-speed-4``), because a write may land up to 600 cycles after it is taken. Run ``bench-speed-6`` ended 76 of them on reads of their last writes instead. The interface specification leaves the order of a write and a later read free, and the RTL orders writes only within a class: a ``QUEUE_PARAM`` write waits in the slice's buffer and an update lane, so a later read of the same slice can return the old word. The set-ups therefore read back the last write of each class, and kept the whole wait where a write shows nothing (dropped and refused writes, a tenant rate rewritten with its own value, a ``SLICE_CONTROL`` word with bit 0 unchanged). Set-ups that ended at another point of the scrub's 128-cycle turn over the banks moved the tenant that ``test=second_append_tenants`` misses in slice 2 (tenant 65 against 193), so each set-up also waited for the place where the old wait ended.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bench-speed-4``
     - ``bench-speed-6``
   * - cycles of the sign-off runs, Verilator
     - 618,080
     - 588,712
   * - cycles, the simulator
     - 623,748
     - 589,344
   * - set-up waits
     - 51,350
     - about 14,700
   * - slice mutants (run ``bench-speed-7``)
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

Sign-off's bench check, run before and after in turn five times at load averages of 2.5 to 16, took 454.0 s and 450.6 s of simulation in all for the two benches, between 36.6 s and 60.6 s a run. The 4.8% fewer cycles can't be told from the machine's own spread, and the rest of the time is the checks' windows, the writes themselves and ``test=metering``, which ticks bound. The change also started traffic inside more of the set-ups' landing windows: 9,127 records were judged with an earlier owner still allowed, against 6,334. It was not landed, and the bench time stays listed.

The runs found one weakness of the committed bench: ``test=second_append_tenants`` misses copies of the RTL with slice 2's force of the raw work bit, or its second-lane set, stuck at tenant 193, with the committed bench and with the changed one.
