Hold padding in the release 1.2 base layouts
=============================================

Release 1.2 met hold with the flow's hold margin raised from 15 to 25 ps, and
its base layouts carry about four times the hold cells of release 1.1. This
record finds where those cells sit and why the margin had to cover a gap
between the flow's hold estimate and the sign-off's. Nothing was changed for
it; the layouts are those of the releases, rebuilt from clean clones.

Runs
----

``make hold-report`` (``scripts/hold_report.tcl``) reads a final DEF and its
chain list, extracts the wires, times func mode at FF, and follows each hold
cell (an instance that repair named ``holdN``) to the start and end points of
its paths. It ran on four layouts:

=====  ====================================  ==================================
Name   Layout                                Rebuilt from
=====  ====================================  ==================================
A      release 1.2 base, three lanes         ``make base`` at 0ce9149
B      release 1.2 base, four lanes          ``make lorca_dfa4-base`` at 0ce9149
C      release 1.1, three lanes              clean clone of 6b7d136
D      release 1.1, four lanes               clean clone of 6b7d136
=====  ====================================  ==================================

Each run took 53 to 71 s on four threads. The report fails on a chain list
with one flop renamed (``ERROR: chain 0 flop ... is not in the layout``), on
an unparsed line and on a missing DEF.

Shift mode can't be used for the hop figures. There ``scan_mode`` holds the
enable of every scan bypass clock gate at 1, and the timer then disables the
gate's clock arc, so the 1,184 flops behind the 14 gates (1,536 behind 18 at
four lanes) get no clock in shift mode and none of their checks is timed.
Func mode times every Q to SI hop as well, since the SI hold check of the
scan flop has no condition. The flow's own shift-mode stage reports miss the
same flops; sign-off times them.

Hold cells by path class
------------------------

Each cell takes the first class that its paths match, in the order of the
table. Cells, with their area in um2:

================  ==============  ================  =============  =============
Class             A (1.2, 3)      B (1.2, 4)        C (1.1, 3)     D (1.1, 4)
================  ==============  ================  =============  =============
clk to pclk       224 (20.2)      171 (14.5)        193 (16.6)     150 (12.4)
Macro pins        1,296 (108.6)   1,220 (98.6)      513 (41.8)     415 (33.0)
Input ports       417 (35.4)      457 (38.5)        300 (27.0)     309 (26.7)
Output ports      0               0                 0              1 (0.1)
BIST              349 (27.6)      397 (30.9)        161 (12.7)     166 (13.1)
Scan hops         9,494 (719.4)   11,911 (908.8)    1,813 (142.7)  2,209 (171.6)
Func, same clock  32 (2.3)        47 (3.4)          38 (2.8)       151 (12.6)
Total             11,812 (913.6)  14,203 (1,094.8)  3,018 (243.5)  3,401 (269.5)
================  ==============  ================  =============  =============

Every cell is a BUFx2 or BUFx4; the kit's delay cells (HB1xp67 to HB4xp67)
are barred by the platform and were never used. The clk to pclk cells lie on
the 98 (89) chain hops between an APB register and a core register, which
shift mode times on ``clk``.

Scan hops
---------

Skew is the capture flop's clock latency less the launch flop's, each midway
between its early and late arrival, at FF.

==========================  ======  ======  ======  ======
Figure                      A       B       C       D
==========================  ======  ======  ======  ======
Hops                        12,762  16,104  12,676  15,994
Hold cells on hops          10,367  12,825  2,130   2,516
Hops on one clock leaf      62.7%   64.5%   63.1%   64.5%
Hops under one clock gate   80.2%   81.5%   80.4%   81.7%
Skew within 5 ps            96.4%   94.5%   92.0%   90.6%
Distance p50 (um)           1.3     1.2     1.3     1.2
Distance p99 (um)           18.8    4.6     15.0    4.6
SI hold slack, worst (ps)   18.9    18.7    14.2    13.5
SI hold slack, median (ps)  32.7    32.5    23.8    23.3
==========================  ======  ======  ======  ======

