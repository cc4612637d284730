c-compare: A1 against C, before and after
========================================

Run ``c-compare`` sets revision C's sign-off runs beside A1's, level by level: logic power by unit, the hold buffers by the end of their chain, cells, area and slack. A1's figures are those of run ``release-1.2b``; C's are those of its whole sign-off runs with ``--record`` on the layouts of run ``c-layout-5`` (the layouts that the release rebuilds exactly, four threads). The tables are written by ``scripts/power_table.py`` (logic power is ``power_mw`` less ``macro_power_mw``; a hold buffer is classed by the pin that its chain ends on; the ``(spare cells)`` row holds the spare islands, whose flops stay clocked), for the slice by::

   python3 scripts/power_table.py --run A1=A1_RUN/qsch_slice_a1 --def A1=A1_BUILD/a1/qsch_slice/final.def \
     --run C=C_RUN/qsch_slice_c --def C=build/c/qsch_slice/final.def \
     --lef "$L/asap7sc7p5t_28_*_1x_220121a.lef" --lef "$L/fakeram*.lef" --groups 12

and for the top with ``qsch_top_a1`` and ``qsch_top_c``, the top's register-file view and each revision's slice view as further ``--lef``.

Summary
-------

.. list-table:: A1 (run release-1.2b) and C (whole runs with --record on run c-layout-5's layouts)
   :header-rows: 1

   * - Figure
     - Slice, A1
     - Slice, C
     - Top, A1
     - Top, C
   * - logic power (goal: 20% below A1)
     - 7.28 mW
     - 4.27 mW (-41%, goal 5.82)
     - 13.32 mW
     - 9.77 mW (-27%, goal 10.66)
   * - sequential / clock tree / combinational
     - 3.77 / 1.89 / 1.62 mW
     - 1.36 / 1.17 / 1.73 mW
     - 7.61 / 3.70 / 2.01 mW
     - 5.07 / 2.87 / 1.83 mW
   * - hold buffers (goal: 500 and 1,500)
     - 1,300
     - 448
     - 5,480
     - 2,663, listed
   * - of them ending on a scan input / a D pin / a memory pin / other
     - 886 / 118 / 180 / 116
     - 58 / 125 / 116 / 149
     - 3,725 (and 323 on both kinds) / 1,018 / 233 / 181
     - 50 / 2,148 / 98 / 366 (and 1 at a port)
   * - placed cells (goal: no more than A1)
     - 40,929
     - 40,489
     - 35,550
     - 33,674
   * - cell area
     - 5,887.8 um2
     - 5,877.3 um2
     - 5,473.0 um2
     - 5,429.5 um2
   * - synthesized cells
     - 35,829
     - 35,126
     - 25,507
     - 25,510
   * - worst setup slack, slow corner
     - +1.1 ps
     - +31.4 ps
     - +74.2 ps
     - +66.0 ps
   * - worst hold slack, fast corner
     - +10.2 ps
     - +10.4 ps
     - +20.5 ps
     - +10.0 ps
   * - static IR drop (limits 1.0% and 2.0%)
     - 0.48%
     - 0.33%
     - 1.39%
     - 1.83%

C meets the power goal at both levels, the cell goal at both, and the hold-buffer goal in the slice. The top's hold buffers moved from the scan inputs, where the chains in tree order and the 10 ps margin took them off, to the D pins of the copies of the work vectors, whose gates C adds (run ``c-layout``); ``signoff/pending`` lists the miss. The top's hold slack is 10 ps where A1's was 20.5 ps, because its own and shift paths now take the core margin (run ``flow-hold``). Its static drop rises to 1.83% (limit 2.0%), while each slice now draws its own run's power, 32.39 mW, in place of the 35.3 mW that A1's top configuration typed for it; the cause of the rise was not traced, and the drop stays within the limit.

The slice
---------

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - A1
     - C
   * - ``synth_cells``
     - 35,829
     - 35,126
   * - ``placed_cells``
     - 40,929
     - 40,489
   * - ``cell_area_um2``
     - 5,887.84
     - 5,877.31
   * - ``power_mw``
     - 35.3831
     - 32.3868
   * - ``macro_power_mw``
     - 28.1006
     - 28.1205
   * - ``clock_power_mw``
     - 1.88639
     - 1.17029
   * - ``sequential_power_mw``
     - 3.77132
     - 1.36279
   * - ``combinational_power_mw``
     - 1.62477
     - 1.73316
   * - ``setup_slack_func_SS_ns``
     - 0.00109
     - 0.031375
   * - ``hold_slack_func_FF_ns``
     - 0.010178
     - 0.010424
   * - ``setup_slack_shift_SS_ns``
     - 4.49661
     - 4.50748
   * - ``hold_slack_shift_FF_ns``
     - 0.010178
     - 0.010424
   * - ``setup_slack_ns``
     - 0.00109
     - 0.031375
   * - ``hold_slack_ns``
     - 0.010178
     - 0.010424
   * - logic power (mW), ``power_mw`` less ``macro_power_mw``
     - 7.282
     - 4.266

.. list-table:: Hold buffers of A1 by the end of their chain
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

.. list-table:: Hold buffers of C by the end of their chain
   :header-rows: 1

   * - End of chain
     - Buffers
     - End pins
     - Area (um2)
     - Power (mW)
   * - shift SI
     - 58
     - 51
     - 4.40
     - 0.000
   * - functional D
     - 125
     - 89
     - 10.45
     - 0.003
   * - macro input pin
     - 116
     - 105
     - 8.95
     - 0.033
   * - block port
     - 0
     - 0
     - 0.00
     - 0.000
   * - other
     - 149
     - 153
     - 12.52
     - 0.008
   * - (all)
     - 448
     - 398
     - 36.33
     - 0.044

.. list-table:: Logic power by unit, A1 against C (mW)
   :header-rows: 1

   * - Unit
     - A1
     - C
     - Change
   * - ``u_update_port``
     - 2.384
     - 0.607
     - -74.6%
   * - ``u_meter``
     - 1.267
     - 1.277
     - +0.8%
   * - ``u_timer_wheel``
     - 1.139
     - 0.078
     - -93.2%
   * - ``u_group_picker``
     - 0.887
     - 0.749
     - -15.6%
   * - ``u_work``
     - 0.557
     - 0.527
     - -5.4%
   * - (top module)
     - 0.325
     - 0.268
     - -17.5%
   * - (spare cells)
     - 0.090
     - 0.151
     - +66.6%
   * - ``u_state0``
     - 0.130
     - 0.131
     - +0.8%
   * - ``u_state3``
     - 0.098
     - 0.110
     - +12.8%
   * - ``u_state1``
     - 0.073
     - 0.107
     - +46.7%
   * - ``u_state2``
     - 0.103
     - 0.102
     - -1.2%
   * - ``u_scrub``
     - 0.084
     - 0.029
     - -65.4%
   * - ``u_queue_picker``
     - 0.040
     - 0.016
     - -59.5%
   * - ``u_param0``
     - 0.026
     - 0.033
     - +23.2%
   * - ``u_param1``
     - 0.025
     - 0.024
     - -5.0%
   * - ``u_param3``
     - 0.019
     - 0.022
     - +16.5%
   * - ``u_param2``
     - 0.022
     - 0.021
     - -4.6%
   * - (output ports)
     - 0.009
     - 0.009
     - -8.0%
   * - (unattributed)
     - 0.003
     - 0.007
     - +92.8%

The update port and the timer wheel, clocked in every cycle in A1, fall by 75% and 93%, and the clock tree's share of the slice falls from 1.89 to 1.17 mW. The meter stays as it was, since its stage data load in every cycle. The gates' enables add combinational power (1.62 to 1.73 mW), and the spare cells' share rises because the tree's power is shared over fewer clocked flops.

The top
-------

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - A1
     - C
   * - ``synth_cells``
     - 25,507
     - 25,510
   * - ``placed_cells``
     - 35,550
     - 33,674
   * - ``cell_area_um2``
     - 5,473.01
     - 5,429.53
   * - ``power_mw``
     - 180.868
     - 165.67
   * - ``macro_power_mw``
     - 167.547
     - 155.895
   * - ``clock_power_mw``
     - 3.70343
     - 2.86926
   * - ``sequential_power_mw``
     - 7.60585
     - 5.07225
   * - ``combinational_power_mw``
     - 2.01191
     - 1.83312
   * - ``setup_slack_func_SS_ns``
     - 0.074205
     - 0.065963
   * - ``hold_slack_func_FF_ns``
     - 0.020547
     - 0.009965
   * - ``setup_slack_shift_SS_ns``
     - 0.64538
     - 0.610549
   * - ``hold_slack_shift_FF_ns``
     - 0.020547
     - 0.009965
   * - ``setup_slack_ns``
     - 0.074205
     - 0.065963
   * - ``hold_slack_ns``
     - 0.020547
     - 0.009965
   * - logic power (mW), ``power_mw`` less ``macro_power_mw``
     - 13.321
     - 9.775

.. list-table:: Hold buffers of A1 by the end of their chain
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

.. list-table:: Hold buffers of C by the end of their chain
   :header-rows: 1

   * - End of chain
     - Buffers
     - End pins
     - Area (um2)
     - Power (mW)
   * - shift SI
     - 50
     - 35
     - 4.14
     - 0.003
   * - functional D
     - 2,148
     - 624
     - 171.14
     - 0.022
   * - macro input pin
     - 98
     - 77
     - 7.41
     - 0.011
   * - block port
     - 1
     - 1
     - 0.10
     - 0.000
   * - other
     - 366
     - 253
     - 34.58
     - 0.009
   * - (all)
     - 2,663
     - 990
     - 217.37
     - 0.045

.. list-table:: Logic power by unit, A1 against C (mW)
   :header-rows: 1

   * - Unit
     - A1
     - C
     - Change
   * - ``u_meter``
     - 7.687
     - 6.952
     - -9.6%
   * - (top module)
     - 2.166
     - 0.750
     - -65.4%
   * - ``u_ingress``
     - 1.390
     - 0.466
     - -66.5%
   * - ``u_issue``
     - 0.681
     - 0.568
     - -16.6%
   * - ``u_picker``
     - 0.536
     - 0.175
     - -67.4%
   * - ``u_dispatch``
     - 0.314
     - 0.302
     - -3.9%
   * - (spare cells)
     - 0.189
     - 0.178
     - -5.5%
   * - ``u_tstate0``
     - 0.087
     - 0.082
     - -5.3%
   * - ``u_tstate1``
     - 0.057
     - 0.061
     - +8.2%
   * - ``u_time_core``
     - 0.050
     - 0.051
     - +1.7%
   * - (output ports)
     - 0.042
     - 0.048
     - +13.4%
   * - ``u_tstate2``
     - 0.047
     - 0.045
     - -5.3%
   * - ``u_tstate3``
     - 0.041
     - 0.040
     - -3.5%
   * - ``u_trate``
     - 0.019
     - 0.021
     - +8.8%
   * - (unattributed)
     - 0.001
     - 0.008
     - +452.1%
   * - ``u_time_ref``
     - 0.007
     - 0.007
     - -3.3%
   * - ``u_core_reset``
     - 0.003
     - 0.004
     - +18.5%
   * - ``u_ref_reset``
     - 0.003
     - 0.003
     - -0.4%

The top's own module loses two thirds of its power with the copies of the work vectors gated, and so do the ingress and the picker. The meter falls by 10% only: its ring of wrap counts shifts in every cycle and its stage data load in nearly every cycle, so only its tenant flags are gated (run ``c-plan``).

