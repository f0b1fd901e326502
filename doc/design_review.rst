Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pins against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
Each finding below was fixed in the plan, or has the reason for no fix, and
names the testbench run or flow run that covers it. Runs are the testbench's
plusargs entries (``test=NAME``) and the flow stages under ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tag 9's stream ends with TLAST while 16 bytes are queued. The next
       stream's first beat on tag 9 opens a second slot, the two streams'
       results interleave under one tag, and the old stream's unbind saves
       its final state over the new entry.
     - high
     - The tag stays bound until its slot drains. A first beat meanwhile is
       appended to the same slot with a load marker, and results and reports
       carry an epoch bit.
     - ``test=streams`` (reused tag under egress backpressure, checked byte
       by byte with epochs)
   * - R2
     - After a core-only reset the parser resends beat 4 of an open stream.
       The cleared table takes it as a first beat and walks it from an
       undefined start state.
     - high
     - ``s_axis_tuser[12]`` marks a first beat. A beat of a tag that is not
       open and lacks it is dropped and counted, and a first beat on an open
       tag truncates the old stream (counted).
     - ``test=resets`` (first beat after a core reset with and without the
       flag, a stream without TLAST then a new first beat, counters read)
   * - R3
     - 64 open tags, 24 active on lanes 0 and 1 only: two lanes idle and a
       seventh stream on a lane stalls the ingress.
     - high
     - The lane is chosen each time a stream binds (most free slots).
     - ``test=streams`` (64 open, 24 active, placed to load two lanes first)
   * - R4
     - Lane 3 frees a drained slot while the dispatcher, a registered cycle
       behind, appends the stream's next beat to it.
     - medium
     - The dispatcher alone unbinds, and grants an unbind only when no beat
       for the slot is queued, in delivery or being placed.
     - ``test=streams`` (a beat in each cycle from two before to two after
       the slot drains, nearest and farthest lane)
   * - R5
     - A stream sent as back-to-back beats fills its slot and holds the port,
       so a beat for an idle lane behind it misses the latency.
     - medium
     - A beat may pass a waiting beat of another tag. The parser rule for
       full throughput is stated in the interface notes.
     - ``test=streams`` (latency with a stalled beat ahead) and
       ``test=burst`` (measured rate of one back-to-back stream)
   * - R6
     - A write's request rises, the core resets before it sees it, and after
       the reset the core executes the write while the APB side has already
       ended it with PSLVERR.
     - medium
     - The core's internal reset lasts 64 cycles (over four ``pclk``
       periods), and after any reset the core accepts a request only after
       seeing it low.
     - ``test=resets`` (core reset in each phase of a write and a read, then
       an access in the first cycle after the reset)
   * - R7
     - The stream table's clock gate is enabled only by table writes, so its
       flops see no edge during reset and ``s_axis_tready`` is X after reset.
     - medium
     - Every clock gate's enable includes the synchronized reset.
     - ``make xcheck``, the four-state reset simulation of the final
       netlist, and ``test=resets``
   * - R8
     - With ``scan_mode`` free in the flow SDC, the test clock mux gives the
       APB flops ``clk``, and the 4 ns APB budgets meet a 1 ns capture.
     - medium
     - The flow SDC declares the mux's two inputs physically exclusive at its
       output and leaves ``scan_en`` free.
     - Placed timing of the flow SDC (no APB port path on ``clk``), shift
       mode sign-off timing
   * - R9
     - With the BIST select held by case analysis in func and bist, its
       switch into every wrapper mux is never timed.
     - low
     - func leaves the select live.
     - func mode timing lists the select's endpoints
   * - R10
     - Mirroring the east macro column turns its pins away from the channel.
     - low
     - West column MY, east column R0.
     - Floorplan check in CI, seen to fail on a flipped macro
   * - R11
     - M5 power straps over the macros break the layer plan.
     - low
     - Via stacks from the macros' M4 straps and the M2 rails to the M8/M9
       mesh.
     - Floorplan check (layers) and sign-off grid and IR checks
   * - R12
     - With more than one byte in ``LANES`` accepting, the match engine backs
       up and every lane slows.
     - low
     - None in hardware, because the requirements fix one read of two shared
       macros. The plan states the limit.
     - ``test=accept_all`` (measured rate against the stated limit)
   * - R13
     - Delivery to the farthest lane may need a second stage, and a FIFO
       ahead of an output register would add another cycle.
     - low
     - The FIFO head register drives the port, and delivery has its own
       cycle, which gives 11 cycles at every lane.
     - ``test=latency`` (FIGURE port_latency_cycles, worst lane)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - 24 streams hold all 24 slots and stay one beat ahead, so no slot
       drains. A one-beat stream on a new tag waits in one ingress entry while
       the bound streams pass it through the other entry forever.
     - medium
     - At most ``PASS_LIMIT`` (8) beats pass a waiting beat, so the bound
       slots drain and one unbinds.
     - ``test=streams`` (25 streams, bounded wait)
   * - S2
     - Three short streams on one tag (epochs 0, 1, 0). The first stream's
       late match report leaves after the third stream's first results, with
       the same tag and epoch.
     - high
     - A slot stays bound until every result and report of its stream has
       left, and a first beat is held at ingress while its slot holds anything
       of the epoch it would take.
     - ``test=streams`` (three short streams with the match link stalled);
       ``make epoch-order`` (a first stream whose only accepting byte is its
       last, so that this byte in the loop is all that its slot holds of its
       epoch, in either epoch and with the third stream sent 0 to 60 cycles
       after the second; in CI at every level), which fails on a copy of the
       RTL whose busy flag a byte in the loop alone no longer sets (``make
       epoch-order-fault``, in CI)
   * - S3
     - No mode timed the capture cycle with ``scan_mode`` = 1, so the bypass
       paths and the clock-mux branch into the APB flops went unchecked.
     - medium
     - Shift mode holds ``scan_mode`` = 1 and leaves ``scan_en`` free, so
       shift and capture are timed at 5 ns, hold at SS and FF.
     - Sign-off timing in shift mode
   * - S4
     - A core reset while a rule write is passing the lanes could leave lanes
       with different images while software takes the write as having had no
       effect.
     - medium
     - Every lane takes a token in the same cycle. A rule write that meets a
       core reset leaves its entry undefined in every lane, and software
       rewrites it before traffic resumes.
     - ``test=resets`` (interrupted rule write, rewrite, readback from every
       lane)
   * - S5
     - A match-list write reuses index 7 while an older accepting byte's
       request waits behind a stalled match link, which then reports the new
       list.
     - medium
     - A match-list write travels as a marker through every lane into its
       match queue, and the access is made once every queue has its marker at
       the head.
     - ``test=apb`` (match-list write behind a stalled match link)

