Sign-off of the 1.6:1 outline
=============================

The floorplan chosen at global placement (17 um channels, see
``floorplan-wide.rst``) was routed and signed off on the earlier RTL to try
the new layout and grid, then rebuilt from a clean clone with the RTL of the
closure findings.

Routed trial of the wide floorplan, commit e139adb
--------------------------------------------------

The first routing, on commit ``cf0c04e``, ended with 630 router markers, all
minimum-step on M8::

    Violations left: 630 Min Step on M8.
      2 at ( 29.61 4.11 ) - ( 30.17 4.14 ): pins or wires hemmed in by obstructions or supply wires

The new M8 straps across the macros partly overlapped the pads of their own
net's via stacks, and the outline of the two had steps of a few nanometres.
The grid script now places a strap only where it leaves no step under 45 nm
(1,016 straps across the macros instead of 1,518). Commit ``e139adb``, built
from the synthesized netlist of the earlier RTL at 8 threads, then routed
with no router markers, and the whole sign-off passed every check but
``record``, whose wire length and excepted endpoints had moved with the
layout::

    PASS  drc          3 of 3 items passed, 1235 s
    PASS  slack        54 of 54 items passed, 288 s
    PASS  ir           2 of 2 items passed, 1515 s
    PASS  goals        7 of 7 items passed, 0 s
    FAIL  record       28 of 30 items passed, 0 s
            fail excepted_endpoints: 612, recorded as 716 (within 0.02)
            fail wire_length_um: 4.7729e+05, recorded as 4.5572e+05 (within 9.11e+03)

==============================  ==============================  ==============================
Figure                          1.521:1 (``ae8d029``)           1.596:1 (``e139adb``)
==============================  ==============================  ==============================
Die                             208.6 x 137.2 um, 28,612 um2    213.7 x 133.9 um, 28,623 um2
Setup slack func SS             +38.7 ps                        +35.2 ps
Hold slack func FF              +10.0 ps                        +4.8 ps
Clock latency, skew             246.4 ps, 32.2 ps               224.4 ps, 30.8 ps
Routed wire                     455.7 mm                        477.3 mm
IR drop, M9 pins at supply      1.43% (10.0 mV)                 1.54% (10.7 mV)
Power                           81.9 mW                         82.1 mW
==============================  ==============================  ==============================

Supply from bumps
-----------------

``make ir-bumps`` feeds the grid from an array of 16 um bumps, each rail at
the given pitch both ways, instead of along every M9 strap. On the
``e139adb`` layout:

=============  ==========================  ==========================
Bump pitch     VDD                         VSS
=============  ==========================  ==========================
50 um          2.58% (18.1 mV), match-     2.35% (16.5 mV), dispatcher
               list low macro              cell at the north-west corner
35 um          1.45% (10.2 mV), clock      1.93% (13.5 mV), lane 1 class
               buffer in the east strip    macro
=============  ==========================  ==========================

At 50 um the leaf macros no longer lead: on the ``ae8d029`` layout the
middle lane's leaf macros dropped 4.81% (VDD) and 4.86% (VSS). The M8
straps across the macros now carry the current of an M9 strap that no bump
covers from its neighbours.

Clean rebuild, commit b4a389a: stopped at global route
------------------------------------------------------

With the guarded array reads, ``make signoff`` on a clean clone stopped at
global route, whose last report must show no edge over its adjusted
capacity::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    route: global route overflows

The congested edges were horizontal, on M2 and M4, in the north strip over
the top of lane 1's node macro (86.1 to 86.6 um, 130.5 to 131.1 um). The
cells of the strip there were mostly lane 2's slot-context flops, placed on
their way from the lane to the dispatcher, and over the macro stack the strip
is the only place where M2 and M4 run east to west. A soft placement
blockage now keeps the strip over the stack for buffers (commit
``1539661``). On the same netlist the trial with it routed globally with no
overflow and in detail with no markers, and setup at SS after routing rose
from +26.6 to +55.6 ps. A hard blockage failed legalization, since the tap
cells at the row ends lie under it::

    [WARNING DPL-9532] 60 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_467_2_Left_937.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

