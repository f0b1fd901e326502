Sign-off of the 1.6:1 outline
=============================

The floorplan chosen at global placement (17 um channels, see
``floorplan-wide.rst``) was routed and signed off twice: first on the
earlier RTL to try the new layout and grid, then from a clean clone with the
RTL of the closure findings.

Routed trial of the wide floorplan, commit e139adb
--------------------------------------------------

The first routing, on commit ``cf0c04e``, ended with 630 router markers, all
minimum-step on M8::

    Violations left: 630 Min Step on M8.
      2 at ( 29.61 4.11 ) - ( 30.17 4.14 ): pins or wires hemmed in by obstructions or supply wires

The new M8 straps across the macros partly overlapped the pads of their own
net's via stacks, and the outline of the two had steps of a few nanometres.
The grid script now places a strap only where it leaves no step under 45 nm
(1,016 straps across the macros instead of 1,518). Commit ``e139adb``, built
from the synthesized netlist of the earlier RTL at 8 threads, then routed
with no router markers, and the whole sign-off passed every check but
``record``, whose wire length and excepted endpoints had moved with the
layout::

    PASS  drc          3 of 3 items passed, 1235 s
    PASS  slack        54 of 54 items passed, 288 s
    PASS  ir           2 of 2 items passed, 1515 s
    PASS  goals        7 of 7 items passed, 0 s
    FAIL  record       28 of 30 items passed, 0 s
            fail excepted_endpoints: 612, recorded as 716 (within 0.02)
            fail wire_length_um: 4.7729e+05, recorded as 4.5572e+05 (within 9.11e+03)

==============================  ==============================  ==============================
Figure                          1.521:1 (``ae8d029``)           1.596:1 (``e139adb``)
==============================  ==============================  ==============================
Die                             208.6 x 137.2 um, 28,612 um2    213.7 x 133.9 um, 28,623 um2
Setup slack func SS             +38.7 ps                        +35.2 ps
Hold slack func FF              +10.0 ps                        +4.8 ps
Clock latency, skew             246.4 ps, 32.2 ps               224.4 ps, 30.8 ps
Routed wire                     455.7 mm                        477.3 mm
IR drop, M9 pins at supply      1.43% (10.0 mV)                 1.54% (10.7 mV)
Power                           81.9 mW                         82.1 mW
==============================  ==============================  ==============================

Supply from bumps
-----------------

``make ir-bumps`` feeds the grid from an array of 16 um bumps, each rail at
the given pitch both ways, instead of along every M9 strap. On the
``e139adb`` layout:

=============  ==========================  ==========================
Bump pitch     VDD                         VSS
=============  ==========================  ==========================
50 um          2.58% (18.1 mV), match-     2.35% (16.5 mV), dispatcher
               list low macro              cell at the north-west corner
35 um          1.45% (10.2 mV), clock      1.93% (13.5 mV), lane 1 class
               buffer in the east strip    macro
=============  ==========================  ==========================

At 50 um the leaf macros no longer lead: on the ``ae8d029`` layout the
middle lane's leaf macros dropped 4.81% (VDD) and 4.86% (VSS). The M8
straps across the macros now carry the current of an M9 strap that no bump
covers from its neighbours.
