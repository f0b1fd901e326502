Four-lane sign-off
==================

Runs of the four-lane level ``lorca_dfa4`` on clean clones (empty HOME,
fixed thread counts). Figures come from the run named in each section.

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

Hand-off trial (fails)
----------------------

``make lorca_dfa4-do-handoff`` on that layout wrote the views and the abstract
check passed, but the parent trial failed: ``PARENT ROUTE FAIL: 150 pins or
straps not reached``. Its VSS supply shows 97 M9 shapes, of which 22 were
joined. Between the match-list column and the east core edge (x = 235.9 to
237.1 um, y = 61.0 to 145.8 um) the grid builder drew a VSS strap as 40
pieces 1.16 um tall, with 40 nm slivers beside them, already in the
floorplan stage; the three-lane grid has none. The sign-off's grid, IR,
DRC and LVS checks pass with them, but a parent can't join 80 small M9
shapes. The fix, one whole strap there in the grid script, is open.

Three-lane clean build of ``b9170ee``
-------------------------------------

``make signoff`` on a clean clone of ``b9170ee`` gave SIGNOFF PASS with the
record check against the released rows, and the own checks passed.
Its figures equal release 1.0's: func setup at SS +55.6 ps, hold at FF +8.6
ps, 8,436.9 um2 of standard cells.

``final-units-four-lanes.png`` is the unit picture of the final layout of
the clean build of ``b11fae8`` (``scripts/picture_units.py``).
