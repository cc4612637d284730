First whole sign-off of the top
===============================

Run ``top-signoff-1``: ``signoff run signoff/qsch_top.toml`` on a routed top and slice of the frozen RTL, after the slice's outputs were loaded with 20 fF and before either grid was reworked. Both levels were routed again afterwards (runs ``slice-route-2`` and ``top-route-2``). An earlier attempt on the layout of ``top-route-1`` was stopped after its logic and timing checks, because the slices had been routed again underneath it. Its two findings are included here.

The verdict was SIGNOFF FAIL with 26 checks passed. Every mode was timed at both corners (setup, hold, gating, pulse width), and bench, coverage, mutants, gate-level simulation, equivalence, crossings, DRC and LVS passed.

.. code-block:: text

   FAIL  structure    5 of 6 items passed            (stopped attempt)
           fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": ingress_data[52], ...
   FAIL  electrical   11 of 13 items passed          (stopped attempt)
           fail slew/func/SS: 2 pins over; worst wire7844/A 0.3641 ns (at most 0.32), u_slice0/cfg_rdata[30] 0.3634 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed, 571 s
           fail drop/VDD: 15.248 % (at most 2), 107 mV at u_tstate0.u_macro (251.36, 190.848)
           fail drop/VSS: 14.722 % (at most 2), 103 mV at u_tstate0.u_macro (251.36, 190.464)
   SIGNOFF FAIL qsch_top (not signed off): 26 passed; failed: ir, record; open: levels, goals

Causes and fixes
----------------

Bits 59 to 52 of an ingress beat belong to no field, and are now listed as unread with that reason. The slew at ``u_slice0/cfg_rdata[30]`` came from the slice's output buffer, which stood 85 um from its pin, and the top's wire of 60 um along the channel to its first buffer. The slice's outputs are now loaded with 20 fF in its constraints, and the slew passed in this run.

The drop was highest at the register files. Each has M4 supply bars, and the top's M5 straps 5.4 um apart left one via on each bar, while the top's M8 and M9 straps stood 43.2 um apart with no M9 strap north of the channel between x = 224 and 266 um. The run also gave the slices no power, because their views carry none. The grid was reworked in run ``top-grid``.

The record check failed because the top had no recorded figures yet. The levels row was open because the slice had no passing run on its current GDS, and the goals are the listed throughput figures.
