Four-lane sign-off
==================

Runs of the four-lane level ``lorca_dfa4`` on clean clones (empty HOME,
fixed thread counts). Figures come from the run named in each section.

Release 1.1: clean builds of ``6b7d136``
----------------------------------------

One clean clone of the release commit ``6b7d136`` (empty HOME, the lock
folder beside it), both levels in turn, one sign-off at a time, 8 threads:

- ``make signoff SIGNOFF_RECORD=--release``: the three-lane layout rebuilt
  from nothing, SIGNOFF PASS, the figures within 2% of the rows in
  ``runs/signoff.csv``; own checks passed. Its figures equal release 1.0's
  (setup +55.6 ps at SS, hold +7.7 ps at FF in shift mode, 8,436.9 um2 of
  cells, 81.9 mW), and ``make handoff`` wrote the same views as release 1.0
  except the GDS, whose checksum differs, and its parent trial passed
  (``runs/release-1.1-manifest.txt``).
- ``make lorca_dfa4-signoff SIGNOFF_RECORD=--release``: the four-lane
  layout rebuilt from nothing, SIGNOFF PASS, record within 2%; own checks
  passed. Its final DEF is byte for byte the DEF of the ``8c08b69`` layout
  below, so that section's figures, bump study and worst paths hold for it.
  ``make lorca_dfa4-handoff`` passed its parent trial
  (``runs/release-1.1-manifest-four-lanes.txt``).

Excerpts::

    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS lorca_dfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SCAN SHIFT PASS: 12 chains, 2132 edges at 5.0 ns
    signoff: PASS

    PASS  slack        54 of 54 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed, 660 s
            note: survivor 15 (all): rtl/clock_gate.sv:9: gen_lane[0].u_lane.gen_slot[0].gen_entry[0].u_entry_gate.test_enable inverted at pin SE of gen_lane[1].u_lane.u_leaf_hi.u_bypass_gate.u_icg
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS lorca_dfa4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SCAN SHIFT PASS: 12 chains, 2684 edges at 5.0 ns
    XCHECK PASS: 7 control outputs known, APB read and refused write settled, at 845.3 ns
    signoff: PASS

    PARENT ROUTE PASS: 42 signal pins, both clocks and every supply strap reached   (both levels)
    PARENT TIMING PASS: 40 trial pins timed through the func model at SS            (both levels)

The surviving mutant is the one listed for release 1.0: a scan bypass clock
gate's test enable, which the interface's constraints on ``scan_mode``
leave unobservable at the ports.

CI (``.ci/run``, with CI set, an empty HOME and no lock folder) on another
clean clone of ``6b7d136`` passed in 467 s: both levels' RTL checks, flow to
global placement, equivalence (EQUIVALENT at three and at four lanes), the
early check and the floorplan check, and the three floorplan fault copies
failing as they must. The lock check is not applicable there.

.. image:: floorplan-grid-four-lanes.png
   :width: 600
   :alt: Four-lane floorplan with M4, M8 and M9: 18 macros and 19 straps of each net

``floorplan-grid-four-lanes.png`` is the floorplan stage's picture (M4, M8
and M9) of the clean four-lane build of ``6b7d136``, reduced to 900 pixels:
the easternmost strap, right of the match-list column, now runs the whole
height of the core.

Layout of ``8c08b69``: the whole east strap
-------------------------------------------

The grid script now joins the east VSS strap's pieces into one strap over
the core's height (below). The flow was rebuilt from synthesis in the
working tree at ``8c08b69`` (``make lorca_dfa4-handoff``, 8 threads), and
``signoff run signoff/lorca_dfa4.toml --record`` judged that layout:
SIGNOFF PASS (28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record). Against the layout of ``b11fae8`` only the grid changed:
cell area, cells, wire length, crossings and every slack are equal except
func and bist setup at SS (+33.6 ps against +34.6 ps) and at TT (+153.5
against +153.6 ps), so the run rewrote
``setup_slack_ns`` in ``runs/signoff.csv``::

    PASS  slack        54 of 54 items passed, 180 s
    PASS  ir           2 of 2 items passed, 713 s
            note: static, with ideal supplies: VDD over its 19 pin shapes on M9; VSS over its 19 pin shapes on M9
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lorca_dfa4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make lorca_dfa4-own-checks`` on the same layout passed: clock report,
floorplan check (with the new whole-strap checks: 38 shapes, 38 pin boxes),
``SCAN SHIFT PASS: 12 chains, 2684 edges at 5.0 ns``, four-state reset
simulation, BIST simulation of the final netlist, crossings and densities
(all as for ``b11fae8`` below).