Hops by the hold cells they carry, and where the two flops hang:

=====  ======================  ======================
Cells  A: leaf / gate / other  C: leaf / gate / other
=====  ======================  ======================
0      3,139 / 309 / 261       7,959 / 1,916 / 1,036
1      4,849 / 1,838 / 1,202   41 / 253 / 1,186
2      16 / 53 / 988           0 / 4 / 228
3+     4 / 23 / 80             0 / 23 / 30
=====  ======================  ======================

("leaf": both flops on one leaf net; "gate": other leaves under one clock
gate; "other": under different gates or none.)

- A hop whose two flops share a leaf has about 20 ps of hold slack at FF with
  no cell: the flop's clock to QN less the uncertainty and the SI hold time.
  At a margin of 15 ps almost none needed a cell (41 in C); at 25 ps nearly
  every one did (4,849 in A). The extra 10 ps of margin bought 7,681 scan hop
  cells.
- In release 1.1 the hop cells sat on the 37% of hops that join two leaves,
  where the skew between leaves (up to 15 ps, and more across a clock gate)
  comes on top. Stitching by place, before the tree exists, leaves 5,160
  such hops at three lanes and 5,936 at four.
- The macro pin cells grew from 513 to 1,296. The SRAM inputs need 50 ps of
  hold, derated by 10% for their typical-only view in both the flow and
  sign-off, and the higher margin adds to each pin's chain.

The gap between flow and sign-off
---------------------------------

The margin had to cover what the flow's last repair saw against what sign-off
reads. We timed the three-lane release 1.2 layout (one database) with
``scripts/timing_view.tcl``, moving from the flow's view to the sign-off's one
step at a time. Worst slack in ps, setup at SS and hold at FF:

==============================================================  ======  =====
View                                                            Setup   Hold
==============================================================  ======  =====
Flow's view at the last repair: flow SDC, flow extraction,      32.1    25.1
both corners, constraints read before the wires
Wires read before the constraints                               25.2    25.1
Uncertainty also on the test clock mux's generated clocks       25.2    16.5
Sign-off's extraction in place of the flow's                    17.3    15.8
Sign-off's report (func and shift SDC, one corner a session)    17.1    15.9
==============================================================  ======  =====

- **Missing uncertainty.** The flow SDC set the clock uncertainty before the
  tree's two generated clocks at the test clock mux existed, so the APB
  domain was repaired with no hold uncertainty. Its registers are the worst
  hold end at sign-off in every mode (``u_apb_slave.req_wdata[26]`` in func,
  ``req_wdata[31]`` in shift), 10 ps short of what repair saw. Release 1.1
  left +7.7 ps (+5.4 ps at four lanes) there for the same reason. For the
  core registers the two SDCs agree.
- **Port budgets.** The port delays count from the register whose clock
  arrival is nearest the mean, chosen when the SDC is read. The flow read its
  SDC before any wires, so it picked that register on a wireless tree; with
  the wires it sits 7 ps off the mean, and the worst setup path
  (``s_axis_tkeep[7]`` into the dispatcher, padded for hold) read 7 ps better
  in the flow than at sign-off.
- **Extraction.** The flow's extraction reads hold 0.5 ps better than
  sign-off's at the median endpoint and 2.9 ps at the 99th percentile; setup
  of the long ingress wire 8 ps better.
- **Corners, derates, SRAM derate.** Loading both corners in one session
  changes nothing here (func SDC: 16.1 against 15.9 ps), and the flow and
  sign-off SDCs carry the same derates, the SRAM's included.
- **Clock tree state.** Hold is first repaired behind the tree on placement
  estimates. On the finished layout the estimate lies within -4.0 to +6.8 ps
  of sign-off's at 98% of endpoints; the routed tree of release 1.2 took up to
  8 ps from the worst end (+20.5 ps behind the tree, +16.9 ps routed), which
  the repair on extracted wires restored.

What follows
------------

The plan's hold section takes these causes up; ``runs/release-1.3.rst``
records the fixes and their effect.
