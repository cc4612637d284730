eco-correlation: the flow's extraction against sign-off's on revision B's slice
==================================================================================

After run ``eco-revb-2`` the flow's timing of revision B's slice and sign-off's differed by about 27 ps on the ECO's worst path and by 6 ps on the base's worst path. The slice's views, the hand-off SPEF and the ECO's second repair all read the router's own extraction, while sign-off extracts the same routed DEF with OpenROAD's extractor. Both use the kit's rules file (``rcx_patterns.rules``, model 0) and the platform's via resistances. The gap is almost all capacitance. The router's extraction reads about 9% more capacitance on every net, and the ECO's nets carry far more wire than the base's critical nets.

Run ``eco-correlation`` rebuilt revision B's slice of run ``eco-revb-2`` from the same base slice (``make revb-slice LAYOUT_THREADS=4``, view minimum period 1,096.8 ps as recorded there) and ran ``signoff run signoff/qsch_slice_revb.toml --only slack -j 4`` on it. The two SPEF files were compared with ``scripts/spef_compare.py``, and the slacks were read in one session of each timer, first on the flow's SPEF and then on sign-off's.

Parasitics
----------

The ECO's nets are the 464 nets of revision B whose pins differ from the base's (created or rewired). Capacitance is the net's total, couplings included, and resistance is the sum of its resistors.

