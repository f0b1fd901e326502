Placement at three lanes: chain ends and macro halos
====================================================

Two faults of the placement flow showed once ``LANES`` went to 3 (commits
``59a28a1`` to ``25a96a4``).

Chain ends
----------

Stitching stopped::

    Error: global_place.tcl, 78 chain 3 ends on synchronizer stages only

The stitcher swapped the last two flops of a chain while the last was a
synchronizer's first stage. Chain 3 ended in the north strip on a run of
such stages, where swapping neighbours only moved one first stage past
another. The flop nearest the end that is no first stage now moves to the
end (up to 32 places back). All 12 chains then ended on ordinary flops, and
the floorplan check's chain tests pass.

Macro halos
-----------

Global routing overflowed by 181 tracks (178 of them on M6), with the router's
estimate at 104% of what detailed routing can fill in the lane channels.
Global placement had said why::

    [INFO GPL-0019] Utilization:                    85.287 %
    [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
    [INFO GPL-1004] Minimum Feasible Density        0.8925 (cell_area / free_area)

The free area was 8,983 um2 against 14,148 um2 of core outside the macros.
The macro placer step, which only follows the hook's placement, puts a soft
placement blockage of its halo around each macro (the platform's 10 um,
which came out 4.3 um past each edge). In the 13 um lane channels that left
global placement about 4 um, and the cells went there at 89% density.
``MACRO_PLACE_HALO`` is now the rows' own halo (1.08 by 0.54 um).

=============================  =========  =========
Figure                         Before     After
=============================  =========  =========
GPL free area (um2)            8,983      12,801
Minimum feasible density       0.893      0.625
Global route overflow          181        7
=============================  =========  =========

The seven tracks left lay on M6 over the leaf macros, on edges that still
had free tracks (see the routing record).