Clean rebuild, commit 1539661: SIGNOFF PASS
-------------------------------------------

``make signoff SIGNOFF_RECORD=--record`` on a fresh clone with an empty
``build/`` and an empty home directory, at 8 threads, took 47 minutes and
wrote its figures to ``runs/signoff.csv`` (committed after it)::

    PASS  equiv        6 of 6 items passed, 234 s
    PASS  slack        54 of 54 items passed, 249 s
    PASS  drc          3 of 3 items passed, 838 s
    PASS  routing      6 of 6 items passed, 946 s
    PASS  ir           2 of 2 items passed, 957 s
    PASS  mutants      2 of 2 items passed, 989 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lorca_dfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the final layout passed::

    CLOCK CHECK PASS
    FLOORPLAN CHECK PASS
    SCAN SHIFT PASS: 12 chains, 2132 edges at 5.0 ns
    XCHECK PASS: 7 control outputs known, APB read and refused write settled, at 845.3 ns
    signoff: PASS

================================  =========================================
Figure                            Value
================================  =========================================
Die, core                         213.7 x 133.9 um (1.596:1, 28,623 um2),
                                  209.4 x 129.6 um
Utilization at the floorplan      54.0% of the core outside the macros
Setup slack func SS / TT / FF     +55.6 / +171.1 / +230.7 ps
Hold slack func SS / TT / FF      +37.2 / +20.6 / +8.6 ps
Setup, hold bist                  +55.6 ps at SS, +8.6 ps at FF
Setup slack shift SS / TT / FF    +1578.5 / +1860.5 / +2014.5 ps
Hold slack shift SS / TT / FF     +19.0 / +12.8 / +7.7 ps
Clock latency, skew               227.2 ps, 34.3 ps
Port-register skew                19.3 ps
Clock slew                        36.2 ps
IR drop at the M9 pins            1.33% (9.3 mV)
Power (workload)                  81.9 mW, 69.5 mW of it in the macros
Router violations, DRC markers    0, 0 (32,102 stock markers)
Synthesized, placed cells         43,594; 51,844 (8,436.9 um2)
SLVT share                        1.2% of cells
Coverage                          99.7% lines, 98.9% branches
Mutants                           97% of 30 (29 caught), 100% of 20
================================  =========================================

The three worst setup paths at SS and hold paths at FF of each mode
(``make worst-paths``):