.. list-table::
   :header-rows: 1

   * - Net
     - C, flow (fF)
     - C, sign-off (fF)
     - R, flow (ohm)
     - R, sign-off (ohm)
   * - ``_13559_``
     - 14.179
     - 12.691
     - 2,954.4
     - 3,013.2
   * - ``net5332``
     - 16.902
     - 15.579
     - 3,208.1
     - 3,273.0
   * - ``net1159``
     - 12.840
     - 11.556
     - 2,813.0
     - 2,864.6
   * - ``_09125_``
     - 11.572
     - 10.464
     - 1,956.4
     - 1,989.9
   * - ``net529`` (largest in resistance)
     - 9.671
     - 8.586
     - 3,250.5
     - 3,327.9
   * - ``clknet_leaf_67_clk_core`` (the new flop's leaf)
     - 15.348
     - 14.569
     - 3,341.5
     - 3,394.0

.. list-table::
   :header-rows: 1

   * - Nets
     - C, flow (fF)
     - C, sign-off (fF)
     - R, flow (ohm)
     - R, sign-off (ohm)
   * - the ECO's 464 nets
     - 998.6
     - 898.4 (-10.0%)
     - 244,937
     - 249,818 (+2.0%)
   * - the 30 nets of the ECO's worst path, ``u_meter.s4_length[7]`` to ``u_meter.s5_byte_wait[3]``
     - 43.0
     - 38.8
     - 11,988
     - 12,234
   * - the 30 nets of the base's worst path, ``u_meter.s3_byte_add[0]`` to ``u_meter.s4_byte[6]``
     - 7.5
     - 6.6
     - 3,958
     - 4,066
   * - all 41,218 nets of revision B's slice
     - 61,317.9
     - 56,044.0 (-8.6%)
     - 15,609,829
     - 15,895,567 (+1.8%)
   * - all nets of the base slice
     - 60,657.0
     - 55,453.9 (-8.6%)
     - 15,485,654
     - 15,768,679 (+1.8%)

No net of the ECO differs by more than 1.5 fF (3.3 fF on the whole slice), and the ECO's nets differ in the same proportion as the rest. The base slice's row compares the router's extraction with OpenROAD's extractor run by the flow as sign-off runs it, because no sign-off run of the base was made here. The router's file keeps 17.8 pF of the slice's capacitance as couplings and sign-off's keeps 31.2 pF, but neither timer analyses crosstalk, so only the totals count. The per-net heads come from ``spef_compare.py --base``, with the base's routed SPEF choosing the nets.

Slack
-----

.. list-table:: Setup slack at the slow corner, ps
   :header-rows: 1

   * - Endpoint
     - flow's timer, flow's SPEF
     - flow's timer, sign-off's SPEF
     - sign-off's timer, flow's SPEF
     - sign-off's timer, sign-off's SPEF
   * - ``u_meter.s5_byte_wait[3]`` (ECO)
     - +14.2
     - +33.8
     - +21.5
     - +41.0
   * - ``u_meter.s4_byte[6]`` (base)
     - +19.3
     - +25.0
     - +19.6
     - +25.3

Of the 26.8 ps on the ECO's path, 19.6 ps is parasitics and 7.2 ps is the timers. Of the 6.0 ps on the base's path, 5.7 ps is parasitics and 0.3 ps the timers. The ECO's path runs through 30 small cells whose 30 nets hold 43 fF of wire, against 7.5 fF on the base's path, because the new cells stand where their neighbours' centre fell. The extra capacitance therefore costs some 0.65 ps at every stage. With the SPEFs swapped, the clock tree's wires also move the launch by 3.0 ps and the capture by 1.6 ps, which is counted as parasitics above.

The timers' share lies in two cells of the ECO's path, ``eco_revb_114`` (``AO32x1``, 3.3 ps) and ``eco_revb_270`` (``AO33x2``, 3.4 ps). The flow's timer adds a delay where the inputs of a gate switch together, and sign-off's timer does not model it. Clock latency, uncertainty and setup time agree within 0.2 ps between the timers.

The other suspects were checked as follows:

- Rules and corner. Both extractions read ``rcx_patterns.rules`` with model 0, and the flow's corners differ only in the file's name.
- Stale wires. The router's extraction of the DEF that sign-off reads gives the flow's totals exactly (61,317.9 fF and 15,609,829 ohm), so the flow's SPEF was written from the final wires.
- Rerouted nets. Every net of the ECO has extracted wires in both files, and none is off by more than the systematic share.
- Extraction options. ``-cc_model 10``, ``-context_depth 5`` and ``-coupling_threshold 0.1`` in the router's extraction left the totals unchanged. The router's older extraction engines read 59,540 fF, still 6.2% high.
- Via resistance. The router's database holds the same cut resistances as sign-off sets (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7). Its resistance is 1.8% under sign-off's.
- Derates and libraries. Both timers read the slice's SDC with its 5% derates. Sign-off reads copies of the sequential libraries in which a ``when`` condition of the clock gates (``ICGx*``) is removed, which changes none of these paths.

The fix
-------

The flow now extracts with OpenROAD's extractor, the one that sign-off runs, on the routed DEF. ``flow/scripts/extract_corner.tcl`` reads the kit's LEF files and the DEF, sets the cut resistances from the platform's ``set_layer_rc -via`` lines (and stops if it finds none), and extracts with the kit's rules. ``flow/flow.mk`` runs it for the hand-off SPEF of both levels, and the views of the slice, of revision B's slice and of the top now read that SPEF of their own corner. ``eco/eco.mk`` does the same for revision B. ``flow/scripts/eco_apply.tcl`` writes a DEF before its second round and extracts it the same way, so the second repair sees the wires as sign-off does. The second-round margin stays at 15 ps. The ECO's report now counts every net of a cell that the second round changes, because repair may have taken their wires already.

The stock final report still writes ``6_final.spef`` with the router's extraction, and its corner table (``final_corners.rpt``) reads that file.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco-revb-2``, rebuilt here
     - ``eco-correlation``
   * - capacitance of the ECO's nets, flow against sign-off
     - 998.6 fF against 898.4 fF
     - 897.8 fF against 897.8 fF
   * - resistance of the ECO's nets, flow against sign-off
     - 244,937 ohm against 249,818 ohm
     - 248,873 ohm against 248,873 ohm
   * - minimum period of revision B's slow view
     - 1,096.8 ps
     - 1,086.1 ps
   * - minimum period of the base's slow view
     - 1,082.0 ps
     - 1,074.9 ps
   * - ``u_meter.s5_byte_wait[3]``, flow against sign-off
     - +14.2 ps against +41.0 ps
     - +26.2 ps against +34.1 ps
   * - worst setup in the flow's extraction, revision B
     - +14.2 ps (``u_meter.s5_byte_wait[3]``)
     - +24.9 ps (``u_meter.s4_byte[6]``)
   * - worst setup by sign-off, revision B
     - +25.3 ps
     - +25.2 ps
   * - worst hold by sign-off, revision B
     - +10.1 ps
     - +10.1 ps
   * - second round
     - 7 cells added or resized, 18 nets routed again
     - 2 hold buffers, 4 nets routed again, no setup repair
   * - cells added, moved, resized, removed
     - 322, 0, 0, 206
     - 322, 0, 0, 206
   * - nets rerouted by the script
     - 443
     - 442
   * - cell area
     - 5,802.1 um2
     - 5,801.8 um2

The router left no violation after either round. The flow's SPEF of revision B's slice now equals sign-off's byte for byte, but for the date line. Sign-off passed the new slice on the checks that run ``eco-revb-2`` ran (``--only rtl,equiv,frozen,goals,slack,clocks,electrical,placement,routing -j 4``)::

   PASS  slack        36 of 36 items passed, 295 s
   PASS  rtl          7 of 7 items passed, 533 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: die_area_um2=18140 core_area_um2=17515 cell_area_um2=5801.8 wire_length_um=3.1927e+05 period_ns=1.111
   setup_slack_ns=0.025247 hold_slack_ns=0.010105 eco_cells_added_moved=322 eco_cells_moved=0 eco_cells_removed=206
   eco_cells_resized=0 eco_nets_rerouted=994

The placement, frozen, equiv, routing, electrical and clocks checks passed as well, and the rtl check again rests one of 21,483 compare points (``u_group_picker.second_group_q[0]``) on random cycles. ``make revb-equivalence`` proved the ECO netlist equivalent to the patched RTL, ``make revb-scan-check`` passed all 4 chains of the slice, and ``make revb-clock-check`` found the new flop on ``clknet_leaf_67_clk_core`` with the tree unchanged.

The view of revision B's slice now reads within 0.3 ps of sign-off. The flow's worst path of the ECO, ``u_meter.s5_byte_wait[3]``, still reads 7.9 ps worse than at sign-off because of the flow's timer alone (``eco_revb_114`` 4.3 ps and ``eco_revb_270`` 3.4 ps), so the flow stays on the safe side there. Sign-off's worst path of the ECO, ``u_meter.s5_byte_wait[7]``, reads +28.9 ps in the flow and +29.2 ps at sign-off. The base's view reads 1,074.9 ps, against the 1,074.5 ps that sign-off's +36.5 ps on the same base slice gives (run ``release-1.0b``).

A second ECO run with the extractor's command replaced by ``false`` stopped, as it must, with ``FLW-0912 extraction of the routed ECO failed``, and ``extract_corner.tcl`` stopped with no SPEF when given a file without via resistances in place of ``setRC.tcl``.

Not run or not met
------------------

- No whole sign-off run was made on the new slice, so its bench, coverage, mutants, gate-level simulation, crossings, power, drop, antenna, DRC and LVS are unjudged. ``make revb-xcheck``, which reads the patched RTL alone, was not run, and ``revb-scan-check-top`` and ``revb-flat-timing`` were not run on a released top.
- The top was not rebuilt, and neither top's sign-off was run. The slice's slow view is an input of the top's synthesis, so a clean build now synthesizes, lays out and signs off the top again from the new view.
- The top's layout that was copied for this run was being rebuilt from other changes at the time, so it is not the released top. On it, OpenROAD's extractor read 71,517 fF against the router's 78,013 fF (-8.3%) on 35,190 nets, and revision B's flat timing read every SPEF with no unannotated driver. That flat timing failed on hold from ``dispatch_ready`` (-20.7 ps on 60 endpoints), and it failed in the same way with the router's SPEF of that top (-19.0 ps on 51 endpoints), so the miss lies in that layout and not in the extraction. No figure of the top from this run stands.
- The stock final report's corner table of revision B still reads the router's extraction, and now shows setup at -2.0 ps on 2 endpoints where the views and sign-off read +24.9 ps and +25.2 ps. No step judges that table.
- The flow's timer was not changed, so its delay for inputs that switch together stays in the views.
