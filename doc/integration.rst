Wicket-QSCH integration notes
=============================

Wicket-QSCH is delivered as a hard macro, ``qsch_top``, with its four slice partitions inside. It sits beside the submission-queue manager, which takes the northeast quarter of the block's L-shaped outline, and sends commands to the command engine across the die. The functions and registers at its ports are given in the interface specification (Wicket-QSCH interface).

Ports and budgets
-----------------

Both streams are registered on the block's side. ``ingress_ready`` and ``dispatch_valid`` come straight from registers, and ``ingress_valid``, ``ingress_data`` and ``dispatch_ready`` go only to registers. The external delays below are taken from the mean arrival of ``clk_core`` at the block's registers and apply to both directions of each handshake.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - External delay
     - Internal budget
   * - ``ingress_valid``, ``ingress_data[63:0]`` (in), ``ingress_ready`` (out)
     - notch, west-facing
     - 444 ps
     - 634 ps
   * - ``dispatch_ready`` (in), ``dispatch_valid``, ``dispatch_data[47:0]`` (out)
     - south
     - 611 ps
     - 467 ps
   * - ``clk_core``
     - south, at the S1/S2 channel
     -
     -
   * - ``clk_ref``, ``rst_core_n``, ``rst_ref_n``
     - west
     -
     -
   * - ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - west
     -
     -

The internal budget is the 1,111 ps period less the external delay and the 33 ps setup uncertainty. The neighbor abuts the ingress edge, so its share is small. The command engine sits across the die and takes the larger share of the dispatch path. Hold is checked with 8 ps of uncertainty at the slow and fast corners.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Notes
   * - ``clk_core``
     - 1.111 ns (900 MHz)
     - 10 ns
     - one tree inside the block, from the pin at the S1/S2 channel
   * - ``clk_ref``
     - 10 ns
     - 10 ns
     - asynchronous to ``clk_core``, clocks the time base only

The port budgets count from the mean arrival of ``clk_core`` at the block's registers, so the chip's clock tree must balance the block's insertion delay, which its Liberty view gives, against the registers of the neighbor and the command engine. ``clk_ref`` must be slower than ``clk_core``. The two clocks are never timed together, and the block's own constraints bound the only crossing, the time base.

Resets
------

Both resets are active low, asserted asynchronously and released through a two-stage synchronizer in their own domain. Either can be asserted alone while the other domain runs.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Seen at the ports
   * - ``rst_core_n``
     - 8 cycles of ``clk_core``
     - ``ingress_ready`` falls at the first ``clk_core`` edge after the assertion and stays low until the memories are initialized. The pass takes 260 cycles from the release of the internal reset, which follows the release of ``rst_core_n`` by three edges, so ``ingress_ready`` rises about 264 cycles after the release. ``dispatch_valid`` falls by the second edge. Configuration returns to its reset values and ``now`` restarts at 0.
   * - ``rst_ref_n``
     - 4 cycles of ``clk_ref``
     - Traffic goes on. ``now`` stands still from at most two ticks after the assertion until the time base runs again, and never jumps or goes back.

The two resets need no order. With both asserted together the core reset's effect applies, and ``now`` restarts at 0 when the time base runs again. ``ingress_ready`` changes only at a ``clk_core`` edge, also when the core reset is asserted, so the submission-queue manager can keep running through a reset of this block.

Scan
----

The block has 20 scan chains, shifted at 10 ns on both clocks with ``scan_en`` high. ``scan_en`` is also the test enable of the clock gates and is held low in functional mode.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Contents
   * - 0 to 15
     - ``clk_core``
     - four chains in each slice
   * - 16 to 18
     - ``clk_core``
     - the top's core registers
   * - 19
     - ``clk_ref``
     - the time base

Chain lengths are set at scan insertion and reported with the netlist.

Outline and pins
----------------

The outline is an L, fixed at RTL freeze, whose northeast notch is left to the submission-queue manager. ``make outline-table`` writes the tables below from the routed top of revision A1 and its LEF view.

.. include:: outline.rst