=====  ========  ==========  ===============================================================  =======================================================  ==========  ===========  ==========
Mode   Check     Slack (ps)  Start point                                                      End point                                                Path group  Start clock  End clock
=====  ========  ==========  ===============================================================  =======================================================  ==========  ===========  ==========
func   setup SS  55.6        ``m_match_ready``                                                ``u_match_engine.gen_queue[1].count[2]$_DFFE_PP_``       clk         clk, port    clk, flop
func   setup SS  57.5        ``m_result_ready[1]``                                            ``u_result_egress.gen_lane[1].head_data[13]$_DFFE_PP_``  clk         clk, port    clk, flop
func   setup SS  57.7        ``s_axis_tkeep[7]``                                              ``u_dispatcher.s_axis_tready$_DFF_P_``                   clk         clk, port    clk, flop
func   hold FF   8.6         ``apb_paddr[0]``                                                 ``u_apb_slave.req_addr[0]$_DFFE_PP_``                    pclk        pclk, port   pclk, flop
func   hold FF   9.3         ``apb_paddr[8]``                                                 ``u_apb_slave.req_addr[8]$_DFFE_PP_``                    pclk        pclk, port   pclk, flop
func   hold FF   9.3         ``apb_paddr[10]``                                                ``u_apb_slave.req_addr[10]$_DFFE_PP_``                   pclk        pclk, port   pclk, flop
bist   setup SS  55.6        ``m_match_ready``                                                ``u_match_engine.gen_queue[1].count[2]$_DFFE_PP_``       clk         clk, port    clk, flop
bist   setup SS  57.5        ``m_result_ready[1]``                                            ``u_result_egress.gen_lane[1].head_data[13]$_DFFE_PP_``  clk         clk, port    clk, flop
bist   setup SS  57.7        ``s_axis_tkeep[7]``                                              ``u_dispatcher.s_axis_tready$_DFF_P_``                   clk         clk, port    clk, flop
bist   hold FF   8.6         ``apb_paddr[0]``                                                 ``u_apb_slave.req_addr[0]$_DFFE_PP_``                    pclk        pclk, port   pclk, flop
bist   hold FF   9.3         ``apb_paddr[8]``                                                 ``u_apb_slave.req_addr[8]$_DFFE_PP_``                    pclk        pclk, port   pclk, flop
bist   hold FF   9.3         ``apb_paddr[10]``                                                ``u_apb_slave.req_addr[10]$_DFFE_PP_``                   pclk        pclk, port   pclk, flop
shift  setup SS  1578.5      ``rst_n``                                                        ``gen_lane[1].u_lane.read_word_q[19]$_DFF_P_``           clk         clk, port    clk, flop
shift  setup SS  1590.2      ``rst_n``                                                        ``gen_lane[0].u_lane.read_word_q[19]$_DFF_P_``           clk         clk, port    clk, flop
shift  setup SS  1598.4      ``rst_n``                                                        ``gen_lane[1].u_lane.gen_slot[1].tag[0]$_DFFE_PP_``      clk         clk, port    clk, flop
shift  hold FF   7.7         ``u_apb_bridge.access_addr[15]$_DFFE_PP_``                       ``u_apb_slave.req_wdata[6]$_DFFE_PP_``                   clk         clk, flop    clk, flop
shift  hold FF   8.5         ``gen_lane[2].u_lane.gen_slot[3].gen_entry[0].data[8]$_DFF_P_``  ``u_apb_slave.apb_pready$_DFFE_PP_``                     clk         clk, flop    clk, flop
shift  hold FF   9.0         ``gen_lane[2].u_lane.gen_slot[3].gen_entry[1].data[3]$_DFF_P_``  ``u_apb_slave.req_wdata[13]$_DFFE_PP_``                  clk         clk, flop    clk, flop
=====  ========  ==========  ===============================================================  =======================================================  ==========  ===========  ==========

- Setup in func and bist is the input budgets of the east and west ports:
  ``m_match_ready`` and ``m_result_ready`` arrive 500 ps into the cycle and
  decide the match queue's count and the result FIFO's head, and
  ``s_axis_tkeep`` (450 ps) decides the next ``s_axis_tready``.
- Hold in func and bist is the APB input budget, with no minimum input delay,
  at the slave's address register.
- In shift, setup is the half-period budget of ``rst_n`` through the reset
  decode, and hold is the scan hops into the APB registers, which ``clk``
  reaches through the APB clock mux.

With the north strip kept for buffers, setup at global placement, before any
repair, reads -89.4 ps at SS (TNS -958 ps): a slot-context flop of lane 1
drives eleven loads with a 250 ps slew into its class macro's bypass
register. The repairs of the tree stage bring it to +14.7 ps, and routing and
the ECO to +55.6 ps, so the figure is left as it is; CI reports it at
placement.

The same one mutant survives as before, the test enable of a scan bypass
clock gate, listed as equivalent under the interface's constraints on
``scan_mode``.

Release run, commit 620eb03
---------------------------

``signoff run signoff/lorca_dfa.toml --release`` on a checkout of the
release commit ``620eb03``, with the layout of the clean run of ``1539661``
(the commits between change no input of the layout), and ``runs/signoff.csv``
as that run recorded it::

    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS lorca_dfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The pending list is empty, so nothing was set aside. CI (``.ci/run``) on a
clean clone of ``620eb03`` passed in 11 minutes, with the equivalence proof
EQUIVALENT in 21 s and setup at global placement -89.4 ps as above.
