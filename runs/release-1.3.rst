Release 1.3: both levels laid out again
=======================================

Release 1.3 lays both levels out from the revision-1 RTL with the spare
cells, keeping release 1.1's outline and pins, and repairs hold at the causes
that the hold report of the release 1.2 bases found
(``runs/hold-release-1.2.rst``). The metal-only stage stays for a later
change (``eco/README.rst``).

Changes
-------

=============================================  ==============================================
Cause                                          Change in the flow
=============================================  ==============================================
APB domain repaired 10 ps better than          clock uncertainty set after the test clock
sign-off                                       mux's generated clocks (``flow.sdc``)
Port budgets' reference register chosen        wires estimated or extracted before the
before any wires (7 ps on port paths)          constraints in every session
Scan hops between two clock leaves (40%)       chains ordered by clock leaf behind the tree
                                               (``flow/scan_order.tcl``)
25 ps margin over every end                    14 ps: the 10 ps bar, 3 ps of extraction, 1 ps
Buffers as hold cells                          the kit's delay cells HB1xp67 to HB4xp67, for
                                               hold repair alone
Delay cells on port buffers, paid by every     port nets and their buffers held during hold
path of the port                               repair
Setup at SS below release 1.1's                setup margins of 60 ps (three lanes) and 40 ps
                                               (four lanes) in every repair
Result FIFO bodies clocked every cycle         a clock gate on each body entry (RTL)
Clock network                                  leaves aimed at 65 ps at SS, against 50 ps
=============================================  ==============================================

The outline is sized from release 1.1's cell areas by strip, with the west
strip as released, because the gated FIFO shrank synthesis; the spare groups
move, after their spread, toward the register farthest from any group; and
the spare flops are held during setup repair, which had sized four of them
out of their group's mix. Global routing keeps a fifth of M2 to M4 back
instead of a quarter, since a quarter left two edges one track over at each
level.

Steps
-----

Each step was judged behind the tree and at global route on both levels and
taken to the ECO stage when those looked right. Figures are the flow's own
(both corners, extracted wires at the ECO stage) unless marked sign-off,
which was ``signoff run --only slack,power`` on the step's final layout.

- Uncertainty, 14 ps margin, delay cells: hold cells behind the tree fell
  from 10,902 to 2,297 at three lanes and from 13,209 to 3,062 at four.
  Setup behind the tree was -1.1 ps at three lanes, because hold repair had
  made the port buffer of ``m_result_ready[1]`` an HB3xp67, 107 ps at SS on
  every path of the port.
- Port buffers held, wires before the constraints: three lanes +72.9 ps
  setup and +14.1 ps hold at the ECO stage; sign-off +68.8 ps and +13.0 ps,
  8,531.7 um2, 3,303 hold cells (221.2 um2). At four lanes the repair put
  two hold cells on the net of ``s_axis_tkeep[7]`` ahead of its held buffer,
  and setup stopped at +28.4 ps.
- Port nets held too: four lanes +30.5 ps at the ECO stage.
- Chains by clock leaf: hops between leaves fell from 5,160 to 1,104 at three
  lanes and from 5,936 to 1,022 at four, and the four-lane tree step's hold
  cells from 3,062 to 988. Three lanes 1,323 hold cells (93.3 um2),
  8,379.0 um2, +59.9 ps; four lanes 10,493.6 um2, +40.2 ps.
- Setup margins, delay cells and held ports at global route: sign-off three
  lanes +63.6 ps, +12.6 ps hold, 82.33 mW, 8,459.3 um2; four lanes +46.4 ps,
  +13.5 ps, 105.66 mW, 10,506.2 um2. Power missed release 1.1's by 0.41 and
  0.75 mW; the clock network was 4.13 mW against 3.88 mW in release 1.1.
- Spare flops off the clock (four lanes, tree step only): the clock
  network's estimate (TT, placement wires, default activity) rose from 7.20
  to 7.44 mW, so the spares were not what made the tree larger; dropped.
- 65 ps leaves: the estimate fell from 5.66 to 5.37 mW at three lanes and
  from 7.20 to 6.62 mW at four.
- FIFO entry gates: the power breakdown by register group had the lane
  FIFOs' 1,185 registers at three lanes taking the clock every cycle
  (1.21 uW each, 1.44 mW), most of them body entries written once in eleven.
  The first version wrote the body as an array from each entry's gated
  clock, which the sign-off's RTL reader took as a memory it could not map
  (``$mem_v2``); each entry now has registers of its own. The bench,
  coverage and mutants pass on it.