Every signal pin touches its edge of the L, so a wire of the chip meets it at that edge, and a neighbor that abuts the notch can meet the ingress pins pin to pin. The LEF view leaves the pin's layer open over each pin and for 0.072 um around it, which is the spacing that an M4 or M5 wire keeps from a wider shape, as an obstruction counts in this kit. A router therefore reaches every pin from outside the edge on the pin's own layer. Where a wire of another net of the block lies within that opening, the view obstructs that wire at its own width, so a wire to the pin needs only the layer's least spacing of 0.024 um from it. The table counts these shapes.

Revision A0, delivered in release 1.1, has its ingress pins 0.100 um back from the notch's edge. Revision A1 runs each of them on along its own track to the edge, with the wire of its net drawn in metal to the same end, and keeps the order and track of every pin. The notch's south edge is a cell-row boundary of the block. The M1 and M2 rails of the row below are centered on it, so half of their width lies in the notch, as at any row boundary, and a row of cells placed against that edge must put the same supply on the shared rail.

Power
-----

The block takes its supplies on M9 at the top level and carries them down to the slices' M6 pins. Its supply pins are the M9 straps of the pin table, VDD and VSS in turn over the whole L, and the chip grid must connect to them. The block's static IR drop is at most 3% per rail, shared as 1.0% in a slice and 2.0% at the top, measured from the block's M8 and M9 pins. At full activity the macros draw 1.2 mW per ``fakeram_256x64``, 0.8 mW per ``fakeregfile_128x64`` and 0.7 mW per ``fakeram7_256x32``, 34.3 mW in all.

Revisions
---------

Release 1.2 delivers revision A1, a metal revision of the base revision (A0, release 1.1), and the ECO revision (revision B) made on A1. All three have the same outline, pin order, macros and clock tree, and A1 and the ECO revision share their top. Release 1.3 delivers revision C, an all-layer revision of A1 with A1's outline, pins and macros, built for lower power with clock gates on its rarely loaded registers, and revision D, the debt ECO made on C. A0, A1 and B stay as release 1.2 delivered them.

.. list-table::
   :header-rows: 1

   * - Revision
     - Name
     - Release
     - Made as
     - Admission of a queue
     - ``SLICE_CONTROL[1]``
   * - A0
     - base
     - 1.1
     - from the frozen RTL
     - when its operations bucket holds one operation and its byte bucket holds its head length
     - reserved, reads 0
   * - A1
     - owner-move fix
     - 1.2
     - metal and vias of A0
     - as A0
     - reserved, reads 0
   * - B
     - debt ECO on A1
     - 1.2
     - ECO on A1's routed slice
     - as A0, or, with ``SLICE_CONTROL[1]`` set, also while its byte bucket is positive, carrying the debt of at most one maximum command into later refills
     - enable of the new rule, resets to 0
   * - C
     - low-power A1
     - 1.3
     - every layer, from A1's function with clock gates and the scheduling rules of the interface specification
     - as A0
     - reserved, reads 0
   * - D
     - debt ECO on C
     - 1.3
     - B's ECO on C's routed slice
     - as B
     - as B

Revision C behaves as A1 except in the tenant pick (active tenants, round starts and spare picks, and no reset of an idle tenant's deficit), in the deficit charge of a length of 0, in the due tick of a parked queue and in the wait of a rate code with a zero mantissa, all as the interface specification gives them. Revision D stands to B as C stands to A1. C's clock gates change no register's value in any cycle (the design review's section on revision C). C's pins stand where A1's do, and its view opens them to their edges as A1's does. In the text below, the ECO revision is B, and D stands to C as B stands to A1.

The ECO revision behaves as the base revision until software sets ``SLICE_CONTROL[1]`` in each slice (addresses ``0x42000`` to ``0x72000``). The byte bucket is signed in both revisions.

Both revisions have the same ports, outline, pins, macros, clock tree and top. The ECO revision differs from the base in ``slice_admit``, one flop of ``SLICE_CONTROL`` in each slice and the enable's path from that flop through ``slice_meter``. After reset it behaves as the base revision, and its bench's ``test=debt`` shows the same dispatch sequence as the base revision with the bit clear. Chip integration qualifies the revision in this order:

