Where 0.8 ns fails: release 1.3's four-lane layout timed at the 1.25 GHz grade
==============================================================================

The four-lane layout of release 1.3 (commit ``dcf5ed1``, final DEF as the
release run built it) timed with the 1.25 GHz grade's constraints and
limits: ``clk`` at 800 ps in func and bist and 5 ns in shift, port budgets in
time as at 1.0 GHz (ingress 450 ps, egress 500 ps, APB 4 ns, test ports half
the mode's period), the crossing bound at one ``clk`` period. Both reports
ran at commit ``9da1cde`` (later commits change neither the grade's
constraints nor its limits), on the release layout unchanged:

- ``make lorca_dfa4_1g25-retime`` (sign-off's slack and exceptions checks,
  with its corners, derates and extracted wires, on the four-lane build);
- ``make lorca_dfa4_1g25-path-classes CLASS_LEVEL=lorca_dfa4`` (the worst
  setup path at SS of each class, the project's own timing with extracted
  wires, func and bist).

Sign-off slack
--------------

==========  ===========  ==========  ==============================================
Mode        Setup SS     Setup TT    Worst path at SS
==========  ===========  ==========  ==============================================
func        -132.3 ps    -28.5 ps    ``m_match_ready`` to the high match-list
                                     macro's ``ce_in``; 965 of 33,977 endpoints
                                     miss, -44.32 ns in all
bist        -105.5 ps    +3.2 ps     ``m_result_ready[2]`` to lane 2's FIFO count;
                                     705 endpoints miss, -38.28 ns
shift       +1,582.8 ps  +1,847.4    ``rst_n`` (five-cycle path)
outputs     -31.9 ps     +70.4 ps    lane 1's FIFO head to ``m_result_data[30]``
==========  ===========  ==========  ==============================================

Hold is unchanged by the period: +13.7 ps at FF in every mode. The exceptions
check passes (8 exceptions, each with its reason and paths).

Worst path of each class, func at SS
------------------------------------

Cells are the cells on the path, fanout the largest number of loads that a
net on it drives, and wire the pin-to-pin Manhattan length along it.

==========================================  ========  =====  ======  ========  ===============================================
Class                                       Slack ps  Cells  Fanout  Wire um   Cause
==========================================  ========  =====  ======  ========  ===============================================
Ingress ports to registers                  -103.5    11     3       86        logic depth: ``s_axis_tkeep`` through the
                                                                               all-zero test and the entry valid bits into
                                                                               the registered ``s_axis_tready``
Registers to ``s_axis_tready``              +43.4     7      48      306       wire from the dispatcher to the west pin
Ingress buffer                              -65.5     9      3       67        logic depth: ``s_axis_tkeep`` into the entry
                                                                               valid bits
Stream table                                +147.5    11     53      334
Binding                                     -59.3     20     49      291       logic depth: the lane choice behind the
                                                                               last binding
Delivery register                           -64.6     26     49      386       logic depth: placeability of both entries and
                                                                               the table read into ``dlv_state``
Delivery into the lanes                     -39.2     15     48      372       wire: the crossing to the slots of lane 0
ADDR: slot to class and node macros         -102.6    18     46      421       logic depth and macro setup (50 ps): next
                                                                               kept byte, slot select, class address
NODE: class and node words                  -24.7     15     9       334       macro read (240 ps with its derate) into the
                                                                               BIST collar's compare
TREE: walk to the leaf macros               -64.8     18     14      334       logic depth and macro setup: subtree walk
                                                                               to the leaf address
LEAF: bucket words                          -46.7     13     13      456       macro read into the BIST collar's compare
MATCH: compare and select                   -54.6     19     31      299       logic depth: four compares, priority select,
                                                                               next-state mux
WRITE: next state, result, match request    +15.3     13     46      389
Lane result to the mid-die register         +500.3    6      37      291
Mid-die register to the FIFO                +191.9    13     46      422
FIFO to its head                            +73.7     16     49      499
FIFO head to the result ports               -61.4     7      45      328       wire: lane 0 to 2's FIFOs lie beside their
                                                                               lanes, up to 200 um from the pins
``m_result_ready``                          -109.2    11     8       68        logic and wire: the ready through the FIFO's
                                                                               pop and count logic, FIFO beside its lane
Credit return to the lanes                  +288.7    8      50      406
``m_match_ready``                           -131.5    11     11      75        macro setup: the ready through the read
                                                                               issue to the match-list macros' ``ce_in``
Lanes to the match engine                   +460.6    6      50      328
Match engine to the match-list macros       -131.5    11     11      75        the same path as ``m_match_ready``
Match-list macros to the report             -21.9     15     13      413       macro read into the BIST collar's compare
Match engine to the match port              -11.5     7      55      374       wire: 145 pins over 90 um of the edge
Control registers to lanes and engine       -4.3      14     49      352       wire: token fields to the match engine
BIST controller                             -38.4     19     46      356       the BIST input mux: the select's fanout to
                                                                               every wrapper
BIST collars                                -43.2     14     42      386       macro read and compare
``clk`` to ``pclk`` crossing                +539.6    9      38      285
``pclk`` to ``clk`` crossing                +434.8    9      25      173
Scan inputs to scan data pins               -32.5     2      1       34        the crossing bound: ``scan_in[0]`` at 400 ps
                                                                               into ``u_apb_slave.req_addr[13]``/SI, a
                                                                               ``pclk`` register, bounded by 800 ps
Scan hops between registers                 +314.2    7      62      426
==========================================  ========  =====  ======  ========  ===============================================

In bist the same classes read the same, but for these: ADDR +172.7 and TREE
+49.9 (the BIST select holds the wrappers' muxes on the controller's side),
``m_match_ready`` -98.4 into a match queue's count, match engine to the
macros +93.1, BIST controller +5.2.

Reading
-------

- The ports miss by the most, and at two places: the readies reach logic
  far behind the port register (the FIFO pointers and count, the match
  read issue and the macro enables), and lane 0's to lane 2's FIFOs sit
  beside their lanes, so the ready and the data cross the die inside the
  port budget (270 ps at 800 ps, against 470 ps at 1.0 GHz).
- Every loop stage but WRITE misses by 25 to 103 ps. The layout was
  repaired to +60 ps at 1.0 GHz and no further; at 1.0 GHz these paths had
  125 to 200 ps to spare. None needs a wire of more than a lane's channel.
- The scan input into the APB domain misses the crossing bound by 32.5 ps,
  as the plan's review foresaw.
- The crossings themselves keep over 400 ps.

The budgets that follow are in the plan's 1.25 GHz section.
