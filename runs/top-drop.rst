Static drop at the top
======================

Runs ``top-drop-0`` to ``top-drop-2``: power and ir of sign-off (``--only power,ir``) on the top routed again after each change of the grid script, over the routed slice of ``slice-route-2`` drawing 34.7 mW an instance. ``top-drop-0`` is the grid of ``top-route-2`` built again, and gave the figures of ``top-signoff-2``.

The top's share of the drop is 2.0%, and VSS stood at 1.97% at ``u_slice2``. The analysis feeds each net over its M9 straps and draws a slice's current at one point of each of its M6 pins, on the slice's centre line. At ``u_slice2`` that point lay 3.7 um from the nearest M7 strap of VSS, and the run along the slice's 0.416 um strap took 9.4 mV of the 13.8 mV. The V6 array under the strap, five cuts by two, took another 2 mV.

.. code-block:: text

   M6,240.6800,59.3200,M6,244.3680,59.3200,2.796e-03
   M6,240.6800,59.3200,M7,240.6800,59.3200,2.416e-03
   M6,244.3680,59.3200,M6,251.4800,59.3200,1.710e-03

The core's M7 pitch of 10.8 um does not divide the slices' spacing of 165.504 um, so each slice met the core's M7 at another place, and ``u_slice2`` and ``u_slice3`` fared worst. The slice's macro grid now lays M7 pairs of its own at the same pitch, in place of the core's over the slice, with a VDD strap on the centre line and a VSS strap 0.672 um beside it. The same pitch then brings a VDD strap within 0.8 um of the middle of the two short VDD pins above the state macros, whose points lie there. The V6 arrays got a cut every 0.08 um both ways (48 nm apart, against the kit's 45 nm), first over the slices and then in the whole core grid, where the register files draw their current up through one M7 strap of each net.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Drop VDD
     - Drop VSS
     - Global route overflow
   * - ``top-drop-0``
     - grid of ``top-route-2``
     - 1.62% (11.3 mV), at ``u_tstate2``
     - 1.97% (13.8 mV), at ``u_slice2``
     - 119
   * - ``top-drop-1``
     - slice grid: M7 pairs with VDD on the centre line, V6 cut every 0.08 um
     - 1.62%, at ``u_tstate2``; slices 0.44% at most
     - 1.40%, at ``u_tstate2``; slices 0.99% at most
     - 239
   * - ``top-drop-2``
     - core grid: V6 cut every 0.08 um too
     - 1.39% (9.7 mV), at ``u_tstate2``
     - 1.15% (8.1 mV), at ``u_tstate2``
     - 212

The slices' power stays at 34.7 mW an instance, and the power of the run is 178.2 mW. The slice itself was not changed, so its own drop stays at 0.48% and 0.44% (``slice-signoff-3``). The worst point is now the register file ``u_tstate2``, whose current climbs through M5 and three M6 straps to one M7 strap of each net. The drop rests on the analysis's point model of the slices and on the memories' stated power, so it is an estimate. A slice's real current enters along the whole of its M6 straps, so the gain at the slices is mostly one of the model.

The overflow over the adjusted capacity rose from 119 to 212 tracks, none over the full capacity, mostly on M4, M6 and M2, and stays under the route gate's 250. Detailed routing of ``top-drop-2`` ended with no violation, and sign-off's routing check passed. The flow's final corners gave +45.7 ps setup (slow) and +13.5 ps hold (fast). Sign-off's timing checks were not run on this layout, and ``runs/signoff.csv`` still holds the figures of ``top-signoff-2``, so the next whole run must renew it.
