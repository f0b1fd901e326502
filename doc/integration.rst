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

=================================  =============================================
File                               Content
=================================  =============================================
``lorca_dfa.gds``                  the final layout merged with the kit's cells
``lorca_dfa.lef``                  abstract: outline, signal pins on M4 and M5,
                                   supply pins on M9, every used layer blocked
                                   over the whole block
``lorca_dfa.v``                    final netlist without fill, decap and tap
                                   cells
``lorca_dfa_slow.lib``,            timing model of functional mode at SS 0.63 V
``lorca_dfa_typical.lib``,         100 C, TT 0.70 V 25 C and FF 0.77 V 0 C
``lorca_dfa_fast.lib``
``lorca_dfa_shift_slow.lib``,      timing model of scan shift mode at the same
``lorca_dfa_shift_typical.lib``,   corners
``lorca_dfa_shift_fast.lib``
``lorca_dfa.spef``                 extracted wires of the final layout
``lorca_dfa_func.sdc``,            constraints of each mode as the timer holds
``lorca_dfa_bist.sdc``,            them after the clock tree, every value
``lorca_dfa_shift.sdc``            resolved
``lorca_dfa_floorplan.txt``        outline, macro places, extents of the BIST
                                   controller and of each collar, and pin spans,
                                   read from the final DEF
``lorca_dfa_scan.txt``             the 12 scan chains as traced in the final
                                   netlist: ports, length, inversions and every
                                   flop from ``scan_in`` to ``scan_out``
``lorca_dfa_bist.txt``             the macro and its place for each bit of
                                   ``BIST_FAIL``
``lorca_dfa_spares.txt``           every spare cell with its cell, centre and
                                   state (free or used), from release 1.2
``manifest.txt``                   SHA-256 of every file above
=================================  =============================================

The abstract is read back in a fresh session with the kit's technology LEF,
and every port of the design must appear as a pin with its direction and use,
with the supplies on M9 alone (``make handoff-fault`` shows the check failing
on a broken copy).

The timing models are written from each mode's constraints with extracted
wires, one corner a session. The functional model holds ``scan_en`` and
``scan_mode`` low, so it has no arc on either, and the parent times its scan
enable and the chains at 200 MHz with the shift model instead. Neither model
has an arc on ``apb_penable``, which no logic reads. The models carry no
driving cell and no load, so the parent's own drivers and loads apply. They
do include the block's OCV
derates (5%, and 10% on the SRAM macros), so the parent must not derate the
block's arcs again. The model writer leaves out the ``set_max_delay`` and
the hold false paths between ``clk`` and ``pclk``, so arcs across the two
clocks come out tighter than the block's own constraints, which the block
meets on its own. The kit's extraction rules hold a single RC model, so one SPEF serves
every corner. Every figure that passes through an SRAM rests on the macros'
abstract views, which are typical only, so it is an estimate.

Outline and pins
----------------

The die is 213.73 x 133.92 um (1.596:1) and the core 209.41 x 129.60 um,
inset 2.16 um on every side (floorplan record of the final layout of commit
``1539661``, written by ``make handoff``). The macros stand in two rows: the
six leaf macros (``fakeram_256x128``, 16.72 x 84 um) along the south edge of
the core, and the node, class and low match-list macros (42 um tall) above
them, with the high match-list macro below the low one in the east strip. Each lane's west
column is mirrored (MY) and its east column is not, so that both face the
lane's channel.

The block is a rectangle with no cut-outs. Signals are routed on M2 to M7
inside it and M8 and M9 carry its supply grid, and the abstract blocks every
layer over the whole block, so the parent routes nothing across it. Pins sit
on the die edge and face their neighbours in the engine row:

==========================  ======  =====  =========================================
Interface                   Edge    Layer  Span along the edge (um)
==========================  ======  =====  =========================================
``s_axis_*`` (94 pins)      west    M4     15.7 to 118.2, spread evenly
``m_result_*`` (84)         east    M4     3.4 to 42.9, lane by lane from the south
``m_match_*`` (145)         east    M4     45.5 to 127.2, beside the match lists
``pclk``, ``presetn``       north   M5     2.4 to 2.7, over the west strip
``apb_*`` (85)              north   M5     3.1 to 35.4, over the west strip
``bist_*`` (3)              north   M5     35.8 to 36.5
``clk``, ``rst_n``          north   M5     106.0 to 106.4, in the middle
``scan_*`` (26)             north   M5     36.9 to 203.2, each chain's pair above
                                           its slice of the die, ``scan_en``
                                           and ``scan_mode`` in the middle
==========================  ======  =====  =========================================

The south edge has no pins, so the block can abut a neighbour there.

Supply
------

VDD and VSS are pins on every M9 strap, 1.2 um wide and running the whole
height of the core, 17 of VDD and 16 of VSS. M8 straps join the straps of
each net into a mesh, across the core and across the macros. The 3% static
drop budget of each rail is shared: the block takes 2% and leaves 1% to the
parent's grid and bumps.

The sign-off's IR analysis holds every M9 pin at the supply, which is the
block's own drop: 1.20% on VDD (8.4 mV, at a clock leaf buffer) and 1.50%
on VSS (10.5 mV, at a match engine register at the east edge), in the
``--record`` run of release 1.5 (``runs/release-1.5.rst``).

