First routes at three lanes
===========================

Global and detailed routing of the three-lane design, signals on M2 to M7,
with the repairs at global route. Detailed routing starts only when the last
global route of the step shows no overflow and the flow SDC's setup and hold
at both corners are above -30 and -10 ps on global-route parasitics.

Overflow on M6
--------------

With the macro halos mended, the last global route still overflowed by 4 to
9 tracks, always on M6 over the leaf macros::

    comment: capacity:4 usage:5 congestion:1    bbox = (160.1700, 7.9800) - (160.7400, 8.5500)
    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

The macros' obstructions take M1 to M4, so over them M6 is the only
horizontal layer, and the grid's via stacks down to the macro straps take
some of its tracks. The reserve that the platform keeps back on every layer
(a quarter) is therefore dropped on M6 and cut to 0.15 on M5 and M7, which
are 18 to 20% used over the die (``flow/pre_global_route.tcl``). Detailed
routing judges the result: it ends with no violation.

Macro seams
-----------

The first detailed route ended with 7 violations after 16 rounds::

    violation type: Metal Spacing
        srcs: net:_013201_ inst:gen_lane\[0\].u_lane.u_leaf_lo.u_macro
        bbox = (39.8620, 86.1600) - (39.8860, 86.2080) on Layer M4
    [WARNING DRT-9910] 7 violations are left after 16 rounds; this layout does not close.

One at the top of every leaf macro and of the lower match-list macro. The
node, class and upper list macros stood on the macros below them, and each
has M4 pins 0.048 to 0.072 um above its bottom edge (``rd_out[0]``), so a wire
to such a pin lies 48 nm from the obstruction of the macro beneath. The
north row now stands 0.288 um (six M4 tracks) above the leaves, and the list
macros as far apart (``flow/outline.tcl``, ``flow/macros.tcl``). The core
grew by one row (132.84 um tall).

Extracted timing
----------------

The first timing of the routed design read hold at FF as -21.1 ps (TNS
-1,273 ps), all at macro inputs, against +15 ps at global route. The
extraction had gone to no timer: OpenROAD and the router hand extracted wires to
the timer only through a SPEF file, so wires counted as nothing (the root
clock net read 6.2 fF, its SPEF 37.1 fF). The stage reports, the clock
report and the ECO script now write and read the SPEF.

=====  ======  ==============  =============  ==============
Mode   Corner  Setup WNS (ps)  Hold WNS (ps)  Hold, no SPEF
=====  ======  ==============  =============  ==============
func   SS      +21.1           +37.5          +14.0
func   FF      +209.9          +9.5           -21.1
bist   FF      +224.7          +9.5           -21.1
shift  FF      +1958.3         +11.9          -21.1
=====  ======  ==============  =============  ==============

Every TNS is 0 on the extracted wires.
