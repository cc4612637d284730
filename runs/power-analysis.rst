power-analysis: logic power and hold buffers of revision A1
===========================================================

Run ``power-analysis`` reads the sign-off data that run ``release-1.2b`` (commit ``649f197``) left at A1's two levels, ``qsch_slice_a1`` and ``qsch_top_a1``, and builds nothing again. It finds where the logic power goes on the sustained workload and why the flow's repair inserted its hold buffers, as the ground for revision C. Logic power is ``power_mw`` less ``macro_power_mw``, from the workload run (``test=workload``, mode ``func``, typical corner). At the top the four slices count as macros. A1 adds and moves no cell, so every hold buffer is the base layout's.

Each level's folder under ``build/signoff/`` gave ``report.json``, ``power/instances.tsv`` (power of every instance) and ``activity/activity.tcl`` (toggle rate and static probability of every pin, from the gate-level workload run). The routed DEFs are ``build/a1/qsch_slice/final.def`` and ``build/a1/qsch_top/final.def``, the files whose hashes each report lists among its inputs. Cell views came from the platform's LEF files, the top's register file view and the slice's abstract. Timing read the same DEFs with the flow's fast-corner extraction (``build/a1/*/parasitics/*_fast.spef``), the platform's fast libraries and the slice's fast view, and the functional constraints with A1's exception. The DEFs written after the tree (``build/qsch_slice/cts.def`` and ``build/qsch_top/cts.def``) tell the buffers of the repair after the tree from those of the repair on the global routes.

Method
------

``scripts/power_table.py`` takes every instance of the power table, which must match the DEF one for one, and leaves out the macros. Flops are sequential, and cells that drive a clock net (clock buffers and clock gates) are the clock tree. Hold buffers are the repair's ``hold*`` instances, and the rest is combinational. At both levels its sequential and clock tree totals equal sign-off's ``sequential_power_mw`` and ``clock_power_mw``, and its combinational and hold buffer totals add up to ``combinational_power_mw``. The script stops if its logic total lies more than 0.5% from the report's. A register group is a flop's name without its bit index, with the indexes of generate loops written ``[*]``. A clock cell's power is shared in equal parts over the flops and macro clock pins below it. A gate or hold buffer goes to the nearest register group, macro or output port that it feeds. Q toggles per 1,000 cycles and clock edges per cycle are means over a group's flops, from ``activity.tcl``, and a flop whose clock pin sees more than 0.99 edges per cycle is counted as clocked every cycle.

``flow/scripts/hold_causes.tcl`` runs in OpenROAD on two threads. It times the fast corner with ``scan_en`` left free, as the repair after the tree does, so the shift paths into SI are timed too. Its worst hold slack is +10.18 ps at the slice and +20.55 ps at the top, against sign-off's +10.2 and +20.5 ps. For every pin that ends a chain of hold buffers it reports the worst hold slack, the delay of the chain (the pin's earliest arrival less that at the chain's input) and their difference, the slack without the chain. That estimate leaves out the wire from the last buffer to the pin and the lighter load on the driver, so it reads a few ps low. Each end is put in one bin by its slack without the chain: short (below -8 ps, short even without the hold uncertainty), uncertainty (-8 to 0 ps), margin (0 ps to the flow's margin) and over (above the margin on the routed wires). For every scan link between two flops it also reports whether both flops hang on one clock leaf, whether either clock passes a clock gate, the skew of their early clock arrivals, and the skew that the hold check sees (late capture less early launch, after the common-path credit).

The tables below were written in the checkout of run ``release-1.2b`` by::

   L=$FLOW_HOME/platforms/asap7/lef
   python3 scripts/power_table.py --run qsch_slice_a1=build/signoff/qsch_slice_a1 \
     --def qsch_slice_a1=build/a1/qsch_slice/final.def \
     --lef "$L/asap7sc7p5t_28_*_1x_220121a.lef" --lef "$L/fakeram*.lef"
   python3 scripts/power_table.py --run qsch_top_a1=build/signoff/qsch_top_a1 \
     --def qsch_top_a1=build/a1/qsch_top/final.def \
     --lef "$L/asap7sc7p5t_28_*_1x_220121a.lef" --lef "$L/fakeram7_256x32.lef" \
     --lef build/qsch_top/views/fakeregfile_128x64.lef --lef build/a1/qsch_slice/abstract/qsch_slice.lef

