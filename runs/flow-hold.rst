flow-hold: hold buffers cut at their cause
==========================================

Two changes of the layout flow remove most hold buffers of A0's layout. Both
are switched by make or environment variables whose defaults give today's flow,
so A0's layout is still built from the same commit. Revision C's make file is
to set ``SCAN_STITCH_STAGE=tree HOLD_MARGIN_SCOPE=ports``.

Scan order against the clock tree
---------------------------------

The chains are stitched by location after global placement, before the tree
exists, so consecutive flops of a chain often hang on different leaf buffers.
Every such hop is a shift path with the skew between two leaves, and the repair
after the tree padded it. In A0's slice 2,664 of 6,722 hops crossed a leaf at
the tree, and every hold buffer between two flops of a chain sat on such a hop.

With ``SCAN_STITCH_STAGE=tree`` the post-tree hook (``clock_post.tcl``) sources
``scan_restitch.tcl`` before the repair. It reads each chain as stitched at
placement, through the buffers and inverters that placement added, and orders
its flops again along the built tree: the tree is walked from the clock port,
the nearest branch first, and the flops of each leaf are taken nearest first,
so a chain visits each of its leaves once and moves to a leaf under the same
branch wherever it can. Gated leaves count as leaves. Each chain keeps its
members, its ``scan_in`` and ``scan_out`` ports, its length, the groups of
``SCAN_GROUPS`` and the ``SCAN_NO_TAIL`` rule. Each scan input is joined to the
QN net of the flop before it, the chain's last flop to the buffer nearest its
``scan_out`` port, and the buffers left driving nothing are removed. The script
rewrites ``scan_chains.rpt``, which the scan shift check reads. Because the new
wires have had no slew, load or length repair, the hook then runs
``repair_design`` before the timing repair (17 buffers in the slice, 40 at the
top).

Hold margin by class of path
----------------------------

Today's repair after the tree gives every path the level's margin, 10 ps in the
slice and 25 ps at the top, and ``route_hold.tcl`` gives every path of the top
20 ps after global route. The 25 ps was set for flat timing, which reads the
paths through ports and slice pins worse than the top alone, and the 20 ps for
the dispatch interface's port paths (run ``spares-1``).

