LORCA-DFA scan engine
=====================

LORCA-DFA scans payload bytes against a DFA whose transitions are stored as
ternary rules. Payload arrives from the parser on a 64-bit AXI4-Stream at the
west edge. A dispatcher deals each stream's bytes to ``LANES`` walk lanes. Each
lane resolves one byte per cycle and interleaves six streams, because a
stream's next byte can only start once its previous byte has produced the next
state. Per-byte transition results leave on one valid/ready link per lane at
the east edge. An accepting transition queues a read of the shared match-list
SRAMs, which sends one match report on its own link. An APB port on its own
clock loads the rule memories and reads status. A March C- BIST covers every
SRAM, and the block has full scan.

The design is one flat level in ASAP7 at 1.0 GHz. ``LANES`` is the sizing
parameter (planned 4, accepted 3 to 5), and trial synthesis set it to 3 (see
Sizing). At ``LANES`` = 3 the block has 14 SRAM macros and sustains 3 bytes per
cycle (24 Gb/s) with 18 active streams. Every figure below that depends on
``LANES`` is given as a formula or for ``LANES`` = 3.

The ports, registers and the outcome of every request that can meet another
are specified in the interface notes (``doc/interface.rst``). This document
gives the structure that the RTL, the reference model and the floorplan follow.

Parameters
----------

====================  =======  ==================================================
Name                  Value    Meaning
====================  =======  ==================================================
``LANES``             3        walk lanes (3 to 5 accepted)
``SLOTS``             6        stream contexts in a lane, equal to the loop length
``TAGS``              64       stream tags (``s_axis_tid`` is 6 bits)
``RW``                26       transition result width
``MW``                143      match report width
``BEAT_QUEUE``        2        beats queued in a slot
``RESULT_DEPTH``      12       result FIFO entries at the east edge, one a lane
``RESULT_CREDITS``    12       result credits a lane holds
``MATCH_DEPTH``       16       match queue entries, one queue a lane
``MATCH_CREDITS``     15       match credits a lane holds (one entry kept for a marker)
``PASS_LIMIT``        8        beats that may pass a waiting ingress beat
====================  =======  ==================================================

Clocks and resets
-----------------

=========  ========  ==================================================
Clock      Period    Registers
=========  ========  ==================================================
``clk``    1.0 ns    everything but the APB slave (5.0 ns in scan shift)
``pclk``   10 ns     ``apb_slave`` and the APB side of the handshake
=========  ========  ==================================================

The two clocks are asynchronous. The only crossings are the four-phase
request/acknowledge handshake between ``apb_slave`` and ``apb_bridge`` and the
core reset flag that the APB side reads. Each crossing goes through a
``sync_2ff``. The request holds address, write data and direction stable until
the acknowledge returns, and the acknowledge holds read data and the error flag
stable until the request falls, so those buses are sampled without a
synchronizer.

ASAP7 scan flops have no reset pin, so every register reset is synchronous.
Each reset pin passes through a ``reset_sync`` (two flops) on its own clock.
The core's internal reset is stretched by a counter to 64 ``clk`` cycles after
the synchronized release, which is more than four ``pclk`` periods, so the APB
side always sees a core reset. A clock must run while its reset is asserted.
In ``scan_mode`` both synchronizers are bypassed and the reset pins drive the
internal resets directly, and the APB domain is clocked from ``clk`` through
``clock_mux``.

Every clock gate (``clock_gate``, an ICG with its test enable on ``scan_en``)
has the synchronized reset in its enable, so gated registers take their reset.

Sign-off modes
~~~~~~~~~~~~~~

=========  ==========================  ====================================
Mode       Clocks                      Case analysis
=========  ==========================  ====================================
func       ``clk`` 1.0 ns,             ``scan_en`` = 0, ``scan_mode`` = 0.
           ``pclk`` 10 ns              The BIST select stays live.
bist       as func                     as func, BIST select = 1
shift      ``clk`` 5.0 ns, also        ``scan_mode`` = 1, ``scan_en`` free,
           clocking the APB domain     so shift and capture are both timed
=========  ==========================  ====================================

Uncertainty is 30 ps for setup and 10 ps for hold in every mode, with 5% OCV
on cells and nets and 10% on the SRAM macros, whose view is typical only.
Setup is signed off at SS 0.63 V 100 C and hold at SS and FF. Crossings between
``clk`` and ``pclk`` carry a ``set_max_delay`` of one ``clk`` period without
clock latency, and no hold check. The flow closes with one SDC in which
``scan_en`` is free and the two inputs of the test clock mux are physically
exclusive at its output, so the APB ports stay timed on ``pclk`` alone.

Units
-----

=====================  ======  ==================================================
Unit                   Clock   Contents
=====================  ======  ==================================================
``dfa_lane``           clk     six slot contexts, issue select, the walk loop,
                               credits, token execution
``lane_tree``          clk     three-level decision subtree, leaf address
``lane_match``         clk     four ternary compares, priority select,
                               next-state mux
``dispatcher``         clk     ingress buffer, stream table, slot binding,
                               beat delivery
``match_engine``       clk     match queues, round-robin arbiter, match-list
                               read and write, report buffer
``result_egress``      clk     mid-die result register, result FIFOs at the east
                               edge, credit return
``apb_slave``          pclk    APB protocol, request side of the handshake
``apb_bridge``         clk     acknowledge side of the handshake
``ctrl_regs``          clk     registers, counters, rule staging and tokens
``mbist_ctrl``         clk     March C- sequencer, command broadcast, status
``mbist_collar``       clk     command register, expected data, compare, sticky
                               fail bit (one a macro, inside its wrapper)
``sram_256x32``,       clk     macro, collar, BIST input mux, scan bypass
``sram_256x64``,
``sram_256x128``
``clock_gate``,                ICG with test enable, two-flop synchronizer,
``sync_2ff``,                  reset synchronizer with stretch and scan bypass,
``reset_sync``,                test clock select
``clock_mux``
``lorca_dfa``                  top: instances and wiring only
=====================  ======  ==================================================

Memories
--------

=========== =================== ============= ========== =================================
Macro       Kit cell            Size (um)     Count      Content
=========== =================== ============= ========== =================================
Class map   ``fakeram7_256x32`` 8.36 x 42     1 a lane   byte to four 8-bit classes
Node        ``fakeram_256x64``  16.72 x 42    1 a lane   decision subtree and bucket base
Leaf low    ``fakeram_256x128`` 16.72 x 84    1 a lane   rules 0 and 1 of a bucket
Leaf high   ``fakeram_256x128`` 16.72 x 84    1 a lane   rules 2 and 3 of a bucket
Match list  ``fakeram_256x64``  16.72 x 42    2 shared   128-bit match list, low and high
=========== =================== ============= ========== =================================