Each took about 5 s. The timing script took 2.6 minutes at the slice and 1.8 minutes at the top, with ``HOLD_LEFS``, ``HOLD_LIBS``, ``HOLD_DEF``, ``HOLD_SPEF``, ``HOLD_SDC``, ``HOLD_TREE_DEF`` and ``HOLD_REPORT`` naming its files and ``HOLD_MARGIN`` (10 and 25 ps) and ``HOLD_UNCERTAINTY`` (8 ps) its figures. For revision C the generator takes both runs of a level (``--run A1=... --run C=...``, each with its ``--def``) and adds a table of unit power in both runs with the change.

Logic power
-----------

.. list-table:: Logic power by kind of cell (mW)
   :header-rows: 1

   * - Level
     - Logic power
     - Sequential
     - Clock tree
     - Combinational
     - Hold buffers
     - 20% of logic power
   * - ``qsch_slice_a1``
     - 7.282
     - 3.771 (51.8%)
     - 1.886 (25.9%)
     - 1.575 (21.6%)
     - 0.049 (0.7%)
     - 1.456
   * - ``qsch_top_a1``
     - 13.321
     - 7.606 (57.1%)
     - 3.703 (27.8%)
     - 1.850 (13.9%)
     - 0.162 (1.2%)
     - 2.664

The clock tree draws 25.9% of the slice's logic power and 27.8% of the top's, and the flops another 51.8% and 57.1%. A flop that holds its value still draws its clock pin's internal power, and 3,221 of the slice's 6,949 flops and 6,629 of the top's 7,641 are clocked on every cycle, so the cut of 20% must come from these flops and their share of the tree. The hold buffers draw 0.7% and 1.2%, which no removal of them can turn into the cut. They cost cells and area instead: 1,300 of the slice's 40,929 placed cells (100.4 um2, 1.7% of the cell area) and 5,480 of the top's 35,550 (433.9 um2, 7.9%).