- The first full run of the gated RTL moved the die by 1 um (smaller
  synthesis); the outline is now sized from release 1.1's areas. A later
  run failed the spare check (four spare flops sized up by setup repair) and
  one the route gate (two edges one track over); both are fixed as above.

Results
-------

``make signoff SIGNOFF_RECORD=--record`` at ``cba3f65``'s content and
``make lorca_dfa4-signoff SIGNOFF_RECORD=--record`` at ``f5200d8``'s, with
the four-lane rail stacks of F20 (see Four-lane rail stacks): SIGNOFF PASS,
28 passed each (frozen, antenna, rebuilt, levels, faults and record not
applicable). The release run on a clean clone gave the same figures. Slack
in ps:

===========  ===========================  ===========================
Mode, check  Three lanes, SS / TT / FF    Four lanes, SS / TT / FF
===========  ===========================  ===========================
func setup   +84.7 / +192.8 / +241.4      +60.0 / +171.5 / +226.7
func hold    +32.9 / +23.0 / +13.1        +31.7 / +21.2 / +13.7
bist setup   +84.7 / +202.3 / +253.3      +60.0 / +191.2 / +258.2
bist hold    +32.9 / +23.0 / +13.1        +31.7 / +21.2 / +13.7
shift setup  +1602.7 / +1877.4 / +2028.5  +1582.8 / +1847.4 / +1993.3
shift hold   +32.9 / +23.0 / +13.1        +31.7 / +21.2 / +13.7
===========  ===========================  ===========================

Against the earlier releases (1.3 / 1.2 / 1.1):

=========================  ===============================  ===============================
Figure                     Three lanes                      Four lanes
=========================  ===============================  ===============================
Cell area (um2)            8,199.1 / 9,153.4 / 8,436.9      10,248.0 / 11,461.6 / 10,467.9
Target                     at most 8,810                    at most 10,940
Placed cells               50,039 / 61,493 / 51,844         62,270 / 77,408 / 65,305
Hold cells                 1,119 / 11,812 / 3,018           1,140 / 14,203 / 3,401
Hold cell area (um2)       77.9 / 913.6 / 243.5             78.7 / 1,094.8 / 269.5
func setup at SS (ps)      +84.7 / +17.1 / +55.6            +60.0 / +22.8 / +33.6
Hold at FF, worst mode     +13.1 / +15.9 / +7.7             +13.7 / +17.7 / +5.4
Power (mW)                 80.62 / 82.22 / 81.92            103.17 / 105.36 / 104.91
IR drop at the M9 pins     1.27% / 1.28% / 1.33%            1.45% / 1.51% / 1.66%
SLVT share                 4.0% / 1.3% / 1.2%               5.8% / not read / not read
Synthesis cells            42,806 / 45,112 / 43,594         53,554 / 55,861 / 55,552
=========================  ===============================  ===============================

Hold cells by class, ``make hold-report`` on the final layouts (three
lanes: the release candidate's release run; four lanes: ``f5200d8``'s
``--record`` run), against the release 1.2 bases (cells, um2):

================  =============  ==============  =============  ================
Class             1.3, 3 lanes   1.2, 3 lanes    1.3, 4 lanes   1.2, 4 lanes
================  =============  ==============  =============  ================
clk to pclk       8 (0.5)        224 (20.2)      18 (1.3)       171 (14.5)
Macro pins        348 (22.4)     1,296 (108.6)   387 (25.5)     1,220 (98.6)
Input ports       287 (22.9)     417 (35.4)      295 (23.3)     457 (38.5)
BIST              44 (3.2)       349 (27.6)      22 (1.4)       397 (30.9)
Scan hops         348 (22.4)     9,494 (719.4)   319 (20.7)     11,911 (908.8)
Func, same clock  84 (6.5)       32 (2.3)        99 (6.4)       47 (3.4)
Total             1,119 (77.9)   11,812 (913.6)  1,140 (78.7)   14,203 (1,094.8)
================  =============  ==============  =============  ================

