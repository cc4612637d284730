Throughput probe
================

Run ``throughput-probe``: the committed bench with a monitor bound into ``qsch_top`` (not committed), which logs every pull decision, every pop that empties a tenant's last list in a slice, and every missed pull. The probe build gives the bench's own figures, 0.9665 in ``test=workload`` and 0.2413 in ``test=single_slice``.

Cause
-----

Every miss in both windows is decided in the same cycle as the pop that emptied its tenant's list, which is the pick for the pull one frame after the emptying pull. The pop lands at the end of phase 3 and the top's pick sees it only from phase 3 of the next frame, so no register removed from the work vector's path reaches these picks. A miss occurs only when the emptied tenant is the slot's only eligible tenant. No miss of any other kind was found.

.. list-table::
   :header-rows: 1

   * - Window
     - Decisions
     - Hits
     - Misses after the list emptied
     - Distance from pop to decision
   * - ``test=workload``, four slices, 2,000 cycles
     - 2,000
     - 1,933
     - 67
     - 0 cycles in every case
   * - ``test=single_slice``, slice 2, 1,500 cycles
     - 375
     - 362
     - 13
     - 0 cycles in every case

Change tried
------------

``runs/throughput-probe.patch`` adds one output to the slice (``work_last``, high when the pull of the frame takes the tenant's only listed queue, decided in phase 1 from the owner compare and the group counts), four flops at the top, and a mask in the tenant picker that leaves the slot's last tenant out of its next pick. Two variants were also run: the masked tenant still receiving a pending quantum, and the mask applied only when another candidate exists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed RTL
     - With ``work_last``
   * - ``test=workload`` rate
     - 0.9665
     - 1.0000
   * - ``test=single_slice`` rate
     - 0.2413
     - 0.2500
   * - bench runs passing, top and slice
     - all
     - all but ``test=single_slice`` and ``test=metering``
   * - slice synthesis
     - 31,691 cells
     - 31,706 cells
   * - mean non-empty groups per slice, ``test=workload``
     - 21.5
     - 2.0

With the mask the bench's closed loop, in which each queue's next update follows its record, runs at the full pull rate. The ready lists run dry, each round holds one tenant, and ``test=single_slice`` fails its fairness check ("D2: unthrottled tenant 107 got 27 of 742 dispatches", about 27.8 needed), while ``test=metering`` fails its slice rate ("D6: slice 0 gave 0.24732 dispatches per cycle", 0.249 needed) because ingress head-of-line stalls grew from 1,052 to 2,549 cycles. Both variants failed the same two checks.

The change was not made, and both goals stay listed. Meeting them without those failures needs an update path faster than the pull rate, such as an update port that takes two updates per frame, which changes the architecture. The slice-to-top path of the new bit was not timed, because the probe synthesized the top with the slices as black boxes.
