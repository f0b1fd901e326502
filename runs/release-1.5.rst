Release 1.5: a binding in every cycle, and the SLVT limit on the final layout
=============================================================================

Release 1.5 mends two faults and lays all three levels out again with the
same limits.

- New streams taken in consecutive cycles, each bound to its own idle lane,
  left their first results after 11, 12 and 13 cycles, against the
  requirements' 11. The dispatcher's lane choice was registered from the
  slots taken, which do not yet hold the slot bound in the same cycle, so a
  binding barred the binding of the next cycle.
- The final stage printed the SLVT share of the final layout but held it to
  no limit, so the cells that the clock tree, repair and ECO add were never
  checked against the requirements' 28%.

Fixes
-----

The dispatcher now registers two choices each cycle (commit ``77b5c98``):
one from the slots taken, and one that also leaves out the slot of the
choice in use. A registered flag of the last cycle's binding selects the
second, so a binding can follow a binding in the next cycle. Both choices
keep the lane choice rule (the most free slots, the lowest index on a tie,
its lowest free slot); the ordering rules are not touched. The plan's
binding sentence and its latency table say so.

The testbench's ``test=latency`` now sends ``LANES`` new streams in
consecutive cycles, each to an idle lane. On the RTL (sign-off bench):

=============================  ==================  ==================
Stream                         Before (three       After (three and
                               lanes)              four lanes)
=============================  ==================  ==================
first, lane 0                  11 cycles           11 cycles
second, lane 1                 12 cycles           11 cycles
third, lane 2                  13 cycles           11 cycles
fourth, lane 3                 (13 cycles)         11 cycles
=============================  ==================  ==================

The final stage runs the cell mix check with the same limit as placement
(``SLVT_LIMIT_PCT``, 28) and fails above it (commit ``9874917``). ``make
cell-mix-fault`` turns every cell of the placed DEF into its SLVT twin and
must see the check fail; it did ("SLVT share over 28%", 100.0% of 48,977
cells), and it runs in CI at three lanes.

Runs
----

One flow run a level, from a build folder emptied by a new machine, 8
threads each, at commit ``06c393e``. Timing is the flow's own, func at SS
(estimated wires at placement and behind the tree, extracted after routing
and the ECO), and hold at FF:

=====================  =========  ==========  ========  =============  =============
Level                  Placement  Behind the  Detailed  ECO            Sign-off
                                  tree        route
=====================  =========  ==========  ========  =============  =============
``lorca_dfa``          +33.4      +25.3       +77.9     +77.9 / +14.2  +80.2 / +12.7
``lorca_dfa4``         -61.9      +23.9       +70.5     +70.5 / +14.1  +80.6 / +13.7
``lorca_dfa4_1g25``    -331.3     +0.2        +25.4     +0.2 / +14.1   +3.8 / +13.2
=====================  =========  ==========  ========  =============  =============

