Grid rework of both levels
==========================

Runs ``slice-ir``, ``top-grid-1`` to ``top-grid-4`` and ``top-ir3``: power and ir of sign-off (``--only power,ir``) after each change of the grid scripts, with the top routed again each time (about 2 minutes) in a build folder of its own.

The slice's drop in ``slice-signoff-2`` sat at the parameter macros, where the core's M5 pitch left each narrow memory one strap of each net. The flow through ``u_param2`` went from M6 through a single M5 strap and one via on each M4 bar.

.. code-block:: text

   M5,98.7720,24.8640,M5,98.7720,25.1440,1.160e-03
   M4,98.7720,24.8640,M5,98.7720,24.8640,4.570e-04

M5 straps every 2.16 um over every memory, joined to M6, cut the slice's drop to 0.66%. At the top, each slice is drawn as one current point on each of its M6 pins, at the slice's centre line, so that current runs along the slice's strap to the nearest M7 strap of its net.

.. code-block:: text

   M6,78.8640,113.7040,M6,79.3520,113.7040,5.328e-03
   M6,79.3520,113.7040,M7,79.3520,113.7040,4.502e-03

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Drop VDD
     - Drop VSS
     - Global route overflow
   * - ``slice-signoff-2``
     - slice grid as first built
     - 1.16% (slice)
     - 1.12% (slice)
     - 57
   * - ``slice-ir``
     - slice: M5 straps every 2.16 um over the memories
     - 0.66% (slice)
     - 0.64% (slice)
     - 82
   * - ``top-signoff-1``
     - top grid as first built, slices drawing nothing
     - 15.25%
     - 14.72%
     - 127
   * - ``top-grid-1``
     - top: M6 to M9 pairs every 10.8 um, M5 straps over the memories, slices drawing 34.8 mW each
     - 4.32%, at ``u_slice3``
     - 4.86%, at ``u_slice2``
     - 152
   * - ``top-grid-2``
     - M8 and M9 pairs every 5.4 um with 0.8 um spacing
     - not run
     - not run
     - 126, and 135 M8 and M9 spacing faults after routing
   * - ``top-grid-3``
     - the same with 1.0 um spacing
     - 3.72%
     - 5.10%
     - 126
   * - ``top-grid-4``
     - M7 pairs every 5.4 um, slice M6 pairs every 10.8 um
     - not run
     - not run
     - 297, stopped by the route gate
   * - ``top-ir3``
     - M7 back to 10.8 um, slice M6 pairs of 0.416 um every 10.8 um
     - 1.62%, at ``u_tstate2``
     - 1.97%, at ``u_slice2``
     - 119

The configuration of ``top-ir3`` was kept. The drop at the top rests on the analysis's point model of the slices and on the macros' stated power, so it is an estimate, and it leaves 0.03 points of margin on VSS.
