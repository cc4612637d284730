spares-1: spare cells at both levels
====================================

The base layout carried no spare cells, and the next change after release 1.1 is to be a fix in metal alone. Run ``spares-1`` adds the spare stage of the specification's section Spare cells to both levels and lays both out again (``make slice-place slice-route slice-abstract``, then the top's, eight threads). Run ``spares-before`` is the same build of the commit before, which gives the layouts of release 1.0 again, with the same flow figures at four and at eight threads. The top then took two more changes, in runs ``spares-2`` and ``spares-4``, and ``spares-3`` was a trial that was not kept.

The stage ran after global placement and gave::

   spare cells: 51 islands (grid 27 admit_charge 4 update_port 10 group_picker 9 reach 1), 612 cells of 71.4 um2, and 51 tie cells
   spare cells: 34 islands (grid 7 tenant_picker 2 charge 6 reach 19), 408 cells of 47.6 um2, and 34 tie cells

The first layout with the stage left every spare flop's clock pin open, because the stage took only pins of the signal type and the kit marks a flop's clock pin as a clock. The floorplan check passed that layout, since it looked only at the pins that were connected. The stage now connects clock pins, and the check fails on an open input of any spare (on the first layout: ``spare_0_DFFHQNx1_0/CLK is open`` and 50 more). With the flops on ``clk_core`` the tree builder counts them as sinks (6,949 in the slice against 6,898, 7,638 at the top against 7,604), and the top's tree began to use clock inverters, which the clock hook did not follow when it hangs the memories' clock pins on the tree (``no leaf buffer of the tree below clk_core for u_trate.u_macro/clk``). The hook now follows clock inverters too.

On a copy of the slice's placement with island 7 removed the floorplan check failed::

   spares       FAIL
       island 7 at (40.4, 67.1) lacks {'NAND2x1': 2, 'NOR2x1': 2, 'INVx1': 2, 'BUFx2': 1, 'AOI22x1': 1, 'OAI22x1': 1, 'XOR2x1': 1, 'AO22x1': 1, 'DFFHQNx1': 1, 'TIELOx1': 1}
       zone update_port has a row point 11.2 um from the nearest island, more than 11.0 um

The top
-------

In ``spares-1`` the slice gained setup slack and the top lost 45 ps of it. The top's synthesis reads the slice's slow view, whose clock latency rose with the spare flops on the slice's tree (259.6 to 276.9 ps against 241.6 to 256.4 ps), and it gave 412 more cells. The worst path became the tenant picker's pick into the issue stage (``u_picker.last_pick[11]`` to ``u_issue.line_tenant[1]``), whose data path took 1,034 ps against 904 ps before, with both clocks within 10 ps of their old arrivals.

Run ``spares-2`` took the extraction of run ``eco-correlation``, so the slice's views were written from OpenROAD's extraction, and the top was synthesized again from them (25,516 cells) and laid out again. Sign-off's setup at the top rose to +69.8 ps, but its hold fell to +6.8 ps on ``dispatch_ready`` to ``u_dispatch.dispatch_valid``, and flat timing failed that path by 0.4 ps. Flat timing takes the port's clock from the mean arrival over every register of the flat design, the slices' included, which is stricter here than sign-off's reference. The repair after the tree had left the path at its margin of 25 ps, and routing took it to +6.1 ps in the flow.

Run ``spares-3`` raised the margin after the tree to 35 ps. The repair still ended at 24.8 ps, and the new layout failed flat timing by 3.4 ps on the same path, with 297 tracks of overflow, so the change was dropped. Run ``spares-4`` keeps the margin of 25 ps and repairs hold alone again on the global routes, to 20 ps, and routes the changed nets again. That inserted 870 hold buffers at 62 endpoints, and flat timing then passed with +10.2 ps of hold in both revisions.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``spares-before``
     - ``spares-1``
     - ``spares-2``
     - ``spares-4``
   * - slice: worst setup, flow and sign-off
     - +29.0 ps, +36.5 ps
     - +34.2 ps, +43.2 ps
     - as ``spares-1``
     - as ``spares-1``
   * - slice: worst hold, flow and sign-off
     - +11.5 ps, +10.8 ps
     - +10.7 ps, +10.2 ps
     - as ``spares-1``
     - as ``spares-1``
   * - slice: global route overflow
     - 161 tracks on 155 edges
     - 229 tracks on 206 edges
     - as ``spares-1``
     - as ``spares-1``
   * - slice: cells, taps and macros over the core after placement
     - 56.4%
     - 56.8%
     - as ``spares-1``
     - as ``spares-1``
   * - top: cells of its synthesis, by the synthesis log
     - 25,249
     - 25,652
     - 25,516
     - 25,516
   * - top: worst setup, flow and sign-off
     - +43.5 ps, +66.4 ps
     - +1.4 ps, +21.0 ps
     - +57.0 ps, +69.8 ps
     - +59.4 ps, +74.2 ps
   * - top: worst hold, flow and sign-off
     - +18.3 ps, +17.6 ps
     - +11.0 ps, +8.0 ps
     - +6.1 ps, +6.8 ps
     - +20.1 ps, +20.5 ps
   * - top: flat timing hold, both revisions
     - +6.7 ps
     - not run
     - -0.4 ps
     - +10.2 ps
   * - top: global route overflow
     - 259 tracks on 242 edges
     - 254 tracks on 237 edges
     - 213 tracks on 202 edges
     - 212 tracks on 206 edges
   * - top: cells, taps and macros over the top region after placement
     - 56.6%
     - 56.9%
     - 57.0%
     - 57.0%
   * - revision B: ECO cells added, moved
     - 322, 0
     - 306, 0
     - 342, 0
     - 342, 0
   * - revision B's top: slice's minimum period by its view
     - 1,096.8 ps
     - 1,118.7 ps (fails)
     - 1,072.6 ps
     - 1,072.6 ps

The flow's figures are its final corner table, which reads the router's own extraction. Sign-off's figures of ``spares-before`` are those of run ``release-1.0b``, and the others come from ``signoff run ... --only slack,electrical`` on each level, all passing but revision B's top in ``spares-1``. That miss was the gap that run ``eco-correlation`` traced, and it closed with the views written from OpenROAD's extraction. No level's global route has an edge over its full capacity, the detailed routes end with no violation, and the overflow over the adjusted capacity stays under the gates of 250 (slice) and 300 (top).

The first whole sign-off run of these layouts (``make signoff``, run ``signoff-1.1a``) failed at both slices on every check that reads the netlist: gate-level simulation, equivalence, the RTL and structure checks, crossings, power, drop, and in revision B the frozen check and with it the ECO's goals. Each island's tie cell and its net had one name (``spare_0_tie``), which sign-off's netlist reader refuses::

   ERROR: Cannot add cell `\spare_0_tie' because a signal with the same name was already created

Its parasitics check also counted the 51 tie nets as unannotated, since it could not match them. The net is now named ``spare_N_low``. The layouts came out the same, figure for figure, and the run was stopped before the tops finished.

The equivalence proof of the slice's netlist after global placement against the RTL (``make ci-equivalence``) passed with the spares in it, which drive nothing. The drop and every other check of the final layouts come from the whole sign-off runs.