Every lane holds the same rule image, so a stream can be dealt to any lane,
and a rule write goes to every lane. Macro area is ``3862.3*LANES + 1404.5``
um2, 12,991.5 um2 at ``LANES`` = 3. Reads take 218 ps from the clock (240 ps with the 10% derate), and
inputs need 50 ps of setup and hold. Read data is valid for one cycle after
the read and is registered in that cycle. The macros' own simulation models OR
writes and drive X after a cycle without ``ce_in``, so the project uses its own
models (``model/``) with a testbench hook that plants a stuck bit in one named
instance.

The BIST status bit of each macro follows this list: bit ``4*i`` is lane
*i*'s class map, ``4*i+1`` its node, ``4*i+2`` its leaf low, ``4*i+3`` its leaf
high, then bit ``4*LANES`` is the low match list and ``4*LANES+1`` the high one.

Rule format
-----------

Key
~~~

The key of a byte is 20 bits: bits 7 to 0 are the byte's class and bits 19 to
8 the current state. The two top state bits select one of four rule profiles,
so the class is ``class_word[8*state[11:10] +: 8]`` of the class-map word at
the byte's value. The class read never waits for the state.

Node word
~~~~~~~~~

The node word is read at address ``state[11:4]``. Bits 63 to 40 are unused
and written as zero.

===========  ==========================================================
Bits         Field
===========  ==========================================================
4:0          node 0 (root): index of the key bit it tests
9:5          node 1, taken when node 0's bit is 0
14:10        node 2, taken when node 0's bit is 1
19:15        nodes 3 to 6 at level three, node ``3 + 2*b0 + b1``
...34:30
39:35        bucket base, leaf address bits 7 to 3
===========  ==========================================================

A key-bit index of 20 to 31 reads as 0. The walk gives three bits: ``b0`` from
node 0, ``b1`` from node ``1 + b0`` and ``b2`` from node ``3 + 2*b0 + b1``. The
leaf address is ``{base, b0, b1, b2}``, so no adder is in the loop.

Bucket
~~~~~~

A bucket is 256 bits, rules 0 and 1 in the leaf low macro and rules 2 and 3
in the leaf high macro. Rule *k* occupies bits ``64*k + 63`` to ``64*k`` of the
bucket.

==========  ===========================================================
Rule bits   Field
==========  ===========================================================
19:0        value
39:20       care mask (1: the key bit is compared)
51:40       next state
52          valid
53          accept
55:54       user flags, passed to the result
63:56       match-list index, used when the rule accepts
==========  ===========================================================

