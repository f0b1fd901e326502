Metal-only changes
==================

A late change can be made in the spare cells of a released layout, on signal
wiring alone (the plan's Spare cells and Metal-only change sections). The
base layers, the clock tree and the M8 and M9 grid stay as released.

Release 1.2 was made so, on the base layout of commit 0ce9149: register map
revision 1 in 21 spare cells. Its files (``rule_rejected.v``, ``taps.txt`` and
one mapping for each level) stand in this folder at release 1.2's commit,
4a74978, which still builds that release. From release 1.3 the change is in
the RTL, and this folder holds no change.

Files of a change
-----------------

========================  ===================================================
File                      Contents
========================  ===================================================
``NAME.v``                the patch as a netlist of kit cells, one per spare
``taps.txt``              where each patch port meets the base layout, and
                          the cells that must stand beside a base register
``mapping_LEVEL.txt``     the spare that takes each patch cell, for a level
========================  ===================================================

Each line of ``taps.txt`` gives a patch port, a base pin and its use: ``net``
reads the net on the pin, and ``pin`` moves the pin onto the port's net. A
line ``place CELL INSTANCE`` puts a patch cell beside a base register
instead of at the mean place of its pins.

Steps
-----

1. Write the patch by hand from the RTL change, in terms of registers of the
   base, reading them by their pins and driving their D pins: synthesis
   names the base's other nets freely. The RTL change goes into ``rtl/``.
2. ``make eco-mapping BASE_COMMIT=... ECO_PATCH=eco/NAME.v
   ECO_TAPS=eco/taps.txt`` maps each patch cell onto the nearest free spare
   of its cell on the base's final database and writes the mapping, which
   is committed (and ``lorca_dfa4-eco-mapping`` for four lanes).
3. ``make metal-eco`` with the same settings applies the committed mapping,
   stops if a spare is missing, in use or of another cell, and routes again
   only the nets whose pins changed. ``make eco-netlist`` does the same on
   the placed base, without routing, for a quick netlist.
4. The level's sign-off configuration gets a ``[frozen]`` section against
   the base's final DEF, keeping the ports, pins and their order, the
   outline, placement, the clock tree and the base layers, with M8, M9, V7
   and V8 held. The final stage takes the change's database in place of the
   ECO stage's, as release 1.2's Makefile shows.

Release 1.2's trial runs showed that a patch register far from the base
register whose next value it takes misses setup by 50 ps: place such cells
beside their base register in ``taps.txt``.
