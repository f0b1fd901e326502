Clean rebuilds with make signoff
================================

``make signoff`` on a fresh clone, with an empty ``build/`` and an empty
home directory: synthesis, floorplan, placement, clock tree, routing, ECO,
fill and GDS, then the whole sign-off and the project's own checks. Every
stage ran at 8 threads.

First run, commit 9897570: stopped at the final stage
------------------------------------------------------

Every stage up to the ECO ran, with the cell count of the stage-by-stage
build that was signed off (54,682 placed cells), 0 router violations, and
func setup +21.1 ps at SS and hold +12.6 ps at FF after the ECO, by the
flow's own timing report. The final stage then stopped::

    BUMPS: VDD 45 feed points, NOT as configured
    final: run scripts/supply_bumps.py build/flow/final/lorca_dfa.def and update [power] in signoff/lorca_dfa.toml
    make: *** [Makefile:357: signoff] Error 2

The final stage compared the supply bump feed points with the sign-off
configuration, but the feed points had been taken out of the configuration,
which feeds the block at its M9 pins. The stage-by-stage build must have run
from a work tree that still held them. The sign-off did not run. The comparison is
gone from the final stage, and the bump study has its own target, ``make
ir-bumps``.

The same rebuild showed that the ECO's hold repair put in 1,630 buffers for
the 29 ends under the hold margin, because it also pads ends that meet the
margin. The ECO now takes its hold repair from the tool layer, which leaves
those ends alone.

Grid trials: an M8 mesh across the core
---------------------------------------

The plan's grid is an M8/M9 mesh, but M8 straps stood only over the macros.
Two builds from commit 9897570 with a changed grid script tried M8 straps
across the whole core, midway between the rails, together with the ECO's
smaller hold repair. The second is the grid and ECO that commit e8988c1 then
took, comments aside, and it gave that commit's cell count and stage timing.

=============================  ===========================  ==========================
Figure                         Six-cut rail stacks          Two-cut rail stacks
=============================  ===========================  ==========================
Global route                   5 gcell edges over capacity  no overflow
Router violations              not routed                   0
Setup func SS after routing    not routed                   +35.9 ps
Hold buffers in the ECO        not routed                   46 for 47 ends
Placed cells                   not routed                   52,989
=============================  ===========================  ==========================

The overflowing edges lay beside the M9 straps (x = 90.6 um and 183 um), where
six cuts on every rail stack took the tracks next to the stacks. The rail
stacks keep two cuts, and the stacks down to the macros' M4 straps take six.
On the two-cut build, the sign-off's grid, routing and DRC checks passed.

The two-cut trial fed from supply bumps (``make ir-bumps``) dropped 4.82%
on VDD and 4.86% on VSS, at the middle lane's leaf macros; the section on
bumps below compares the grids.

Second run, commit e8988c1: two checks failed
---------------------------------------------

The grid and ECO changes above, built from a clean clone. The layout had the
two-cut trial's cell count (52,989) and stage timing, and 0 router
violations.
The sign-off ran whole::

    SIGNOFF FAIL lorca_dfa (not signed off): 27 passed; failed: crossings, record; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  crossings    7 of 10 items passed, 456 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_apb_slave.apb_prdata[29] (pclk) to scan_out[5] (clk).
            fail other/u_apb_slave.req_addr: u_apb_slave.req_wdata: matches no crossing that an earlier entry has not taken
    FAIL  record       29 of 30 items passed, 0 s
            fail excepted_endpoints: 724, recorded as 716 (within 0.02)

Scan stitching runs on the placement, so with the new grid the chains ended
on other flops, and chain 5 now ended on an APB register. The configuration
listed the APB registers that ended chains in the earlier layout as crossings
into ``scan_out``, so the listing no longer matched. Stitching now moves the
nearest core-clock flop to the end of every chain, as it already did past
synchronizer stages, so ``scan_out`` makes no crossing at all, and the entry
is gone. The floorplan check has the rule too; on the placed DEF of this run
it fails as it must::

    FAIL  no chain ends on an APB register {u_apb_slave.req_addr\[4\]$_DFFE_PP_} {u_apb_slave.apb_prdata\[29\]$_DFFE_PP_}

The record failed because the layout moved the figures; the next run records
them (``make signoff SIGNOFF_RECORD=--record``).

Every other check passed. Figures of this run:

================================  =========================================
Figure                            Value
================================  =========================================
Setup slack func SS / TT / FF     +36.1 / +166.4 / +222.4 ps
Hold slack func SS / TT / FF      +35.3 / +16.6 / +6.4 ps
Setup slack shift SS              +1590.3 ps
Hold slack shift FF               +8.4 ps
Clock latency, skew               237.1 ps, 37.1 ps
Port-register skew                19.1 ps
IR drop at the M9 pins            1.66% (11.6 mV)
Placed cells                      52,989 (8,447.9 um2)
Mutants                           97% of 30 (29 caught), 100% of 20
================================  =========================================

