Release 1.4: the four-lane block's 1.25 GHz grade
=================================================

Release 1.4 adds ``lorca_dfa4_1g25``: the four-lane block with ``clk`` at
800 ps, the same function, register map, cycle counts, outline and pins as
``lorca_dfa4``. The 1.0 GHz levels are unchanged (their synthesized netlists
are byte-equal to release 1.3's, checked with ``cmp`` after each RTL change).
Where release 1.3's four-lane layout fails at 800 ps is in
``runs/grade-1g25-base.rst``; the budgets and changes are in the plan's
1.25 GHz section and review findings F21 to F24.

Runs
----

Each run was judged behind the tree before routing. Timing is the flow's
own (func at SS, estimated wires behind the tree, extracted after detailed
routing and the ECO) unless marked sign-off.

=====================================  ==========  ==========================================================
Run                                    Behind the  Result and what it showed
                                       tree (ps)
=====================================  ==========  ==========================================================
1: flow at 800 ps, no RTL change       -73.5       stopped behind the tree: the worst ends were the match
(commit ``b19236b``'s constraints)                 queue counts and lane 0's FIFO head behind
                                                   ``m_match_ready`` and ``m_result_ready[0]``, and scan
                                                   data pins of APB registers behind ``scan_in`` (-46 ps)
2: + skid entries (``0beb5ff``) and    -118.0      stopped: 147 ends of lane 0's head and skid entry behind
chains starting on ``clk`` registers               ``m_result_ready[0]``; the FIFO stood beside lane 0, 200 um
                                                   from its pins, and the ready's path ran 6 repeaters of
                                                   wire (F24)
3: + port register regions             -3.9        routed: +15.7 ps after detailed routing, +2.8 ps after the
(``da21a09``)                                      ECO's hold repair; sign-off: setup +9.8 ps, hold +13.7 ps,
                                                   but the placement check failed on 26 hold cells in the
                                                   1 um bands where two regions overlapped, and the power
                                                   workload named no bench run
4: regions without overlap, the        -24.3       stopped at the tree: 139 ends of the match engine's back
workload's run name                                entry behind ``m_match_ready``, whose enable the ready
                                                   still reached
5: + the match engine's ring           +1.0        routed: +11.8 ps at global route, +3.4 ps after the ECO;
(``f6a49c0`` to ``e9aa82e``)                       sign-off SIGNOFF PASS, 28 passed (below)
=====================================  ==========  ==========================================================

Run 5 is the release layout. Its sign-off ran with ``--record`` in a working
tree at commit ``e9aa82e``: SIGNOFF PASS, 28 passed, in 868 s; the own checks
(clock report, floorplan check, scan shift through 12 chains, four-state
reset, BIST and register map tests of the netlist with the register map
fault, crossings, densities, spares, power by group) and ``make
lorca_dfa4_1g25-handoff`` passed on the same layout.

Worst paths by class, before and after
--------------------------------------

Func at SS, ps, from ``make path-classes`` (before: release 1.3's four-lane
layout at 800 ps; after: run 5's final layout). Bist reads the same but
where the BIST select holds the wrappers' muxes.

==========================================  ========  ========  ==============================================
Class                                       Before    After     Cause, and the fix
==========================================  ========  ========  ==============================================
Ingress ports to registers                  -103.5    +46.0     logic depth; repair at the 800 ps target
``s_axis_tready`` from its register         +43.4     +143.3
Ingress buffer                              -65.5     +46.0     logic depth; repair
Stream table                                +147.5    +151.9
Binding                                     -59.3     +70.7     logic depth (20 cells); repair
Delivery register                           -64.6     +60.6     logic depth (21 to 26 cells); repair
Delivery into the lanes                     -39.2     +121.2    wire of the crossing; repair
ADDR: slot to class and node macros         -102.6    +52.0     logic depth and macro setup; repair
NODE: class and node words                  -24.7     +102.1    macro read; repair
TREE: walk to the leaf macros               -64.8     +61.5     logic depth and macro setup; repair
LEAF: bucket words                          -46.7     +58.5     macro read; repair
MATCH: compare and select                   -54.6     +88.0     logic depth; repair
WRITE                                       +15.3     +126.7
Lane result to the mid-die register         +500.3    +451.8
Mid-die register to the FIFO                +191.9    +186.8    lane 0's crossing now on these two stages
FIFO to its head                            +73.7     +133.0
FIFO head to the result ports               -61.4     +64.1     wire: heads in the port register regions
``m_result_ready``                          -109.2    +3.4      logic behind the ready and the crossing: skid
                                                                entries and port register regions (own
                                                                timing; sign-off +11.7)
Credit return to the lanes                  +288.7    +374.9
``m_match_ready``                           -131.5    +51.4     macro enables behind the ready: the ring
Lanes to the match engine                   +460.6    +465.0
Match engine to the match-list macros       -131.5    +62.6     (the ready's path before); repair of the
                                                                arbiter after
Match-list macros to the report             -21.9     +75.0     macro read; repair
Match engine to the match port              -11.5     +56.4     pin fanout; repair
Control registers to lanes and engine       -4.3      +161.1
BIST controller                             -38.4     +110.4    the BIST input mux's fanout; repair
BIST collars                                -43.2     +90.6     macro read and compare; repair
``clk`` to ``pclk`` crossing                +539.6    +518.2
``pclk`` to ``clk`` crossing                +434.8    +362.7
Scan inputs to scan data pins               -32.5     +120.9    the crossing bound into an APB register:
                                                                chains start on ``clk`` registers
Scan hops between registers                 +314.2    +326.5
==========================================  ========  ========  ==============================================

Sign-off, run 5
---------------

Slack in ps at SS / TT / FF:

=====  =============================  =========================
Mode   Setup                          Hold
=====  =============================  =========================
func   +11.7 / +92.0 / +130.5         +29.6 / +20.9 / +12.9
bist   +11.7 / +92.0 / +130.5         +29.6 / +20.9 / +12.9
shift  +1670.8 / +1914.0 / +2049.0    +29.6 / +20.0 / +13.4
=====  =============================  =========================

The worst three paths of each mode (``make lorca_dfa4_1g25-worst-paths``):

=====  ========  ==========  ========================================================  ==============================================================
Mode   Check     Slack (ps)  Start point                                               End point
=====  ========  ==========  ========================================================  ==============================================================
func   setup SS  11.7        ``m_result_ready[2]``                                     ``u_result_egress.gen_lane[2].head_slot[2]``
func   setup SS  20.5        ``m_result_ready[3]``                                     ``u_result_egress.gen_lane[3].head_slot[1]``
func   setup SS  23.0        ``m_result_ready[2]``                                     ``u_result_egress.gen_lane[2].head_slot[1]``
func   hold FF   12.9        ``m_result_ready[1]``                                     ``u_result_egress.gen_lane[1].gen_skid.valid_q``
func   hold FF   13.4        ``u_result_egress.gen_lane[0].head_data[10]``             ``u_result_egress.gen_lane[0].gen_skid.data_q[19]`` (SI)
func   hold FF   13.5        ``gen_lane[2].u_lane.gen_slot[1].in_loop``                ``gen_lane[2].u_lane.gen_slot[3].state[4]``
shift  setup SS  1670.8      ``rst_n``                                                 ``gen_lane[0].u_lane.gen_slot[4].gen_entry[0].keep[3]``
shift  setup SS  1673.4      ``rst_n``                                                 ``gen_lane[0].u_lane.gen_slot[4].gen_entry[0].keep[1]``
shift  setup SS  1677.4      ``rst_n``                                                 ``gen_lane[0].u_lane.gen_slot[4].gen_entry[0].valid``
=====  ========  ==========  ========================================================  ==============================================================

Bist has the same six paths and figures as func; shift's three worst hold
paths are func's (13.4, 13.5 and 13.6 ps).

What limits them: setup in func and bist is the result ready's budget, 270
ps inside the block for an input buffer, the head's enable with its buffer
tree over 28 registers and their setup; the ready already reaches nothing
else. Hold at FF is the repair's 14 ps aim less the gap to sign-off's
extraction. Shift setup is ``rst_n``'s five-cycle path.

Area, cells and power
---------------------

=======================================  ==========================  ==========================
Figure                                   ``lorca_dfa4`` (1.3)        ``lorca_dfa4_1g25``
=======================================  ==========================  ==========================
Cell area                                10,248.0 um2                10,577.4 um2
Cells after synthesis                    53,554                      55,259
Placed cells                             62,270                      65,655
Hold cells                               1,140 (78.7 um2)            1,687 (112.4 um2)
SLVT share of cells                      5.8%                        11.7%
Spares                                   53 groups, 1,325 cells      55 groups, 1,375 cells
Power at TT on the workload              103.17 mW at 1.0 GHz        129.37 mW at 1.25 GHz
  macros                                 89.76 mW                    111.61 mW
  clock network                          4.28 mW (31.9%)             5.75 mW (32.4%)
  registers                              8.79 mW                     11.57 mW
  combinational                          0.22 mW                     0.27 mW
  hold cells                             0.005 mW                    0.004 mW
  spares                                 0.13 mW                     0.17 mW
Registers behind a clock gate            55.1%                       54.1%
Worst register to its nearest spare      37.5 um                     37.0 um
=======================================  ==========================  ==========================

The clock network's share is of the power outside the macros (``make
power-breakdown``). Hold cells by class at FF (``make hold-report``): scan
hops 918, input ports 314, macro pins 273, function 108, BIST 37, clock
crossing 24, output ports 13.

Supply
------

The sign-off's IR analysis, every M9 pin at the supply: VDD 1.58% (11.1 mV,
at a clock leaf buffer in lane 1's channel), VSS 1.29% (9.05 mV), within 3%.
Fed from the bump array (``make lorca_dfa4_1g25-ir-bumps BUMP_PITCH=...`` on
the same layout, in the same working tree at ``e9aa82e``):

===========  ===============  ===============  ============================
Bump pitch   VDD              VSS              Within the block's 2% share
===========  ===============  ===============  ============================
50 um        3.62% (fails)    4.42% (fails)    no
35 um        2.25%            2.27%            no
30 um        1.67%            1.67%            yes
===========  ===============  ===============  ============================

The parent must give 30 um bumps or closer (review finding F23; the
integration notes' 1.25 GHz section).

Release run
-----------

One clean clone of the release commit ``00b30c7`` with a copy of the
locked inputs beside it, empty HOME and build folder, 8 threads a flow; the
two 1.0 GHz levels side by side, then the grade after the three-lane run:

==================================================  ======================================================
Command                                             Result
==================================================  ======================================================
make signoff SIGNOFF_RECORD=--release               SIGNOFF PASS, 29 passed, record 30 of 30; own checks
                                                    pass; 2,596 s. Final DEF and synthesized netlist
                                                    byte-equal to release 1.3's release run
make lorca_dfa4-signoff                             SIGNOFF PASS, 29 passed, record 30 of 30; own checks
SIGNOFF_RECORD=--release                            pass; 3,734 s. Final DEF and synthesized netlist
                                                    byte-equal to release 1.3's release run
make lorca_dfa4_1g25-signoff                        SIGNOFF PASS, 29 passed, record 30 of 30; own checks
SIGNOFF_RECORD=--release                            pass; 3,028 s, after the three-lane run. Final DEF
                                                    byte-equal to the ``--record`` run's
make handoff, make lorca_dfa4-handoff,              abstract outline and pins equal release 1.1's (443
make lorca_dfa4_1g25-handoff                        and 471 pins; the grade's equal release 1.3's
                                                    four-lane abstract by diff), parent trials pass;
                                                    manifests ``release-1.4-manifest*.txt``
==================================================  ======================================================

CI (``.ci/run``) on a clean clone of ``00b30c7`` without the locked inputs,
empty HOME: passed in 944 s, the placed netlists of all three levels
EQUIVALENT to their RTL, the floorplan, spare, register map and chain start
fault runs failing as they must.

The manifests list the same checksum for every view as release 1.3's (1.0
GHz levels) and as the ``--record`` run's hand-off (the grade), but for the
GDS, whose records carry the time they were written: 1,806 to 1,818 bytes
differ; the GDS were not compared further.

The 1.0 GHz levels' figures at the release commit are release 1.3's:
8,199.1 um2, setup +84.7 ps at SS, hold +13.1 ps at FF, 80.62 mW at three
lanes; 10,248.0 um2, +60.0 ps, +13.7 ps, 103.17 mW at four.
