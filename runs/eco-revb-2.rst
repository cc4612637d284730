eco-revb-2: a second repair of revision B's new logic on the extracted wires
=============================================================================

Run ``signoff-revb-1`` (``make signoff-runs``, the four level sign-offs side by side) gave SIGNOFF PASS for both base levels and for revision B's slice, and SIGNOFF FAIL for revision B's top, on one item of its slack check::

   FAIL  slack        41 of 42 items passed, 386 s
           fail min_period/func/SS: -0.002026 ns (at least 0), u_slice0/clk_core; 4 of 4 endpoints miss, by 0.008104 ns in all

The top times each slice by its Liberty view, and the view of the changed slice gave a minimum period of 1,113.0 ps, against 1,082.0 ps for the base's. The views are written from the flow's own extraction of the routed slice. In that extraction the worst path was new logic of the ECO, ``u_meter.s4_length[3]`` to ``u_meter.s5_byte_wait[3]`` through 28 cells, at -2.0 ps. Sign-off's own extraction of the same slice put that path at +29.2 ps and the slice's worst at +25.2 ps, so the slice passed at its own level. The ECO had repaired the new logic on placement estimates, with a margin of 50 ps for the estimates' error.

A first attempt raised that margin to 80 ps. Repair then built the new cones differently, and the view's worst path fell to -42.8 ps (``u_meter.s4_length[10]`` to ``u_meter.s5_byte_wait[8]``), so a larger margin on the estimates is no fix.

The ECO script now repairs the new logic a second time after its detailed route. It extracts the routed slice with the kit's extraction rules, reads the result at both corners, holds every cell of the start and every net without a new cell as in the first round, and repairs setup to a margin of 15 ps (``ECO_ROUTED_SETUP_MARGIN``) and hold. The cells that this round adds or resizes are placed with all others locked, and their nets are routed again.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco-revb``
     - ``eco-revb-2``
   * - minimum period of the slice's slow view
     - 1,113.0 ps
     - 1,096.8 ps
   * - worst setup in the flow's extraction, slice
     - -2.0 ps
     - +14.2 ps
   * - worst setup by sign-off, slice
     - +25.2 ps
     - +25.3 ps
   * - worst hold by sign-off, slice
     - +10.1 ps
     - +10.1 ps
   * - top's slack check with the changed slices
     - fails, -2.0 ps
     - passes, setup +66.4 ps, hold +17.6 ps
   * - flat timing of the top with the changed slices
     - not run
     - setup +14.2 ps, hold +6.0 ps, both modes
   * - cells added, moved, resized, removed
     - 320, 0, 0, 206
     - 322, 0, 0, 206
   * - nets rerouted, by sign-off
     - 992
     - 994

The second round added or resized 7 cells and routed 18 nets again, with no router violation left. The slice's figures are from ``signoff run signoff/qsch_slice_revb.toml --only rtl,equiv,frozen,goals,slack,clocks,electrical,placement,routing`` and the top's from ``--only slack,electrical`` with revision B's variables, both passing. ``make revb-checks`` and ``make revb-equivalence`` pass on the new slice: the ECO netlist is equivalent to the patched RTL, the scan shift passes through all 4 chains of the slice and all 20 of the top, and the new flop stays on an existing leaf net.

The gap between the flow's extraction and sign-off's, about 7 ps on the base slice's worst path, was about 30 ps on the ECO's new paths. Run ``eco-correlation`` traced it to the router's own extraction, which reads about 9% more capacitance than sign-off's, and the second round now extracts as sign-off does.