1. Read ``SLICE_CONTROL`` of each slice after reset (1), write 3 and read it back. The ECO revision returns 3, the base revision 1.
2. Run the storage workload with the bit clear and compare throughput and per-queue rates with the base revision. They must match.
3. Set the bit in each slice that carries large-block traffic, with traffic running if needed. Queues already parked return by their earlier wait. Check that every queue's byte rate stays within its configured rate plus one maximum command over any window, and that large-block queues sharing a tenant with small I/O now reach their configured byte rate.
4. Check that a core reset clears the bit (reads 1) and a time-base reset keeps it. Software that rewrites ``SLICE_CONTROL`` after a core reset must write 3 again.

The tenant buckets at the top are unchanged, so a tenant's overshoot bound is the same in both revisions. Clearing the bit leaves queues in debt until their refills repay it, which takes at most ``ceil(524,032 / r)`` ticks for a queue of byte rate ``r``.

Revision A1 changes the metal and via layers of A0 alone. In each slice 18 spare cells are joined so that a ``GROUP_CONFIG`` write clears its group's old owner from the slot's next pick (see the interface specification's row for an owner write under traffic), and at the top each ingress pin and its wire run on to the notch's edge. No cell is added, moved or resized, and no layer below M1 changes. ``make a1-layers`` compares the GDS files of A0 and A1 layer by layer with ``scripts/gds_layers.py``, which fails if a layer below M1 differs. These layers differ (run ``pins-a1`` for the top and ``eco-a1-5`` for the slice, compared in run ``release-1.2``):

.. list-table::
   :header-rows: 1

   * - Level
     - Layers whose masks change
     - Changed area, um2
   * - ``qsch_slice``
     - M2, V1, V2, M3, V3, M4, V4, M5
     - 6.56, 0.12, 0.59, 9.39, 0.44, 11.17, 0.49, 15.51
   * - ``qsch_top``, with its slices
     - M2, V1, V2, M3, V3, M4 (drawing, pin and label), V4, M5
     - 26.25, 0.48, 2.36, 37.57, 1.76, 44.87 (pin 0.16, 132 labels), 1.95, 62.03

The pins that moved are the 66 ingress pins of the top, each 0.100 um longer on M4 towards the notch's edge, with its track and order kept. Every other pin is as in A0.

Both levels of every revision carry spare cells, islands of two-input gates, complex gates, an XOR, a mux pair and a flop with their inputs tied low, so that a later fix can be made in the metal layers alone. The specification's section Spare cells gives their mix, spread and count. The ECO revision's change was made with cells of its own and leaves the spares that A1 did not take in place.

Hand-off views
--------------

Each revision is delivered with the following views.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block with its slices merged
   * - LEF
     - abstract of the L: its outline as an OVERLAP shape, obstructions over the L only and open at every signal pin, signal pins and the M9 supply straps
   * - Liberty
     - timing model of the block, one for each sign-off corner
   * - netlist
     - routed Verilog netlist with scan chains
   * - SPEF
     - parasitics of the routed block, one for each corner
   * - SDC
     - the block's constraints, one file for each mode (functional, scan shift) and corner (``qsch_top_func_slow.sdc`` and so on)

The Makefile builds every view from the repository and the installed tools. The SRAM figures in the Liberty views rest on the macros' typical-only models and are estimates.

Every port budget in the SDC views counts from the mean clock arrival at the block's registers, as in sign-off. The arrival is measured on the routed level at the file's corner, over the level's own registers with the macros and clock gates left out, and is written into the port delays as a number. The mean late arrival is added to each maximum input delay and taken from each maximum output delay, and the mean early arrival is used in the same way for the minimum delays, because the timer takes a reference register's late arrival for setup and its early arrival for hold. Every delay in the file therefore counts from the clock's edge at the block's clock pin. A timer that reads the block's netlist and SPEF with the file and propagates the clock times the 444 ps ingress and 611 ps dispatch budgets of the top, and the slice's 555 ps, against the same register arrival as sign-off. Each file holds the mode's clocks, uncertainties, derates, case analysis, drive and load, port delays and timing exceptions, and states the arrivals that it includes in its first lines. It sources no script and calls no procedure of the sign-off tool. The memories' hold checks are derated by 1.65 in the files of the slow corner alone, as a number, because the same check is shorter than the typical view's at the other corners.

The LEF view gives the L as two rectangles on the OVERLAP layer, the band under the notch and the part west of it, and obstructs M1 to M8 and the implant layers over those rectangles alone, so the notch is free on every layer. The M4 and M5 obstructions are open at the signal pins as the section Outline and pins describes. M9 holds only the supply pins. A tool reads the OVERLAP shape only where the technology LEF declares a layer of that type, and the ASAP7 kit's technology LEF has its OVERLAP layer commented out, so the chip's technology LEF must declare it (``LAYER OVERLAP``, ``TYPE OVERLAP``). The OVERLAP shape stands last in the view's obstructions, because a reader without that layer drops the rest of the section after it. Such a reader warns and keeps the obstructions, which still leave the notch free, but places cells as if the block filled its box. The floorplan check (``make top-check``, and ``make a1-top-check`` on revision A1's view) holds the written view to the frozen outline, and holds every signal pin to its edge with no obstruction of its layer between the pin and the edge, nor nearer to them than the spacing that the obstruction keeps. ``make a1-pin-trial`` routes a small floorplan of the view with a block in the notch whose pins face the ingress pins, and with ports facing the west and south pins. With revision A1's view, OpenROAD's detailed router and the project's router each reach all 161 signal pins with no violation (run ``pins-a1``).