Rule *k* hits when it is valid and ``((key ^ value) & mask) == 0``. The lowest
hitting rule wins. If no rule hits, the next state is the profile's state 0
(``{state[11:10], 10'b0}``), and the result is flagged as a miss with rule
index 0, flags 0 and no accept. A rule image therefore follows the first-match
order of "Efficient Multi-match Packet Classification with TCAM" (sections on
TCAM-compatible order and on removing negation): intersections of overlapping
rules are expanded ahead of them, and negations are replaced by separator
rules, so one winning rule per byte is enough.

Match list
~~~~~~~~~~

Both match-list macros are read at the winning rule's match-list index. The
low macro gives bits 63 to 0 of the 128-bit list and the high macro bits 127
to 64.

Transition result and match report
----------------------------------

=======  ==============================================================
Bits     Result field (``RW`` = 26)
=======  ==============================================================
11:0     next state
12       accept
13       miss
15:14    winning rule (0 on a miss)
17:16    user flags of the winning rule (0 on a miss)
18       last: the stream's last byte (highest kept byte of its TLAST beat)
19       epoch of the stream
25:20    tag
=======  ==============================================================

=======  ==============================================================
Bits     Match report field (``MW`` = 143)
=======  ==============================================================
127:0    match list
135:128  match-list index
136      epoch of the stream
142:137  tag
=======  ==============================================================

The walk loop
-------------

==========  =========================================================
Stage       Work
==========  =========================================================
ADDR        a token, or one ready slot; node address ``state[11:4]``
            and class address (the byte) presented to the macros
NODE        node and class words registered, class selected by profile
TREE        subtree walk; leaf address presented to both leaf macros
LEAF        256-bit bucket registered
MATCH       four compares, priority select, next-state mux, registered
WRITE       next state written to the slot; result sent east; match
            request queued when the rule accepts
==========  =========================================================

A stream's next byte enters ADDR in the cycle after its WRITE, unless a
token takes that ADDR cycle, which delays the byte by one cycle. So the
per-stream loop is six cycles without tokens, and six slots keep a lane busy every cycle.
Nothing stalls inside the loop. A slot is ready when it holds a byte and has
none in the loop. ADDR takes a pending token first, and otherwise the next
ready slot in round-robin order, and issues a byte only when the lane holds a
result credit and a match credit.

The state used as the key is the slot's state, or, for the first byte of a
beat that carries a load marker, the state that the beat carries.

Tokens
~~~~~~

Rule writes and reads from the control port travel as tokens. ``ctrl_regs``
sends each token to every lane in the same cycle, and every lane takes it in
ADDR of the next cycle ahead of any byte, so all lanes write the same entry in
the same cycle. A token owns its pipeline position, so it never meets a byte's
read of the same macro.

===========  ==========================================================
Target       Token action
===========  ==========================================================
class map    write or read at ADDR; read data captured in NODE
node         write or read at ADDR; read data captured in NODE
leaf low     write or read at TREE; read data captured in LEAF
leaf high    write or read at TREE; read data captured in LEAF
match list   passes the pipeline and enters the lane's match queue at
             WRITE as a marker; the match engine performs the access once
             every lane's queue has its marker at the head
===========  ==========================================================

A byte that issues after a token sees its write, and a byte that issued before
it does not. For a read, only the lane named by the command returns the 32-bit
word that the command selects.

Ports through the lane
~~~~~~~~~~~~~~~~~~~~~~

Port latency at an idle lane, counted from the cycle in which the beat is
accepted at the west port:

=======  ==============================================================
Cycle    Event
=======  ==============================================================
0        beat accepted into the ingress buffer
1        stream table read, binding decided, delivery register loaded
2        beat crosses to the lane and is written to its slot
3 to 8   ADDR, NODE, TREE, LEAF, MATCH, WRITE
9        mid-die egress register
10       head register of the result FIFO, which drives the port
=======  ==============================================================

The result is visible at the east port in cycle 11, which meets the limit of
11 cycles. This holds for every beat that finds its lane idle, also for new
streams taken in consecutive cycles, since a binding can be made in every
cycle. Delivery to the farthest lane crosses over 100 um, so delivery has
its own cycle (cycle 2) from the start, and the FIFO adds no cycle because its
head register is the output register.

Streams, slots and order
------------------------

The dispatcher keeps a 64-entry stream table (open, epoch, bound, lane, slot,
saved state). It alone binds and unbinds slots.

- A beat with the first-beat flag (``s_axis_tuser[12]``) opens the stream with
  the start state in ``s_axis_tuser[11:0]`` and toggles the tag's epoch. A
  first beat for a tag that is still open truncates the old stream (counted).
- A beat without the flag for a tag that is not open is dropped and counted.
  A beat with TKEEP all zero carries no byte and is dropped and counted.
- The TLAST beat closes the stream.
- An unbound tag is bound when its beat is placed. The lane with the most free
  slots is chosen (the lowest index on a tie), and its lowest free slot. The
  choice is computed a cycle ahead, twice: once from the slots taken, and
  once also without the slot of the choice in use, which stands in the cycle
  after a binding. So a binding can be made in every cycle.
- A slot stays bound while it holds a beat, a byte in the loop, a result that
  has not left the east port, or a match request whose report has not left.
  Only then does the lane ask to unbind, sending the state after the last
  byte. The dispatcher grants the request only when no beat for that slot is
  queued, in delivery or being placed, and saves the state in the table. So a
  stream never has results or match requests in two lanes, and one stream's
  results leave in byte order on one link. A stream that binds again may go to
  any lane.
- A beat for a bound tag is appended to its slot. Each slot queues two beats,
  and a beat waits in the ingress buffer while its slot is full. A first beat
  for a bound tag is appended with a load marker and its start state. The
  epoch tells the two streams apart at the east port.
- A first beat is held at ingress while its slot holds anything of the epoch
  that the new stream would take: a queued beat, a byte in the loop, or a
  match request whose report has not left. Otherwise a late match report of
  the stream two before on the same tag would carry the new stream's epoch.
- The ingress buffer holds two beats. A beat may pass a waiting beat of
  another tag, never one of its own. After ``PASS_LIMIT`` beats have passed a
  waiting beat, none passes until it is placed, so bound slots drain and a new
  stream gets a slot. ``s_axis_tready`` is low when both entries are full.
  A beat that none of these rules holds leaves the ingress buffer in the
  cycle after it was taken, also when its slot is bound.

Full throughput needs streams interleaved at the port, with no stream more
than two beats ahead of its slot: at most two beats of a stream taken and not
yet finished (a result still to leave). A stream sent as back-to-back beats runs at
one slot's rate (8 bytes in 48 cycles) and holds the port. Results of
different streams and of different links are unordered. A match report of a
stream leaves after the report of the same stream's earlier bytes.

Flow control
------------

Results
~~~~~~~

A lane's result passes the mid-die register of ``result_egress`` and enters
its lane's FIFO at the east edge. The lane holds ``RESULT_CREDITS`` credits. A
byte takes one at ADDR, and it returns when the result leaves the port. The
round trip is 11 cycles (ADDR, five loop stages, mid-die register, FIFO head,
transfer, and two return registers), so 12 credits sustain one result a cycle
while ``m_result_ready`` is high, and the FIFO of 12 entries never overflows.
The credit returns with the slot number, so the slot can count its results in
flight.

Match reports
~~~~~~~~~~~~~

A byte takes a match credit at ADDR, because an accept is known only in
MATCH. The credit returns at WRITE if the byte does not accept. Otherwise the
request (tag, epoch, slot, index) passes a mid-die register into the lane's
match queue, and the credit returns with the slot and epoch when the report
leaves the port. The round trip is 14 cycles, so 15 credits let a single lane
run at one accepting byte a cycle. One queue entry more is kept for a
match-list marker.

The match engine serves one request a cycle, in round-robin order over the
queues whose head is a request, reads both match-list macros at the index,
registers the 128-bit list and passes the report to a two-entry output buffer
that drives the port. A read is issued only when the buffer will have room.
So the full byte rate holds while at most one byte in ``LANES`` accepts. With
every byte accepting, the engine delivers one report a cycle and the lanes
slow to that rate.

When results or reports back up, lanes stop issuing, slots stop draining, and
the ingress stalls. Nothing is dropped.

Unit interfaces
---------------

All signals are on ``clk`` unless stated. A valid is a one-cycle pulse unless
stated. Each signal is driven from a register on the sending side. Signals
that cross the die have one register stage at the receiver, and the cycle
counts above include it.

Dispatcher to lane *i* (``dlv_*``, registered in the dispatcher):

==================  =====  ==================================================
Signal              Width  Meaning
==================  =====  ==================================================
``dlv_valid``       1      a beat for lane *i* (one valid per lane)
``dlv_slot``        3      slot number
``dlv_bind``        1      the slot is newly bound to ``dlv_tag``
``dlv_tag``         6      the stream's tag
``dlv_data``        64     payload, byte 0 in bits 7:0
``dlv_keep``        8      kept bytes (never all zero)
``dlv_last``        1      TLAST of the stream
``dlv_load``        1      load ``dlv_state`` before the beat's first byte
``dlv_state``       12     start state or saved state
``dlv_epoch``       1      the stream's epoch
``unbind_ack``      1      grants the lane's unbind request
==================  =====  ==================================================

Lane *i* to dispatcher:

==================  =======  ===============================================
Signal              Width    Meaning
==================  =======  ===============================================
``beat_done``       1        a queued beat of ``beat_done_slot`` is finished
``beat_done_slot``  3        (its last kept byte issued)
``unbind_req``      1        level, held until ``unbind_ack`` or until the
                             slot gets a beat
``unbind_slot``     3        the slot to free
``unbind_state``    12       state after the slot's last byte
``epoch_busy``      2*SLOTS  bit ``2*s+e``: slot *s* holds a queued beat, a
                             byte in the loop or a pending match request of
                             epoch *e*
``idle``            1        no slot bound, nothing in the loop
==================  =======  ===============================================

Lane *i* to ``result_egress`` and back:

=====================  =====  ==================================================
Signal                 Width  Meaning
=====================  =====  ==================================================
``res_valid``          1      a result from WRITE
``res_slot``           3      its slot
``res_data``           26     the result
``res_credit``         1      back: one result of lane *i* left the port
``res_credit_slot``    3      its slot
=====================  =====  ==================================================

Lane *i* to ``match_engine`` and back:

====================  =====  ================================================
Signal                Width  Meaning
====================  =====  ================================================
``mreq_valid``        1      a request or marker from WRITE
``mreq_marker``       1      a match-list token marker
``mreq_slot``         3      slot
``mreq_tag``          6      tag
``mreq_epoch``        1      epoch
``mreq_index``        8      match-list index
``mcredit``           1      back: a report of lane *i* left the port
``mcredit_slot``      3      its slot
``mcredit_epoch``     1      its epoch
====================  =====  ================================================

``ctrl_regs`` to every lane and the match engine (token broadcast):

==================  =====  ==================================================
Signal              Width  Meaning
==================  =====  ==================================================
``tok_valid``       1      a token
``tok_read``        1      read (1) or write (0)
``tok_target``      3      0 class map, 1 node, 2 leaf low, 3 leaf high,
                           4 match list
``tok_addr``        8      entry address
``tok_word``        2      word of the entry returned by a read
``tok_lane``        3      lane that returns read data
``tok_wdata``       128    write data, held until the operation is done
``rd_valid``        1      back from the lane or match engine: read done
``rd_word``         32     the word read
``list_done``       1      back from the match engine: match-list access done
==================  =====  ==================================================

For class, node and leaf writes ``ctrl_regs`` takes the operation as done
eight cycles after the token. For match-list writes it waits for
``list_done``, and for reads for ``rd_valid``.

``mbist_ctrl`` to every wrapper (``bist_*``, with one register stage in front
of each lane and of the match engine, so every collar sees a command in the
same cycle):

==================  =====  ==================================================
Signal              Width  Meaning
==================  =====  ==================================================
``bist_select``     1      wrappers take the collar's inputs (level)
``bist_valid``      1      a march operation
``bist_write``      1      write (1) or read and compare (0)
``bist_addr``       8      address
``bist_data``       1      background: the word is all ``bist_data``
``bist_fail``       1      back from each collar: its sticky fail bit
==================  =====  ==================================================

``mbist_ctrl`` clears the fail bits at start and waits for the deepest collar
before it reports done.

Status and events, to ``ctrl_regs`` (each from a register):

=====================  =========  ===============================================
Signal                 Width      Meaning
=====================  =========  ===============================================
``enable``             1          to the dispatcher: ``CTRL.EN`` and no march
``ev_beat``            1          dispatcher: a beat was taken at the west port
``ev_nostart``         1          dispatcher: a beat dropped, tag not open
``ev_trunc``           1          dispatcher: a stream truncated
``ev_null``            1          dispatcher: a beat dropped, TKEEP zero
``ev_miss``            LANES      lanes: a byte missed (at WRITE)
``ev_result``          LANES      egress: a result left lane *i*'s link
``ev_match``           1          match engine: a report left the port
``idle``               1 a unit   dispatcher (ingress empty, no slot bound),
                                  each lane, egress (FIFOs and returns empty),
                                  match engine (queues and buffer empty)
``bist_start_req``     1          ``ctrl_regs`` to ``mbist_ctrl``: start bit
                                  written, or a rising edge of ``bist_start``
``bist_busy``          1          ``mbist_ctrl``: a march runs
``bist_done_flag``,    1, 1       ``mbist_ctrl``: last march ended, and passed
``bist_pass_flag``
``bist_refused``       1          ``mbist_ctrl``: the last start was refused
``bist_fail_bits``     4*LANES+2  ``mbist_ctrl``: fail bit of each macro
=====================  =========  ===============================================

Vectors of several lanes are packed lane by lane, lane *i*'s field at
``[W*i +: W]``. The internal resets are active high and synchronous:
``core_reset`` on ``clk`` and ``apb_reset`` on the APB clock.

Control port
------------

``apb_slave`` runs on ``pclk``. It latches an access, raises the request, and
ends the access when the synchronized acknowledge rises, with read data and
error from ``apb_bridge``. It then lowers the request and waits for the
acknowledge to fall before it serves the next access. ``apb_bridge`` performs
the access in ``ctrl_regs`` when the synchronized request rises, and raises the
acknowledge. After any reset it accepts a request only after it has seen the
request low. While the core is in reset (as seen through the synchronized core
reset flag), an access ends with PSLVERR without reaching the core.

The register map, counters and error responses are given in the interface
notes. Release 1.2 is revision 1 of the map (``ID`` bits 7:4): it adds
``STATUS.RULE_REJECTED``, a register in ``ctrl_regs`` that a rejected
``RULE_CMD`` write sets and an accepted one clears, because an APB
interconnect that drops PSLVERR would leave software no sign of the
rejection. It is made in both levels as a metal-only change of a base
layout with spare cells (see Spare cells and Metal-only change).

Resets of one domain
--------------------

Core reset (``rst_n``): within three ``clk`` cycles of ``rst_n`` falling,
``s_axis_tready``, every ``m_result_valid``, ``m_match_valid``, ``bist_done``
and ``bist_pass`` are low, and they stay low for the 64-cycle stretch after
``rst_n`` rises. The stream table, slots, queues, FIFOs, counters, staging
registers and control registers return to their reset values. SRAM contents
are kept, except an entry whose rule write met the reset, which is undefined.
Results and reports in flight are lost, and the parser must restart every
stream with a first beat.

APB reset (``presetn``): the APB slave and the APB side of the handshake
return to idle. Within three ``pclk`` cycles of ``presetn`` falling,
``apb_pready`` is low, and it stays low while the reset lasts. Traffic
continues with the configuration held in the core domain. An access under way
in the core when the APB reset came completes there without a response.

BIST
----

``mbist_ctrl`` sits at the north end of a lane channel and runs March C- on
every macro at once: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0),
one operation a cycle, 2,560 operations in all. Each collar forms the expected
word from the background bit, compares the read word in the cycle after the
read, and holds a sticky fail bit. The BIST mux sits in the wrapper in front of
the macro pins and adds no cycle.

A march starts on a rising edge of ``bist_start`` or a write of the BIST start
bit. It starts only when the engine is disabled and idle. Otherwise the start
is refused and flagged, and nothing changes; a start while a march runs is
refused so, and the march runs on. A march needs a rise of ``bist_start``
after the core's reset stretch: a level held through a reset starts nothing.
``bist_done`` rises when the march ends, 2,577 ``clk`` cycles after the rise
of ``bist_start`` at the ports, and ``bist_pass`` is high with it when no
collar failed. After a march
every macro holds zeros, so every rule is invalid until software reloads the
image.

Scan
----

Every flop is a scan flop. There are 12 chains, each within 5% of the longest,
stitched by placement after the first global placement and ordered again by
clock leaf behind the clock tree (see Hold). No chain ends on a
synchronizer's first stage, and none on an APB register, whose value would
reach ``scan_out`` across from ``pclk`` in functional mode. In ``scan_mode``:

- each SRAM's read data is replaced by its scan bypass register, which
  captures the macro's write data with the address, write enable and chip
  enable folded in by XOR, so the logic on both sides of the macro stays
  testable. The fold is the same in every wrapper of one macro size, so
  macros that share address and controls capture equal words from equal
  write data;
- the APB domain is clocked from ``clk`` through ``clock_mux``, so all chains
  shift on one clock at 200 MHz with no lockup latch;
- the reset synchronizers are bypassed.

Wide enabled registers (slot beat queues, stream table, node and leaf word
registers, BIST collars, scan bypass registers) are clock gated through
``clock_gate``, whose test enable is ``scan_en``.

Floorplan
---------

The data flows west to east, and the lanes lie side by side along that axis.

- Each lane owns a vertical channel 17 um wide between two macro columns
  whose pins face it. Every macro has its pins on its west edge in R0. The
  west column (node above leaf low) is mirrored (MY), so its pins face east
  into the channel, and the east column (class above leaf high) stays R0.
- Leaves stand in the south row (84 um) and node and class macros in the north
  row (42 um). The node's and class's read pins then sit beside the leaves'
  address pins, which shortens TREE. The leaf read pins lie at the south end,
  where MATCH sits. Slot contexts and ADDR sit at the north end of the channel.
- Neighbouring lanes put their macro columns back to back.
- A west strip holds the ingress buffer, the dispatcher and the stream table.
  An east strip holds the result FIFOs, the match engine and the output
  registers, with both match-list macros at its north end facing it.
- A north strip 3.3 um tall runs over the macro stack. Over the stack it is
  the only place where M2 and M4 run east to west, so a soft placement
  blockage keeps it for the pin and clock buffers, and logic stays out. The
  APB slave, the
  bridge, the control registers and the BIST controller are sized into the
  west strip's share, and the APB and BIST pins stand at the west end of the north edge.
  Placement puts these units at the north ends of the lane channels, mostly
  in lane 2's, among the lanes that they write.
- Placement also puts part of the slot contexts of lanes 1 and 2 at the
  south end of the channel west of their own lane, between the dispatcher
  that writes them and the lane that reads them. Their paths meet timing at
  every corner of the sign-off, so the placement is left as it is.
- Buses that cross the die (beats, results, match requests, BIST commands,
  rule data) run on M5 to M7 over the macros and are registered in the lane
  channels.

Utilization is defined here as standard-cell area at the floorplan over the
core area that macros do not cover. It starts at 54%, with width over height
near 1.6. OpenROAD's own figure counts the macros, so the project's script
reports this one.

The sizes follow from the cell area at the floorplan (7,636.5 um2 with the
flops counted as scan flops) and the macro area (12,991.4 um2):

- The core area is 12,991.4 + 7,636.5 / 0.54 = 27,133 um2. With a 2.16 um
  margin on every side and the die at 1.6:1, the core is 129.6 um tall (480
  rows) and 209.4 um wide, and the die is 213.7 x 133.9 um (1.596:1, 28,623
  um2).
- The macro stack is 84 + 0.288 + 42 = 126.3 um, so 3.3 um remain for the
  north strip.
- A lane's own cells take 1,425 um2. A 13 um channel (1,642 um2 beside the
  stack) would hold them at 87%, so they spilled into the strips, far from
  their macros. A 17 um channel (2,147 um2) holds them at 66%, which is about
  the placement density. A lane is then 2 x 16.72 + 17 = 50.44 um wide.
