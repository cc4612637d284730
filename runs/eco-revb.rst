eco-revb-flat: revision B by ECO on the flat base slice
=======================================================

Run ``eco-revb-flat``: ``make revb-eco revb-slice revb-equivalence revb-checks`` on the base slice as ``make slice-route`` builds it from the split and revised slice RTL (setup +36.5 ps and hold +10.8 ps at sign-off), followed by ``signoff run signoff/qsch_slice_revb.toml --only rtl,equiv,frozen,goals,slack,clocks,electrical,placement,routing -j 4``.

Revision B lets a queue dispatch while its byte bucket is positive and carry the debt into later refills, under bit 1 of the slice control register (``debt_enable``). Make applies ``eco/revb-rtl.patch`` and ``eco/revb-tests.patch`` to a copy of the project in ``build/revb/tree`` and synthesizes the copy with the project's synthesis script, built like the base from the base run's choices file. Revision B has 35,994 cells against the base's 35,675. The base synthesis keeps no module boundary, so the admission compare (``u_meter.u_admit``) has no cells or port nets of its own in the layout, and the ECO works on the whole flat netlist.

The patch
---------

``scripts/eco_patch.py`` reads three netlists: the base's synthesized netlist, the netlist written from the routed base, and revision B's. It simulates all three under the same 4,096 random patterns, with every register output, macro output and input port as a free variable shared by name, and first checks that the routed netlist computes what the base netlist does at every register and output port (scan outputs aside). A register input of revision B whose value differs from the base's, or whose cone reads the new register, is an endpoint of the change. The cone behind each endpoint is copied from revision B down to nets that the routed slice already holds with equal values. Such a net is reused only where it reads the same registers and ports as the revised net and where the patterns set it at least 16 times either way, because random patterns never reach a full address decode.

.. list-table::
   :header-rows: 1

   * - Registers rewired
     - Inputs
   * - ``read_data[1]`` (read-back of the control register)
     - 1
   * - ``u_meter.s5_admit``, ``u_meter.resp_hit``
     - 2
   * - ``u_meter.s5_byte[23:8]``
     - 16
   * - ``u_meter.s5_byte_wait[10:0]``
     - 11
   * - ``u_meter.s5_operation[12:8]``
     - 5

The patch adds 297 cells, ``debt_enable`` among them. ``flow/scripts/eco_apply.tcl`` rewires the 35 inputs, removes the cells left without loads, places each new cell beside the cells it connects to, hangs ``debt_enable`` on ``clknet_leaf_67_clk_core`` (its nearest register, ``u_update_port.upd_ready``, stands 2.6 um away) and stitches it into chain 3 after ``g_group[28].u_group.count[7]``. Timing is repaired with every cell of the start and every net that no new cell touches held, so only the new logic is sized and buffered. Detailed placement runs with all other cells locked, and the touched nets are routed again incrementally.

Rounds
------

The first round reused any net of equal patterns. Sign-off's equiv and rtl checks then failed on three registers (``debt_enable``, ``read_data[1]`` and ``u_meter.s5_byte[18]``), and the equivalence checker had given no answer after 900 s when it was stopped. ``debt_enable`` never loaded, because the write strobe of the control register, a decode of the full configuration address, had been matched to a tie cell. The rule on support and set count above cleared all three. The third register was not traced further.

The same round also missed setup by 18.9 ps on 11 endpoints (``u_meter.s4_length[10]`` to ``u_meter.s5_byte_wait[7]``) and hold by 0.6 ps at the slow corner on the new scan hop (``debt_enable`` to ``g_group[29].u_group.count[7]/SI``). Repair had read +24 ps from placement estimates, and the scan hop was stitched after hold repair. Setup is now repaired to a margin of 50 ps (``ECO_SETUP_MARGIN``) and the flop is stitched ahead of repair. A second round with that margin but only the old cells held inserted 351 buffers on unchanged paths (656 cells added), so the untouched nets are held as well.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision B
   * - worst setup, func, slow corner
     - +36.5 ps, ``u_meter.s3_byte_add[0]`` to ``u_meter.s4_byte[6]``
     - +25.2 ps, same path
   * - worst hold, func, fast corner
     - +10.8 ps, ``cfg_wdata[11]`` to ``cfg_q_wdata[11]``
     - +10.1 ps, ``u_meter.s4_byte_code[4]`` to ``s4_byte_code[5]/SI``
   * - cells added, moved, resized, removed
     -
     - 320, 0, 0, 206 (297 from the patch, 22 repair buffers, 1 hold buffer)
   * - nets rerouted
     -
     - 992 by sign-off, 439 with wires destroyed by the script
   * - scan chains
     - 1,724, 1,725, 1,724, 1,725 flops
     - 1,724, 1,725, 1,724, 1,726 flops
   * - detailed route violations
     - 0
     - 0

Timing is sign-off's (``--only slack``, runs ``build/base_slack`` and ``build/revb_only``). The 452 fill cells that the script adds where new cells displaced fill are not counted as cells added.

Checks
------

.. code-block:: text

   make revb-equivalence   Verdict: EQUIVALENT (exit 0), the ECO netlist against the patched RTL
   signoff --only ...      PASS placement, frozen, equiv, electrical, slack, routing, rtl, clocks, goals
                           eco_cells_added_moved=320 eco_cells_moved=0 eco_cells_removed=206
                           eco_cells_resized=0 eco_nets_rerouted=992, SIGNOFF PARTIAL
   make revb-scan-check    scan shift qsch_slice: 4 of 4 chains pass, PASS
   make revb-xcheck        xcheck: 871 cycles checked, 0 unknown samples, PASS
   make revb-clock-check   new flop debt_enable$_SDFFE_PP0P_ on leaf net clknet_leaf_67_clk_core, PASS

The rtl check notes that one of 21,483 compare points (``u_group_picker.second_group_q[0]``) rests on random cycles, not on a proof. The clock check failed, as it must, on two altered copies of the revision-B DEF: one with ``clkbuf_leaf_67_clk_core`` moved by 0.27 um, and one with ``debt_enable`` moved onto the branch net ``clknet_5_0__f_clk_core``. ``eco_patch.py`` stopped, as it must, when given revision B's routed netlist in place of the base's ("the routed design differs from its netlist at 33 points"). The ECO is deterministic: a second run gave the same DEF and netlist, byte for byte.

Not run or not met
------------------

- No whole sign-off run was made on revision B, so the bench, coverage, mutants, gate-level simulation, crossings, power, drop, antenna, DRC and LVS of the changed slice are unjudged.
- ``make revb-top`` and the revision-B hand-off were not run on this base.
- Equal patterns are no proof. A reused net that differs on some rare input would show only in the equivalence proof and sign-off's equiv check, which passed here.

Revision B's whole sign-off runs, its top and its hand-off views followed in runs ``signoff-revb-1``, ``eco-revb-2`` and ``release-1.0``.