Fed instead from an array of 16 um bumps, each rail's bumps a pitch apart
both ways and each bump contacting every strap of its rail beneath it
(``make ir-bumps BUMP_PITCH=...``), on the release 1.5 layout at 35 um and
on release 1.3's at 50 um:

===========  ====================================  ====================================
Bump pitch   VDD                                   VSS
===========  ====================================  ====================================
50 um        2.57% (18.0 mV), match-list low       2.32% (16.3 mV), match-list high
             macro                                 macro
35 um        1.39% (9.7 mV), clock leaf buffer     1.93% (13.5 mV), lane 1 class macro
===========  ====================================  ====================================

The parent must therefore feed each rail from bumps at 35 um or closer (or
from a grid that contacts every M9 strap at least as densely), so that the
block stays within its 2% share. At 50 um the block alone takes 2.57% of the
budget. These figures rest on the macros' assumed currents (3 mW for an
active leaf macro, 1.5 mW for the others) and are estimates.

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
must run while its reset is low. Each reset must stay low for at least one
cycle of its clock.

Latency and throughput
----------------------

The testbench measures these at the ports, in the sign-off's bench run of
the clean rebuild of commit ``1539661``:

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
slice of the die that it covers. Leaving scan mode, assert ``rst_n`` and
``presetn`` and reload the rules: in scan mode, scanned registers drive the
macros' enables, so shift and capture can write the rule image.

ATPG takes the chains from ``lorca_dfa_scan.txt``. ``make handoff`` traces
each chain in the final netlist from ``scan_in[i]`` through every SI pin, and
through the buffers and inverters on the way, to ``scan_out[i]``, and fails if
the trace differs from the list that stitching wrote in a flop or in the order,
or if a scan flop lies on no chain. SDFH stores what SI gives it and drives
only QN, so every flop inverts the shifted value once. Repair put inverters on
some chains in pairs, so a chain with an odd number of flops delivers its
input inverted. The chains in the final layout of commit ``1539661``
(``make handoff``):

=====  =====  ==========  =====================
Chain  Flops  Inversions  ``scan_out[i]``
=====  =====  ==========  =====================
0      1057   1059        inverted
1      1057   1057        inverted
2      1058   1058        not inverted
3      1057   1063        inverted
4      1057   1057        inverted
5      1058   1058        not inverted
6      1057   1059        inverted
7      1057   1057        inverted
8      1058   1058        not inverted
9      1057   1057        inverted
10     1057   1057        inverted
11     1058   1058        not inverted
=====  =====  ==========  =====================

BIST placement
--------------

``mbist_ctrl`` broadcasts the march commands, and each macro's wrapper holds
its own collar, which compares the read word and keeps the fail bit. The
placer put the controller's registers in the north halves of lanes 1 and 2's
channels and each lane's collar registers in or beside that lane's channel at
the height of the north row, where the commands arrive. The floorplan record
gives their extent in the final layout of commit ``1539661``:

=================================  ======  ====================================
Cells                              Count   Extent (um)
=================================  ======  ====================================
Controller (``mbist_ctrl``)         63      (111.0, 86.9) to (164.1, 123.7)
Collars of lane 0                  64      (46.2, 87.2) to (115.7, 120.7)
Collars of lane 1                  64      (93.7, 88.0) to (116.2, 112.6)
Collars of lane 2                  64      (143.7, 68.3) to (161.5, 98.0)
Collars of the match lists         32      (162.4, 84.8) to (198.7, 90.7)
=================================  ======  ====================================