- The strips share the remaining 58.1 um in the ratio of their cells (west
  1,611 um2 with the control units, east 1,744 um2 beside the match-list
  column): 22.68 um west and 35.41 um east.

Four channel widths were judged at global placement before routing (13, 15,
17 and 19 um). The record under ``runs/`` gives their slack and global routes.

Four-lane floorplan
-------------------

The four-lane level, ``lorca_dfa4``, is the same RTL with ``LANES`` = 4 (set
by the define ``LORCA_LANES``): 18 macros and 4 bytes a cycle with 24 active
streams. Its floorplan keeps the three-lane scheme (lanes side by side from
west to east, 17 um channels, macro columns back to back, the match-list
column at the north end of the east strip, a soft blockage over the stack)
and derives the sizes again from the four-lane netlist. The figures are
those of the floorplan step of the four-lane flow, and the placed figures
those of its routed layout.

Outline

- Cells at the floorplan, flops counted as scan flops: 9,598.0 um2 (west
  strip units 1,718.5, lanes 5,658.0, east strip units 2,213.6, and 7.8 of
  pin buffers that the outline gives to the north strip). Macros: 4 x
  3,862.3 + 1,404.5 = 16,853.8 um2.
- Core area = 16,853.8 + 9,598.0 / 0.54 = 34,628 um2. With the 2.16 um
  margin and the die at 1.6:1, the core is 146.34 um tall (542 rows) and
  236.63 um wide, and the die 240.95 x 150.66 um (1.599:1, 36,301 um2, 27%
  more than three lanes), inside the limits' die area goal of 35,700 to
  36,900 um2.
