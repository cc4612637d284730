Placement at 48 groups
======================

Runs ``top-place-open``, ``slice-place-48`` and ``top-place-48``.

The first top placement let the placer spread the top's cells into the plain channels between the slices and under the notch. Paths from the slice ports to the top's registers then crossed the channels twice, and the flow reported a worst setup slack of -228 ps with a TNS of -22,723 ps. The floorplan script now puts soft placement blockages over every channel, so that the top's logic stays in the top region and the channels are left to the buses, while repair buffers can still go there. The top then placed with positive slack.

With ``NUM_GROUPS`` at 48 the slice outline, derived from the measured cell area, is a 149.0 x 108.0 um core, planned at 53.7% and placed at 55.3%. The top's die is 476.5 x 239.2 um with a notch of 229.0 x 115.0 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup slack (ps)
     - TNS (ps)
   * - ``top-place-open``
     - -228
     - -22,723
   * - ``slice-place-48``
     - +50.8
     - 0
   * - ``top-place-48``
     - +81.7
     - 0

The wire count of the floorplan script at the channel cuts, with the slice pins taken from its abstract and the slices' M6 straps at 3.1% of the M6 tracks:

.. list-table::
   :header-rows: 1

   * - Cut
     - Wires
     - Channel tracks
     - Tracks over slices
     - Use
   * - S0/S1 channel, east end
     - 828
     - 624
     - 3,400
     - 0.21
   * - S1/S2 channel
     - 60
     - 642
     - 0
     - 0.09
   * - S2/S3 channel
     - 9
     - 642
     - 0
     - 0.01
   * - under the notch, inner corner
     - 601
     - 624
     - 1,700
     - 0.26
   * - top region, south edge
     - 828
     - 6,046
     - 0
     - 0.14

Not checked: slack split by corner, hold, global routing and its overflow at the cuts. The top was timed with the slice's abstract from its placed database, so paths inside the slices were not part of the top's figures, and no flat timing was run.
