Placement, three lanes
======================

Flow through global placement at ``LANES`` = 3, with scan flops swapped in
and 12 chains stitched. Timing is at SS with ideal clocks, placement
parasitics, 30 ps setup uncertainty and 5% OCV, in every sign-off mode and
with the flow's own SDC.

Outline 209.0 x 136.9 um (1.527), core 204.7 x 132.6 um. Standard-cell
utilization is 54.0% at the floorplan. With three lanes the two-row macro
stack sets the core height, so the outline at 54% is 1.527:1 against the
specification's 1.6:1 (listed as ``floorplan-aspect`` in the pending list).

First run (commit ``59a28a1``)
------------------------------

The constraint check stopped the flow::

    Warning: There are 2533 unconstrained endpoints.
    place: constraint fault in mode func

The scan bypass registers had lost their reset, and their clock gate with
it the reset term of its enable, so in func mode (``scan_mode`` = 0 by case
analysis) the gate passed no clock. Their own D pins and the scan inputs that
follow them in the chains were left unconstrained. The gate opens in reset
again (commit ``25a96a4``), so the registers keep a clock in every mode.

With that change alone the worst path was the read-word decode::

    gen_lane[2].u_lane.read_word_q[14]$_DFF_P_/D   907.7  957.1  -49.4 (VIOLATED)

It ran from ``tok_target_q`` through a five-level decode of target and word
and a 4:1 word mux behind the macro read. The decode is now a one-hot
register loaded with the token (commit ``25a96a4``).

Second run (commit ``25a96a4``)
-------------------------------

======  =========  =========  ==========  ==========
Mode    Setup WNS  Setup TNS  Hold WNS    Hold WNS
        SS (ps)    SS (ps)    SS (ps)     FF (ps)
======  =========  =========  ==========  ==========
func    -1.2       -1.2       +19.9       +1.1
bist    -1.2       -1.2       +19.9       +1.3
shift   +1497.9    0          +19.9       +1.1
flow    -1.2       -1.2       +19.9       +1.1
======  =========  =========  ==========  ==========

The one path below zero ends at ``u_dispatcher.release_tag[1]``. Cells:
49,078 standard cells and 14 macros (33,538 logic, 13,499 inverters, 2,041
buffers), SLVT 4.6% of cells, utilization after placement within its band,
global placement overflow 0.099. The 12 chains run from ``scan_in`` to
``scan_out``, each within 5% of the longest.

Third run, CI on a clean clone (commit ``aad0ca7``)
---------------------------------------------------

This run adds the row gap of 0.288 um between the leaf and north macro rows
(a wire to a macro's bottom-edge M4 pin broke spacing to the abutted macro
below) and a macro halo equal to the rows' halo, since the platform's 10 um
halo had left global placement about 4 um of each 13 um channel. It also
carries the shared SRAM access module. Outline 208.6 x 137.2 um (1.521), core
204.3 x 132.8 um, utilization 54.0% at the floorplan.

======  =========  =========  ==========  ==========
Mode    Setup WNS  Setup TNS  Hold WNS    Hold WNS
        SS (ps)    SS (ps)    SS (ps)     FF (ps)
======  =========  =========  ==========  ==========
func    +14.4      0          +19.5       -1.3
bist    +14.4      0          +19.5       -1.2
shift   +1591.4    0          +19.5       -1.3
flow    +14.4      0          +19.5       -1.3
======  =========  =========  ==========  ==========

The worst setup path ends at ``u_dispatcher.dlv_state[8]``. Hold at FF is
read before any hold repair, with ideal clocks. Cells: 48,829 standard
cells and 14 macros, SLVT 5.2% of cells, global placement overflow 0.099.
Chain lengths 1,057 and 1,058 flops, all 12,688 flops in a chain. The placed
netlist was proved equal to the RTL in 15 s, and the early constraint check
passed (sdc 30 of 30, constrained 26 of 26, exceptions 3 of 3).

Not judged at this stage: the clock tree, routing, parasitics from
extraction, IR drop and DRC.