- The macro stack is still 126.3 um, so 20.05 um of the height are left.
  The north strip setting is 2.16 um, the least that the north pins and the
  clock roots need. The three-lane outline left it 3.3 um; here the leaves
  stand on the 2.16 um macro grid, which leaves 2.77 um north of the stack
  and a south strip of 17.28 um under it. Three lanes had no south strip.
- Four lanes take 4 x (2 x 16.72 + 17) = 201.76 um of the width, so the west
  and east strips share 34.87 um, against 58.1 um at three lanes, in the ratio
  of their cells beside the match-list column: 11.07 um west and 23.80 um east.

Where the strip units go

- The strip units grow by 17% with the fourth lane: the west units by 7%
  and the east units by 27%. The dispatcher's slot binding and delivery, the
  result FIFOs with their mid-die registers, and the match queues are per
  lane. The stream table (64 tags) is not.
- At 54% the strip units need 3,932 / 0.54 = 7,282 um2. The side strips,
  over the full core height, have 34.87 x 146.34 - 1,404.5 (match list) =
  3,698 um2, and the south strip under the lanes 17.28 x 201.76 = 3,486 um2:
  7,185 um2 in all, or 54.7% on average. Each side strip has only 94% of its
  own units' cell area, so about half the strip logic lies in the south
  strip. The south strip runs under every lane, from the ingress at the west
  edge to the result pins at the east edge.
- A lane's own cells (1,414.5 um2) fill its channel (17 x 126.3 = 2,147 um2)
  to 66%, as at three lanes, so the channel width stays 17 um.
- The APB, control and BIST units are sized into the west strip's share and
  placed, as at three lanes, at the north ends of the lane channels: the
  BIST controller and the APB slave and bridge in lane 2's, the control
  registers in lane 3's.
- Placed and routed, the channels hold 58.9 to 60.1% of their free area in
  cells, the west strip 61.8%, the east strip 59.6%, the south strip 65.3%
  and the north strip 2.4% (``make densities``).
- An outline that keeps three lanes' 480 rows (die 271.5 x 133.9 um) would
  need no south strip but would be 2.03:1, so it was not taken.

Crossings and cycles