Against the first sign-off (layout of ``ce3a48b``), the ECO's smaller hold
repair left 1,693 fewer cells and hold at FF fell from +12.1 to +6.4 ps.

Third run, commit ae8d029: SIGNOFF PASS
---------------------------------------

The stitching rule above, built from a clean clone with
``make signoff SIGNOFF_RECORD=--record``, so the run wrote its figures to
``runs/signoff.csv`` (committed after it). The whole run took 56 minutes::

    PASS  crossings    9 of 9 items passed, 335 s
    PASS  slack        54 of 54 items passed, 308 s
    PASS  mutants      2 of 2 items passed, 1085 s
            note: survivor 15 (all): rtl/clock_gate.sv:9: gen_lane[0].u_lane.gen_slot[0].gen_entry[0].u_entry_gate.test_enable inverted at pin SE of gen_lane[1].u_lane.u_leaf_hi.u_bypass_gate.u_icg
    PASS  ir           2 of 2 items passed, 1182 s
            note: static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 17 pin shapes on M9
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
Die, core                         208.6 x 137.2 um, 204.3 x 132.8 um
Utilization at the floorplan      54.0% of the core outside the macros
Setup slack func SS / TT / FF     +38.7 / +165.1 / +222.6 ps
Hold slack func SS / TT / FF      +39.7 / +22.1 / +10.0 ps
Setup, hold bist                  +38.7 ps at SS, +10.0 ps at FF
Setup slack shift SS              +1579.1 ps
Hold slack shift SS / TT / FF     +33.9 / +16.1 / +6.8 ps
Clock latency, skew               246.4 ps, 32.2 ps
Port-register skew                16.2 ps
Clock slew                        35.1 ps
IR drop at the M9 pins            1.43% (10.0 mV)
Power (workload)                  81.9 mW, 69.5 mW of it in the macros
Router violations, DRC markers    0, 0 (32,433 stock markers)
Synthesized, placed cells         43,898; 52,742 (8,415.6 um2)
SLVT share                        2.0% of cells
Coverage                          99.7% lines, 98.8% branches
Mutants                           97% of 30 (29 caught), 100% of 20
================================  =========================================

The layout picture ``runs/final-three-lanes.png`` is the final stage's
drawing of this run (``build/flow/final/lorca_dfa.png``), and
``runs/signoff.csv`` is the sign-off command's record of this run.

The three worst setup paths at SS and hold paths at FF of each mode, from
the run's timing reports (``make worst-paths``):

=====  ========  ==========  =====================  ================================================================  ==========  ===========  ==========
Mode   Check     Slack (ps)  Start point            End point                                                         Path group  Start clock  End clock
=====  ========  ==========  =====================  ================================================================  ==========  ===========  ==========
func   setup SS  38.7        ``m_result_ready[1]``  ``u_result_egress.gen_lane[1].head_data[5]$_DFFE_PP_``            clk         clk, port    clk, flop
func   setup SS  39.7        ``m_result_ready[1]``  ``u_result_egress.gen_lane[1].head_data[0]$_DFFE_PP_``            clk         clk, port    clk, flop
func   setup SS  40.2        ``m_result_ready[1]``  ``u_result_egress.gen_lane[1].head_data[15]$_DFFE_PP_``           clk         clk, port    clk, flop
func   hold FF   10.0        ``apb_paddr[9]``       ``u_apb_slave.req_addr[9]$_DFFE_PP_``                             pclk        pclk, port   pclk, flop
func   hold FF   10.3        ``apb_paddr[12]``      ``u_apb_slave.req_addr[12]$_DFFE_PP_``                            pclk        pclk, port   pclk, flop
func   hold FF   10.3        ``apb_paddr[11]``      ``u_apb_slave.req_addr[11]$_DFFE_PP_``                            pclk        pclk, port   pclk, flop
bist   setup SS  38.7        ``m_result_ready[1]``  ``u_result_egress.gen_lane[1].head_data[5]$_DFFE_PP_``            clk         clk, port    clk, flop
bist   setup SS  39.7        ``m_result_ready[1]``  ``u_result_egress.gen_lane[1].head_data[0]$_DFFE_PP_``            clk         clk, port    clk, flop
bist   setup SS  40.2        ``m_result_ready[1]``  ``u_result_egress.gen_lane[1].head_data[15]$_DFFE_PP_``           clk         clk, port    clk, flop
bist   hold FF   10.0        ``apb_paddr[9]``       ``u_apb_slave.req_addr[9]$_DFFE_PP_``                             pclk        pclk, port   pclk, flop
bist   hold FF   10.3        ``apb_paddr[12]``      ``u_apb_slave.req_addr[12]$_DFFE_PP_``                            pclk        pclk, port   pclk, flop
bist   hold FF   10.3        ``apb_paddr[11]``      ``u_apb_slave.req_addr[11]$_DFFE_PP_``                            pclk        pclk, port   pclk, flop
shift  setup SS  1579.1      ``rst_n``              ``gen_lane[1].u_lane.read_word_q[23]$_DFF_P_``                    clk         clk, port    clk, flop
shift  setup SS  1583.8      ``rst_n``              ``u_match_engine.rd_word[11]$_DFF_P_``                            clk         clk, port    clk, flop
shift  setup SS  1592.3      ``scan_en``            ``gen_lane[2].u_lane.gen_slot[2].gen_entry[0].data[41]$_DFF_P_``  clk         clk, port    clk, flop
shift  hold FF   6.8         ``apb_paddr[9]``       ``u_apb_slave.req_addr[9]$_DFFE_PP_``                             clk         clk, port    clk, flop
shift  hold FF   7.1         ``apb_paddr[12]``      ``u_apb_slave.req_addr[12]$_DFFE_PP_``                            clk         clk, port    clk, flop
shift  hold FF   7.1         ``apb_paddr[11]``      ``u_apb_slave.req_addr[11]$_DFFE_PP_``                            clk         clk, port    clk, flop
=====  ========  ==========  =====================  ================================================================  ==========  ===========  ==========