Timing (sign-off, extracted, ps)

=====  =====================  =====================  =====================
Mode   SS setup / hold        TT setup / hold        FF setup / hold
=====  =====================  =====================  =====================
func   +33.6 / +36.8          +153.5 / +23.0         +217.6 / +10.8
bist   +33.6 / +36.8          +153.5 / +23.0         +217.6 / +10.8
shift  +1292.8 / +28.4        +1663.0 / +15.8        +1872.8 / +5.4
=====  =====================  =====================  =====================

Worst three paths of each mode (``make lorca_dfa4-worst-paths``, ps):

=====  ========  ================  =================================  ======================================
Mode   Check     Slack             Start point                        End point
=====  ========  ================  =================================  ======================================
func   setup SS  33.6              ``m_result_ready[0]``              lane 0 result FIFO ``head_data[23]``
func   setup SS  36.1              ``m_result_ready[0]``              lane 0 result FIFO ``body_data[3][5]``
func   setup SS  37.1              ``m_result_ready[0]``              lane 0 result FIFO ``head_data[12]``
func   hold FF   10.8              ``s_axis_tuser[2]``                ``u_dispatcher.entry_start[0][2]``
func   hold FF   11.3              ``s_axis_tuser[6]``                ``u_dispatcher.entry_start[1][6]``
func   hold FF   11.8              ``s_axis_tuser[11]``               ``u_dispatcher.entry_start[0][11]``
bist   setup SS  33.6, 36.1, 37.1  as func                            as func
bist   hold FF   10.8, 11.3, 11.8  as func                            as func
shift  setup SS  1292.8            ``rst_n``                          ``gen_lane[0].u_lane.read_word_q[13]``
shift  setup SS  1295.1            ``rst_n``                          ``gen_lane[0].u_lane.read_word_q[10]``
shift  setup SS  1298.8            ``rst_n``                          ``gen_lane[0].u_lane.read_word_q[15]``
shift  hold FF   5.4               ``u_match_engine.read_valid``      ``u_apb_slave.apb_prdata[8]``
shift  hold FF   6.3               ``u_apb_bridge.access_addr[0]``    ``u_apb_slave.req_wdata[23]``
shift  hold FF   6.7               ``gen_lane[1].u_lane.rd_word[2]``  ``u_apb_slave.req_wdata[24]``
=====  ========  ================  =================================  ======================================

What limits them: func and bist setup is the 500 ps input budget of
``m_result_ready`` against a path across the die to lane 0's FIFO, which
placement keeps beside lane 0; func hold is the zero minimum input delay of
``s_axis_tuser`` into the dispatcher at the west edge; shift setup is the
reset's input budget into lane 0's read register, 1.29 ns inside the 5 ns
shift period; shift hold is the capture edge into the APB slave's
registers across the test clock mux, which hold repair brought to +5.4 ps.

Clock (own clock report, final layout): ``clk`` 15,914 registers, insertion
249.1 to 282.4 ps at SS (mean 263.6, skew 33.4 ps; port registers within
14.3 ps of the mean), 136.6 to 166.4 ps at FF (skew 29.8 ps); ``pclk`` skew
7.3 ps. The sign-off reads 35.6 ps of skew, 271.1 ps of latency and 20.1 ps
of port skew.