That the macro pins and the scan hops both hold 348 cells at three lanes is
a coincidence of the counts (22.42 and 22.38 um2). At four lanes the cells
are 530 HB1xp67, 108 HB2xp67, 91 HB3xp67, 34 HB4xp67, 342 BUFx2 (one SLVT)
and 35 BUFx4 (the release candidate's four-lane layout: 1,139 cells, 78.9
um2, 389 on macro pins, 24 BIST, 315 on scan hops, 98 func).

At three lanes the hops on one clock leaf rose from 62.7% to 92.2%
(four lanes: 64.5% to 93.5%), and the hops between ``clk`` and ``pclk``
registers from 98 to 9 (four lanes: 89 to 13). The price is longer scan
wires: the 99th percentile hop is 54.3 um (18.8 before) and the longest
135.2 um at three lanes (four lanes: 51.5 um, 4.6 before, longest 162.8 um),
and the three-lane wire length rose from 471,130 to 494,299 um.

Power by group (``make power-breakdown``, mW):

=======================  ===============  ===============
Group                    Three lanes      Four lanes
=======================  ===============  ===============
Macros (views + arrays)  69.48            89.76
Clock network            3.59 (32.3%)     4.28 (31.9%)
Registers                7.28             8.79
Combinational logic      0.16             0.22
Hold cells               0.004            0.005
Spares                   0.10             0.13
Registers gated          52.6%            55.1%
=======================  ===============  ===============

The clock network's share is of the power outside the macros; it stays
under a third at both levels.

Four-lane rail stacks (review finding F20)
------------------------------------------

The bump study of the release candidate (``142789f``, see Supply bumps
below) found that no bump pitch kept the four-lane VSS drop within the
block's 2% share, because the block's own drop at the M9 pins was already
2.10%, at ``u_match_engine.gen_queue[3].entry[14][15]`` (x = 237.9,
y = 48.1 um). The sign-off's VSS voltages in 15 um bins put all of the drop
above 8 mV in the east strip south of y = 60 um, beside the VSS strap at
x = 236.6 um. That strap is the one that the grid builder draws in pieces
east of the match-list column (F15); the grid script makes one strap of the
pieces over the core's height and joins it to the M8 straps, but the
builder's via stacks from the rails up to M9 stood only under its pieces,
from y = 60.5 to 145.8 um. The 107 VSS rails south of that and 4 north of it
reached VSS only at the strap 10.2 um west, along M1 and M2.

