Four-lane floorplans judged at global placement
===============================================

The four-lane level (``lorca_dfa4``) keeps the three-lane floorplan's
scheme, and its outline follows from the four-lane netlist at 54% and 1.6:1:
die 240.95 x 150.66 um (1.599:1, 36,301 um2), core 236.63 x 146.34 um. The
lanes take 201.76 um of the width, the west and east strips 11.07 and 23.80
um, and 20.05 um of the height is left over the 126.3 um macro stack. The
plan's four-lane floorplan section derives these sizes. The open question
was where the spare height goes and what it carries.

Each floorplan ran from one synthesized netlist (55,570 cells, commit
``290bb7d``) through global placement and scan stitching with the settings
of commit ``885316a``, which differ only in ``SPARE_STRIP`` and
``STRIP_REGIONS``. The first ran at 8 threads, the others at 4. Global routes
come from one script that legalizes the placement and routes it with the
flow's layer adjustments, before any repair, so they compare floorplans and
nothing else. The pictures are written by ``scripts/picture_units.py`` from
each placed DEF.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Setup WNS / TNS, SS (ps)
     - Hold WNS, FF (ps)
     - First-route overflow (tracks)
     - Global routes (mm)
     - Overflow after rip-up
     - Worst setup path
   * - South strip, free (chosen)
     - -39.7 / -1,039
     - +2.3
     - 8,073
     - 716.0
     - 0
     - ``m_result_ready[0]`` to lane 0's FIFO count (port budget)
   * - South strip, regions
     - -83.4 / -1,917
     - +4.8
     - 108,618
     - 1,276.9
     - 5,867
     - lane 3's class macro read to its bypass register
   * - North strip, regions
     - -109.5 / -5,779
     - +0.8
     - 146,811
     - 1,340.1
     - 18,230
     - lane 0's result FIFO body
   * - North strip, free
     - -33.0 / -61
     - +4.0
     - 29,977
     - 744.2
     - 0
     - BIST address stage of lane 0

Every placement passed the floorplan check (width over height 1.599, 56.4 to
56.7% after placement, 12 chains of 1,333 or 1,334 flops).

- South strip, free (``place-four-lanes-south.png``). Each lane's cells stay
  in its channel. The dispatcher fills the west strip and the south-west
  corner. Lane 0's result FIFO sits at the north end of lane 0's channel
  (median x = 44 um), lane 1's in the south strip (x = 120 um) and lane 3's
  in the east strip, and the match queues of lanes 0 and 1 at the north end
  of lane 1's channel. The worst paths run from ``m_result_ready[0]`` (500
  ps input budget) to lane 0's FIFO across most of the die width, through
  buffers that placement has not yet sized. They are paths that repair can
  shorten, and the router meets the fewest short edges of the four.
- Regions (``place-four-lanes-regions.png``). Inclusive regions for the
  dispatcher and the result egress, each its strip and one half of the south
  strip. Global placement spread each region's members thinly over the whole
  region and pushed the lanes' own cells out of the south strip, so wire
  length rose by 78% and 5,867 tracks stayed short after 30 rounds.
- North strip with regions (``place-four-lanes-north-regions.png``): the same,
  worse, since the result pins stand on the south half of the east edge and
  the egress region lay at the north.
- North strip, free (``place-four-lanes-north.png``). The slot contexts of
  lanes 1 and 3 and the dispatcher move into the 20 um north strip, above
  the neighbouring lanes, and part of lane 2 sits in lane 1's channel. WNS is
  6.7 ps better, but the first route overflows 3.7 times as many tracks and
  wires are 4% longer, because the lanes left their channels.

The south strip without regions was taken on to routing. Its full flow gave
+29.8 ps at SS after the tree and +30.5 ps after detailed routing, with 0
router violations (see ``signoff-four-lanes.rst``).