IR drop (sign-off, every M9 pin at the supply): VDD 1.66% (11.6 mV at
``clkbuf_0_clk``), VSS 1.40% (9.8 mV at ``clkbuf_2_2__f_clk``, east strip).
Bump study on the same layout:

``make lorca_dfa4-ir-bumps`` (50 um)::

    FAIL  ir           1 of 2 items passed, 398 s
            fail drop/VSS: 3.6279 % (at most 3), 25.4 mV at output238 (238.545, 146.34)
    (drop/VDD 2.9447 %, 20.6 mV at u_match_engine.u_list_hi.u_macro)

``make lorca_dfa4-ir-bumps BUMP_PITCH=35``::

    PASS  ir           2 of 2 items passed, 394 s
    (drop/VDD 1.9146 %, 13.4 mV at clkbuf_0_clk; drop/VSS 1.8324 %, 12.8 mV at gen_lane[0].u_lane.u_class.u_macro)

So the parent must feed each rail at 35 um or closer, where the block stays
within its 2% share; at 50 um VSS at the north-east corner exceeds the whole
3% budget, since no VSS bump of the 50 um array lies over the east strap.

Power 104.9 mW at TT on the workload (macros 89.8 mW).

Hand-off (``make lorca_dfa4-handoff`` at ``1d64fd5`` on the same layout): the
abstract check passed (``LEF CHECK PASS: 471 pins for 471 ports, supplies on
M9, 240.948 x 150.66 um``), the scan description traced 12 chains of 1,333
to 1,334 flops, ``BIST_FAIL`` bits 0 to 17 were traced to their collars, and
the parent trial passed::

    PARENT SUPPLY u_dfa0/VDD: 19 of 19 M9 straps joined to the Pad straps
    PARENT SUPPLY u_dfa0/VSS: 19 of 19 M9 straps joined to the Pad straps
    PARENT VIOLATIONS: 0 left
    PARENT ROUTE PASS: 42 signal pins, both clocks and every supply strap reached
    PARENT TIMING PASS: 40 trial pins timed through the func model at SS
    PARENT TIMING PASS: 40 trial pins timed through the func model at FF
    PARENT TIMING PASS: 32 trial pins timed through the shift model at SS
    PARENT TIMING PASS: 32 trial pins timed through the shift model at FF

The interface figures are in the integration notes' four-lane section.
``make lorca_dfa4-handoff-fault`` failed each check on its broken input.

Clean build of ``b11fae8``
--------------------------

``make lorca_dfa4-signoff SIGNOFF_RECORD=--release`` rebuilt the layout from
nothing. Every check of the sign-off passed except ``record``, since
``runs/signoff.csv`` then held no row for the level; the project's own
checks passed (clock report, floorplan check, scan shift simulation through
all 12 chains, four-state reset simulation, BIST simulation of the final
netlist, crossings, densities). ``signoff run signoff/lorca_dfa4.toml
--record`` on the same layout then gave SIGNOFF PASS (28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record) and wrote the
rows committed in ``b9170ee``.

Outline and cells

- Die 240.948 x 150.660 um (1.599:1, 36,301 um2), core 236.628 x 146.340 um.
- Utilization: 54.0% at the floorplan, 58.9% of the free area after
  routing (10,467.9 um2 of standard cells over 17,774.4 um2, floorplan
  check); the sign-off's figure with macros counted is 79.4%.
- Cells: 55,552 after synthesis (16,006 flops), 65,305 placed standard cells
  and 18 macros; RVT 60,131, LVT 3,816, SLVT 1,358 (2.1%).

Timing (sign-off, extracted, ps)

=====  =====================  =====================  =====================
Mode   SS setup / hold        TT setup / hold        FF setup / hold
=====  =====================  =====================  =====================
func   +34.6 / +36.8          +153.6 / +23.0         +217.6 / +10.8
bist   +34.6 / +36.8          +153.6 / +23.0         +217.6 / +10.8
shift  +1292.8 / +28.4        +1663.0 / +15.8        +1872.8 / +5.4
=====  =====================  =====================  =====================

