Runs
====

One row for each run that decided something. Slack figures are the worst over the slow and fast corners as the flow reports them after detailed placement, with ideal clocks, the 5% derates and the 33 ps setup uncertainty. Overflow is that of global placement until global routing runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - groups-trial
     - ``qsch_slice``
     - shared group arithmetic
     - synthesis at 48, 64 and 96 groups
     - 4, 4, 0 (estimate)
     -
     -
     -
     -
     - 25,315, 28,582 and 35,872 cells
   * - top-place-open
     - ``qsch_top``
     - first full-size version, 64 groups
     - detailed placement
     - -228
     - -22,723
     - not timed
     - not recorded
     - not run
     - not recorded
   * - slice-place-48
     - ``qsch_slice``
     - ``NUM_GROUPS`` 48
     - detailed placement
     - +50.8
     - 0
     - not timed
     - 0.0994
     - not run
     - 8,886 um2 over a 149.0 x 108.0 um core, 55.3%
   * - top-place-48
     - ``qsch_top``
     - ``NUM_GROUPS`` 48
     - detailed placement
     - +81.7
     - 0
     - not timed
     - 0.0998
     - not run
     - die 476.5 x 239.2 um, top region at 59.4%
   * - slice-route-1
     - ``qsch_slice``
     - one clock gate per group
     - GDS
     - +45.4
     - 0
     - +9.6 (fast)
     - 57 tracks over adjusted capacity, none over full
     - 0 (router)
     - 56% after routing
   * - top-route-1
     - ``qsch_top``
     - update ports every cycle
     - GDS
     - +37.2
     - 0
     - +8.8 (fast)
     - 80 tracks over adjusted capacity, none over full
     - 0 (router)
     - 67% of the top region after routing

   * - slice-route-2
     - ``qsch_slice``
     - frozen RTL, memory M5 straps, M6 pairs every 10.8 um, outputs at 20 fF
     - GDS
     - +47.0
     - 0
     - +10.7 (fast)
     - 70 tracks over adjusted capacity, none over full
     - 0 (router)
     - 56% after routing
   * - top-route-2
     - ``qsch_top``
     - frozen RTL, dense grid to M9, hold margin 25 ps
     - GDS
     - +49.9
     - 0
     - +7.4 (fast)
     - 119 tracks over adjusted capacity, none over full
     - 0 (router)
     - 67% of the top region after routing
   * - top-grid-4
     - ``qsch_top``
     - M7 supply pairs every 5.4 um
     - global route, stopped by the gate
     - not kept
     - not kept
     - not kept
     - 297 tracks over adjusted capacity
     - not run
     - not kept
   * - top-drop-2
     - ``qsch_top``
     - frozen RTL, slice M7 pairs on the centre line, V6 cut every 0.08 um
     - GDS
     - +45.7
     - 0
     - +13.5 (fast)
     - 212 tracks over adjusted capacity, none over full
     - 0 (router)
     - 67% of the top region after routing
   * - slice-route-3
     - ``qsch_slice``
     - revised update path, pins and outline frozen
     - GDS
     - +29.0
     - 0
     - +11.5 (fast)
     - not over the gate
     - 0 (router)
     - planned 54.8%, placed 57.6%
   * - top-route-3
     - ``qsch_top``
     - revised update path, pins and outline frozen
     - GDS
     - +43.5
     - 0
     - +18.3 (fast)
     - 259 tracks over adjusted capacity, none over full
     - 0 (router)
     - 67% of the top region after routing
   * - eco-revb-flat
     - ``qsch_slice``
     - revision B by ECO on the routed base slice
     - GDS
     - +25.2 (sign-off)
     - 0
     - +10.1 (fast, sign-off)
     - incremental, not recorded
     - 0 (router)
     - 5,801.6 um2 of cells, 320 added and 206 removed
   * - eco-revb-2
     - ``qsch_slice``
     - revision B, second repair on extracted wires
     - GDS
     - +25.3 (sign-off), +14.2 (flow's extraction)
     - 0
     - +10.1 (fast, sign-off)
     - incremental, not recorded
     - 0 (router)
     - 5,802.1 um2 of cells, 322 added and 206 removed
   * - eco-correlation
     - ``qsch_slice``
     - revision B, extracted as sign-off extracts
     - GDS
     - +25.2 (sign-off), +24.9 (flow's extraction)
     - 0
     - +10.1 (fast, sign-off)
     - incremental, not recorded
     - 0 (router)
     - 5,801.8 um2 of cells, 322 added and 206 removed
   * - spares-1
     - ``qsch_slice``, ``qsch_top``
     - release 1.0's, spare cells added
     - GDS
     - +43.2 and +21.0 (sign-off)
     - 0
     - +10.2 and +8.0 (sign-off)
     - 229 and 254 tracks (global route)
     - 0 (router)
     - 612 and 408 spare cells, 71.4 and 47.6 um2
   * - spares-4
     - ``qsch_top``
     - as spares-1, views from OpenROAD's extraction, hold repaired on the global routes
     - GDS
     - +74.2 (sign-off)
     - 0
     - +20.5 (sign-off), +10.2 flat
     - 212 tracks (global route)
     - 0 (router)
     - 25,507 cells synthesized, 870 hold buffers on the global routes
   * - release-1.1
     - all four levels
     - release 1.0's, with spare cells
     - sign-off with the release bars, SIGNOFF PASS at every level
     - +43.2, +74.2, +40.7, +74.2 (sign-off)
     - 0
     - +10.2, +20.5, +10.2, +20.5 (sign-off)
     - 229 and 212 tracks (global route)
     - 0 (router and sign-off)
     - ECO 342 added, 0 moved
   * - eco-a1-1
     - ``qsch_slice``
     - revision A1, spares nearest to the fix's timing paths, selects unbuffered
     - GDS, metal only
     - -24.8 (slow, sign-off's extraction)
     - -673.0
     - not timed
     - no new route
     - 0 (router)
     - 0 cells changed
   * - eco-a1-2
     - ``qsch_slice``
     - as eco-a1-1, selects buffered by spare BUFx2
     - GDS, metal only
     - -2.1 (slow, sign-off's extraction)
     - -7.7
     - not timed
     - no new route
     - 0 (router)
     - 0 cells changed
   * - eco-a1-3
     - ``qsch_slice``
     - as eco-a1-2, two-cell forms counted 15 um longer
     - GDS, metal only
     - -3.7 (slow, sign-off's extraction)
     - -12.7
     - not timed
     - no new route
     - 0 (router)
     - 0 cells changed
   * - eco-a1-5
     - ``qsch_slice``
     - revision A1's fix as released
     - GDS, metal only
     - +1.1 (sign-off)
     - 0
     - +10.2 (fast, as A0)
     - no new route
     - 0 (router)
     - 18 spare cells joined, 44 nets rerouted, 0 cells changed
   * - pins-a1
     - ``qsch_top``
     - A0's, revision A1's pins and view
     - GDS and views, metal only
     - +59.4 (flow's corner table, as A0)
     - 0
     - +20.1 (fast, flow's corner table, as A0)
     - no new route
     - 0 (router's rule check, before and after)
     - 0 cells changed, 66 pins and their wires 0.100 um longer
   * - signoff-1.2
     - A1 and revision B, all four levels
     - A1's and B's patches
     - whole sign-off with --record; the tops again after the views' minimum period
     - +1.1, +74.2, +1.3, +74.2 (sign-off)
     - 0
     - +10.2, +20.5, +8.1, +20.5 (sign-off)
     - no new route
     - 0 (router and sign-off)
     - A1 0 cells changed; B 310 added, 0 moved
   * - release-1.2
     - A1 and revision B, all four levels
     - A1's and B's patches
     - release bars; both slices SIGNOFF PASS, both tops stopped on a full disk
     - +1.1, not judged, +1.3, not judged (sign-off)
     - 0
     - +10.2, not judged, +8.1, not judged (sign-off)
     - no new route
     - 0 (router and sign-off)
     - as signoff-1.2
   * - release-1.2b
     - A1 and revision B, all four levels
     - A1's and B's patches
     - release bars, SIGNOFF PASS at every level, views written
     - +1.1, +74.2, +1.3, +74.2 (sign-off)
     - 0
     - +10.2, +20.5, +8.1, +20.5 (sign-off)
     - no new route
     - 0 (router and sign-off)
     - A1 0 cells changed; B 310 added, 0 moved
   * - c-layout-0
     - ``qsch_slice``
     - C's
     - routed, the base's flow
     - +23.8
     - 0
     - +9.5
     - 304 adjusted, 0 edges short
     - 0
     - 1,889 hold buffers; logic power 4.235 mW
   * - c-layout-1
     - C, both levels
     - C's
     - routed, chains in tree order, margins by class
     - +18.9, +71.4
     - 0
     - +11.0, +10.3
     - 550 and 291 adjusted, 0 edges short
     - 0 (132 at the top's ingress pins before the notch's obstruction was opened)
     - 448 and 6,863 hold buffers; logic power 4.27 and 9.75 mW
   * - c-layout-2
     - ``qsch_top``
     - C's
     - routed, the copies' gates two levels up the tree
     - +42.6
     - 0
     - +10.2
     - not read
     - 0
     - 2,625 hold buffers
   * - c-layout-3
     - ``qsch_top``
     - C's
     - routed, three levels up
     - +34.6
     - 0
     - +10.1
     - 270 adjusted
     - 0
     - 5,580 hold buffers
   * - c-layout-4
     - ``qsch_top``
     - C's
     - routed, two levels up, skew bound 78 ps
     - +19.6 (-16.6 at global route)
     - 0
     - +10.4
     - 231 adjusted
     - 0
     - 2,480 hold buffers
   * - c-layout-5
     - ``qsch_top``
     - C's
     - routed, two levels up, ports 35 ps on the global routes
     - +42.6
     - 0
     - +10.2
     - not read
     - 0
     - 2,663 hold buffers; flat timing passes (hold +2.6 ps at the ports), where 20 ps missed it by 11.2 ps
   * - release-1.3
     - C and D, all four levels
     - C's and D's patches
     - release bars, SIGNOFF PASS at every level, views written
     - +31.4, +66.0, +30.7, +66.0 (sign-off)
     - 0
     - +10.4, +10.0, +11.8, +10.0 (sign-off)
     - C's slice 550 adjusted, 0 edges short
     - 0 (router and sign-off)
     - D 363 added, 0 moved, 208 removed
   * - memory-derates-0
     - C, both levels
     - C's of release 1.3
     - the routed layouts of ``c-layout-5`` timed with the memories' new derates
     - -73.8, -43.0 (slow corner)
     - -28,900, -96
     - +10.4, +10.0
     -
     -
     - every failing slice path from a parameter memory's read data
   * - c-layout-6
     - C, both levels; D's slice
     - C's repaired
     - routed, the new derates with the hold checks at 0.67
     - +33.4, +42.3 (flow); +38.2, +44.7 (sign-off)
     - 0
     - +13.5, +10.8 (flow); +12.9, +10.5 (sign-off)
     - not read
     - 0
     - 337 and 2,336 hold buffers; sign-off's SDC check failed on the hold-check derate; D's ECO 319 added, 0 moved, 205 removed
   * - c-layout-7
     - C, both levels
     - C's repaired
     - routed, hold checks at 1.65 at every corner
     - +23.2, +46.6 (flow)
     - 0
     - +12.1, +10.9 (flow)
     - not read
     - 0
     - 1,027 and 3,033 hold buffers
   * - c-layout-8
     - C, both levels; D's slice
     - C's repaired
     - routed, hold checks at 1.65 at the slow corner alone
     - +45.5, +33.6 (flow)
     - 0
     - +12.6, +10.6 (flow)
     - 242 and 226 adjusted, 0 edges short
     - 0
     - 476 and 1,107 hold buffers; D's ECO 331 added, 0 moved, 205 removed
   * - signoff-c8
     - C and D, all four levels
     - C's and D's patches
     - whole sign-off with --record; SIGNOFF PASS at every level after C's slice goal counted the repairs' cells
     - +49.9, +66.5, +35.0, +66.5 (sign-off)
     - 0
     - +12.1, +10.2, +11.5, +10.2 (sign-off)
     - C's slice 242 adjusted, 0 edges short
     - 0 (router and sign-off)
     - D 317 added or moved, 0 moved, 205 removed; placed 41,053 and 34,431

Hold is not timed before the clock tree is built. Slack after routing is from extracted parasitics, one corner a session.

Sign-off and probe runs have records of their own: ``c-repairs`` (the repairs of C and D and their tests, with the tenant rule's probes), ``shares-probe`` (tenant shares at full load on C's RTL, ``make c-shares-probe``), ``ingress-fault`` (``test=unknown_opcodes`` against a fault of the ingress port register, ``make c-ingress-fault``), ``memory-derates`` (the memories' derates, with runs ``memory-derates-0`` and ``c-layout-6`` to ``c-layout-8``), ``update-bounds`` (the slice's update port from a take to its commit), ``slice-signoff-1``, ``slice-signoff-2``, ``slice-signoff-3`` and ``slice-signoff-4`` (SIGNOFF PASS), ``top-signoff-3``, ``slice-split``, ``update-path`` (with ``update-path-bench``, ``slice-route-3`` and ``top-route-3``), ``revb-function-2``, ``eco-revb``, ``top-signoff-1`` and ``top-signoff-2``, ``top-grid`` (the grid rework of both levels, with runs ``slice-ir``, ``top-grid-1`` to ``top-grid-4`` and ``top-ir3``), ``top-drop`` (the top's drop, with runs ``top-drop-0`` to ``top-drop-2``), ``throughput-probe``, ``own-checks``, ``eco-revb-flat`` (revision B's ECO), ``eco-revb-2`` (its second repair, with the four-level run ``signoff-revb-1`` that called for it), ``eco-correlation`` (the flow's extraction against sign-off's), ``release-1.0`` (the release runs of both revisions, ``release-1.0`` and ``release-1.0b``), ``bench-1.1`` (bench changes after the release, with the timing runs ``bench-speed-0`` to ``bench-speed-3``), ``bench-speed`` (the bench's time, with runs ``bench-speed-4`` and ``bench-speed-5``), ``spares-1`` (spare cells at both levels, against ``spares-before``, with ``spares-2`` to ``spares-4``), ``release-1.1`` (the release run of both revisions, with the whole runs ``signoff-1.1a`` and ``signoff-1.1b`` before it), ``pins-a1`` (revision A1's top pins and view, with the pin trial), ``eco-a1`` (revision A1's metal-only fix of the slice, with the budget ``eco-a1-0`` and the attempts ``eco-a1-1`` to ``eco-a1-5``), ``a1-function`` (the new test on the base revision and on A1), ``bench-setup`` (set-ups that end on readbacks, not landed), ``signoff-1.2`` and ``release-1.2`` (release 1.2's whole run and its first release run, stopped by a full disk, with ``release-1.2b`` after it) and ``a1-review-probe`` (probes of revision A1's RTL change).