With ``HOLD_MARGIN_SCOPE=ports`` the hold repair runs in passes
(``hold_repair.tcl``). The first gives every path the shift margin, the second
hides the scan inputs and gives the other paths the core margin, and the third
hides the paths between the level's own registers, memories and clock gates and
gives the rest, the paths from or to a port or a pin of a partition
(``HOLD_BOUNDARY_CELLS``), the level's margin. The hiding uses false paths of
the flow alone, which are unset after each pass. The constraints that the flow
writes (``4_cts.sdc``, ``5_1_grt.sdc``) came out equal to today's, and sign-off
reads ``constraints/*.sdc`` in any case. Note that a partition's timing view
counts as a register to ``all_registers``, so its pins are taken out of the
hidden starts and ends by name.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Revision C
     - Use
   * - ``SCAN_STITCH_STAGE``
     - ``place``
     - ``tree``
     - chains ordered again on the built tree
   * - ``HOLD_MARGIN_SCOPE``
     - ``all``
     - ``ports``
     - hold margins by class of path
   * - ``HOLD_CORE_MARGIN``
     - 10
     - 10
     - paths inside the level, in ps
   * - ``HOLD_SHIFT_MARGIN``
     - 10
     - 10
     - scan inputs, in ps, never above the core margin
   * - ``HOLD_BOUNDARY_CELLS``
     - ``qsch_slice`` at the top
     - same
     - partitions whose pins take the level's margin after the tree
   * - ``ROUTE_HOLD_BOUNDARY_CELLS``
     - empty
     - empty
     - partitions whose pins take ``ROUTE_HOLD_MARGIN`` after global route

.. list-table:: Margins with ``HOLD_MARGIN_SCOPE=ports``
   :header-rows: 1

   * - Paths
     - Slice
     - Top, tree
     - Top, global route
     - Reason
   * - ports
     - 10 ps
     - 25 ps
     - 20 ps
     - flat timing's port reference, and the dispatch port paths after routing, as today
   * - slice pins
     - none
     - 25 ps
     - 10 ps
     - flat timing reads them worse than the top alone; the 20 ps after global route was set for port paths only
   * - level's own
     - 10 ps
     - 10 ps
     - 10 ps
     - the margin that the base slice signed off with (+10.2 ps of hold); these paths are timed alike flat and alone
   * - scan inputs
     - 10 ps
     - 10 ps
     - 10 ps
     - in tree order launch and capture share a leaf at all but a few hundred hops, and the core margin then leaves 33 and 34 scan-input buffers, so no lower margin was tried

Giving the slice pins 20 ps after global route as well
(``ROUTE_HOLD_BOUNDARY_CELLS=qsch_slice``, run ``flow-hold-treepins``) added
998 hold buffers at the top and changed no slack at that stage.

Counts at the same stage
------------------------

Both levels were built from A0's netlists, the top with A0's routed slice views
(``build/qsch_slice/abstract`` of the base's routed slice), four threads. Run
``flow-hold-base`` is today's flow (``build/base``) and ``flow-hold-tree`` the
new one (``build/tree``). A hold buffer is classed by the pins that it finally
drives, past further hold buffers (``make hold-report``): the scan input or data
pin of a flop, a memory pin, or other logic. Counts at the tree are after the
repair of the post-tree hook, and at global route after the repair there.

.. list-table:: Hold buffers
   :header-rows: 1

   * - Level and stage
     - Run
     - Total
     - Scan input
     - Data
     - Memory
     - Other
   * - slice, tree
     - ``flow-hold-base``
     - 492
     - 262
     - 43
     - 106
     - 81
   * - slice, tree
     - ``flow-hold-tree``
     - 173
     - 14
     - 44
     - 59
     - 56
   * - slice, global route
     - ``flow-hold-base``
     - 1,300
     - 886
     - 118
     - 180
     - 116
   * - slice, global route
     - ``flow-hold-tree``
     - 446
     - 33
     - 124
     - 179
     - 110
   * - top, tree
     - ``flow-hold-base``
     - 4,610
     - 3,956
     - 371
     - 136
     - 147
   * - top, tree
     - ``flow-hold-tree``
     - 510
     - 9
     - 263
     - 121
     - 117
   * - top, global route
     - ``flow-hold-base``
     - 5,480
     - 4,048
     - 1,018
     - 233
     - 181
   * - top, global route
     - ``flow-hold-tree``
     - 843
     - 34
     - 446
     - 220
     - 143

The base counts equal A0's (1,300 and 5,480 in the routed layouts). Detailed
route adds no hold buffers. Either change alone falls short at the top: run
``flow-hold-restitch`` (tree order, today's margins) left 3,668 at global route,
2,154 of them on same-leaf hops at 25 ps, and run ``flow-hold-scope`` (today's
order, margins by class) left 2,265, 1,136 of them on scan inputs after the
leaf-crossing hops lost slack in routing.

.. list-table:: Chains at the tree
   :header-rows: 1

   * - Level
     - Run
     - Hops on one leaf
     - Hops across leaves
     - Wire, cell to cell
   * - slice
     - ``flow-hold-base``
     - 4,058
     - 2,664
     - 18.5 mm
   * - slice
     - ``flow-hold-tree``
     - 6,403
     - 408
     - 16.5 mm
   * - top
     - ``flow-hold-base``
     - 4,498
     - 2,761
     - 15.2 mm
   * - top
     - ``flow-hold-tree``
     - 7,233
     - 364
     - 14.0 mm

Slack
-----

.. list-table:: Worst slack in the flow, setup at the slow corner and hold at the fast one
   :header-rows: 1

   * - Level and stage
     - ``flow-hold-base``
     - ``flow-hold-tree``
   * - slice, tree
     - +26.4 ps, +10.0 ps
     - +26.9 ps, +10.1 ps
   * - slice, global route
     - +15.8 ps, +11.1 ps
     - +12.3 ps, +11.0 ps
   * - top, tree
     - +51.7 ps, +25.0 ps
     - +49.1 ps, +10.4 ps
   * - top, global route
     - +38.3 ps, +20.1 ps
     - +17.7 ps, +10.1 ps

The routed levels were checked with sign-off's ``slack`` and ``electrical``
groups, each in its own folder under ``build/signoff-hold``. The slice is run
``flow-hold-full``'s, built with its own views (``make slice-place slice-route
slice-abstract`` with both switches set). The top is ``flow-hold-tree``'s,
routed on A0's slice. Both groups passed at both levels.

.. list-table:: Sign-off, both modes
   :header-rows: 1

   * - Figure
     - A0 (``release-1.1``)
     - New flow
   * - slice setup, slow corner
     - +43.2 ps
     - +30.7 ps
   * - slice hold, fast corner
     - +10.2 ps
     - +9.9 ps
   * - top setup, slow corner
     - +74.2 ps
     - +41.4 ps
   * - top hold, fast corner
     - +20.5 ps
     - +10.4 ps
   * - flat timing setup, hold, crossing hold
     - +40.7 ps, +10.2 ps
     - +40.7 ps, +10.2 ps, +30.5 ps

Flat timing (``flow-hold-tree``'s top with A0's routed slice, both modes, both
corners) passed. The scan shift check passed on the new slice's four chains and
on all 20 chains of ``flow-hold-tree``'s top with A0's slices. The worst hold at
both levels is now a scan input (``lane_queue[7]`` to ``lane0_tail[8]/SI`` in the
slice, ``u_issue.phase[4]`` to ``u_picker.last_pick[21]/SI`` at the top), after
sign-off's 8 ps of hold uncertainty.

With the switches at their defaults the flow wrote the same databases as A0 at
the tree and at global route, at both levels (run ``flow-hold-default``: the
hashes of ``4_1_cts.odb`` and ``5_1_grt.odb`` that the stock flow logs equal
A0's).

Open
----

- The top built on the new slice's own views (run ``flow-hold-full``) failed the
  global route gate: setup -38.8 ps at the slow corner, on ``u_issue.phase`` to
  ``u_issue.reserved`` and ``line_tenant``, whose launch clock arrived 76 ps
  later at global route than at the tree. It had 1,814 hold buffers at global
  route, 1,416 of them added there, 966 of them on the slice outputs' paths into
  ``work_seen``. Today's flow on the same views (run ``flow-hold-basenv``) also
  lost setup there (-5.1 ps) and left 5,655 hold buffers. The new slice's
  ``work`` outputs differ from A0's by -30 to +25 ps in their fast-corner delay.
  The cause of the late branch was not found, and that top was neither routed
  nor signed off.
- Setup is lower with the chains in tree order: the slice's sign-off setup fell
  from +43.2 ps to +30.7 ps and the top's from +74.2 ps to +41.4 ps, and at
  global route every top run with the new order gave 13 to 24 ps less than
  today's order on the same views.
- Only the ``slack`` and ``electrical`` groups of sign-off were run, and the top
  was signed off on A0's slice views, not its own.
- A first version joined each chain's last flop to the old tail's buffers, which
  left a 240 um wire on ``u_meter.wrap_ring[700]`` and failed sign-off's
  electrical check (11 pins over the slew limit, worst 0.546 ns against
  0.32 ns). The chain is now joined at the buffer nearest the port, and
  ``repair_design`` runs after the reorder.
- The restitch stops on a chain it cannot read: with one scan input cut on a
  copy of the slice it failed with ``FLW-0761 scan input of cfg_q_addr[0] ...
  is not driven by a chain``.