The 34 spare flops of the top draw 0.152 mW of clock tree power (1.1% of the top's logic). Sixteen of them hang on leaves that carry nothing but spare flops, and the equal sharing charges those branches to them alone. The slice's 51 spare flops draw 0.036 mW of the tree, and only 3 of them sit on such leaves.

.. list-table:: Logic power of qsch_slice_a1 by unit (mW)
   :header-rows: 1

   * - Unit
     - Flops
     - Clocked every cycle
     - Sequential
     - Clock tree
     - Combinational
     - Hold buffers
     - Total
     - Share
   * - ``u_update_port``
     - 1,388
     - 1,388
     - 1.506
     - 0.643
     - 0.233
     - 0.002
     - 2.384
     - 32.7%
   * - ``u_meter``
     - 612
     - 612
     - 0.768
     - 0.293
     - 0.201
     - 0.004
     - 1.267
     - 17.4%
   * - ``u_timer_wheel``
     - 733
     - 733
     - 0.797
     - 0.325
     - 0.017
     - 0.000
     - 1.139
     - 15.6%
   * - ``u_group_picker``
     - 3,385
     - 169
     - 0.235
     - 0.261
     - 0.390
     - 0.001
     - 0.887
     - 12.2%
   * - ``u_work``
     - 558
     - 46
     - 0.171
     - 0.091
     - 0.296
     - 0.000
     - 0.557
     - 7.7%
   * - (top module)
     - 154
     - 154
     - 0.169
     - 0.079
     - 0.076
     - 0.001
     - 0.325
     - 4.5%
   * - ``u_state0``
     - 0
     - 0
     - 0.000
     - 0.015
     - 0.114
     - 0.001
     - 0.130
     - 1.8%
   * - ``u_state2``
     - 0
     - 0
     - 0.000
     - 0.013
     - 0.073
     - 0.018
     - 0.103
     - 1.4%
   * - ``u_state3``
     - 0
     - 0
     - 0.000
     - 0.020
     - 0.067
     - 0.011
     - 0.098
     - 1.3%
   * - (spare cells)
     - 51
     - 51
     - 0.054
     - 0.036
     - 0.000
     - 0.000
     - 0.090
     - 1.2%
   * - ``u_scrub``
     - 49
     - 49
     - 0.051
     - 0.025
     - 0.008
     - 0.000
     - 0.084
     - 1.2%
   * - ``u_state1``
     - 0
     - 0
     - 0.000
     - 0.015
     - 0.052
     - 0.005
     - 0.073
     - 1.0%
   * - ``u_queue_picker``
     - 19
     - 19
     - 0.022
     - 0.009
     - 0.009
     - 0.000
     - 0.040
     - 0.6%
   * - ``u_param0``
     - 0
     - 0
     - 0.000
     - 0.015
     - 0.010
     - 0.001
     - 0.026
     - 0.4%
   * - ``u_param1``
     - 0
     - 0
     - 0.000
     - 0.015
     - 0.007
     - 0.002
     - 0.025
     - 0.3%
   * - ``u_param2``
     - 0
     - 0
     - 0.000
     - 0.016
     - 0.005
     - 0.001
     - 0.022
     - 0.3%
   * - ``u_param3``
     - 0
     - 0
     - 0.000
     - 0.013
     - 0.004
     - 0.001
     - 0.019
     - 0.3%
   * - (output ports)
     - 0
     - 0
     - 0.000
     - 0.000
     - 0.009
     - 0.000
     - 0.009
     - 0.1%
   * - (unattributed)
     - 0
     - 0
     - 0.000
     - 0.000
     - 0.003
     - 0.000
     - 0.003
     - 0.0%
   * - (all)
     - 6,949
     - 3,221
     - 3.771
     - 1.886
     - 1.575
     - 0.049
     - 7.282
     - 100.0%

.. list-table:: Logic power of qsch_top_a1 by unit (mW)
   :header-rows: 1

   * - Unit
     - Flops
     - Clocked every cycle
     - Sequential
     - Clock tree
     - Combinational
     - Hold buffers
     - Total
     - Share
   * - ``u_meter``
     - 3,984
     - 3,984
     - 4.617
     - 1.912
     - 1.079
     - 0.079
     - 7.687
     - 57.7%
   * - (top module)
     - 1,253
     - 1,253
     - 1.366
     - 0.662
     - 0.131
     - 0.007
     - 2.166
     - 16.3%
   * - ``u_ingress``
     - 1,043
     - 774
     - 0.843
     - 0.454
     - 0.078
     - 0.014
     - 1.390
     - 10.4%
   * - ``u_issue``
     - 203
     - 203
     - 0.267
     - 0.104
     - 0.298
     - 0.013
     - 0.681
     - 5.1%
   * - ``u_picker``
     - 288
     - 288
     - 0.312
     - 0.153
     - 0.069
     - 0.001
     - 0.536
     - 4.0%
   * - ``u_dispatch``
     - 796
     - 60
     - 0.128
     - 0.090
     - 0.089
     - 0.007
     - 0.314
     - 2.4%
   * - (spare cells)
     - 34
     - 34
     - 0.036
     - 0.152
     - 0.000
     - 0.000
     - 0.189
     - 1.4%
   * - ``u_tstate0``
     - 0
     - 0
     - 0.000
     - 0.035
     - 0.030
     - 0.022
     - 0.087
     - 0.7%
   * - ``u_tstate1``
     - 0
     - 0
     - 0.000
     - 0.032
     - 0.020
     - 0.005
     - 0.057
     - 0.4%
   * - ``u_time_core``
     - 31
     - 31
     - 0.033
     - 0.015
     - 0.002
     - 0.001
     - 0.050
     - 0.4%
   * - ``u_tstate2``
     - 0
     - 0
     - 0.000
     - 0.035
     - 0.004
     - 0.008
     - 0.047
     - 0.4%
   * - (output ports)
     - 0
     - 0
     - 0.000
     - 0.000
     - 0.042
     - 0.000
     - 0.042
     - 0.3%
   * - ``u_tstate3``
     - 0
     - 0
     - 0.000
     - 0.035
     - 0.004
     - 0.002
     - 0.041
     - 0.3%
   * - ``u_trate``
     - 0
     - 0
     - 0.000
     - 0.014
     - 0.003
     - 0.002
     - 0.019
     - 0.1%
   * - ``u_time_ref``
     - 5
     - 0
     - 0.001
     - 0.006
     - 0.000
     - 0.000
     - 0.007
     - 0.1%
   * - ``u_ref_reset``
     - 2
     - 0
     - 0.000
     - 0.003
     - 0.000
     - 0.000
     - 0.003
     - 0.0%
   * - ``u_core_reset``
     - 2
     - 2
     - 0.002
     - 0.001
     - 0.000
     - 0.000
     - 0.003
     - 0.0%
   * - (unattributed)
     - 0
     - 0
     - 0.000
     - 0.000
     - 0.001
     - 0.000
     - 0.001
     - 0.0%
   * - (all)
     - 7,641
     - 6,629
     - 7.606
     - 3.703
     - 1.850
     - 0.162
     - 13.321
     - 100.0%

Register groups
---------------

.. list-table:: Largest register groups of qsch_slice_a1 (mW, Q toggles per 1,000 cycles and clock edges per cycle, mean over the flops)
   :header-rows: 1

   * - Register group
     - Flops
     - Clocked every cycle
     - Sequential
     - Clock tree
     - Combinational
     - Hold buffers
     - Total
     - Q toggles
     - Clock edges
   * - ``u_update_port.pending``
     - 1,024
     - 1,024
     - 1.112
     - 0.469
     - 0.086
     - 0.000
     - 1.666
     - 0.196
     - 1.000
   * - ``u_timer_wheel.wheel_head``
     - 640
     - 640
     - 0.696
     - 0.283
     - 0.013
     - 0.000
     - 0.992
     - 0
     - 1.000
   * - ``u_work.work_raw``
     - 256
     - 0
     - 0.062
     - 0.033
     - 0.214
     - 0.000
     - 0.309
     - 0.431
     - 0.222
   * - ``u_update_port.link_data``
     - 108
     - 108
     - 0.115
     - 0.054
     - 0.020
     - 0.001
     - 0.189
     - 3.04
     - 1.000
   * - ``u_group_picker.g_group[*].u_group.deficit``
     - 768
     - 0
     - 0.013
     - 0.038
     - 0.116
     - 0.000
     - 0.166
     - 1.37
     - 0.012
   * - ``u_group_picker.g_group[*].u_group.count``
     - 528
     - 0
     - 0.008
     - 0.028
     - 0.099
     - 0.000
     - 0.134
     - 0.55
     - 0.012
   * - ``u_meter.s6_word``
     - 64
     - 64
     - 0.081
     - 0.030
     - 0.008
     - 0.001
     - 0.119
     - 116
     - 1.000
   * - ``read_data``
     - 32
     - 32
     - 0.035
     - 0.017
     - 0.064
     - 0.000
     - 0.116
     - 0
     - 1.000
   * - ``u_work.work``
     - 256
     - 0
     - 0.060
     - 0.031
     - 0.014
     - 0.000
     - 0.105
     - 0.431
     - 0.215
   * - ``u_timer_wheel.wheel_valid``
     - 64
     - 64
     - 0.070
     - 0.028
     - 0.000
     - 0.000
     - 0.098
     - 0
     - 1.000
   * - ``u_group_picker.pick_owned``
     - 48
     - 48
     - 0.052
     - 0.029
     - 0.014
     - 0.000
     - 0.095
     - 3.85
     - 1.000
   * - ``u_group_picker.g_group[*].u_group.head``
     - 480
     - 0
     - 0.006
     - 0.025
     - 0.060
     - 0.000
     - 0.091
     - 0.42
     - 0.012
   * - ``u_group_picker.select_onehot``
     - 48
     - 48
     - 0.052
     - 0.026
     - 0.010
     - 0.000
     - 0.089
     - 3.85
     - 1.000
   * - ``u_update_port.lane_param``
     - 42
     - 42
     - 0.045
     - 0.020
     - 0.019
     - 0.001
     - 0.084
     - 19.9
     - 1.000
   * - ``u_group_picker.g_group[*].u_group.tail``
     - 480
     - 0
     - 0.006
     - 0.025
     - 0.041
     - 0.000
     - 0.073
     - 0.42
     - 0.012

.. list-table:: Largest register groups of qsch_top_a1 (mW, Q toggles per 1,000 cycles and clock edges per cycle, mean over the flops)
   :header-rows: 1

   * - Register group
     - Flops
     - Clocked every cycle
     - Sequential
     - Clock tree
     - Combinational
     - Hold buffers
     - Total
     - Q toggles
     - Clock edges
   * - ``u_meter.wrap_ring``
     - 2,048
     - 2,048
     - 2.333
     - 0.944
     - 0.000
     - 0.030
     - 3.308
     - 35.4
     - 1.000
   * - ``work_seen``
     - 1,024
     - 1,024
     - 1.110
     - 0.520
     - 0.002
     - 0.002
     - 1.635
     - 0.462
     - 1.000
   * - ``u_ingress.g_update[*].u_port.entries``
     - 672
     - 672
     - 0.682
     - 0.343
     - 0.030
     - 0.002
     - 1.057
     - 3.71
     - 1.000
   * - ``u_meter.a_wrap``
     - 8
     - 8
     - 0.009
     - 0.004
     - 0.720
     - 0.000
     - 0.732
     - 0.159
     - 1.000
   * - ``u_meter.wrap_stale``
     - 256
     - 256
     - 0.315
     - 0.129
     - 0.039
     - 0.006
     - 0.490
     - 92.9
     - 1.000
   * - ``u_meter.in_profile``
     - 256
     - 256
     - 0.279
     - 0.128
     - 0.042
     - 0.000
     - 0.449
     - 0.0994
     - 1.000
   * - ``u_meter.history``
     - 256
     - 256
     - 0.304
     - 0.131
     - 0.000
     - 0.008
     - 0.442
     - 105
     - 1.000
   * - ``u_picker.pending``
     - 256
     - 256
     - 0.278
     - 0.136
     - 0.024
     - 0.000
     - 0.438
     - 1.22
     - 1.000
   * - ``u_meter.positive_deficit``
     - 256
     - 256
     - 0.278
     - 0.128
     - 0.013
     - 0.000
     - 0.419
     - 1.09
     - 1.000
   * - ``u_issue.line_tenant``
     - 88
     - 88
     - 0.123
     - 0.045
     - 0.210
     - 0.010
     - 0.387
     - 224
     - 1.000
   * - ``cfg_rdata_seen``
     - 128
     - 128
     - 0.139
     - 0.064
     - 0.000
     - 0.002
     - 0.205
     - 0
     - 1.000
   * - ``u_meter.e_word``
     - 64
     - 64
     - 0.078
     - 0.033
     - 0.073
     - 0.003
     - 0.186
     - 105
     - 1.000
   * - ``u_dispatch.g_entry[*].stored``
     - 736
     - 0
     - 0.055
     - 0.058
     - 0.052
     - 0.004
     - 0.170
     - 4.72
     - 0.026
   * - ``u_dispatch.dispatch_data``
     - 48
     - 48
     - 0.056
     - 0.025
     - 0.030
     - 0.002
     - 0.114
     - 84
     - 1.000
   * - ``u_ingress.beat``
     - 56
     - 56
     - 0.066
     - 0.030
     - 0.008
     - 0.007
     - 0.110
     - 59.7
     - 1.000

A Q toggle rate bounds from below how often a flop loads, because a flop can take its own value again. In the slice the two largest groups are clocked on every cycle and load on an enable in the RTL. ``u_update_port.pending`` (1,024 flops, 1.666 mW, 22.9% of the slice's logic) toggles 0.196 times per 1,000 cycles a flop, and ``u_timer_wheel.wheel_head`` (640 flops, 0.992 mW, 13.6%) never toggles in the workload. Together they draw 36.5%. The group state behind the clock gates of the group picker sees 0.012 clock edges per cycle and draws 66 nW a flop in its flops and its share of the tree, against 1,544 nW a flop in ``pending``. If both groups drew that much once gated, the slice would save about 2.45 mW, 34% of its logic power. This estimate assumes that their gated branches are enabled about as rarely as the group state's, which the toggle rates support only as a lower bound.

The top's two largest groups load on every cycle by design. ``u_meter.wrap_ring`` (2,048 flops, 3.308 mW, 24.8%) is a ring in which every stage takes its inverted neighbour on every cycle, and the logic in front of its 8-bit read register ``u_meter.a_wrap`` draws another 0.720 mW. ``u_meter.history`` shifts in the same way. ``work_seen`` (1,024 flops, 1.635 mW, 12.3%) and ``cfg_rdata_seen`` (128 flops) take the slices' outputs on every cycle although they toggle 0.46 and 0 times per 1,000 cycles. The groups that do load on an enable are ``u_ingress.g_update[*].u_port.entries``, ``u_meter.in_profile``, ``u_picker.pending`` and ``u_meter.positive_deficit``, with 2.25 mW in their flops and tree share. At the 154 nW a flop that the top's gated ``u_dispatch.g_entry[*].stored`` draws (0.026 edges per cycle), gating them would save about 2.03 mW, 15.3% of the top's logic, which is short of 20%. The enables of ``in_profile`` and ``positive_deficit`` come from every charge and every sweep visit of their tenant, so these two can load far more often than they toggle. The rest of the cut must come from a group that loads on every cycle today: ``work_seen`` loaded only on a change would give about 1.47 mW more, and the ring would need a form in which a pointer moves in place of the counts.

Hold buffers
------------

.. list-table:: Hold buffers of qsch_slice_a1 by the end of their chain
   :header-rows: 1

   * - End of chain
     - Buffers
     - End pins
     - Area (um2)
     - Power (mW)
   * - shift SI
     - 886
     - 859
     - 67.86
     - 0.005
   * - functional D
     - 118
     - 100
     - 9.62
     - 0.004
   * - macro input pin
     - 180
     - 154
     - 13.53
     - 0.038
   * - block port
     - 0
     - 0
     - 0.00
     - 0.000
   * - other
     - 116
     - 149
     - 9.40
     - 0.003
   * - (all)
     - 1,300
     - 1,262
     - 100.41
     - 0.049

.. list-table:: Hold buffers of qsch_top_a1 by the end of their chain
   :header-rows: 1

   * - End of chain
     - Buffers
     - End pins
     - Area (um2)
     - Power (mW)
   * - shift SI
     - 3,725
     - 3,345
     - 289.69
     - 0.091
   * - functional D
     - 1,018
     - 457
     - 83.05
     - 0.014
   * - macro input pin
     - 233
     - 148
     - 18.59
     - 0.029
   * - block port
     - 0
     - 0
     - 0.00
     - 0.000
   * - other
     - 181
     - 94
     - 16.58
     - 0.015
   * - shift SI and functional D
     - 323
     - 619
     - 26.00
     - 0.013
   * - (all)
     - 5,480
     - 4,652
     - 433.90
     - 0.162

Chains that end on logic gates are ``other``. Chains whose ends fall in two classes take both names, and a flop's D pin and the next flop's SI pin on one net make the top's 323 ``shift SI and functional D`` buffers. No chain ends on an output port or on a slice's input pin at the top, so ``block port`` is empty at both levels.

The script's summary, by class, start (a port or a register) and bin, and by the stage that inserted a chain's buffers, was::

   qsch_slice_a1
   worst hold slack 10.18 ps
   hold chain ends by class, start and slack without the chain (short < -8 ps, uncertainty < 0, margin < 10 ps, over above)
     D port margin                                36
     D port over                                  36
     D port short                                  3
     D port uncertainty                            4
     D register margin                             3
     D register over                              18
     SI port short                                 3
     SI port uncertainty                           1
     SI register margin                          466
     SI register over                            374
     SI register uncertainty                      13
     logic to macro register margin                5
     logic to macro register over                141
     logic to register port margin                 1
     logic to register port over                   2
     logic to register register over               2
     macro register margin                        10
     macro register over                         143
     macro register uncertainty                    1
   hold chain ends by the stage that inserted their buffers
     both margin                                  21
     both over                                     7
     both short                                    1
     both uncertainty                             15
     route margin                                249
     route over                                  527
     route uncertainty                             1
     tree margin                                 251
     tree over                                   182
     tree short                                    5
     tree uncertainty                              3
   qsch_top_a1
   worst hold slack 20.55 ps
   hold chain ends by class, start and slack without the chain (short < -8 ps, uncertainty < 0, margin < 25 ps, over above)
     D port margin                                 6
     D port over                                   2
     D port short                                 37
     D port uncertainty                            1
     D register margin                           497
     D register over                             210
     D register uncertainty                        3
     SI port short                                 1
     SI register margin                         3446
     SI register short                             9
     SI register uncertainty                     123
     logic to macro register margin               52
     logic to macro register over                 14
     logic to macro register short                10
     logic to macro register uncertainty           1
     logic to register port margin                 6
     logic to register port over                   1
     logic to register port short                 14
     logic to register register margin            51
     logic to register register over              17
     logic to register register uncertainty        3
     macro register margin                        83
     macro register over                          30
     macro register short                         28
     macro register uncertainty                    7
   hold chain ends by the stage that inserted their buffers
     both margin                                  76
     both over                                    27
     both short                                   23
     both uncertainty                             52
     route margin                                 58
     route over                                  225
     tree margin                                4007
     tree over                                    22
     tree short                                   76
     tree uncertainty                             86

.. list-table:: Hold buffers by class and cause
   :header-rows: 1

   * - Class
     - Slice
     - Top
     - Cause
   * - shift SI
     - 886
     - 3,725, and 323 shared with functional D
     - Slice: scan links between flops on different clock leaves, mostly across clock gates. Top: the 25 ps margin, on links of the same leaf as well
   * - functional D
     - 118
     - 1,018
     - Input ports with a minimum delay of 0 ps (slice). The inverting ring ``u_meter.wrap_ring`` under the 25 ps margin, the slices' outputs into the ``*_seen`` registers and ``ingress_data`` (top)
   * - macro input pin
     - 180
     - 233
     - The memory models' hold time of 50 ps on every input. Most slice pins keep more than the margin without their chains on the routed wires
   * - block port
     - 0
     - 0
     - none
   * - other
     - 116
     - 181
     - Gate inputs in front of memory pins, and at the top in front of registers as well

Shift SI
^^^^^^^^

The scan stage stitches each chain from a flop's QN straight to the next flop's SI, in strips ordered by location, after global placement and before the tree. Neighbours in a chain are also neighbours on the die, so 4,074 of the slice's 6,757 links between flops join two flops on one leaf. None of those got a hold buffer. All 852 buffered links of the slice join flops on different leaves, and 714 of them have a clock gate on at least one side. Of these, 629 join the state of two different groups of the group picker, each of which hangs on a clock gate of its own. The early arrivals of the two clocks differ by 1.0 to 2.3 ps (median), but the check sees the capture 17.6 to 18.0 ps later than the launch, because the 5% derates act on both branches below their common point and the common-path credit covers only the shared part. On links of one leaf the check sees 0.4 to 0.5 ps.

.. list-table:: Scan links between two flops (medians, ps)
   :header-rows: 1

   * - Level
     - Clock leaf
     - Clock gate on either side
     - Hold buffers
     - Links
     - Skew of the early clocks
     - Skew that the check sees
     - Hold slack
   * - slice
     - different
     - no
     - no
     - 736
     - -0.1
     - 5.9
     - 24.2
   * - slice
     - different
     - no
     - yes
     - 138
     - 2.3
     - 18.0
     - 25.6
   * - slice
     - different
     - yes
     - no
     - 1,095
     - -0.6
     - 11.4
     - 25.3
   * - slice
     - different
     - yes
     - yes
     - 714
     - 1.0
     - 17.6
     - 26.9
   * - slice
     - same
     - no
     - no
     - 2,111
     - -0.0
     - 0.4
     - 28.8
   * - slice
     - same
     - yes
     - no
     - 1,963
     - -0.0
     - 0.5
     - 31.7
   * - top
     - different
     - no
     - no
     - 710
     - -0.2
     - 5.8
     - 34.0
   * - top
     - different
     - no
     - yes
     - 1,237
     - 0.1
     - 6.8
     - 31.6
   * - top
     - different
     - yes
     - no
     - 33
     - -4.9
     - 9.1
     - 31.2
   * - top
     - different
     - yes
     - yes
     - 923
     - 0.1
     - 11.8
     - 29.7
   * - top
     - same
     - no
     - no
     - 3,231
     - -0.0
     - 0.5
     - 28.6
   * - top
     - same
     - no
     - yes
     - 1,337
     - 0.0
     - 0.5
     - 36.6
   * - top
     - same
     - yes
     - no
     - 47
     - 0.0
     - 0.2
     - 30.0
   * - top
     - same
     - yes
     - yes
     - 81
     - 0.0
     - 0.3
     - 35.9

Sign-off's worst hold path of the slice shows such a link, unbuffered and at +10.2 ps::

   39   20.2076    0.0191    0.0248    0.1184 ^ clkbuf_leaf_78_clk_core/Y (BUFx10_ASAP7_75t_R)
                   0.0193    0.0010    0.1194 ^ u_meter.s5_operation_wait[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    2    1.4243    0.0150    0.0308    0.1501 v u_meter.s5_operation_wait[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                   0.0150    0.0001    0.1503 v u_meter.s5_operation_wait[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
   38   24.2906    0.0218    0.0289    0.1375 ^ clkbuf_leaf_79_clk_core/Y (BUFx10_ASAP7_75t_R)
                   0.0221    0.0016    0.1391 ^ u_meter.s5_operation_wait[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                             0.0080    0.1471   clock uncertainty
                            -0.0150    0.1321   clock reconvergence pessimism
                             0.0080    0.1401   library hold time

Without their chains, 466 of the slice's 853 buffered SI ends from registers would hold between 0 and 10 ps, so the margin alone placed their buffers, and only 13 would fall below zero. Another 374 would keep more than the margin on the routed wires, and 368 of those got their buffers from the repair on the global routes. That repair inserted 808 buffers for 52 endpoints, where the repair after the tree had inserted 492 for 261, by the flow's logs of the base layout.

At the top the 25 ps margin decides. Of 3,579 SI ends, 3,446 would hold between 0 and 25 ps without their chains (median 17.7 ps), and 1,418 of the buffered links join flops on one leaf, where the check sees 0.3 to 0.5 ps of skew. These links hold by less than the margin even on one leaf, because a lightly loaded QN drives the next SI within about 30 ps of the clock. The margin is set for flat timing, whose port reference lies 16 ps earlier than the top's own, and the SI links take it as every other path does.

Functional D, macro pins and the rest
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In the slice 79 of the 100 buffered D ends start at input ports (``cfg_addr``, ``cfg_wdata``, ``upd_length``, ``upd_queue``, ``pull_tenant`` and ``now`` into their first registers), whose minimum input delay is 0 ps from the mean clock arrival. Without their chains 36 would still hold by more than 10 ps and 7 would fall below zero.

At the top 369 of 756 D ends belong to ``u_meter.wrap_ring``, whose stages are plain inverting connections between flops like the scan links, and would hold between 0 and 25 ps without their chains. Of the 137 D ends of ``work_seen`` behind ``u_slice2``'s ``work`` pins (none lie behind the other slices), 131 got their buffers, all or in part, on the global routes (margin 20 ps), and 135 keep more than 25 ps without them on the routed wires. The 37 ends of ``ingress_data`` into ``u_ingress.beat`` fall more than 8 ps short without their chains, because the port's minimum delay is 0 ps from the mean arrival.

Every input of the memory models has a hold time of 50 ps, against about 8 ps at a flop, so their write data, address and enable pins need their paths delayed. Even so, 143 of the slice's 154 buffered memory pins keep more than 10 ps without their chains on the routed wires, 79 of them buffered after the tree and 63 on the global routes. At the top 28 of 148 would fall more than 8 ps short and 83 lie within the margin. The ``other`` chains end on gate inputs, and the worst hold path through 146 of the slice's 151 such ends reaches a memory pin. At the top 77 of 169 do, and the rest reach registers.

Not run or not checked
----------------------

- No layout, synthesis or sign-off was run. Every figure comes from the data of run ``release-1.2b``.
- The slack without a chain is an estimate, and a few ps low. How 716 slice ends and 274 top ends came to be buffered although the routed wires do not need it at the flow's margin (the ``over`` bin) was not traced between the repairs' placement and global-route estimates and the routed extraction.
- Toggle rates bound the loads only from below, and no enable's activity was read. The savings from gating are estimates that take the per-flop power of groups that are gated today.
- The activity comes from a simulation without cell delays, so glitch power is left out, and the memories' power is what their models and the specification state, so every power figure is an estimate, as sign-off notes.
- The timing script reads the platform's sequential libraries, while sign-off reads copies in which a ``when`` condition of the clock gates is removed. Its worst hold slacks agree with sign-off's within 0.1 ps. The shift mode's own constraints were not read.
- Only one run of the workload exists for each level, so the figures carry no spread.