The counts are the cells that keep their RTL names after flat synthesis (the
flops and the wrappers' kit cells). The class and node collars of lane 0
reach east into lane 1's channel. The record also gives the extent of each
collar alone.

Bit *m* of ``BIST_FAIL`` registers the fail bit of one collar, four bits a
lane from lane 0 (class, node, leaf low, leaf high) and then the two match-list
macros, as the controller's ports give them. ``make handoff`` follows each bit
back through the final netlist from the controller's ``fail_q`` register to
the collar flop that feeds it, fails if that is another collar, and writes the
macro of each bit to ``lorca_dfa_bist.txt``. The read path from ``fail_q`` to
the register is taken from the RTL. In the final layout of commit ``1539661``
(``make handoff``):

===  ===================================  ===================  ================  ======
Bit  Macro                                Cell                 Placed at (um)    Orient
===  ===================================  ===================  ================  ======
0    ``gen_lane[0].u_lane.u_class``       ``fakeram7_256x32``  (66.97, 86.45)    R0
1    ``gen_lane[0].u_lane.u_node``        ``fakeram_256x64``   (24.89, 86.45)    MY
2    ``gen_lane[0].u_lane.u_leaf_lo``     ``fakeram_256x128``  (24.89, 2.16)     MY
3    ``gen_lane[0].u_lane.u_leaf_hi``     ``fakeram_256x128``  (58.61, 2.16)     R0
4    ``gen_lane[1].u_lane.u_class``       ``fakeram7_256x32``  (117.41, 86.45)   R0
5    ``gen_lane[1].u_lane.u_node``        ``fakeram_256x64``   (75.33, 86.45)    MY
6    ``gen_lane[1].u_lane.u_leaf_lo``     ``fakeram_256x128``  (75.33, 2.16)     MY
7    ``gen_lane[1].u_lane.u_leaf_hi``     ``fakeram_256x128``  (109.05, 2.16)    R0
8    ``gen_lane[2].u_lane.u_class``       ``fakeram7_256x32``  (167.85, 86.45)   R0
9    ``gen_lane[2].u_lane.u_node``        ``fakeram_256x64``   (125.77, 86.45)   MY
10   ``gen_lane[2].u_lane.u_leaf_lo``     ``fakeram_256x128``  (125.77, 2.16)    MY
11   ``gen_lane[2].u_lane.u_leaf_hi``     ``fakeram_256x128``  (159.49, 2.16)    R0
12   ``u_match_engine.u_list_lo``         ``fakeram_256x64``   (176.21, 86.45)   MY
13   ``u_match_engine.u_list_hi``         ``fakeram_256x64``   (176.21, 44.16)   MY
===  ===================================  ===================  ================  ======

Each macro is the wrapper's ``u_macro``, and its place is the lower-left
corner of its outline.

Parent trial
------------

``make handoff`` ends with a parent built from the views alone, as an
integrator would build it: the kit's technology and cell LEFs, the abstract,
the timing models, and the port declarations of the block's netlist as a
black box. The trial writes the parent's netlist into
``build/flow/handoff/parent/``. Two instances stand side by side at the same
height, as in the engine row, with a parser stage to the west and a policy
stage to the east, each a column of stand-in flops (``DFFHQNx1``), and a
channel above the blocks for the stand-ins of the north pins:

=========================  ================================================
Item                       Value
=========================  ================================================
Die                        501.12 x 149.04 um, core inset 2.16 um
Blocks                     at x = 25.92 and 263.52 um, 23.87 um apart
North channel              10.80 um above the blocks
Pins on each block         5 west, 6 east, 10 north (APB and scan), the two
                           clocks and the M9 supply straps
Parent grid                Pad straps 2.4 um wide every 21.6 um across the
                           row, with V9 onto every M9 strap of the blocks,
                           and M9 straps of its own in the stages and the gap
=========================  ================================================

The parser feeds both blocks and the policy stage takes the egress of both,
so the wires to the far block run through the channel and the gap. The trial
fails if a pin is left open, if a wire reaches a pin only across a block's
obstructions, or if a supply strap of a block gets no via. In the final layout
of commit ``1539661`` (``make handoff``):

=============================  ===========================================
Check                          Result
=============================  ===========================================
Signal pins reached            42 of 42, no wire across a block
Clock pins                     ``clk`` and ``pclk`` reach both blocks
Supply straps joined           33 of 33 on each block (17 VDD, 16 VSS)
Router violations left         none
=============================  ===========================================

The abstract blocks every layer over the whole block, its own pins included,
and the router still reached every pin at the die edge and placed the vias
on the M9 straps. OpenROAD's own detailed router, run once outside the flow
on an earlier version of this parent, also found access to every pin and left
no violation.

The parent is then timed through the model of each mode at SS and at FF, one
corner a session, with ideal clocks at the block's periods and uncertainty and
with the slew that the block's clock port had at sign-off. The trial fails if
a trial pin has no setup and hold arc (an input) or no clock-to-output arc (an
output) in the model of the mode, or if the fast model's clock-to-output is
not at least a tenth below the slow one's. Each figure counts from the clock
edge at the block's clock pin: for an input the latest arrival that setup
allows or the earliest change that hold allows, for an output the
clock-to-output. The sign-off figure is the same quantity, taken from the
sign-off's slack on the port, the port's budget and the clock arrivals in the
sign-off's reports. The sign-off records the worst path of each endpoint
alone, and it holds no hold path of ``apb_psel``, so ``apb_paddr[0]`` gives
the north interface's earliest change. Times in ps, from ``make handoff`` on
the final layout of commit ``1539661`` and its sign-off:

======  ====  ======================  ================  ======  ==========  ==========
Mode    PVT   Pin                     Figure            Parent  Sign-off    Difference
======  ====  ======================  ================  ======  ==========  ==========
func    SS    ``s_axis_tkeep[7]``     latest arrival    735.4   737.2       -1.8
func    SS    ``s_axis_tkeep[7]``     earliest change   93.1    103.8 (e)   -10.7
func    SS    ``m_result_data[0]``    clock-to-out max  397.4   415.6 (e)   -18.2
func    SS    ``m_result_data[0]``    clock-to-out min  366.5   403.0       -36.5
func    SS    ``apb_psel``            latest arrival    9597.0  9602.6      -5.6
func    SS    ``apb_paddr[0]``        earliest change   92.5    103.3       -10.8
func    FF    ``s_axis_tkeep[7]``     latest arrival    872.9   868.4       +4.5
func    FF    ``s_axis_tkeep[7]``     earliest change   81.5    86.6 (e)    -5.1
func    FF    ``m_result_data[0]``    clock-to-out max  209.9   214.9 (e)   -5.0
func    FF    ``m_result_data[0]``    clock-to-out min  199.6   219.5       -20.0
func    FF    ``apb_psel``            latest arrival    9812.3  9811.1      +1.2
func    FF    ``apb_paddr[0]``        earliest change   70.1    75.1        -5.0
shift   SS    ``scan_en``             latest arrival    4332.3  4348.0      -15.7
shift   SS    ``scan_en``             earliest change   135.4   142.2       -6.9
shift   SS    ``scan_in[0]``          latest arrival    4973.3  4984.1      -10.8
shift   SS    ``scan_in[0]``          earliest change   99.1    109.5       -10.4
shift   SS    ``scan_out[0]``         clock-to-out max  413.4   406.8       +6.6
shift   SS    ``scan_out[0]``         clock-to-out min  396.8   415.0       -18.2
shift   FF    ``scan_en``             latest arrival    4650.1  4655.8      -5.7
shift   FF    ``scan_en``             earliest change   86.1    88.4        -2.3
shift   FF    ``scan_in[0]``          latest arrival    4998.1  5002.4      -4.3
shift   FF    ``scan_in[0]``          earliest change   86.4    89.8        -3.4
shift   FF    ``scan_out[0]``         clock-to-out max  222.6   216.1       +6.5
shift   FF    ``scan_out[0]``         clock-to-out min  213.0   224.6       -11.6
======  ====  ======================  ================  ======  ==========  ==========

The west and east pins are those of the instance beside their stand-ins
(``u_dfa0`` west and north, ``u_dfa1`` east). No arc is missing, and the fast
model's clock-to-output of ``m_result_data[0]`` is 210 ps against 397 ps in
the slow one, so the fast model has the fast delays. The differences come
from the boundary conditions, which the parent sets itself:

- The stand-in flops drive the west and north pins with a slew of about
  40 ps, against 15 ps from the sign-off's driving cell, which raises the
  model's setup time (by about 10 ps at SS on the layout of commit
  ``ae8d029``).