Each was judged behind the tree and routed with no overflow. The sign-off
ran with ``--record`` in the working tree at ``06c393e``, one level at a
time: SIGNOFF PASS, 28 passed, at every level. The own checks (clock
report, floorplan check, scan shift through 12 chains, four-state reset,
BIST and register map tests of the netlist with the register map fault,
crossings, densities, spares, power by group) and the hand-off (abstract
pins equal release 1.1's by diff, parent trial) passed on the same layouts.

The grade's ECO stage read +0.2 ps at SS, where the routed database read
+25.4 ps: the hold repair's cells at the result ports take the margin that
the port budget leaves. The sign-off, with its own extraction, reads +3.8
ps on ``m_result_ready[2]`` into lane 2's head register, the class that
limited release 1.4 (+11.7 ps) and that turns on placement.

Worst paths
-----------

Slack in ps at SS / TT / FF, from the sign-off:

=====================  ======  ============================  ========================
Level                  Mode    Setup                         Hold
=====================  ======  ============================  ========================
``lorca_dfa``          func    +80.2 / +189.5 / +236.4       +36.4 / +24.9 / +13.7
``lorca_dfa``          bist    +80.2 / +192.4 / +252.8       +36.4 / +24.9 / +13.7
``lorca_dfa``          shift   +1530.3 / +1822.7 / +1974.2   +36.4 / +22.1 / +12.7
``lorca_dfa4``         func    +80.6 / +193.3 / +252.4       +31.9 / +23.0 / +13.7
``lorca_dfa4``         bist    +80.6 / +198.8 / +257.4       +31.9 / +23.0 / +13.7
``lorca_dfa4``         shift   +1295.0 / +1638.2 / +1827.5   +31.9 / +23.0 / +13.7
``lorca_dfa4_1g25``    func    +3.8 / +84.0 / +128.0         +31.2 / +18.1 / +13.2
``lorca_dfa4_1g25``    bist    +3.8 / +84.0 / +128.0         +31.2 / +18.1 / +13.2
``lorca_dfa4_1g25``    shift   +1688.7 / +1930.5 / +2060.7   +31.0 / +19.3 / +13.2
=====================  ======  ============================  ========================

The worst setup paths at SS (``make worst-paths`` at each level):

- ``lorca_dfa``: ``m_result_ready[2]`` to lane 2's ``head_data[13]`` +80.2,
  ``head_data[19]`` +80.4, ``m_match_ready`` to a match queue's read
  pointer +82.4.
- ``lorca_dfa4``: ``m_result_ready[3]`` to lane 3's ``body_count[0]``
  +80.6, ``u_dispatcher.recent[0][0]`` to ``choice_b_slot[1]`` +80.6 (the
  new choice), ``m_result_ready[2]`` to ``body_count[2]`` +81.3.
- ``lorca_dfa4_1g25``: ``m_result_ready[2]`` to ``head_slot[2]`` +3.8,
  ``m_result_ready[1]`` to lane 1's skid ``data_q[9]`` +7.9 and to
  ``head_slot[2]`` +10.4.

At 800 ps, the grade's binding class (``make lorca_dfa4_1g25-path-classes``)
ends at the new choice: ``dlv_bind`` to ``choice_b_slot[1]`` through 23
cells, +53.9 ps (release 1.4: +70.7 ps through 20 cells). Every other class
keeps at least +40 ps but ``m_result_ready`` (+0.2 ps in the class report's
own timing, +3.8 ps at sign-off).

Area, cells and power
---------------------

=======================================  ===============  ===============  ==================
Figure                                   ``lorca_dfa``    ``lorca_dfa4``   ``lorca_dfa4_1g25``
=======================================  ===============  ===============  ==================
Cell area (release 1.4)                  8,211.2 um2      10,439.6 um2     10,676.0 um2
                                         (8,199.1)        (10,248.0)       (10,577.4)
Cells after synthesis                    43,325           53,616           55,426
Placed cells                             50,198           63,321           66,649
SLVT share, final layout                 2.7%             2.4%             10.7%
Power at TT on the workload              80.60 mW         104.06 mW        129.74 mW
IR drop at the M9 pins                   1.50%            1.55%            1.89%
Spares, worst register to a group        18.9 um          37.4 um          37.5 um
=======================================  ===============  ===============  ==================

The binding's second choice adds about 500 cells at three lanes and 60 at
four after synthesis; the rest of the change in area is placement and
repair. The grade's hold cells (``make lorca_dfa4_1g25-hold-report``) are
2,400 (165.9 um2), 901 of them at macro pins, against 1,687 in release 1.4;
its clock network takes 33.9% of the power outside the macros (release
1.4: 32.4%). At three lanes there are 927 hold cells (62.9 um2).

CI
--

CI (``.ci/run``) on a clean clone of ``564cd3c`` failed after 2,267 s in
the grade's part: the chain start check's fault run judged the four-lane
1.0 GHz placed layout, whose chain 0 had started on an APB register until
release 1.4. Release 1.5's four-lane placement starts every chain on a
``clk`` register, so the check passed there and the fault run failed. The
fault run now plants its own fault (``scripts/def_fault.py``): a copy of the
grade's placed DEF in which chain 0's first flop takes the APB clock, and
the check fails on it ("every chain starts on a clk register (12 starts,
on APB registers: u_apb_bridge.access_addr[13])"). The three-lane and
four-lane parts had passed, the placed netlists EQUIVALENT, and the
floorplan, spare, cell mix and register map fault runs failing as they
must.

Supply
------

``make ir-bumps BUMP_PITCH=...`` at each level on the ``--record``
layouts (the 50 um runs were not repeated):

=====================  ==========  ===============  ===============  ============================
Level                  Bump pitch  VDD              VSS              Within the block's 2% share
=====================  ==========  ===============  ===============  ============================
``lorca_dfa``          35 um       1.39%            1.93%            yes
``lorca_dfa4``         35 um       1.81%            1.83%            yes
``lorca_dfa4_1g25``    35 um       2.24%            2.27%            no
``lorca_dfa4_1g25``    30 um       1.90%            1.90%            yes, by 0.1 point
=====================  ==========  ===============  ===============  ============================

The grade's own drop at the M9 pins rose from 1.58% to 1.89% (VDD, at the
clock tree buffer ``clkbuf_5_16__f_clk``), so at 30 um
the bumps add little and the share is nearly used; the parent must still
give 30 um bumps or closer.

Release run
-----------

One clean clone of ``c9e82aa`` with a copy of the locked inputs beside it,
empty HOME and build folder, 8 threads a flow; the three-lane level and the
grade side by side, the four-lane level once the three-lane flow had ended,
on a machine that also ran the bump study and CI:

==================================================  ======================================================
Command                                             Result
==================================================  ======================================================
make signoff SIGNOFF_RECORD=--release               SIGNOFF PASS, 29 passed, record 30 of 30; own checks
                                                    pass; 5,830 s. Final DEF and synthesized netlist
                                                    byte-equal to the ``--record`` run's
make lorca_dfa4_1g25-signoff                        SIGNOFF PASS, 29 passed, record 30 of 30; own checks
SIGNOFF_RECORD=--release                            pass; 7,972 s. Final DEF byte-equal to the
                                                    ``--record`` run's
make lorca_dfa4-signoff                             SIGNOFF PASS, 29 passed, record 30 of 30;
SIGNOFF_RECORD=--release                            own checks pass;
                                                    6,815 s. Final DEF and synthesized netlist
                                                    byte-equal to the ``--record`` run's
==================================================  ======================================================

The hand-offs were made on the ``--record`` layouts, which the release run
built again byte for byte; they were not repeated on the clone.