- A result goes from its lane's result register through its mid-die
  register to its FIFO, and the FIFO head drives the port. The RTL sets the
  cycles, so the port latency stays 11 cycles on every lane wherever these
  registers are placed. Lane 0's channel centre lies 200.3 um from the east
  core edge, against 161.5 um at three lanes (38.8 um further: 27.2 um of
  wider die and 11.6 um of narrower west strip).
- The result ports keep 1,000 - 500 - 30 = 470 ps of each cycle inside the
  block, before setup. Placement keeps lane 0's mid-die register and FIFO
  beside lane 0, so lane 0's crossing of the die lies on the port paths:
  ``m_result_ready[0]`` into the FIFO's head and count registers, and the
  head to ``m_result_data``. The other lanes' FIFOs lie in the south and east
  strips.
- The match port has the same budget. Its report buffer sits in the east
  strip, 7.08 um wide beside the match-list column, with the match queues
  below it and in the channels of lanes 0 and 1.
- The state loop (6 cycles) lies inside each lane's channel and does not
  change.

BIST, scan, clock tree and supply

- The BIST command goes out with one register stage in front of each lane
  and of the match engine, so every collar sees a command in the same cycle.
  The fourth lane's stage sits in its channel. ``BIST_FAIL`` has 4 x 4 + 2 =
  18 bits: bits 4i to 4i+3 are lane i's class, node, leaf low and leaf high,
  bits 16 and 17 the low and high match list.
- 16,006 flops go into 12 chains of 1,333 or 1,334 flops (within 5% of the
  longest), against 1,057 or 1,058 at three lanes. The shift period of 5 ns
  is unchanged, so a scan load takes 1,334 x 5 ns = 6.67 us.
- The clock tree reaches 16,006 flops and the clock pins of 18 macros across
  236.6 um. The SRAM clocks join the register tree after it is built, as at
  three lanes.
- The grid is the three-lane one drawn over the wider die. The M9 straps
  stand at a quarter of a lane's pitch (12.61 um for each net), placed from
  each lane's class macro, so every macro, the 8.36 um class map included,
  has a strap of each net across it. The floorplan check tests this for
  every macro. M8 straps cross the macros wherever the other net's stacks
  leave room. The macros draw 4 x (3.0 + 3.0 + 1.5 + 1.5) + 2 x 1.5 = 39 mW
  against 30 mW, so the macro power density rises by 2.5%, and each M9 strap
  carries about 15% more current on average (18.8 straps a net against
  16.6), while a strap over a lane carries what it did at three lanes.
  Every strap runs the core's whole height: between the match-list column
  and the east core edge the grid builder draws the last VSS strap in
  pieces, and the grid script joins them into one strap, 1.28 um wide (review
  finding F15), so that each net has 19 straps for the parent to land on.
  The builder put the via stacks from the rails to M9 only under its pieces,
  from y = 60.5 to 145.8 um, so ahead of global routing the flow copies one
  of its stacks onto each VSS rail under the joined strap that has none (111
  rails, review finding F20). It does so behind the tree rather than in the
  grid script, because the detailed placement's improvement step reads the
  supply shapes: with the copies there from the floorplan on, it moved most
  cells by a fraction of a micron and the tree builder then made 888 clock
  buffers in place of 644. From global routing on, the floorplan check fails
  on any rail under a strap of its net without a stack.

Pins

- West edge: the ingress, 94 pins. East edge: 257 pins, the match port (145)
  beside the match-list column and the four result links (28 each) below it.
  North edge: 118 pins. The APB and BIST pins take 0.384 um slots from the
  west end of the edge, so they stand over the west strip and lane 0, each
  chain's scan pair stands above the middle of its twelfth of the edge, and
  the clocks, resets and scan controls stand at the middle. 469 signal pins
  in all, 28 more than at three lanes (the fourth result link).

Four floorplans were judged at global placement before routing: this one,
one with placement regions that hold the dispatcher and the result egress in
their strips and in the south strip's west and east halves, one with the
spare height in the north strip with the same regions, and one with the
spare height in the north strip without regions. The record under ``runs/``
gives their slack, first-route overflow, global route length and pictures.

Spare cells
-----------

From release 1.2 both levels carry spare cells in their base layers, so that
a late fix can be made in metal and via layers alone.

Mix

- A group holds 25 cells in two rows: two scan flops of the design's type
  (SDFHx1), two BUFx2 (drive, or delay for a hold fix), AO22, AOI22 and
  OAI22 (a multiplexer with one inverter), four INVx1, two each of NAND2x1,
  NOR2x1, AND2x2, OR2x2 and AND4x1 (wide decodes), one each of NAND3x1 and
  NOR3x1, and a TIELO and a TIEHI cell. Gates and ties are RVT, the Vt of
  taps and fill. A group is 10.3 um of row and 2.78 um2.
- The number of groups is 1.5% of the cell area at global placement over the
  group's area: 43 groups (1,075 cells, 119.7 um2) at three lanes and 53
  groups (1,325 cells, 147.6 um2) at four in release 1.3 (55 in release 1.2,
  whose cell area was larger). Repair and the tree add cells later, so the
  share of the final cell area is lower (1.46% at three lanes).

Pattern

- The groups are placed after global placement, on free places clear of the
  macros by 1.5 um, by farthest-point choice: each group goes where it is
  farthest from the groups already placed. This spreads them evenly over
  every standard-cell region (the side strips, the lane channels, the north
  strip and, at four lanes, the south strip under the lanes), however
  narrow. Then the group nearest the register farthest from every group
  moves to the free place nearest that register, one group at a time, while
  the worst distance falls. Detailed placement then legalizes them with the
  rest.
- The distance from a register to the centre of its nearest group is 8.4 um
  on average and 20.5 um at most at three lanes, and 8.6 um and 37.5 um at
  four, in release 1.3 (``make spares`` on the final layout). Release 1.2's
  bases had 19.5 and 37.4 um at most.

Ties, clocks and scan

- Every gate input and each flop's D pin hangs on its group's TIELO, so no
  input floats. The TIEHI output stays open, for a patch that needs a 1.
- The spare flops are clocked by ``clk`` and stitched into the scan chains
  like every other flop, with ``scan_en`` from the nearest scan flop's
  enable net. A flop that a patch takes keeps its clock, its enable and its
  place in the chain, so the new register is scanned and the clock tree does
  not change. A free spare flop captures 0 in functional mode and is never
  read.

Survival

- Gates, ties and tie nets are ``dont_touch``, so repair neither sizes,
  buffers nor removes them, although their outputs are open. The flops stay
  free for the tree builder, which stops on a ``dont_touch`` sink, and are
  held during every setup repair behind it, which would otherwise size them
  up; they are in the chains, so no step finds them dead.