Worst paths (``make lorca_dfa4-worst-paths``): in func and bist the three
worst setup paths at SS run from ``m_result_ready[0]`` (500 ps input budget)
into lane 0's result FIFO head and body registers, which placement keeps
beside lane 0, across most of the die width (+34.6, +37.0, +38.1). The worst
hold paths at FF run from ``s_axis_tuser`` into the dispatcher's entry
registers at the west edge (+10.8, +11.3, +11.8), limited by the input's
minimum delay. In shift mode the worst setup paths start at ``rst_n``
(+1292.8) and the worst hold paths at FF end in the APB slave's registers
(+5.4, +6.3, +6.7), on the capture edge across the clock mux.

Clock (own clock report, final layout, func SS): ``clk`` 15,914 registers,
insertion 249.1 to 282.4 ps (mean 263.6), skew 33.4 ps, port registers
within 14.3 ps of the mean; ``pclk`` skew 7.3 ps. The sign-off reads 35.6
ps of skew, 271.1 ps of latency and 20.1 ps of port skew.

Function (sign-off bench at four lanes): 4.000 bytes a cycle with 24
streams, port latency 11 cycles on every lane at an idle lane, state loop 6
cycles, 4.000 bytes a cycle with 64 open tags; the March C- passes on all 18
macros and ``BIST_FAIL`` names each macro with a stuck bit (``test=bist``),
and the BIST simulation of the final netlist passes (``make
lorca_dfa4-bist-sim``).

Power and IR drop: 104.9 mW (macros 89.8 mW); static IR drop at the M9 pins
1.66% (11.6 mV). ``make ir-bumps`` was not run at four lanes.

Crossings (``make lorca_dfa4-crossings``, SS): ingress to dispatcher +74.6,
dispatcher to lane 3 +80.8, lane 0 to its mid-die register +689.9, mid-die
register to FIFO +340.8, ``m_result_ready`` +30.5, FIFO to result ports
+82.3, credit return +768.1, lane 0 to match engine +714.4,
``m_match_ready`` +43.8, match engine to port +121.6, control to lanes
+279.7, control to match engine +444.8, BIST controller to lane 3 +182.1.

Densities (``make lorca_dfa4-densities``): channels 58.9 to 60.1%, west strip
61.8%, east strip 59.6%, south strip 65.3%, north strip 2.4%.

Hand-off trial of ``b11fae8`` (failed)
--------------------------------------

``make lorca_dfa4-do-handoff`` on that layout wrote the views and the abstract
check passed, but the parent trial failed: ``PARENT ROUTE FAIL: 150 pins or
straps not reached``. Its VSS supply shows 97 M9 shapes, of which 22 were
joined. Between the match-list column and the east core edge (x = 235.9 to
237.1 um, y = 61.0 to 145.8 um) the grid builder drew a VSS strap as 40
pieces 1.16 um tall, with 40 nm slivers beside them, already in the
floorplan stage; the three-lane grid has none. The sign-off's grid, IR,
DRC and LVS checks pass with them, but a parent can't join 80 small M9
shapes. The grid script of ``8c08b69`` joins them into one strap (above).
With the strap whole, the trial then counted four missing arcs: in
functional mode ``scan_in[0]`` had no path from its stand-in on ``clk``,
since chain 0 starts at an APB register and the model times it against
``pclk``. From ``1d64fd5`` the trial reports such a pin as timed against
the other clock once it finds the model's arc from that clock's pin, and
still fails a pin with no arc.

Three-lane clean build of ``b9170ee``
-------------------------------------

``make signoff`` on a clean clone of ``b9170ee`` gave SIGNOFF PASS with the
record check against the released rows, and the own checks passed.
Its figures equal release 1.0's: func setup at SS +55.6 ps, hold at FF +8.6
ps, 8,436.9 um2 of standard cells.

``final-units-four-lanes.png`` is the unit picture of the final layout of
the clean build of ``b11fae8`` (``scripts/picture_units.py``); the clean
build of ``6b7d136`` drew the same picture, byte for byte.