- The egress stand-in loads ``m_result_data[0]`` with about 1 fF against the
  sign-off's 10 fF, which shortens the clock-to-output (by about 22 ps at
  SS on the layout of commit ``ae8d029``, where it was measured).
- The sign-off's reports hold no output path, so an output's sign-off figure
  lacks the reconvergence credit between the launching register and the
  budget's reference register. This narrows the sign-off's span between max
  and min, and the ``scan_out[0]`` rows show its size.
- Rows marked (e) take the early clock arrival at the reference register of
  ``clk`` from its recorded nominal arrival under the early derate, since the
  functional hold reports hold no input path of ``clk``.

Hold figures agree within 11 ps, and the parent should keep a hold margin of
its own at the block's pins.

``make handoff-fault`` shows each check failing on a broken input: a
stitching list with two flops of chain 5 swapped, a DEF in which the class and
node collars' fail flops trade names, an abstract whose ``apb_psel`` pin lies
10 um inside the block (the router then wires it across the block and the
trial reports it unreached), a slow model without the arcs of
``s_axis_tkeep[7]``, and a fast model that is a copy of the slow one.

The trial compares the model with the sign-off of the same final DEF, so
``make handoff`` needs ``make signoff`` first and fails when the sign-off
judged another layout.

Release 1.3: both levels laid out again
---------------------------------------

Release 1.3 of both levels is laid out from the revision-1 RTL, with the
spare cells, rather than changed in metal as release 1.2 was. The register
map is revision 1 as in release 1.2: ``ID`` reads ``0x1DFA0113`` at three
lanes and ``0x1DFA0114`` at four, and ``STATUS`` bit 6 ``RULE_REJECTED`` is
set by a rejected ``RULE_CMD`` write and cleared by the next accepted one.
The views keep their names and come from ``make handoff`` as before.

What changes for the parent

- The abstract's outline and pins equal release 1.1's: ``make handoff``
  compares the lines from ``MACRO`` up to ``OBS`` with the copy of release
  1.1's under ``runs/`` and stops on any difference. The blockages, the
  netlist, the timing models, the parasitics, the GDS and the scan
  description are new.
- The scan chains are ordered by clock leaf behind the tree, so each chain
  holds the same number of flops as before (spare flops included) in
  another order. The parent's pattern set must be generated again from
  ``lorca_dfa_scan.txt``.
- Hold inside the block is at least 10 ps at FF in every mode, which leaves
  the 4 to 6 ps that flat timing at a parent reads worse. The parent should
  still keep a hold margin of its own at the block's pins.

Spare cells for a later fix

- ``lorca_dfa_spares.txt`` lists every spare with its cell, its centre and
  whether it is free; all are free in release 1.3. A group of 25 (two scan
  flops, gates, buffers and ties) stands on average 8 um from a register;
  the plan's Spare cells section gives the mix and pattern.
- Free spares have their inputs on their group's TIELO and their outputs
  open. A spare flop is clocked by ``clk``, in a scan chain, with D tied.
- A later fix is written as a patch in kit cells with the base pins it
  reads or drives, mapped onto spares and routed on signal layers alone,
  with release 1.3's commit as the base (``eco/README.rst``). Its
  sign-off's frozen check shows the cells, places, clock tree, pins and the
  M8/M9 grid unchanged, so the parent needs only the new netlist, models,
  parasitics and GDS.