- ``make spares`` counts the groups in a layout, checks that each holds the
  whole mix, that every free spare is still tied and open, and that the
  number in use is what the layout's patch takes. It is seen to fail on a
  copy of the placed layout where one spare flop has another size.

Hold
----

Flat timing at a parent reads hold inside a block 4 to 6 ps worse than the
block alone, so every mode of both levels keeps at least 10 ps of hold slack
at FF, and at least 0 at SS and TT.

Release 1.1 left +7.7 ps (+5.4 ps at four lanes) in shift mode, and release
1.2 raised the flow's hold margin from 15 to 25 ps to reach +15.9 ps, at the
cost of four times the hold cells. The hold report of the release 1.2 base
layouts (``runs/hold-release-1.2.rst``) found these causes:

- The flow SDC set the clock uncertainty before the test clock mux's two
  generated clocks existed, so repair saw the APB domain 10 ps better than
  sign-off. Those registers were the worst hold end of every mode. The
  uncertainty is now set after them.
- Port budgets count from the register nearest the mean clock arrival,
  chosen when the SDC is read. The flow read its SDC before any wires, which
  put port paths 7 ps off. Every session now reads or estimates the wires
  first, as sign-off does.
- A scan hop between two flops on one clock leaf has about 20 ps of hold
  slack at FF without a cell; a hop between leaves adds their skew. The
  chains were stitched by place before the tree, so 40% of hops joined two
  leaves. Each chain is now ordered again behind the tree: it keeps its
  flops and both ends, and runs through one leaf's flops after another, in
  the order of their mean place in the stitched chain. In the release 1.3
  layouts the hops between leaves fall from 5,797 to 997 at three lanes and
  from 6,661 to 1,046 at four; the price is longer scan wires.
- The 25 ps margin padded every hop; the remaining gap is the flow's
  extraction, which reads hold up to 3 ps better than sign-off's at the
  99th percentile. The margin is 14 ps: the 10 ps bar, the 3 ps, and 1 ps in
  hand.

The repair itself:

- Hold is repaired behind the tree on estimated wires, again at global
  route, and last on extracted wires after detailed routing, where only the
  ends under the margin get cells.
- Hold repair may use the kit's delay cells HB1xp67 to HB4xp67, which give
  up to twice a buffer's delay for its area; the platform bars them, and
  setup repair never gets them.
- During hold repair the buffers on port nets and the port nets themselves
  are held. A delay cell on a port's buffer slows every path of the port: it
  took 100 ps at SS from an egress path. Held so, the padding goes on the
  branch to the register that needs it.

Setup keeps the same margin against sign-off. The repair aims at 60 ps at
three lanes, release 1.1's +55.6 ps and the 5 ps that sign-off reads below
the flow, and at 40 ps at four lanes, against +33.6 ps.

1.25 GHz grade
--------------

``lorca_dfa4_1g25`` is the four-lane block at ``clk`` = 800 ps in func and
bist (40 Gb/s at 4 bytes a cycle with 24 streams), a drop-in for
``lorca_dfa4``: the same function and register map (revision 1), the same
cycle counts (state loop 6, port latency 11 at an idle lane, compare,
priority select and next-state mux in one cycle), and the same outline,
die, core, pins and pin order. Scan shift stays at 5 ns and ``pclk`` at
10 ns. The port budgets keep their time (ingress 450 ps, egress 500 ps, APB
4 ns), so inside the block the ingress ports keep 800 - 450 - 30 = 320 ps
and the egress ports 270 ps, against 520 and 470 ps at 1.0 GHz; the test
ports keep half the period, and the crossing bound is one ``clk`` period.

Where 0.8 ns fails
~~~~~~~~~~~~~~~~~~

Release 1.3's four-lane layout, timed at 800 ps with sign-off's corners,
derates and extracted wires, misses setup at SS by 132.3 ps in func and
105.5 ps in bist, on 965 endpoints (``runs/grade-1g25-base.rst``, which
gives the worst path of every class with its cause). In order of the miss:

- ``m_match_ready`` -131.5 ps: the ready reaches the read issue and the
  match-list macros' enables, 50 ps of macro setup behind 11 cells.
- ``m_result_ready`` -109.2 ps and the FIFO heads to the result ports
  -61.4 ps: the ready reaches the FIFO's pop, pointer and count logic, and
  lane 0's to lane 2's FIFOs sit beside their lanes, up to 200 um from their
  pins, so the port paths cross the die.
- Ingress -103.5 ps (``s_axis_tkeep`` into the registered ready), ingress
  buffer -65.5, binding -59.3, delivery register -64.6, delivery into the
  lanes -39.2 ps: logic depth of 9 to 26 cells in the dispatcher.
- The loop: ADDR -102.6, NODE -24.7, TREE -64.8, LEAF -46.7, MATCH -54.6 ps;
  WRITE +15.3 ps. Logic depth (13 to 19 cells) and the macros' 50 ps setup
  and 240 ps read; no wire longer than a lane's channel.
- BIST: the select's fanout to every wrapper's input mux -38.4 ps, a
  collar's compare behind a macro read -43.2 ps.
- A scan input into the APB domain -32.5 ps against the crossing bound.
- The crossings keep over 400 ps; the result's way from the lane to the
  FIFO keeps 74 to 500 ps a stage.

Budgets at 800 ps
~~~~~~~~~~~~~~~~~

A register-to-register stage has 800 ps less 30 ps of uncertainty, about
20 ps of setup and up to 40 ps of skew: about 710 ps. A stage that starts at
a macro spends 240 ps on the read (derated), and one that ends at a macro 50
ps on its setup. The port budgets leave 320 ps (ingress) and 270 ps
(egress) inside the block, which hold one gate level, a buffer tree and a
register's setup beside the pins, and no crossing of the die.

==========================================  ==========  ==================================
Stage or class                              Budget ps   What must change
==========================================  ==========  ==================================
Ingress port to its register                320         nothing in the RTL: repair at the
                                                        800 ps target
``s_axis_tready`` from its register         320         nothing (+43.4 ps already)
Ingress buffer, binding, delivery           710         repair at the 800 ps target
Delivery into the lanes                     710         repair of the crossing's buffers
ADDR, TREE (into macros)                    660         repair at the 800 ps target
NODE, LEAF, collars (from macros)           470         repair at the 800 ps target
MATCH, WRITE                                710         repair at the 800 ps target
Lane to mid-die register, on to the FIFO    710 each    nothing: lane 0's crossing fits
                                                        (+500 and +192 ps at 800 ps)
``m_result_ready`` to its registers         270         the ready reaches only the port
                                                        register and a skid entry, which
                                                        stand beside the link's pins
FIFO head to the result ports               270         the head beside its pins
``m_match_ready`` to its registers          270         the ready reaches only the output
                                                        buffer: no macro, no queue
