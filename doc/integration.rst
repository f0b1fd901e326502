LORCA-DFA integration notes
===========================

LORCA-DFA is handed over as a hard block for the engine row: a flat layout
with 14 SRAM macros inside, its supply pins on M9 and its signal pins on M4
and M5 at three edges. These notes give what the parent design needs to place,
power, time and test it. The ports and registers are specified in the
interface notes, and the floorplan and clocking in the plan.

Views
-----

``make handoff`` builds every view from the final database into
``build/handoff/`` and writes a manifest with the checksum of each file.

===============================  =============================================
File                             Content
===============================  =============================================
``lorca_dfa.gds``                the final layout merged with the kit's cells
``lorca_dfa.lef``                abstract: outline, signal pins on M4 and M5,
                                 supply pins on M9, every used layer blocked
                                 over the whole block
``lorca_dfa.v``                  final netlist without fill, decap and tap
                                 cells
``lorca_dfa_slow.lib``,          timing model at SS 0.63 V 100 C, TT 0.70 V
``lorca_dfa_typical.lib``,       25 C and FF 0.77 V 0 C
``lorca_dfa_fast.lib``
``lorca_dfa.spef``               extracted wires of the final layout
``lorca_dfa_func.sdc``,          constraints of each mode as the timer holds
``lorca_dfa_bist.sdc``,          them after the clock tree, every value
``lorca_dfa_shift.sdc``          resolved
``lorca_dfa_floorplan.txt``      outline, macro places, BIST placement and pin
                                 spans, read from the final DEF
``manifest.txt``                 SHA-256 of every file above
===============================  =============================================

The abstract is read back in a fresh session with the kit's technology LEF,
and every port of the design must appear as a pin with its direction and use,
with the supplies on M9 alone (``make handoff-fault`` shows the check failing
on a broken copy).

The timing models are written from the functional mode's constraints with
extracted wires, one corner a session. They carry no driving cell and no load,
so the parent's own drivers and loads apply. They do include the block's OCV
derates (5%, and 10% on the SRAM macros), so the parent must not derate the
block's arcs again. The model writer leaves out the ``set_max_delay`` and
the hold false paths between ``clk`` and ``pclk``, so arcs across the two
clocks come out tighter than the block's own constraints, which the block
meets on its own. The kit's extraction rules hold a single RC model, so one SPEF serves
every corner. Every figure that passes through an SRAM rests on the macros'
abstract views, which are typical only, so it is an estimate.

Outline and pins
----------------

The die is 208.60 x 137.16 um and the core 204.28 x 132.84 um, inset
2.16 um on every side (floorplan record of the final layout of commit
``ae8d029``, written by ``make handoff``). The macros stand in two rows: the
six leaf macros (``fakeram_256x128``, 16.72 x 84 um) along the south edge of
the core, and
the node, class and low match-list macros (42 um tall) above them, with the
high match-list macro below the low one in the east strip. Each lane's west
column is mirrored (MY) and its east column is not, so that both face the
lane's channel.

The block is a rectangle with no cut-outs. Signals are routed on M2 to M7
inside it and M8 and M9 carry its supply grid, and the abstract blocks every
layer over the whole block, so the parent routes nothing across it. Pins sit
on the die edge and face their neighbours in the engine row:

==========================  ======  =====  =========================================
Interface                   Edge    Layer  Span along the edge (um)
==========================  ======  =====  =========================================
``s_axis_*`` (94 pins)      west    M4     16.0 to 121.2, spread evenly
``m_result_*`` (84)         east    M4     3.4 to 42.9, lane by lane from the south
``m_match_*`` (145)         east    M4     45.5 to 127.2, beside the match lists
``apb_*`` (85)              north   M5     86.1 to 123.3
``clk``, ``pclk``, resets   north   M5     106.4 to 107.6
``bist_*`` (3)              north   M5     108.7 to 109.5
``scan_*`` (26)             north   M5     10.4 to 198.2, each chain's pair above
                                           its slice of the die
==========================  ======  =====  =========================================

The south edge has no pins, so the block can abut a neighbour there.

Supply
------

VDD and VSS are pins on every M9 strap, 1.2 um wide and running the whole
height of the core, 18 of VDD and 17 of VSS. M8 straps across the core join
the straps of each net into a mesh. The sign-off's IR analysis holds every M9
pin at the supply, so the block's figure assumes that the parent's grid
contacts every strap along its length. The drop in the parent's grid adds to
it, within the 3% budget of each rail.