Four-lane level
---------------

The four-lane level ``lorca_dfa4`` is the same RTL with ``LANES`` = 4 (define
``LORCA_LANES``), built by ``make lorca_dfa4-TARGET`` into
``build/lorca_dfa4/``; ``make lorca_dfa4-handoff`` writes the same views as
above into ``build/lorca_dfa4/handoff/``. Everything above holds for it except
what this section gives. Unless a row names another run, the figures come
from the layout of commit ``8c08b69``, its sign-off (``signoff run
signoff/lorca_dfa4.toml``, SIGNOFF PASS) and ``make lorca_dfa4-handoff`` at
commit ``1d64fd5``, which changes no input of the layout.

Ports and registers
~~~~~~~~~~~~~~~~~~~

=================================  ============================================
Item                               Four lanes
=================================  ============================================
``ID``                             ``0x1DFA0114`` (``0x1DFA0104`` before
                                   release 1.2)
Result links                       ``m_result_valid[3:0]``,
                                   ``m_result_ready[3:0]``,
                                   ``m_result_data[103:0]`` (lane *i* in bits
                                   ``26*i+25:26*i``)
Ports                              471
Streams walked at once             24 (``6*LANES``)
``RULE_CMD.LANE``                  0 to 3
``BIST_FAIL``                      18 bits: four a lane from lane 0, then bit
                                   16 the low and bit 17 the high match list
Scan                               12 chains of 1,343 flops from release
                                   1.2 (1,333 to 1,334 before); a load takes
                                   1,343 cycles at 200 MHz, 6.72 us
=================================  ============================================

Outline and pins
~~~~~~~~~~~~~~~~

The die is 240.95 x 150.66 um (1.599:1, 36,301 um2) and the core 236.63 x
146.34 um, inset 2.16 um on every side (floorplan record of ``make
lorca_dfa4-handoff``). The four lanes stand side by side as at three lanes;
the leaf macros stand 17.28 um above the core's south edge, which leaves a
south strip under them, the north row (node, class and low match list) at
y = 103.73 um, and the high match list under the low one at x = 214.99 um.
The macro places are in the ``BIST_FAIL`` table below.

==========================  ======  =====  ======================================
Interface                   Edge    Layer  Span along the edge (um)
==========================  ======  =====  ======================================
``s_axis_*`` (94 pins)      west    M4     17.42 to 133.25
``m_result_*`` (112)        east    M4     3.41 to 60.19, lane by lane from the
                                           south
``m_match_*`` (145)         east    M4     62.74 to 144.43, beside the match
                                           lists
``pclk``, ``presetn``       north   M5     2.35 and 2.74
``apb_*`` (85)              north   M5     3.12 to 35.38
``bist_*`` (3)              north   M5     35.76 to 36.53
``clk``, ``rst_n``          north   M5     119.86 and 120.24
``scan_*`` (26)             north   M5     36.91 to 229.30
==========================  ======  =====  ======================================

The south edge has no pins.

Supply
~~~~~~

VDD and VSS are pins on 19 M9 straps each, every one over the core's whole
height. The easternmost VSS strap, between the match-list column and the
east core edge, is 1.28 um wide; the others are 1.2 um. The grid builder
first drew that strap in 79 pieces, and the grid script now joins them (the
floorplan check fails on a strap or pin box that is shorter than the core).

Every rail under the easternmost VSS strap has a via stack to it (review
finding F20); without them the south-east corner drew its current from the
strap 10 um west, and no bump pitch kept the block within its share. The
sign-off's IR analysis, with every M9 pin held at the supply, gives the
block's own drop: 1.55% on VDD (10.9 mV, at a clock buffer) and 1.07% on
VSS (7.5 mV, at a lane 3 register), in the ``--record`` run of release 1.5.
Fed from the bump array described above (``make lorca_dfa4-ir-bumps
BUMP_PITCH=...``), on the release 1.5 layout at 35 um and on release 1.3's
at 50 um:

===========  ====================================  ====================================
Bump pitch   VDD                                   VSS
===========  ====================================  ====================================
50 um        2.94% (20.6 mV), high match-list      3.56% (24.9 mV), low match-list
             macro                                 macro: fails
35 um        1.81% (12.7 mV), low match-list       1.83% (12.8 mV), lane 0 class macro
             macro
===========  ====================================  ====================================

The parent must feed each rail of the four-lane block from bumps at 35 um or
closer, or from a grid that contacts every M9 strap at least as densely. At
50 um the block alone takes more than the whole 3% budget on VSS: the bump
array leaves the match-list column and the east strap without a near bump.
The macros' currents are assumed as at three lanes, so the figures are
estimates.

Port budgets, latency and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clocks, the port budgets and the reset rules are those of the three-lane
block above; the four-lane sign-off closed every port with them. The
tightest port paths at SS (``make lorca_dfa4-crossings``) are
``m_result_ready[0]`` into lane 0's result FIFO, +30.5 ps, and
``m_match_ready`` into the match engine, +43.8 ps. The sign-off's bench run
at four lanes measured at the ports:

=====================================  ===========================================
Figure                                 Value
=====================================  ===========================================
Port latency at an idle lane           11 ``clk`` cycles on every lane (0 to 3)
Per-stream state loop                  6 cycles a byte
Throughput                             4.000 bytes a cycle with 24 streams
                                       interleaved at the port; 4.000 with 64
                                       streams open and the same 24 of them
                                       sending
Match reports                          1.000 a cycle with every byte accepting
=====================================  ===========================================

When the set of sending streams changes, new streams wait for slots to drain,
and the rate is lower.

Scan and BIST
~~~~~~~~~~~~~

At 1.0 GHz a chain's start follows placement. In release 1.5's four-lane
layout every chain starts on a ``clk`` register; where a chain starts at an
APB register (release 1.1 to 1.4: chain 0 at ``u_apb_slave.req_addr[0]``),
the functional model times its ``scan_in[i]`` against ``pclk``. The parent
times scan with the shift model, where every chain runs on ``clk``. The chains in
the final layout (``lorca_dfa_scan.txt``):

=====  =====  ==========  =====================
Chain  Flops  Inversions  ``scan_out[i]``
=====  =====  ==========  =====================
0      1333   1333        inverted
1      1334   1342        not inverted
2      1334   1342        not inverted
3      1334   1340        not inverted
4      1334   1340        not inverted
5      1334   1338        not inverted
6      1333   1337        inverted
7      1334   1336        not inverted
8      1334   1340        not inverted
9      1334   1334        not inverted
10     1334   1336        not inverted
11     1334   1336        not inverted
=====  =====  ==========  =====================

``make lorca_dfa4-handoff`` traced each bit of ``BIST_FAIL`` back to its
collar as described above:

===  ===================================  ===================  ================  ======
Bit  Macro                                Cell                 Placed at (um)    Orient
===  ===================================  ===================  ================  ======
0    ``gen_lane[0].u_lane.u_class``       ``fakeram7_256x32``  (55.31, 103.73)   R0
1    ``gen_lane[0].u_lane.u_node``        ``fakeram_256x64``   (13.23, 103.73)   MY
2    ``gen_lane[0].u_lane.u_leaf_lo``     ``fakeram_256x128``  (13.23, 19.44)    MY
3    ``gen_lane[0].u_lane.u_leaf_hi``     ``fakeram_256x128``  (46.95, 19.44)    R0
4    ``gen_lane[1].u_lane.u_class``       ``fakeram7_256x32``  (105.75, 103.73)  R0
5    ``gen_lane[1].u_lane.u_node``        ``fakeram_256x64``   (63.67, 103.73)   MY
6    ``gen_lane[1].u_lane.u_leaf_lo``     ``fakeram_256x128``  (63.67, 19.44)    MY
7    ``gen_lane[1].u_lane.u_leaf_hi``     ``fakeram_256x128``  (97.39, 19.44)    R0
8    ``gen_lane[2].u_lane.u_class``       ``fakeram7_256x32``  (156.19, 103.73)  R0
9    ``gen_lane[2].u_lane.u_node``        ``fakeram_256x64``   (114.11, 103.73)  MY
10   ``gen_lane[2].u_lane.u_leaf_lo``     ``fakeram_256x128``  (114.11, 19.44)   MY
11   ``gen_lane[2].u_lane.u_leaf_hi``     ``fakeram_256x128``  (147.83, 19.44)   R0
12   ``gen_lane[3].u_lane.u_class``       ``fakeram7_256x32``  (206.63, 103.73)  R0
13   ``gen_lane[3].u_lane.u_node``        ``fakeram_256x64``   (164.55, 103.73)  MY
14   ``gen_lane[3].u_lane.u_leaf_lo``     ``fakeram_256x128``  (164.55, 19.44)   MY
15   ``gen_lane[3].u_lane.u_leaf_hi``     ``fakeram_256x128``  (198.27, 19.44)   R0
16   ``u_match_engine.u_list_lo``         ``fakeram_256x64``   (214.99, 103.73)  MY
17   ``u_match_engine.u_list_hi``         ``fakeram_256x64``   (214.99, 61.44)   MY
===  ===================================  ===================  ================  ======

A march covers the 18 macros at once in 2,560 operations, as at three lanes.

Parent trial
~~~~~~~~~~~~

The same trial as above, built from the four-lane views: a parent of
557.28 x 165.78 um with the blocks at x = 25.92 and 289.44 um, 22.57 um
apart, and the north channel 10.80 um above them.

=============================  ===========================================
Check                          Result
=============================  ===========================================
Signal pins reached            42 of 42, no wire across a block
Clock pins                     ``clk`` and ``pclk`` reach both blocks
Supply straps joined           38 of 38 on each block (19 VDD, 19 VSS)
Router violations left         none
=============================  ===========================================

Times in ps after the clock edge at the block's clock pin, as above:

======  ====  ======================  ================  ======  ==========  ==========
Mode    PVT   Pin                     Figure            Parent  Sign-off    Difference
======  ====  ======================  ================  ======  ==========  ==========
func    SS    ``s_axis_tkeep[7]``     latest arrival    792.7   792.2       +0.5
func    SS    ``s_axis_tkeep[7]``     earliest change   167.1   175.9 (e)   -8.8
func    SS    ``m_result_data[0]``    clock-to-out max  547.0   562.7 (e)   -15.7
func    SS    ``m_result_data[0]``    clock-to-out min  519.5   549.9       -30.4
func    SS    ``apb_psel``            latest arrival    9597.0  9629.6      -32.6
func    SS    ``apb_paddr[0]``        earliest change   79.9    94.5 (e)    -14.6
func    FF    ``s_axis_tkeep[7]``     latest arrival    907.2   905.3       +1.9
func    FF    ``s_axis_tkeep[7]``     earliest change   117.4   116.9       +0.5
func    FF    ``m_result_data[0]``    clock-to-out max  300.9   307.2       -6.3
func    FF    ``m_result_data[0]``    clock-to-out min  292.0   306.2       -14.2
func    FF    ``apb_psel``            latest arrival    9816.7  9828.8      -12.1
func    FF    ``apb_paddr[0]``        earliest change   66.2    73.4 (e)    -7.2
shift   SS    ``scan_en``             latest arrival    4412.0  4431.3      -19.3
shift   SS    ``scan_en``             earliest change   161.4   170.2 (e)   -8.8
shift   SS    ``scan_in[0]``          latest arrival    5067.0  5075.0      -8.0
shift   SS    ``scan_in[0]``          earliest change   181.9   194.0 (e)   -12.1
shift   SS    ``scan_out[0]``         clock-to-out max  368.9   374.6 (e)   -5.7
shift   SS    ``scan_out[0]``         clock-to-out min  362.4   387.4       -25.0
shift   FF    ``scan_en``             latest arrival    4684.4  4685.4      -1.0
shift   FF    ``scan_en``             earliest change   99.8    99.0        +0.8
shift   FF    ``scan_in[0]``          latest arrival    5044.4  5047.1      -2.7
shift   FF    ``scan_in[0]``          earliest change   126.5   128.6       -2.1
shift   FF    ``scan_out[0]``         clock-to-out max  215.1   209.4       +5.7
shift   FF    ``scan_out[0]``         clock-to-out min  207.2   222.7       -15.4
======  ====  ======================  ================  ======  ==========  ==========

No arc is missing. In functional mode ``scan_in[0]`` has no path from its
stand-in, which runs on ``clk``, because the model times it against
``pclk``; the trial reports it as such and checks that the arc is there.
The fast model's clock-to-output of ``m_result_data[0]`` is 301 ps against
547 ps in the slow one. The differences have the causes given above; the
largest, -32.6 ps on ``apb_psel`` at SS, is an input's latest arrival, where
the parent's figure is the safer one. Hold figures agree within 15 ps, and
the parent should keep a hold margin of its own at the block's pins.
``make lorca_dfa4-handoff-fault`` fails each check on its broken input, as at
three lanes.

1.25 GHz grade
--------------

``lorca_dfa4_1g25`` is the four-lane block with ``clk`` at 800 ps: a drop-in
for ``lorca_dfa4`` with the same function, register map (revision 1,
``ID`` = ``0x1DFA0114``), ports, cycle counts, outline, pins and pin order,
built by ``make lorca_dfa4_1g25-TARGET`` into ``build/lorca_dfa4_1g25/``;
``make lorca_dfa4_1g25-handoff`` writes the same views as the four-lane
level's into ``build/lorca_dfa4_1g25/handoff/``, the timing models at SS,
TT and FF from the grade's constraints at 800 ps. Everything in the
four-lane section holds for it except what this section gives. The figures
come from the layout of release 1.5, its sign-off with ``--record`` and the
hand-off in the working tree at commit ``06c393e`` (``runs/release-1.5.rst``).

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

=================================  ===============================================
Item                               1.25 GHz grade
=================================  ===============================================
``clk``                            800 ps in func and bist (1.25 GHz), 5 ns in
                                   scan shift; setup uncertainty 30 ps, hold 10 ps
``pclk``                           10 ns, asynchronous to ``clk``
Ingress ``s_axis_*``               450 ps in and out, as at 1.0 GHz: 320 ps stay
                                   inside the block
Egress ``m_result_*``,             500 ps in and out, as at 1.0 GHz: 270 ps
``m_match_*``                      stay inside the block
APB                                4 ns in and out of ``pclk``
``bist_*``, ``scan_mode``,         half the mode's period: 400 ps in func and
``scan_in``, ``scan_out``          bist
``scan_en``, ``rst_n``             2.5 ns, half the shift period
Crossing bound                     one ``clk`` period, 800 ps
=================================  ===============================================

The tightest port paths at SS are ``m_result_ready[2]`` into lane 2's FIFO
head, +3.8 ps (sign-off), and ``m_match_ready`` into the match engine's
output buffer, +46.7 ps (``make lorca_dfa4_1g25-path-classes``). Each
link's ready reaches only its port register, a skid entry beside it and the
transfer flag, which stand in a region at the east edge over the link's
pins; the parent's driver of a ready must meet the 500 ps budget at the pin.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The grade's sign-off bench run, at 800 ps:

=====================================  ===========================================
Figure                                 Value
=====================================  ===========================================
Port latency at an idle lane           11 ``clk`` cycles on every lane (8.8 ns)
Per-stream state loop                  6 cycles a byte
Throughput                             4.000 bytes a cycle with 24 streams
                                       interleaved at the port (40 Gb/s); 4.000
                                       with 64 streams open and the same 24
                                       of them sending
Match reports                          1.000 a cycle with every byte accepting
=====================================  ===========================================

A word is never lost or repeated when a ready falls: the skid entry takes
the word in flight, and the bench checks every result and report under
egress backpressure.

Scan
~~~~

Every chain starts and ends on a ``clk`` register, so in functional mode
no ``scan_in`` or ``scan_out`` meets the APB domain, whatever the placement.
The 12 chains hold 1,368 or 1,369 flops; a load takes 1,369 cycles at
200 MHz, 6.85 us. ``BIST_FAIL`` and the macro places are as at four lanes.

Supply
~~~~~~

The macros draw 1.25 times the four-lane current (3.75 mW for each
256x128 macro, 1.875 mW for every other). The sign-off's IR analysis, every
M9 pin at the supply: VDD 1.89% (13.2 mV), VSS 1.79% (12.5 mV). Fed from the
bump array of the four-lane section (``make lorca_dfa4_1g25-ir-bumps
BUMP_PITCH=...``), on the release 1.5 layout at 35 and 30 um and on release
1.4's at 50 um:

===========  ====================================  ====================================
Bump pitch   VDD                                   VSS
===========  ====================================  ====================================
50 um        3.62% (25.3 mV), high match-list      4.42% (31.0 mV), low match-list
             macro: fails                          macro: fails
35 um        2.24% (15.7 mV), low match-list       2.27% (15.9 mV), lane 0 class macro
             macro
30 um        1.90% (13.3 mV), clock buffer         1.90% (13.3 mV), clock root buffer
===========  ====================================  ====================================

The parent must feed each rail of the 1.25 GHz grade from bumps at 30 um or
closer, or from a grid that contacts every M9 strap at least as densely: at
35 um the block takes 2.27% of its 2% share (review finding F23), and at
50 um more than the whole 3% budget. The grid inside the outline is the
four-lane one; the macros' currents are scaled estimates.

Parent trial
~~~~~~~~~~~~

The four-lane trial's parent, from the grade's views, timed at 800 ps: 42
of 42 signal pins, both clocks and 38 of 38 supply straps on each block
reached, no router violation left, and every trial pin timed through the
models (func and shift at SS and FF). Times in ps after the clock edge at
the block's clock pin:

======  ====  ======================  ================  ======  ==========  ==========
Mode    PVT   Pin                     Figure            Parent  Sign-off    Difference
======  ====  ======================  ================  ======  ==========  ==========
func    SS    ``s_axis_tkeep[7]``     latest arrival    768.7   825.3       -56.6
func    SS    ``s_axis_tkeep[7]``     earliest change   164.0   164.4       -0.4
func    SS    ``m_result_data[0]``    clock-to-out max  380.4   383.1       -2.7
func    SS    ``m_result_data[0]``    clock-to-out min  353.3   389.8       -36.5
func    SS    ``apb_psel``            latest arrival    9645.8  9658.2      -12.4
func    SS    ``apb_paddr[0]``        earliest change   33.0    44.2 (e)    -11.2
func    FF    ``s_axis_tkeep[7]``     latest arrival    780.0   813.9       -33.9
func    FF    ``s_axis_tkeep[7]``     earliest change   110.3   108.7       +1.6
func    FF    ``m_result_data[0]``    clock-to-out max  218.1   215.2       +2.9
func    FF    ``m_result_data[0]``    clock-to-out min  204.9   224.2       -19.3
func    FF    ``apb_psel``            latest arrival    9826.5  9830.8      -4.3
func    FF    ``apb_paddr[0]``        earliest change   36.9    41.8 (e)    -4.9
shift   SS    ``scan_en``             latest arrival    4555.7  4554.8      +0.9
shift   SS    ``scan_en``             earliest change   184.7   182.4       +2.3
shift   SS    ``scan_in[0]``          latest arrival    5014.7  5022.0      -7.3
shift   SS    ``scan_in[0]``          earliest change   145.7   151.9       -6.2
shift   SS    ``scan_out[0]``         clock-to-out max  409.0   400.4       +8.6
shift   SS    ``scan_out[0]``         clock-to-out min  395.9   421.1       -25.2
shift   FF    ``scan_en``             latest arrival    4770.2  4771.2      -1.0
shift   FF    ``scan_en``             earliest change   116.5   115.2       +1.3
shift   FF    ``scan_in[0]``          latest arrival    5022.2  5024.4      -2.2
shift   FF    ``scan_in[0]``          earliest change   108.5   109.1       -0.7
shift   FF    ``scan_out[0]``         clock-to-out max  229.1   219.9       +9.2
shift   FF    ``scan_out[0]``         clock-to-out min  221.2   235.7       -14.5
======  ====  ======================  ================  ======  ==========  ==========

The clock-to-output figures have no reconvergence credit in the parent,
and the differences have the causes given at three lanes. The fast model's
clock-to-output of ``m_result_data[0]`` is 218 ps against 380 ps in the
slow one, each written in a session of its own.
