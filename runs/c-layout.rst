c-layout: revision C's layouts, attempt by attempt
=================================================

Revision C's RTL (``eco/c-rtl-slice.patch``, ``eco/c-rtl-top.patch``, after A1's) was built on every layer by the base's flow in a build folder of its own, four threads, with the settings that ``eco/c.mk`` gives. Each attempt below names its cause and its figures. Hold buffers are the repair's ``hold*`` instances in the routed DEF (``scripts/hold_buffers.py``); the class of each is the pin that its chain of hold buffers ends on. Slack is the flow's own final report at the slow (setup) and fast (hold) corners; logic power is sign-off's ``power_mw`` less ``macro_power_mw`` from a ``--only power,slack`` run on the layout. C's goals: logic power at most 5.82 mW in the slice and 10.66 mW at the top, at most 500 and 1,500 hold buffers, no more placed cells than A1.

Run c-layout-0: C's RTL, the base's flow
----------------------------------------

The slice alone, with the chains stitched at placement and every path repaired to 10 ps. Global route ended at 304 tracks over the adjusted capacity, no edge short of tracks, and detailed route with 0 violations. Setup +23.8 ps, hold +9.5 ps. Logic power 4.235 mW (32.362 less 28.127 mW), 42% below A1's 7.282 mW, so the slice's gates meet the power goal on their own. The hold buffers rose to 1,889 from A1's 1,300: C's gates split the tree into 421 leaves (A1 225), and chains stitched before the tree cross leaves more often.

Run c-layout-1: chains in tree order, margins by class
------------------------------------------------------

Both levels with ``SCAN_STITCH_STAGE=tree`` and ``HOLD_MARGIN_SCOPE=ports`` (run record ``flow-hold``), the top built on this slice's own routed views.

- Slice: the restitch took the chains' leaf crossings from 3,701 to 542. Hold buffers 448 (goal 500). Global route ended at 550 tracks over the adjusted capacity, with no edge short of tracks: the chains in tree order add scan wire that placement did not see (total wire 430 against 421 mm). Detailed route cleared it with 0 violations, so C's slice gate allows 700 (``eco/c.mk``). Setup +18.9 ps, hold +11.0 ps.
- Top, first route: 132 violations, a short and an end-of-line fault at each of the 66 ingress pins, whose shapes now reach the notch's M4 obstruction. The pin script now opens the obstruction in front of each pin by the layer's wide-shape spacing, as A1's pin stage did; the next route had 0 violations.
- Top: setup +71.4 ps, hold +10.3 ps, logic power 9.754 mW (36.101 less 26.347 mW; a run of the power check alone leaves the slices' power out, and a whole run counts it among the macros, so the difference is the same), 27% below A1's 13.321 mW. Hold buffers 6,863: 5,150 of them on the D pins of ``work_seen``, the top's copies of the slices' work vectors, most of them inserted by the repair on the global routes.
- Cause: in A1 the copies hang on the top's own leaves. In C they sit behind 32 gates, each with a buffer after it, at about 352 ps at the fast corner, while the slices launch their work outputs from their earliest leaves. C's slice view gives a clock path of 127 to 165 ps at the fast corner (A1 112 to 143 ps), and the tree taps the slice pins at about 129 ps. ``work_seen[161]`` has its data at the pin at 338 ps against a capture at 352 ps plus its hold time: 24 ps short before buffering, and the repair on the global routes, whose estimate read it 48 ps short, gave it ten buffers (183 ps), leaving +159.5 ps on the extracted wires.
- Enable timing of the top's 119 gates on this layout: the worst setup slack at an enable is +50.4 ps (``u_picker`` pending gates, fed by the round start) and the worst hold slack +88.0 ps.
- Pins and view: the floorplan check of the top's view passes, pins held to their edges included, and A1's pin trial on C's view routed 161 of 161 nets with 0 violations and no unreached pin with both routers.

Run c-layout-2: the copies' gates two levels up the tree
--------------------------------------------------------

The post-tree hook moves the clock pin of each ``g_work*`` gate two tree buffers up (``TOP_CLOCK_GATE_ADVANCE``), so that the copies are clocked about as early as the top's own leaves. Hold buffers on ``work_seen`` fell to 1,458 and the top's to 2,625 (at the tree 427, on the global routes 2,198). Setup +42.6 ps, hold +10.2 ps. The rest: ingress beats 171, the meter's ring 106, ``cfg_rdata_seen`` 86, the response copies 147, ``history`` 36, the issue stage's request fields 44. Most of the buffers on the global routes go to lift paths from about 0 ps to the 10 ps core margin, in the order of the repair's iterations.

Run c-layout-3: three levels up
-------------------------------

The same, three levels up. The top's hold buffers rose to 5,580 (``work_seen`` 2,752, the pending quanta 428, ``cfg_rdata_seen`` 232): the upper nets of the tree took the gates' load and wires, and the tree's arrivals moved for every register below them. Setup +34.6 ps, hold +10.1 ps.

Run c-layout-4: two levels up, a looser skew bound
--------------------------------------------------

Two levels up with the tree builder's skew bound at 78 ps, the bound that its own report said leaves room at 30 ps. Hold buffers 2,480, setup +19.6 ps at the end and -16.6 ps at global route. The 145 fewer buffers do not pay for 23 ps of setup, so the bound stays at 30 ps.

Run c-layout-5: flat timing, and the ports' margin
--------------------------------------------------

Flat timing of run c-layout-2's top with four of its slices (``make c-flat-timing``) failed hold by 11.2 ps at 36 ingress beats, in both modes. It counts port budgets from the mean clock arrival over every register of the flat design, 276 ps at the fast corner, while the top alone counts from its own registers' mean, about 330 ps, so the 20 ps that the top's port paths take on the global routes is too little for C. C gives them 35 ps there (``TOP_ROUTE_HOLD_MARGIN``). The top then had 2,663 hold buffers, setup +42.6 ps and hold +10.2 ps, and flat timing passed in both modes at both corners: setup +27.8 ps, hold +2.6 ps at the ports and +10.0 ps between registers, crossing paths +92.5 ps and +28.3 ps. The slice-pin paths keep 10 ps on the global routes, which the flat crossing hold of +28.3 ps supports (the design review's finding C-2).

Outcome
-------

C takes run c-layout-5's settings. The slice meets both goals. The top meets the power goal and misses the hold-buffer goal, 2,663 against 1,500, after these attempts; ``signoff/pending`` lists it with its cause. What limits it: the copies of the four work vectors capture the slices' outputs on gated leaves, and the slices launch those outputs from their earliest leaves, so each of the 1,024 copies needs about a buffer more than in A1. Ungating the copies would give back their 1.1 mW and miss the power goal instead. A gate per eight copies, driving its flops without a buffer, or a repair that removes the excess buffers on the extracted wires, were not tried.