- Setup in func and bist is the input budget of ``m_result_ready``: its
  500 ps input delay leaves about 360 ps for the ready decode, an OR2 that
  drives 26 loads and the head-data mux of the lane's result FIFO.
- Hold in func and bist is the APB input budget: ``apb_paddr`` to the slave's
  address register has about 40 ps of data path against a capture clock 11.5
  ps late and the 10 ps hold uncertainty.
- In shift, setup is the half-period budget of ``rst_n`` and ``scan_en``
  through the reset decode and the ``scan_en`` buffer tree (about 780 ps of
  2.5 ns), and hold is the same APB input paths, now clocked from ``clk``
  through the APB clock mux, 14.7 ps late.

The func and bist reports hold the same paths, because the bist constraints
differ only in the BIST select, which none of these paths passes.

The one surviving mutant inverts the test enable of a scan bypass clock gate.
Its enable is ``scan_mode | core_reset``, so with ``scan_mode`` high the gate
is open whatever the test enable does, and with ``scan_mode`` low the bypass
register feeds only the read mux, which then selects the macro. It differs at
the ports only in the cycle after ``scan_mode`` rises with a byte in the
lane's LEAF stage, which the interface notes now exclude, so it is listed as
equivalent under the interface's constraints. The sign-off did not set it
aside, and no test at the ports can catch it.

IR drop from supply bumps, by layout
------------------------------------

``make ir-bumps`` feeds the grid from the 50 um bump array in a copy of the
configuration. On the layout of the old grid (a rebuild of commit 9897570 up
to the final stage) and on the layout of this run:

==========================  ==========================  ==========================
Rail                        M8 over the macros only     Core-wide M8 mesh
                            (``9897570``)               (``ae8d029``)
==========================  ==========================  ==========================
VDD                         61.98% (434 mV), lane 2     4.81% (33.7 mV), lane 1
                            leaf high                   leaf high
VSS                         56.99% (399 mV), lane 1     4.86% (34.0 mV), lane 1
                            leaf low                    leaf low
==========================  ==========================  ==========================

With M8 only over the macros, a strap that no bump covers reaches the bumps
only through the rails. The mesh joins the straps, and what remains lies
between the grid and the leaf macros' own pins: in the two-cut trial the
standard cells beside the worst macro sat at 0.690 V (1.4% down) while the
macro's pin sat at 0.666 V. More stacks into the leaf macros' M4 straps, or
bumps that contact every strap, are the next step. The sign-off's own IR
check, with the M9 pins held at the supply, rose from 1.29% (layout of
``ce3a48b``) to 1.43%. This was not traced further; the likely cause is that
the other net's M8 straps take some places of the rail stacks under each M9
strap.

CI on a clean clone, commit 4f50d0e
-----------------------------------

``.ci/run`` with an empty home directory passed in 8 minutes. The placed
design (ideal clocks, placement parasitics) meets setup at SS in every mode
with +8.4 ps in func and bist and +1588.8 ps in shift, against +14.4 ps with
the earlier grid; hold at FF is -1.0 ps before the tree's repair. The
placed netlist was proved equal to the RTL in 15 s, the early sign-off
passed, and the floorplan check passed with its new scan rule::

    pass  no chain ends on a synchronizer's first stage
    pass  no chain ends on an APB register
    FLOORPLAN CHECK PASS