Fed from a sparse bump array instead (one 16 um bump of each rail every
50 um, ``make ir-bumps``), the drop exceeds the budget at the middle lane's
leaf macros, which sit 20 um from the nearest bump row (see the clean rebuild
record under ``runs/``). The parent must contact the straps more densely than
that, or the grid over the leaf macros must be strengthened first.

Clocks, resets and port timing
------------------------------

=========  ========  ====================================================
Clock      Period    Notes
=========  ========  ====================================================
``clk``    1.0 ns    5.0 ns in scan shift; also clocks the APB domain there
``pclk``   10 ns     asynchronous to ``clk``
=========  ========  ====================================================

Every port is timed against a clock that arrives at the block's pin, with the
block's own insertion delay inside the figures. The block was closed with these
budgets, which are the parent's share of each cycle:

=================================  =========  ============================
Ports                              Clock      External delay (max), ns
=================================  =========  ============================
``s_axis_*``                       ``clk``    0.45 in, 0.45 out
``m_result_*``, ``m_match_*``      ``clk``    0.50 in, 0.50 out
``apb_*``                          ``pclk``   4.0 in, 4.0 out
``presetn``                        ``pclk``   5.0
``rst_n``, ``bist_start``, scan    ``clk``    0.50 in, 0.50 out
=================================  =========  ============================

The minimum external delay is zero on every port. Every output is driven from
a register. Each reset passes through its own
synchronizer, so ``rst_n`` and ``presetn`` may fall at any time, but a clock
must run while its reset is low.

Latency and throughput
----------------------

The testbench measures these at the ports, in the sign-off's bench run of
the clean rebuild of commit ``ae8d029``:

=====================================  ===========================================
Figure                                 Value
=====================================  ===========================================
Port latency at an idle lane           11 ``clk`` cycles from the accepted beat to
                                       its first result at the east port, on
                                       every lane
Per-stream state loop                  6 cycles a byte, so a stream alone walks
                                       0.1667 bytes a cycle
Throughput                             3.000 bytes a cycle with 18 streams
                                       interleaved at the port
Match reports                          1.000 a cycle with every byte accepting
=====================================  ===========================================

The latency and the loop are fixed by the pipeline, so they hold at every
corner. A stream sent as back-to-back beats holds the ingress port, so the
parser must interleave streams to reach the throughput. An APB access adds
about six ``pclk`` cycles of wait states while it crosses to the core and
back.

Modes
-----

Functional mode holds ``scan_en`` and ``scan_mode`` low. BIST runs inside
functional mode: a rising edge on ``bist_start`` (or the BIST start bit)
starts March C- on every macro at once while the engine is disabled and idle,
and ``bist_done`` with ``bist_pass`` give the outcome after 2,560 operations.
A march leaves every macro at zero, so the rules must be reloaded.

Scan mode holds ``scan_mode`` high. The 12 chains then shift on ``clk`` at
200 MHz with ``scan_en`` high and capture with it low, the APB domain takes
``clk`` through the test clock mux, the reset synchronizers are bypassed, and
each SRAM's read data comes from its bypass register. The chains start and
end at ``scan_in[i]`` and ``scan_out[i]`` on the north edge, each above the
slice of the die that it covers. ATPG reads the chain order from the final
netlist.

BIST placement
--------------

``mbist_ctrl`` broadcasts the march commands, and each macro's wrapper holds
its own collar, which compares the read word and keeps the fail bit. The
placer put the controller's registers along the north row of macros and each
lane's collar registers in that lane's channel at the height of the north
row, where the commands arrive. The floorplan record gives their extent in the
final layout of commit ``ae8d029``:

=================================  ======  ====================================
Cells                              Count   Extent (um)
=================================  ======  ====================================
Controller (``mbist_ctrl``)         63      (49.3, 88.0) to (135.2, 131.2)
Collars of lane 0                  64      (41.1, 91.3) to (59.7, 106.9)
Collars of lane 1                  64      (88.7, 77.5) to (136.7, 101.5)
Collars of lane 2                  64      (133.8, 91.0) to (152.0, 111.2)
Collars of the match lists         32      (149.7, 92.9) to (186.4, 126.1)
=================================  ======  ====================================

The counts are the cells that keep their RTL names after flat synthesis (the
flops and the wrappers' kit cells). Lane 1's collars reach east into lane 2's
channel.