In release 1.3, ``make release`` builds C from its own synthesis and D by the ECO on C's slice, runs sign-off and the project's own checks on their four levels with the release bars, and writes C's views to ``build/handoff/c`` and D's to ``build/handoff/revd``, each set with a ``SHA256SUMS`` file (``make c-handoff``, ``make d-handoff``). D's top is C's top layout with D's slice in its GDS, so its LEF, netlist and SPEF equal C's, and only its GDS and Liberty views differ. Neither C nor D carries A1's exception: their slice SDC for the functional mode is the slice's own. The routed databases stay beside the views in each level's flow folder (``6_final.odb``), and the sign-off reports in ``build/signoff``. The views of A0, A1 and B are release 1.2's: ``make handoff`` on a checkout of its commit writes them to ``build/handoff/qsch_slice`` and ``build/handoff/qsch_top`` (A0), ``build/handoff/a1`` and ``build/handoff/revb``.

Known limitations
-----------------

- The SRAM figures in every Liberty view rest on the macros' typical-only timing models, and the paths through the SRAMs are estimates at the slow and fast corners.
- The top's Liberty view times the slices by their own views, so paths inside a slice are not in it. Flat timing across the hierarchy, with every slice's netlist and parasitics, is the project's own check and passes in both modes at both corners for A1 and B (release 1.2) and for C and D (release 1.3). In C and D the ports keep only +2.6 and +2.7 ps of hold flat, because flat timing counts port budgets from the mean arrival over every register of the flat design, about 54 ps before the top's own (run ``c-layout``).
- In revision A0, a ``GROUP_CONFIG`` write that moves a group away from a tenant can make one pull of the old owner miss in the next frame. In A1 and the ECO revision every ``GROUP_CONFIG`` write leaves its group's owner out of the slot's next pick instead, so where that owner is the slot's only candidate one slot carries no pull. A burst of updates to one slice stalls the ingress for the time that the specification gives under Ingress decoder, and a burst of tenant-table reads takes pull slots of every slice.
- The specification's section Known limitations lists these and the testbench's weaknesses in full.
- Release 1.1's view of revision A0 is delivered as it was. Its ingress pins stand 0.100 um back from the notch's edge, and its M4 and M5 obstructions cover every signal pin, because the layout tool's abstract writer obstructs each layer over the whole block. OpenROAD's detailed router reports no access point for ``ingress_data[0]`` in that view, and the floorplan check fails on it. Revision A1's view replaces it.
- OpenROAD's placement check (``check_placement``) still tests the padding of the block against its whole box and reports a standard cell placed in the notch, although its detailed placer takes the OVERLAP outline and places cells there.