Closure review
--------------

The routed three-lane design was worked through again against the
specification before release, as a block owner would, with these findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The north strip (6.5 um) stood on top of the 126.3 um macro stack and
       set the core's height, so 54% utilization gave a die of 1.521:1
       against about 1.6:1.
     - medium
     - The north strip keeps only what the north pins need (3.3 um), the
       APB, control and BIST units are sized into the west strip with their
       pins above it, and the wider core goes to 17 um lane channels. The
       die is 213.7 x 133.9 um (1.596:1).
     - Floorplan check in ``make signoff``; floorplans judged at global
       placement in ``runs/floorplan-wide.rst``
   * - C2
     - An APB master may start the next transfer's setup phase in the cycle
       after PREADY with PSEL still high. The testbench always dropped PSEL
       between transfers, so a slave that starts an access only on a rising
       PSEL passed ten of the eleven runs.
     - medium
     - No change to the slave, which passes the new test. The allowance for
       the unread ``apb_penable`` now gives its reason in APB terms.
     - ``test=apb_held`` (chained writes and reads, STATUS, BIST_FAIL and
       rule read-back in turn, errors, idle cycles, a core reset under a
       held PSEL)
   * - C3
     - The equivalence proof took the reference's X as don't care, because
       the control registers' counter read and the result FIFO body read
       could index past their arrays. A netlist difference that shows only
       there would not be found.
     - medium
     - Both reads go through a copy of the array padded with zeros to every
       value of the index, so a read past the end gives zero. The proof runs
       with X free and stops on any open value in the reference.
     - ``make equiv`` in CI and the sign-off's equivalence check
   * - C4
     - Fed from 50 um supply bumps, the leaf macros of the middle lane
       dropped 4.8% while the cells beside them dropped 1.4%. The M9 strap
       over lane 1's high leaf had no bump above it, and only every eleventh
       pair of M8 straps crossed the macros to feed it from its neighbours.
     - high
     - M8 straps cross the macros at every mesh place that leaves the other
       net's via stacks and the M8 minimum step clear.
     - ``make ir-bumps`` at 50 and 35 um (``runs/signoff-wide.rst``)