The fix copies the builder's own stack under that strap (22 shapes: the cuts
and pads of V2 to V8, in a 1.2 um column and a 40 nm column) onto every rail
of its net that runs under the strap's whole width and has none, where the
copy's pads stay within the strap's ends (111 rails; the two end rails are
40 nm from the strap's end and are left out, as the check leaves them out).
The floorplan check now fails on a rail under an M9 strap of its net with no
stack; on the release candidate's four-lane layout it reports 111.

Two places for the copies were run, each to sign-off with ``--record``:

========================================  ==================  ==================  ==================
Four lanes                                Without (142789f)   In the grid script  Ahead of global
                                                                                  routing (f5200d8)
========================================  ==================  ==================  ==================
IR drop at the M9 pins, VDD / VSS         1.36% / 2.10%       1.09% / 1.45%       1.36% / 1.45%
Clock buffers made by the tree builder    644                 888                 644
Clock network power (mW, share)           4.28 (31.9%)        5.40 (37.1%)        4.28 (31.9%)
Power (mW)                                103.18              104.31              103.17
Cell area (um2)                           10,232.9            10,331.5            10,248.0
Hold cells                                1,139               1,622               1,140
Setup at SS / hold at FF (ps)             +60.4 / +13.5       +62.4 / +13.6       +60.0 / +13.7
Wire length (um)                          606,170             616,404             606,589
========================================  ==================  ==================  ==================

With the copies in the grid script, global placement was the same and the
legalization too, but the detailed placement's improvement step, which
reads the supply shapes, ended 24 um of HPWL apart (526,068 against
526,092 um) and left 33,522 cells elsewhere, by a median of 0.16 um. On that
placement the tree builder clustered the 16,113 sinks into 853 leaves of
mostly 16 to 21 sinks instead of 624 leaves that often took 50, and the
clock network then took more than a third of the power outside the macros.
The tree builder's clustering turns on small moves of the registers; that
is a weakness of the flow, which the places of the copies only avoid. Ahead
of global routing, behind the tree, the copies leave placement and tree as
they were: the layout of the tree step is the release candidate's byte for
byte, and the repairs behind global routing differ by 15 um2 of cells. The three-lane layout has no rail without a stack, so nothing is
copied there.

Release run
-----------

Release commit ``dcf5ed1`` adds to the candidate the rail stacks of F20
(``f5200d8``) and the four-lane figures of that tree's ``--record`` run.
Both levels were built from it on one clean clone, with an empty HOME and an
empty build folder, at 8 threads, side by side, the sign-off runs taking
turns on a lock:

- ``make signoff SIGNOFF_RECORD=--release``: synthesis to GDS, SIGNOFF PASS
  (29 passed, record 30 of 30 within 2%; frozen, antenna, rebuilt, levels
  and faults not applicable), own checks passing, in 1,867 s. The final DEF
  equals the candidate's byte for byte.
- ``make lorca_dfa4-signoff SIGNOFF_RECORD=--release``: SIGNOFF PASS (29
  passed, record 30 of 30), own checks passing, in 2,596 s. The final DEF
  equals that of ``f5200d8``'s ``--record`` run byte for byte.
- ``make handoff`` (54 s) and ``make lorca_dfa4-handoff`` (67 s) on the same
  clone: the abstract's outline and its 443 (471) pins equal release 1.1's,
  the whole abstract LEF equals release 1.2's by checksum at both levels,
  and the parent trial routed every pin and supply strap and passed its
  func and shift timing at SS and FF. Manifests:
  ``runs/release-1.3-manifest.txt`` and
  ``runs/release-1.3-manifest-four-lanes.txt``; against the candidate's,
  the three-lane manifest differs only in the GDS checksum, from the same
  DEF.
- CI (``.ci/run``) on a clean clone of ``dcf5ed1`` passed in 546 s, the
  placed netlists of both levels proved EQUIVALENT to the revision-1 RTL.
- With the ports driven ideally, as in the models' constraints, the
  four-lane fast model session reads func hold +9.9 ps (sign-off, with its
  port drivers: +13.7 ps).
- ``runs/final-units.png`` and ``runs/final-three-lanes.png`` are the
  three-lane release layout's pictures (``make final`` of ``cba3f65``'s
  tree, the same DEF), and ``runs/final-units-four-lanes.png`` the four-lane
  one (``make lorca_dfa4-final`` of ``f5200d8``'s tree, the same DEF as the
  release run's).

Release candidate run
---------------------

Release candidate ``142789f`` adds to ``cba3f65`` only records, documents,
the layout pictures and the open spare item in ``signoff/pending``. Its
four-lane layout lacks the rail stacks of F20. Both levels were
built from it on one clean clone, with an empty HOME and an empty build
folder, at 8 threads, started side by side; the sign-off runs take turns on
a lock.

- ``make signoff SIGNOFF_RECORD=--release``: synthesis to GDS, then SIGNOFF
  PASS (29 passed, record 30 of 30 within 2%; frozen, antenna, rebuilt,
  levels and faults not applicable), then the project's own checks, all
  passing, in 2,191 s.
- ``make lorca_dfa4-signoff SIGNOFF_RECORD=--release``: SIGNOFF PASS (29
  passed, record 30 of 30), own checks passing, in 3,058 s, of which it
  waited part for the lock.
- The figures equal those recorded from ``cba3f65``'s working tree: cell
  area 8,199.1 and 10,233 um2, setup at SS +84.7 and +60.4 ps, hold at FF
  +13.1 and +13.5 ps, power 80.621 and 103.18 mW, wire length 494,300 and
  606,170 um.
- Worst setup at SS: ``m_result_ready[1]`` into lane 1's result FIFO head
  (three lanes); ``scan_in[0]`` into the SI pin of
  ``u_apb_slave.req_addr[13]``, timed against ``pclk`` in func mode (four
  lanes). Worst hold at FF: a lane 1 slot entry register (three lanes) and
  ``u_dispatcher.recent[2][12]`` (four lanes).
- IR drop with every M9 pin at the supply: VDD 1.24%, VSS 1.27% at three
  lanes; VDD 1.36%, VSS 2.10% at four.
- ``make handoff`` (77 s) and ``make lorca_dfa4-handoff`` (79 s) on the same
  clone: the abstract's outline and its 443 (471) pins equal release 1.1's,
  and the whole abstract LEF equals release 1.2's by checksum at both levels;
  the parent trial routed every pin and supply strap and passed its func and
  shift timing at SS and FF. Manifests: ``runs/release-1.3-manifest.txt``
  and ``runs/release-1.3-manifest-four-lanes.txt``.
- ``make hold-report`` and ``make lorca_dfa4-hold-report`` on the release
  layouts gave the hold cell tables above.

Excerpt of the three-lane release sign-off (check lines, times left out);
the four-lane run lists the same checks with the same item counts and
verdicts, ending ``SIGNOFF PASS lorca_dfa4: 29 passed``::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  equiv        6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        54 of 54 items passed
  PASS  lvs          7 of 7 items passed
  PASS  corners      14 of 14 items passed
  PASS  crossings    9 of 9 items passed
  PASS  coverage     3 of 3 items passed
  PASS  macros       15 of 15 items passed
  PASS  rtl          6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  26 of 26 items passed
  PASS  clocks       21 of 21 items passed
  PASS  sdc          30 of 30 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        4 of 4 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       30 of 30 items passed
  SIGNOFF PASS lorca_dfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The timing model sessions of ``make handoff`` read the constraints before
the wires, so their printed worst slack differs a little from the
sign-off's; each corner's model is written in a session of its own. Their
SDC has no driving cells, since the parent drives the ports. With it, the
four-lane fast session reads func hold +3.7 ps at
``apb_paddr[3]`` into ``u_apb_slave.req_addr[3]`` (sign-off, with its
BUFx4 driver: +16.0 ps at that end), and +2.8 ps with the wires read first;
the models written in the two orders are equal but for the fifth digit of
two table indices. The model's hold arcs at the APB inputs are what the
parent times against; the parent trial passed on them.

Supply bumps
~~~~~~~~~~~~

``make ir-bumps`` and ``make lorca_dfa4-ir-bumps`` (``BUMP_PITCH`` 50, 35
and 30), 16 um bumps each contacting every strap of its rail beneath it: on
the release candidate's layouts from its release run, and on the four-lane
layout with the rail stacks from ``f5200d8``'s ``--record`` run.

=========================  =======  =================  ========================
Layout                     Pitch    VDD                VSS
=========================  =======  =================  ========================
Three lanes                50       2.57% (18.0 mV)    2.32% (16.3 mV)
Three lanes                35       1.46% (10.2 mV)    1.92% (13.4 mV)
Four lanes, candidate      50       2.94% (20.6 mV)    3.71% (26.0 mV), fails
Four lanes, candidate      35       1.86% (13.0 mV)    2.20% (15.4 mV)
Four lanes, candidate      30       1.57% (11.0 mV)    2.12% (14.8 mV)
Four lanes, rail stacks    50       2.94% (20.6 mV)    3.56% (24.9 mV), fails
Four lanes, rail stacks    35       1.86% (13.0 mV)    1.83% (12.8 mV)
=========================  =======  =================  ========================

Release 1.2 gave 2.59% (three lanes) and 3.56% (four lanes, VSS) at 50 um,
and 1.92% and 1.83% at 35 um. At 35 um both levels of release 1.3 stay
within the block's 2% share; at 50 um neither does, and the four-lane VSS
drop, now at the low match-list macro, is over the whole 3% budget. On the
candidate's four-lane layout no pitch reached the share: at 35 and 30 um the
worst point was the one that the sign-off, with every M9 pin at the supply,
already read at 2.10%, in the corner without rail stacks (F20, above).

What stays open
---------------

- The worst register-to-group distance is 20.5 um at three lanes and
  37.5 um at four, against release 1.2's 19.5 and 37.4 um. Spread alone (as
  in release 1.2) gave 19.6 um at three lanes on an earlier layout (commit
  796718a's RTL, on a die 1 um narrower), placement for reach alone 20.8 um at placement, and spread with moves
  toward the farthest register 20.5 um at the end: registers move after the
  groups are placed. At four lanes the same 1.5% share of a smaller cell
  area gives 53 groups, two fewer.
- The supply feed: at both levels the parent must feed each rail from bumps
  at 35 um or closer (see Supply bumps); the feed stays with the parent.
- Hold is repaired three times (tree, global route, extracted wires), and
  the last pass on extracted wires still adds cells at the ends that
  routing moved.
