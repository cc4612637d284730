pins-a1: revision A1's top pins reach their edges
==================================================

Revision A0's top (release 1.1) places the ingress pins with ``flow/scripts/top_pins.tcl``, each 0.200 um long on its M4 track and centered 0.200 um west of the notch's west-facing edge, so every ingress pin stands 0.100 um back from that edge. The router reached them from the west. The abstract writer obstructs each layer over the whole box, and ``flow/outline_lef.py`` cuts those obstructions to the L only, so in release 1.1's view the M4 and M5 obstructions cover every signal pin, the west edge's M4 pins and the south edge's M5 pins included.

Two more facts came out of this run. The flow writes a DEF pin shape into the GDS as a pin shape alone (M4.PIN, 40/251), and the metal under a pin is that of the wires that end on it. Lengthening the pin shape alone would therefore put no metal at the edge. The unused ingress bits ``ingress_data[52]`` to ``ingress_data[59]`` have no wire in A0, so their pins carry no metal at all.

Run ``pins-a1`` built A1's top with ``make a1-top-pins a1-top-gds a1-top-abstract a1-top-check a1-pin-trial outline-table`` (``eco/a1_top.mk``, included by the Makefile) from A0's routed top, built from release 1.1's sources, with A0's slice GDS and views, since A1's slice did not exist yet. All steps used 4 threads, and together they took about 2 minutes.

The fix
-------

``flow/scripts/top_pin_reach.tcl`` runs in the router on A0's ``6_final.odb`` and writes ``6_1_fill.odb`` of the flow variant ``a1``, whose stock ``do-6_report`` and ``do-gds`` then write the report, DEF, netlist, SPEF and GDS. For each port of ``ingress_valid``, ``ingress_ready`` and ``ingress_data*`` it does the following:

- The pin shape runs on along its own track to the notch edge, from x = 256.092 to 256.292 um to x = 256.092 to 256.392 um, 0.100 um longer. Its y, track and order are unchanged.
- The wire of its net runs on along the same track, from its last point inside the old shape (x = 256.280 um on all 58 routed nets) to 256.380 um, and its extension of half a width ends it at the edge. The 8 unused bits get a wire over the whole pin, 256.104 to 256.380 um.
- The notch's M4 routing obstruction, the database's keep-out for the neighbor, which the final DEF leaves out, is opened by 0.072 um in front of each pin and to each side. That is the spacing that M4 keeps from a wide shape, as the router counts an obstruction. Without the pockets the router's rule check found 132 violations, a short and an end-of-line spacing fault at every pin.

The stage's report (``pins.rpt``)::

   ingress_data[0]    M4 x 256.092 to 256.292 um, now to 256.392 um, y 244.032 to 244.056 um (longer by 0.100 um)
   notch obstruction on M4: 66 pockets 0.072 um deep and wide beside each pin
   pins lengthened 66, each drawn in metal by a wire of its net (8 of those nets had no wire before)
   cells added, removed, moved or resized 0 of 98083
   rule violations: start 0, result 0
   wiring faults: start 0, result 0

A first version drew each wire as a new path over the whole pin. The router's wiring check then found 58 overlaps of a net with itself, and the stage stopped on its own check (``the stage changed 0 cells and left 0 rule violations and 58 wiring faults``). The wire now branches from the existing point.

A1's view is written as A0's is, and ``outline_lef.py --open-pins`` then opens each signal pin's layer over the pin and its channel to the nearest edge of the L, grown by the layer's spacing to a wide shape from the technology LEF (0.072 um on M4 and M5). Metal of another net inside an opening stays obstructed at its own size, which the script reads from the routed DEF::

   qsch_top.lef: M4 opened over 110 pins and their channels to the edge, 8 shapes of other nets in the openings kept as obstructions
   qsch_top.lef: M5 opened over 51 pins and their channels to the edge, 2 shapes of other nets in the openings kept as obstructions

The 8 M4 shapes are the wire ends and via pads of ``ingress_data[30]``, ``[41]``, ``[42]`` and ``[43]``, each of which runs on the track beside another ingress pin, 0.024 um from it, before it rises to M5. The 2 M5 shapes are a wire and via pad of ``dispatch_data[42]``, 0.024 um beside ``dispatch_data[43]``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (release 1.1)
     - A1 (``pins-a1``)
   * - ingress pin shapes
     - x = 256.092 to 256.292 um, 0.100 um back
     - x = 256.092 to 256.392 um, at the edge
   * - cells added, removed, moved or resized
     -
     - 0 of 98,083
   * - router's rule check (``drt::check_drc``, whole top)
     - 0 violations
     - 0 violations
   * - router's wiring check
     - 0 faults
     - 0 faults
   * - DEF against A0
     -
     - the 66 ingress pins and one new wire statement on each of their nets
   * - GDS against A0, top cell and every child cell, layer by layer
     -
     - 66 shapes differ on M4 (40/0) and 66 on M4.PIN (40/251), nothing else
   * - routed netlist
     -
     - identical
   * - flow's final corner table, setup and hold at slow and fast
     - +59.4, +47.4, +264.4, +20.1 ps
     - +59.4, +47.4, +264.4, +20.1 ps
   * - ``ingress_data[0]`` pin capacitance, slow view
     - 3.1773 fF
     - 3.1779 fF
   * - ``ingress_data[52]`` to ``[59]`` pin capacitance, slow view
     - 0
     - 0.0222 to 0.0225 fF
   * - floorplan check of the view (``reach``)
     - FAIL, 227 faults
     - pass

