Base layouts with spare cells
=============================

Release 1.2 starts from a base layout of each level that carries spare
cells, built from release 1.1's RTL with the flow of commit ``e8ef09d``
(recorded in ``0ce9149``, the base commit): spare groups placed after global
placement, their flops stitched into the chains, and the flow's hold margin
raised from 15 to 25 ps. The figures below are from ``signoff run`` on the
final layouts of that flow, built in the working tree from the content of
``e8ef09d``.

- Four lanes: SIGNOFF PASS with ``--record`` (28 passed).
- Three lanes: the first run failed only the record check, against release
  1.1's figures, which the spares and the margin move by design; ``signoff
  run signoff/lorca_dfa.toml`` in the tree of ``0ce9149``, unpacked by ``make
  base-tree`` and built there by its own flow (a final DEF equal byte for
  byte to the working tree's), then gave SIGNOFF PASS: 29 passed, record 30
  of 30.
- The project's own checks passed on both: clock report, floorplan check,
  scan shift through 12 chains, four-state reset, BIST of the final netlist,
  crossings, densities and the spare check.
- The four-lane base built in that tree equals the working tree's final DEF
  byte for byte too.

Spares
------

========================  =======================  =======================
Figure                    ``lorca_dfa``            ``lorca_dfa4``
========================  =======================  =======================
Groups                    43                       55
Cells                     1,075                    1,375
Area                      119.7 um2                153.2 um2
Share at placement        1.50% of 7,980.9 um2     1.53% of 10,035.7 um2
Share of the final cells  1.31% of 9,153.4 um2     1.34% of 11,461.6 um2
Register to nearest       8.1 um mean, 19.5 um     8.4 um mean, 37.4 um
group                     worst                    worst
========================  =======================  =======================

The groups, shaded black, lie in every strip and channel of the unit
picture of the final layout (``runs/final-units.png`` and
``runs/final-units-four-lanes.png``, made by ``make final`` of release 1.2).

Cost against release 1.1
------------------------

Slack in ps, from the sign-off of each layout; release 1.1's are from its
clean ``make signoff`` runs of ``6b7d136``.

===================  =========================  =========================
Figure               ``lorca_dfa`` 1.1 / base   ``lorca_dfa4`` 1.1 / base
===================  =========================  =========================
Setup SS func        +55.6 / +17.3              +33.6 / +22.0
Setup SS shift       +1578.5 / +1537.4          +1292.8 / +1296.6
Hold FF func, bist   +8.6 / +15.9               +10.8 / +18.5
Hold FF shift        +7.7 / +17.2               +5.4 / +17.9
Hold TT func         +20.6 / +29.9              +23.0 / +34.2
Placed cells         51,844 / 61,493            65,305 / 77,408
Cell area            8,436.9 / 9,153.4 um2      10,467.9 / 11,461.6 um2
Utilization          79.5% / 82.1%              79.4% / 82.3%
(sign-off, with the
macros)
Power, TT workload   81.9 / 82.2 mW             104.9 / 105.4 mW
IR drop, M9 pins     1.33% / 1.28%              1.66% / 1.51%
Wire                 475,924 / 470,310 um       557,464 / 568,703 um
===================  =========================  =========================

Every mode keeps at least 15.9 ps of hold at FF, against the 10 ps asked
for. Most of the cost is the margin, not the spares: 1,075 and 1,375 spare
cells against about 8,600 and 10,700 more hold buffers, mostly on the short
hops of the scan chains, which the flow's constraints time at the core
clock. The worst setup path moved from the egress ports to an ingress port
at three lanes (``s_axis_tkeep[7]`` to the dispatcher, 450 ps budget) and to
``m_result_ready[2]`` into lane 2's result FIFO at four, both input ports
with a minimum delay of 0 whose hold padding now takes from setup. A margin
between 15 and 25 ps was not tried.

Worst paths of the base (SS setup, FF hold)
-------------------------------------------

==========  ==================================================================
Level       Path
==========  ==================================================================
3 lanes     func setup +17.3: ``s_axis_tkeep[7]`` to
            ``u_dispatcher.ev_null``
3 lanes     func hold +15.9: ``apb_pwdata[26]`` to
            ``u_apb_slave.req_wdata[26]``
3 lanes     shift hold +17.2: lane 0 slot data to ``u_apb_slave.req_wdata[31]``
            (SI)
4 lanes     func setup +22.0: ``m_result_ready[2]`` to
            ``u_result_egress.gen_lane[2].head_data[8]``
4 lanes     func hold +18.5: ``u_apb_slave.req_addr[11]`` to
            ``req_addr[10]`` (SI)
4 lanes     shift hold +17.9: a match queue entry to
            ``u_apb_slave.req_wdata[19]`` (SI)
==========  ==================================================================
