Outline at 1.6:1, floorplans judged at global placement
========================================================

With three lanes the die was 1.521:1, because a north strip 6.5 um tall sat
on top of the 126.3 um macro stack and set the core's height. The locked
limits now also hold the die area goal of 28,100 to 29,100 um2, which 54% of
the present cell area gives within about 1.7%.

The new outline keeps 54% and puts the die at 1.6:1 (213.7 x 133.9 um,
1.596:1, 28,623 um2). The core is then 129.6 um tall, which leaves 3.3 um
over the stack. The north strip keeps the pin buffers, the clock roots and
the chain ends. The APB slave, bridge, control registers and BIST controller
are sized into the west strip, and the APB and BIST pins move over the west
strip. The 5.1 um of extra width and the strip's old area go to the strips
and the channels. The derivation is in the plan's floorplan section.

Each floorplan ran from the same synthesized netlist (commit ``ae8d029``'s
RTL, unchanged since) through global placement and scan stitching, at 4
threads, with the settings of commit ``cf0c04e`` and the channel width as
the only difference. Global routes come from one script that legalizes the
placement and routes it with the flow's layer adjustments, before any
repair, so they compare floorplans and nothing else.

.. list-table::
   :header-rows: 1

   * - Channel
     - West, east strip (um)
     - Setup WNS / TNS, SS (ps)
     - Hold WNS, FF (ps)
     - First-route overflow (tracks)
     - Global routes (mm)
     - Worst setup path
   * - 13 um (1.521:1, ``ae8d029``)
     - 20.84, 44.12
     - +8.4 / 0
     - -1.0
     - 33,442
     - 585.2
     - dispatcher ``recent`` to ``dlv_state``
   * - 13 um
     - 28.40, 41.69
     - -19.8 / -34.3
     - -0.5
     - 52,865
     - 626.7
     - lane 2 slot head, placed in the east strip, to the lane's class macro
   * - 15 um
     - 25.54, 38.55
     - -34.0 / -60.0
     - -0.1
     - 46,468
     - 610.2
     - dispatcher ``entry_tag`` to ``dlv_valid``
   * - 17 um
     - 22.68, 35.41
     - +15.6 / 0
     - -0.0
     - 37,981
     - 604.8
     - ``m_result_ready[0]`` to its FIFO head (port budget)
   * - 19 um
     - 19.76, 32.33
     - +2.5 / 0
     - +1.7
     - 34,370
     - 606.7
     - dispatcher ``entry_tag`` to ``dlv_valid``

Every placement ended with no overflow after the router's rip-up rounds, and
every one passed the floorplan check (width over height 1.596, 56.6% after
placement).

The pictures (cells shaded by unit) show the cause. With 13 um channels a
lane's 1,425 um2 of cells fill 87% of its channel, so global placement spills
a lane's slot contexts into the strips: in the 1.521:1 layout lane 0 went west
and lanes 1 and 2 east; with the wider core at 13 um, lanes 1 and 2 also took
the south of the widened west strip, 100 um and more from their macros. The
worst path of that floorplan starts at such a register. Wider channels keep
each lane beside its macros. At 17 um the lanes stay in their channels except
for part of lane 0 in the west strip and part of lane 2 in the south of the
east strip, and the worst path is a port budget. At 19 um the strips get
narrow enough that the dispatcher's paths lead again. The control units go
to the north ends of the lane channels under the north pins, not to the west
strip: the control registers write every lane and read counters from both
strips.

The 17 um channel has the best slack and the shortest routes of the new
outline, so it is the floorplan that goes on to routing.

.. image:: place-wide-channels.png
   :width: 100%

Placement of the 17 um floorplan, cells shaded by unit
(``scripts/picture_units.py`` on the placed DEF).

Not judged here: clock tree and repair effects, and the power grid, whose M8
straps across the macros were already in every trial (1,518 straps added,
675 vias to M9, before the minimum-step rule cut them to 1,016). The routed
design later also keeps the north strip over the macro stack for buffers
(``signoff-wide.rst``), after lane 2's slot contexts placed there had
overflowed its M2 and M4 tracks.