The floorplan check now holds the view to the edges (``scripts/check_floorplan.py``, group ``reach``). On release 1.1's view (``make top-check`` with A0's layout taken as it stands, on ``build/qsch_top/abstract/qsch_top.lef``) it failed::

   view pins: 0 of 161 signal pins touch their edge with their layer open to it, 66 stand back from their edge, 161 have an obstruction of their layer in the way
   reach        FAIL
       pin ingress_data[0] on M4 stands 0.100 um back from the notch's west-facing edge
       pin ingress_data[10] on M4 stands 0.100 um back from the notch's west-facing edge
       ... 207 more
   floorplan check: FAIL

On A1's view (``make a1-top-check``) it passed::

   view pins: 161 of 161 signal pins touch their edge with their layer open to it, 0 stand back from their edge, 0 have an obstruction of their layer in the way
   reach        pass
   floorplan check: PASS

Pin trial
---------

``make a1-pin-trial`` places the view at (5.76, 5.76) um in a die of its box plus 5.76 um to the west and south, with a block in the notch 2.88 um from the notch's edges whose 66 M4 pins face the ingress pins at a pitch of 0.192 um against their 0.288 um, and with a port on the die's edge facing each west and south pin. OpenROAD's detailed router and the project's router each route it, and ``flow/pin_trial.py`` counts the result from the routed DEF. Release 1.1's view went through the same target with ``A1_PIN_TRIAL_VIEW=build/qsch_top/abstract/qsch_top.lef A1_PIN_TRIAL=build/a1/pin_trial_release_1.1``, and the target failed there, as it must. A pin counts as unreached where no wire of its net meets it on its layer, and a pin of the view also where its net has a rule violation against the view.

.. list-table::
   :header-rows: 1

   * - View
     - Router
     - Nets
     - Routed
     - Violations
     - Unreached pins of 322
   * - release 1.1 (A0)
     - OpenROAD
     - 161
     - stopped at pin access
     - not counted
     - ``DRT-0073 No access point for u_top/ingress_data[0]``
   * - release 1.1 (A0)
     - the project's router
     - 161
     - 161
     - 132 (a short on M2 and on M3 of every ingress net, inside the view's obstruction)
     - 66, every ingress pin
   * - A1
     - OpenROAD
     - 161
     - 161
     - 0
     - 0
   * - A1
     - the project's router
     - 161
     - 161
     - 0
     - 0

Two probes, run by hand with views written outside the project, show that either half of the fix alone satisfied both routers here. A1's pins in a view cut as release 1.1's was, with the obstructions over the pins, routed with 0 violations and 0 unreached pins on both. A0's pins, 0.100 um back, in a view opened by ``--open-pins`` also routed clean on both. The trial therefore does not show which half a given chip router needs, and A1 has both.

Checked, not run or not met
---------------------------

- DRC was checked with the router's rule check on the whole top, before and after the stage (0 and 0), as the flow's detailed route reports it. The kit's KLayout deck (``asap7.lydrc``, the stock flow's ``KLAYOUT_DRC_FILE``) was run by hand on a window of 12 by 26 um around the ingress pins (x = 250 to 262 um, y = 222 to 248 um), clipped from both GDS files. It gave the same 2,833 markers, class by class and place by place, in A0 and A1. Every changed shape lies at least 3.2 um inside the window, and no rule of the deck reaches farther than 1 um. The markers themselves, among them the cut edges of the window, were not judged further. A run of the deck on the whole GDS of A0 was stopped unfinished after 26 minutes on 4 threads, and none was made on A1's.
- The window check and the GDS comparison were made with scripts outside the project and are not repeatable from it.
- No sign-off run was made on A1's top (there is no A1 sign-off configuration yet), so its LVS, antenna, routing, DRC and timing checks are unjudged. The 8 unused ingress bits now carry 0.3 um of M4 each, joined only to their port, which LVS has not seen.
- A1's top merges A0's slice GDS and reads A0's slice views, as ``A1_SLICE_GDS`` and ``A1_SLICE_ABSTRACT`` default to until A1's slice exists.
- ``make top-check`` now fails on release 1.1's view of A0, so the base floorplan check of ``make signoff`` fails while A0's view is built as released. The miss stands in ``signoff/pending`` under ``top-check``.
- The trial's floorplan, block and ports are stand-ins for a chip floorplan, and only two routers were tried. The trial judges the routers' rule checks against the views, not the GDS of the chip.