Four-lane review
----------------

The four-lane section of the plan ("Four-lane floorplan") was worked through
against the requirement sections of the plan and the interface notes alone,
with concrete cases: area and pin counts against the outline, the port-latency
crossing, the BIST paths to the fourth lane's macros, scan balance, and the
grid and IR drop with 18 macros. Severity here is error (the section's figure
or claim was wrong), risk (a case that the section left unjudged) and note.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The section kept the three-lane north strip of 3.3 um, while the
       outline's setting is 2.16 um. 118 north pins and the clock roots were
       then planned into a strip that the outline does not give.
     - error
     - The section gives the 2.16 um setting, the 2.77 um that stand north
       of the stack once the leaves sit on the macro grid, and the 17.28 um
       south strip.
     - Global route with no overflow after rip-up and the router's zero
       violations on the routed layout; the floorplan check of pin spans
   * - F2
     - The section had the dispatcher, the result egress and the match
       engine's request side grow by a third. The four-lane netlist's strip
       units grow by 17% (west 7%, east 27%): the stream table (64 tags) is
       shared, not per lane.
     - error
     - The section gives the measured growth and names what is per lane.
     - The floorplan step's unit areas (``runs/floorplan-four-lanes.rst``)
   * - F3
     - The strip area counted the side strips over the full core height and
       the south strip under them both, so the strip units seemed to fit
       their side strips; on their own the side strips would need 106% of
       their area at 54%.
     - error
     - The section sums side and south strips once (7,185 um2 against 7,282
       um2 needed) and says that about half the strip logic lies in the
       south strip.
     - ``make densities`` on the routed layout (south strip 65.3%, west
       61.8%, east 59.6%)
   * - F4
     - The section put every result 27 um further from its port. Lane 0's
       channel centre is 38.8 um further from the east core edge (27.2 um of
       wider die and 11.6 um of narrower west strip), and its mid-die
       register was assumed at the die's centre.
     - error
     - The section gives 38.8 um and states that the RTL fixes the cycles,
       so the latency does not depend on where the mid-die register lands;
       placement keeps lane 0's mid-die register and FIFO beside lane 0.
     - ``test=latency`` at four lanes (11 cycles on lanes 0 to 3, loop 6);
       ``make crossings`` (lane 0 to mid-die register, mid-die register to
       FIFO, FIFO to ports)
   * - F5
     - The section named no budget for the result ports' paths inside the
       block.
     - note
     - The section gives 1,000 - 500 - 30 = 470 ps before setup.
     - ``make crossings`` (``m_result_ready`` and FIFO to result ports)
   * - F6
     - The match port's report buffer sits in a 7.08 um east strip beside
       the match-list column; ``m_match_ready`` and the report's paths were
       not judged.
     - risk
     - The section describes the match port's side; no change to the plan.
     - ``make crossings`` (``m_match_ready``, match engine to port)
   * - F7
     - The other crossings that grow with the die (ingress to dispatcher,
       dispatcher to lane 3, credit return, control to lanes and to the match
       engine, BIST controller to lane 3) had no slack figure.
     - risk
     - No change to the plan.
     - ``make crossings`` on the routed layout
   * - F8
     - The section placed the APB and BIST pins over the west strip, but at
       0.384 um a slot they need more than the strip's 11.07 um.
     - risk
     - The section has them take slots from the west end of the north edge,
       over the west strip and lane 0.
     - The floorplan check of pin spans; the routed layout's pins
   * - F9
     - M9 straps at 12.61 um for each net could miss the 8.36 um class map,
       leaving a macro with no strap of one net across it.
     - risk
     - The grid is anchored at each lane's class macro. The floorplan check
       now tests that an M9 strap of each net crosses every macro, and fails
       when the class macro is moved 4.32 um west
       (``make check-floorplan-fault``).
     - Floorplan check in CI and ``make signoff``
   * - F10
     - 18 macros draw 39 mW against 30 mW; the section judged no IR drop.
     - risk
     - No change to the plan.
     - The sign-off's IR check; ``make ir-bumps`` at 50 and 35 um
       (``runs/signoff-four-lanes.rst``)
   * - F11
     - The section's die growth over three lanes did not follow from its
       own outline: 36,301 um2 against 28,615 um2 is 27% more.
     - error
     - The section gives 27%.
     - The floorplan record of the four-lane flow
   * - F12
     - 7.8 um2 of cells in the north strip were not accounted for.
     - note
     - The section names them: pin buffers that the outline gives to the
       north strip.
     - The floorplan step's unit areas
   * - F13
     - The section mixed the parameter ``LANES`` with the define that sets
       it, and the BIST section still put ``mbist_ctrl`` in the north strip.
     - note
     - The section names the define ``LORCA_LANES``; the BIST section puts
       the controller at the north end of a lane channel.
     - ``make densities`` and the placed unit picture
   * - F14
     - An integrator of the four-lane block finds no statement of the ID
       value (``0x1DFA0104``), the widths of the result links
       (``m_result_valid[3:0]``, ``m_result_data[103:0]``), ``BIST_FAIL``
       bits 16 and 17 for the match lists, ``RULE_CMD.LANE`` 0 to 3, the
       scan load time (6.67 us) or the macro places.
     - note
     - The integration notes' four-lane section gives them.
     - ``test=apb`` and ``test=bist`` at four lanes in the sign-off's bench
   * - F15
     - Found by the hand-off's parent trial, not by the review: the grid
       builder drew the VSS strap between the match-list column and the east
       core edge as 79 pieces (1.16 um squares and 40 nm slivers), each a
       supply pin; the parent's grid joined 22 of 97 VSS shapes, and 150
       pins or straps stayed unreached. The sign-off's grid, IR, DRC and LVS
       checks passed with it.
     - error
     - The grid script joins such pieces into one strap over the core's
       height with vias to the M8 mesh; the floorplan check fails on any M9
       supply shape or pin box shorter than the core, and on a fault copy
       with one strap and one pin box cut short.
     - ``make lorca_dfa4-handoff`` (parent trial: 19 of 19 straps of each
       net joined); floorplan check in CI; ``make check-floorplan-fault``
   * - F16
     - Release 1.1 has no spare cells, so any functional change after it
       needs a full layout again; hold at FF in shift was +5.4 ps at four
       lanes and +7.7 ps at three, where flat timing at a parent reads 4 to
       6 ps worse.
     - risk
     - Spare groups in both base layouts (the plan's Spare cells section) and
       a hold margin of 25 ps; register map revision 1 made on the spares as
       a metal-only change.
     - ``make spares`` and ``make spares-fault``; the sign-off of each base
       (hold at FF at least +15.9 ps in every mode) and of each change, with
       its frozen check; ``make status-sim``
   * - F17
     - The worst four-lane func setup path in release 1.1 ran from
       ``m_result_ready[0]`` into lane 0's result FIFO (+33.6 ps at SS);
       spares near it could take that margin.
     - note
     - Its slack is recorded in the base and after the change; the spares
       took nothing from it.
     - Own timing of the base and of the change with extracted wires, func
       at SS: +48.7 ps in both (``runs/release-1.2.rst``)

   * - F18
     - Found by the hold report of the release 1.2 base layouts, not by the
       review: the flow SDC gave the test clock mux's generated clocks no
       uncertainty, the port budgets' reference register was chosen before
       any wires, and the chains, stitched before the tree, joined two
       clock leaves on 40% of the hops; the 25 ps margin that covered this
       put 11,812 hold cells (913.6 um2) into the three-lane base.
     - error
     - The plan's Hold section: uncertainty after the generated clocks,
       wires before the constraints, chains ordered by clock leaf behind
       the tree, the kit's delay cells for hold repair, port nets held
       during hold repair, and a 14 ps margin.
     - ``make hold-report`` (``runs/hold-release-1.2.rst``); the sign-off of
       release 1.3, hold at FF at least 10 ps in every mode
       (``runs/release-1.3.rst``)
   * - F19
     - Found by the power breakdown, not by the review: the result FIFOs'
       body registers took their clock every cycle though an entry is
       written once in eleven, 1,185 flops at 1.21 uW each at three lanes.
     - note
     - Each body entry has a clock gate whose enable leaves out
       ``m_result_ready``, so the gate adds no path from the port.
     - ``make power-breakdown`` on the sign-off of release 1.3; the bench,
       coverage and mutants on the RTL
   * - F20
     - Found by the bump study of the release 1.3 layouts, not by the
       review: at four lanes the VSS drop at the M9 pins rose to 2.10% in
       the south-east corner of the east strip, and no bump pitch kept the
       block within its 2% share (2.12% at 30 um). The strap joined from
       pieces (F15) had via stacks down to the rails only where the builder
       had drawn pieces, from y = 60.5 to 145.8 um; 107 VSS rails south of
       that and 4 north of it reached VSS only at the strap 10.2 um west. The sign-off's grid and
       IR checks passed with it.
     - error
     - Ahead of global routing the flow copies the builder's own stack onto
       every rail under the joined strap that has none; from global routing
       on, the floorplan check fails on any rail under an M9 strap of its
       net without a stack, and it fails on a fault copy with one stack's M2
       to M3 cut removed and on the four-lane layout of the release
       candidate ``142789f`` (111 rails without).
     - ``make lorca_dfa4-ir-bumps`` before and after; the sign-off's ir
       check; floorplan check at every stage and ``make
       check-floorplan-fault`` in CI

1.25 GHz grade review
---------------------

The plan of the 1.25 GHz grade (the plan's 1.25 GHz section) was reviewed
against the grade's limits with release 1.3's four-lane layout timed at
800 ps (``runs/grade-1g25-base.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F21
     - A scan input into the APB domain fails the crossing bound in func and
       bist: ``scan_in[0]`` is timed on ``clk`` at 400 ps and feeds the scan
       data pin of ``u_apb_slave.req_addr[13]``, a ``pclk`` register, under
       the bound of one ``clk`` period. It was the four-lane worst func path
       at 1.0 GHz (+60 ps) and misses by 32.5 ps at 800 ps.
     - error
     - Every chain starts and ends on a ``clk`` register beside its scan
       pins (flow setting ``SCAN_START_ON_CLK``); the chain order behind the
       tree keeps both ends.
     - The floorplan check at every stage ("every chain starts on a clk
       register"), seen to fail on a copy of the grade's placed layout whose
       chain 0 starts on a flop moved onto the APB clock (``make
       lorca_dfa4_1g25-scan-start-fault`` in CI); the sign-off's slack
       check, and ``make path-classes`` (scan inputs to scan data pins)
   * - F22
     - The port latency has no spare cycle: a result shows in cycle 11, and
       an extra binding or ready stage would give 12. A registered ready that
       added a register in front of the head would add a cycle, or lose or
       repeat a word when the ready falls.
     - error
     - No stage is added. The head stays the port register, with a skid
       entry beside it that takes the word in flight when the head is held;
       the FIFO feeds the pair by registered state alone. The match engine's
       output buffer grows to three entries, so the read issue no longer
       waits on the ready and reports keep one a cycle. Both credit loops
       are counted again (the plan's 1.25 GHz section): 11 cycles with 12
       result credits, 14 with 15 match credits, as before.
     - ``test=latency`` (11 cycles on every lane), ``test=workload`` and
       ``test=rates`` (4.000 bytes a cycle), ``test=streams`` and the random
       tests (every result and report checked under egress backpressure,
       none lost or repeated), the accept-all figure (one report a cycle), on
       the RTL and on the placed netlist's equivalence with it
   * - F23
     - The IR limit at the M9 pins hides the block's share of the drop from
       the bumps: at 1.25 times the macro current, 35 um bumps give about
       2.3% against the block's 2% share in the integration notes.
     - risk
     - The bump study states the pitch that the parent must give (the
       integration notes' 1.25 GHz section); the grid inside the outline
       stays the four-lane one.
     - ``make lorca_dfa4_1g25-ir-bumps`` at 50 um, 35 um and the pitch that
       meets 2%
   * - F24
     - Found behind the tree of the grade's first layouts, not by the
       review: with the skid entries in, placement still kept lane 0's
       result FIFO, its head included, beside lane 0, 200 um from its pins,
       and ``m_result_ready[0]`` missed its head by 118 ps.
     - error
     - Each link's head, skid and transfer registers stand in a region at
       the east edge over the link's pins (flow setting
       ``PORT_REGISTER_REGIONS``); the FIFO body and the mid-die register
       stay free, so lane 0's crossing lies on stages with a cycle each.
     - The sign-off's slack check; ``make path-classes`` (``m_result_ready``
       and FIFO head to the result ports)
   * - F25
     - Found after release 1.4, not by the review: new streams taken in
       consecutive cycles, each to an idle lane, left their first results
       after 11, 12 and 13 cycles. The lane choice was registered from the
       slots taken, which did not yet hold the slot bound in the same cycle,
       so a binding barred the next cycle's.
     - error
     - A second registered choice leaves out the slot of the choice in use
       and stands in the cycle after a binding, with the same lane choice
       rule; a binding can be made in every cycle.
     - ``test=latency`` (``LANES`` new streams in consecutive cycles, each
       within 11 cycles; 13 at three lanes before the change); the
       sign-off's slack check at every level, the grade's at 800 ps

Changes after review
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Reason
   * - Delivery to the lane has its own cycle, so the idle-lane latency is 11
       cycles rather than 10.
     - The stream-table lookup and a 180 um crossing did not fit one cycle at
       SS with margin, which R13 allowed for. Every lane still meets 11.
   * - A slot stays bound until its results and reports have left, in place
       of moving a stream between lanes only when it has nothing in flight.
     - The stream can then never be in two lanes, which gives the same order
       with one counter set a slot instead of per-tag tracking.
   * - ``LANES`` set to 3 from trial synthesis: 14 macros, 3 bytes a cycle
       with 18 streams.
     - Three lanes came nearest 50,000 logic cells. Working the floorplan
       through at three lanes showed the two-row macro stack setting the core
       height, so 54% utilization gave 1.521:1 against 1.6:1 until the
       north strip was thinned (C1). Latency, loop and per-lane
       rate do not depend on the lane count, and the testbench and the
       floorplan scripts take it from the design.
   * - A four-lane level, ``lorca_dfa4``, is the same RTL with ``LANES`` = 4
       (define ``LORCA_LANES``): 18 macros, 4 bytes a cycle with 24 streams.
     - The engine row's bandwidth plan needs the specification's four lanes.
       The three-lane block stays as released; F1 to F14 cover the four-lane
       floorplan.
   * - The grid's east VSS strap at four lanes is one strap over the core's
       height, 1.28 um wide.
     - F15: the parent could not reach a strap drawn in pieces. The
       three-lane grid is unchanged, byte for byte in the floorplan DEF.
   * - Release 1.3: every rail under the four-lane east VSS strap has a via
       stack to it, copied from the grid builder's own ahead of global
       routing.
     - F20: the south-east corner drew its current from the strap 10 um
       west. The three-lane layout is unchanged: it has no rail without a
       stack, and its final DEF is the same byte for byte.
   * - Release 1.2: register map revision 1 (``STATUS.RULE_REJECTED``, ``ID``
       bits 7:4 at 1), made on spare cells of a new base layout by metal
       and vias alone.
     - F16: an APB interconnect that drops PSLVERR leaves software no sign
       of a rejected rule command; the base carries spares for this and
       later fixes.
   * - The 1.25 GHz grade, ``lorca_dfa4_1g25``: skid entries at the east
       ports (define ``LORCA_PORT_SKID``), chains that start on a ``clk``
       register and port register regions, all set by the level alone.
     - F21, F22 and F24; the 1.0 GHz levels keep their netlists and
       layouts.
   * - Release 1.5: the dispatcher keeps two registered lane choices, and
       all three levels are laid out again.
     - F25: a binding in every cycle, so that new streams in consecutive
       cycles meet the 11-cycle port latency.
   * - Release 1.3: both levels laid out again from the revision-1 RTL, with
       the spares, the hold fixes of F18 and the result FIFO's entry gates.
     - F18 and F19: hold at FF of at least 10 ps in every mode, with cell
       area, setup at SS and power better than release 1.1's.