Match engine to the match port              270         repair of the pin fanout
BIST select to the wrappers                 660         repair at the 800 ps target
Scan input to the first flop                400         every chain starts and ends on a
                                                        ``clk`` register
``clk``/``pclk`` crossings                  800         nothing (over 400 ps to spare)
==========================================  ==========  ==================================

What changed
~~~~~~~~~~~~

- **Skid entries at the east ports** (RTL, define ``LORCA_PORT_SKID`` = 1,
  which only this level's design description sets; the 1.0 GHz levels'
  netlists stay byte-equal). Worst paths: ``m_match_ready`` to the
  match-list macros' ``ce_in`` and ``m_result_ready[2]`` to lane 2's FIFO
  count. Each result link keeps its head register as the port register,
  with one skid entry beside it. The FIFO moves a result into that stage
  whenever the skid entry is free, by registered state alone; the result
  goes to the head if the head is free or leaving, else to the skid entry,
  and the head takes the skid entry first. The ready now reaches only the
  head's enable, the skid entry's valid bit and the transfer flag. A result
  still reaches the head in the cycle after the mid-die register, so the
  port latency stays 11 cycles, and the stage holds 13 results against the
  12 credits. The match engine's output buffer grows from two entries to
  three: the port register and a ring of two behind it, into whose free
  entry a report from the list register is written whenever it moves, and
  from which the port register loads by the ring's registered state. A
  list read is issued while fewer than four reports are held, whether or
  not one leaves: three in flight (read, list register, port register)
  keep one report a cycle, and a fourth always finds a ring entry. The
  ready then reaches the port register, the ring's valid bits and its
  pointers, no longer the read issue, the queues, the macro enables or the
  ring's data.
- **Credit loops counted again.** Results: a byte takes a credit at ADDR
  and it returns two cycles after its result leaves the port; the port
  register is unchanged, so the round trip stays 11 cycles and 12 credits
  keep one result a cycle. Match reports: with the ready high the read is
  issued in the same cycles as before (three held, none over), so the round
  trip stays 14 cycles and 15 credits keep one accepting byte a cycle. The
  bench measures both (4.000 bytes a cycle, one report a cycle with every
  byte accepting).
- **Port register regions** (flow setting ``PORT_REGISTER_REGIONS`` = 6 um):
  each result link's head, skid and transfer registers are held in a
  region at the east core edge over the span of the link's own pins. With
  the skid entries alone, placement still kept lane 0's FIFO beside lane 0
  and the ready missed by 118 ps behind the tree; with the regions the
  whole layout was -3.9 ps behind the tree. Lane 0's crossing now lies on
  the lane to mid-die and mid-die to FIFO stages, a cycle each.
- **Chains start on a** ``clk`` **register** (flow setting
  ``SCAN_START_ON_CLK`` = 1): as chains already end on one, the flop nearest
  each chain's start that is not on the APB clock moves to the start. The
  floorplan check fails on a chain that starts on an APB register, and on
  a copy of the grade's placed layout whose chain 0 starts on a flop moved
  onto the APB clock (``make lorca_dfa4_1g25-scan-start-fault``).
- Synthesis and every repair aim at 800 ps. The loop, dispatcher and BIST
  paths need no RTL change: each missed at 1.0 GHz's repair target only.

No exception is added beyond those of the 1.0 GHz levels, and no port
budget moves.

Supply
~~~~~~

The macros' power scales with the access rate (3.75 mW for each 256x128
macro, 1.875 mW for every other), and the grid is the four-lane one. The
IR limit at the M9 pins is 3%; the block's share of the drop from the bumps
in the integration notes is 2%. ``make lorca_dfa4_1g25-ir-bumps`` gives the
drop at 50 um, 35 um and at the pitch that meets 2%, which the parent must
give (the integration notes, section "1.25 GHz grade").

Metal-only change
-----------------

Release 1.2 made revision 1 of the register map (``STATUS.RULE_REJECTED``
and the new ``ID``) in the spare cells of a base layout, on M1 to M7 and V1
to V6 alone, with 21 kit cells. Release 1.3 lays both levels out again from
the revision-1 RTL, spare cells included, so that change now stands in the
RTL and the base layers. Release 1.2 stays buildable at its own commit.

The stage stays for the next change, with its base named by
``BASE_COMMIT`` (this checkout's own layout when left empty):

- The patch is a netlist of kit cells that reads registers of the base by
  their pins and drives their D pins, since synthesis names the base's other
  nets freely. ``make eco-mapping`` maps each patch cell onto a free spare of
  its cell on the base's final database, and the mapping is committed.
- ``make metal-eco`` reconnects the spares, and destroys and routes again
  only the nets whose pins changed.
- The change's sign-off configuration compares the layout with the base's
  final DEF in a frozen section, which keeps the ports, pins and their order,
  the outline, every cell and its place, fill included, the clock tree, and
  M8, M9, V7 and V8.

Sizing
------

The first synthesis at the slow corner counted the cells at ``LANES`` = 4 and
at 3, logic cells only (buffers and ties aside). ``LANES`` is set within 3 to
5 to come nearest 50,000 cells.

=======================================  ==============  ==============
Synthesis                                ``LANES`` = 4   ``LANES`` = 3
=======================================  ==============  ==============
First RTL                                56,129          46,257
Data-register resets removed             55,505          44,927
=======================================  ==============  ==============

Three lanes come nearest, by 2,386 cells in the first row and by 432 in the
second, so ``LANES`` = 3. About a quarter of the cells are inverters behind the
kit's flops, which have only an inverted output, because synthesis keeps every
register's polarity for the equivalence proof.

The size target, about 50,000 cells, is met by this choice of ``LANES``. The
sign-off limits' ``cells`` figure (100,000) is a ceiling for the size check,
set at twice the estimate because synthesis settings alone move the count by
half, so it is not the target.

Power
-----

Rails on M1 and M2 reach an M8/M9 mesh through via stacks. The M9 straps
(1.2 um) run north to south at a quarter of a lane's pitch, so every macro
has a strap of each net across it, and they are the block's supply pins. The
M8 straps (0.096 um) run east to west midway between the rails, VDD and VSS
in turn, and join the M9 straps of their net at every crossing. Every rail
that runs under a strap of its net has a stack to it. Over the
macros, stacks of six cuts run from the M9 straps down to the macros' M4
straps, and an M8 strap crosses a macro at every place of the mesh that
leaves the other net's stacks clear and makes no step under the M8 minimum
step with its own net's stacks (about a third of the places). These carry
the current of an M9 strap that no bump covers from the straps beside it.
There are no power straps on M5 to M7. Signals stay on M2 to M7. The static IR
budget is 3% of the supply per rail, with 3 mW for each active leaf macro and
1.5 mW for every other macro, judged with the M9 pins held at the supply.
