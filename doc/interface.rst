LORCA-DFA interface notes
=========================

The engine has four links on ``clk`` (ingress, one result link a lane, match
reports), an APB3 port on ``pclk``, BIST pins and scan pins. Every output is
driven from a register. This page gives what is seen at the ports and
registers, with the outcome wherever two requests can meet.

Ports
-----

Ingress (west edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  ==============================================
Port                Dir  Width  Meaning
==================  ===  =====  ==============================================
``s_axis_tvalid``   in   1      beat valid
``s_axis_tready``   out  1      the engine takes the beat
``s_axis_tdata``    in   64     payload; byte *b* in bits ``8*b+7:8*b``
``s_axis_tkeep``    in   8      bit *b* set: byte *b* is walked
``s_axis_tlast``    in   1      last beat of the stream
``s_axis_tid``      in   6      stream tag
``s_axis_tuser``    in   13     bit 12: first beat of a stream;
                                bits 11:0: its start state
==================  ===  =====  ==============================================

A beat transfers in a cycle with both ``s_axis_tvalid`` and
``s_axis_tready`` high. The kept bytes of a beat are walked in ascending byte
order, and bytes whose TKEEP bit is clear are skipped, so any TKEEP pattern
other than zero is legal. ``s_axis_tuser[11:0]`` is read only on a first
beat.

``s_axis_tready`` is low while the core is in reset, while ``CTRL.EN`` is
clear, and while both ingress entries are full. ``CTRL.EN`` is clear after a
core reset, so the ingress opens only when software sets it.

Each tag's epoch is 0 after a core reset, and every first beat with a kept
byte toggles it, so
the first stream on a tag carries epoch 1.

Transition results (east edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  ========  ==========================================
Port                   Dir  Width     Meaning
=====================  ===  ========  ==========================================
``m_result_valid``     out  LANES     one result on lane *i*'s link
``m_result_ready``     in   LANES     the policy stage takes it
``m_result_data``      out  26*LANES  lane *i* in bits ``26*i+25:26*i``
=====================  ===  ========  ==========================================

==========  ===========================================================
Bits        Result field
==========  ===========================================================
11:0        next state
12          accept: the winning rule accepts
13          miss: no rule hit, so the next state is the profile's state 0
15:14       winning rule (0 on a miss)
17:16       user flags of the winning rule (0 on a miss)
18          last: the last kept byte of the stream's TLAST beat
19          epoch of the stream
25:20       tag
==========  ===========================================================

Every kept byte gives exactly one result. The results of one stream leave in
byte order on one link. Results of different streams, and of different links,
are unordered. Once ``m_result_valid`` is high it stays high with stable data
until the transfer.

Match reports (east edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  =====  ============================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ============================================
``m_match_valid``      out  1      one report
``m_match_ready``      in   1      the policy stage takes it
``m_match_data``       out  143    the report
=====================  ===  =====  ============================================

==========  ===========================================================
Bits        Report field
==========  ===========================================================
127:0       match list (the two match-list words at the index)
135:128     match-list index of the winning rule
136         epoch of the stream
142:137     tag
==========  ===========================================================

Every accepting byte gives exactly one report. The reports of one stream
leave in byte order. A stream's report may leave before or after the result of
the same byte, but it leaves before any result of the stream that follows on
the same tag with the same epoch (two streams later).

APB (north edge, ``pclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

APB3 without PPROT and PSTRB: ``apb_paddr[15:0]``, ``apb_psel``,
``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``,
``apb_pready``, ``apb_pslverr``. Every access inserts wait states while it
crosses to the core and back (typically six ``pclk`` cycles at 1 GHz ``clk``).
``apb_prdata`` is valid in the cycle with ``apb_pready`` high of a read, and is
zero otherwise.

BIST, scan, clocks and resets (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ================================================
Port               Dir  Width  Meaning
=================  ===  =====  ================================================
``clk``            in   1      core clock, 1.0 GHz (200 MHz in scan shift)
``rst_n``          in   1      core reset, active low
``pclk``           in   1      APB clock, 100 MHz, asynchronous to ``clk``
``presetn``        in   1      APB reset, active low
``bist_start``     in   1      a rising edge starts a march (``clk``)
``bist_done``      out  1      the last march has ended
``bist_pass``      out  1      high with ``bist_done`` when no macro failed
``scan_en``        in   1      scan shift enable
``scan_mode``      in   1      test mode: SRAM bypass, test clock, reset bypass
``scan_in``        in   12     chain inputs
``scan_out``       out  12     chain outputs
=================  ===  =====  ================================================

``scan_en`` and ``scan_mode`` must be low in functional operation.
``scan_mode`` changes only while ``STATUS.IDLE`` is set, no rule command is
busy and no march runs. Leaving scan mode, assert ``rst_n`` and ``presetn``
and reload the rules: in scan mode, scanned registers drive the macros'
enables, so shift and capture can write the rule image.

Registers
---------

Addresses are byte offsets on ``apb_paddr``. Every register is 32 bits, and
bits not listed read as zero.

========  ===============  ======  ============================================
Offset    Name             Access  Contents
========  ===============  ======  ============================================
0x000     ``ID``           RO      ``0x1DFA0110 + LANES``: bits 7:4 are the
                                   revision, 1
0x004     ``CTRL``         RW      bit 0 ``EN``: the ingress takes beats
0x008     ``STATUS``       RO      bit 0 ``IDLE``, 1 ``RULE_BUSY``,
                                   2 ``BIST_BUSY``, 3 ``BIST_DONE``,
                                   4 ``BIST_PASS``, 5 ``BIST_REFUSED``,
                                   6 ``RULE_REJECTED``
0x00C     ``BIST_CMD``     RW      bit 0 ``START``: writing 1 starts a march;
                                   reads 0
0x010     ``BIST_FAIL``    RO      bit *m*: macro *m* failed the last march
0x020     ``RULE_CMD``     RW      bits 7:0 ``ADDR``, 10:8 ``TARGET``,
                                   12 ``READ``, 15:14 ``WORD``, 18:16 ``LANE``;
                                   a write starts the operation
0x024     ``RULE_WDATA0``  RW      staging bits 31:0
0x028     ``RULE_WDATA1``  RW      staging bits 63:32
0x02C     ``RULE_WDATA2``  RW      staging bits 95:64
0x030     ``RULE_WDATA3``  RW      staging bits 127:96
0x034     ``RULE_RDATA``   RO      the word returned by the last read
0x040     ``CNT_BEATS``    WC      beats taken at the west port
0x044     ``CNT_RESULTS``  WC      results that left the east port
0x048     ``CNT_MATCHES``  WC      match reports that left the east port
0x04C     ``CNT_NOSTART``  WC      beats dropped: tag not open, no first flag
0x050     ``CNT_TRUNC``    WC      streams truncated by a first beat
0x054     ``CNT_NULL``     WC      beats dropped: TKEEP all zero
0x058     ``CNT_MISS``     WC      bytes whose walk hit no rule
========  ===============  ======  ============================================

RO registers reject writes. WC counters (cleared by a write) are 32 bits,
saturate at ``0xFFFFFFFF``, and a write of any value clears them; a read
leaves the count. A clear wins over an event in the same cycle. Each counter
counts at one point of a beat's or byte's way:

- ``CNT_BEATS`` and ``CNT_NULL`` when the beat is taken at the west port;
- ``CNT_NOSTART`` and ``CNT_TRUNC`` when the beat leaves the ingress buffer,
  which for a held first beat can be hundreds of cycles later;
- ``CNT_MISS`` when the byte is walked;
- ``CNT_RESULTS`` and ``CNT_MATCHES`` at their transfer at the east port.

Every register, counter and staging word is zero after a core reset, except
``ID`` and ``STATUS.IDLE``, which reads 1 once the engine is empty.

``STATUS.IDLE`` is set when the ingress buffer is empty, no slot is bound,
no result or report is in flight, and no rule command is busy; a march start
while it is clear is refused. ``BIST_DONE``, ``BIST_PASS`` and
``BIST_FAIL`` keep the last march's outcome until the next march starts.
``BIST_REFUSED`` is set by a refused start and cleared by an accepted one.
``RULE_REJECTED`` is set by a rejected ``RULE_CMD`` write (see Rule access)
and cleared by the next accepted one; other accesses leave it as it is. A
rejected write still ends with ``apb_pslverr`` high, so the bit tells software
of the rejection where an interconnect drops PSLVERR, as ``BIST_REFUSED`` does
for a refused march.

``ID`` bits 7:4 give the revision of the register map. Revision 0 (release
1.1 and earlier) reads ``0x1DFA0100 + LANES`` and has no ``RULE_REJECTED``;
revision 1 adds it.

Rule access
~~~~~~~~~~~

============  =======================  ==========================================
``TARGET``    Entry                    Staging words written
============  =======================  ==========================================
0             class map word           ``RULE_WDATA0``
1             node word                ``RULE_WDATA0`` (bits 31:0), 1 (63:32)
2             leaf low (rules 0, 1)    ``RULE_WDATA0`` to 3 (bits 127:0)
3             leaf high (rules 2, 3)   ``RULE_WDATA0`` to 3 (bits 127:0)
4             match list               ``RULE_WDATA0``, 1: low macro (list bits
                                       63:0); 2, 3: high macro (bits 127:64)
============  =======================  ==========================================

A write goes to every lane. A read returns word ``WORD`` (bits
``32*WORD+31:32*WORD`` of the 128-bit view above) of lane ``LANE``'s copy, or
of the shared match list, into ``RULE_RDATA``. ``RULE_BUSY`` is set from the
``RULE_CMD`` write until the operation is done. A write of ``RULE_CMD`` while
``RULE_BUSY`` or ``BIST_BUSY`` is set, with ``TARGET`` above 4, with ``LANE`` at or above
``LANES`` for a read, or with ``WORD`` above 1 for a node read (above 0 for a
class read) is rejected.

Error responses
~~~~~~~~~~~~~~~

An access ends with ``apb_pslverr`` high and has no effect when:

- the address is not in the map or not word aligned;
- it writes a RO register;
- it writes ``RULE_CMD`` with the faults above;
- the core is in reset when the access begins.

A read with an error returns zero. A refused BIST start ends with OKAY;
``BIST_REFUSED`` shows it.

Where requests meet
-------------------

==============================================  ==================================================
Case                                            Outcome
==============================================  ==================================================
Beat for a tag whose slot has asked to unbind   The beat is delivered and the slot stays bound;
                                                the unbind is not granted while any beat for the
                                                slot is queued, in delivery or being placed.
First beat for a tag whose slot still drains    Appended to the same slot with its start state;
                                                the new stream has the other epoch. It is held
                                                at ingress while the slot holds anything of the
                                                epoch it would take.
First beat for an open tag                      The old stream ends (``CNT_TRUNC``), the new one
                                                starts; no result marks the old stream's end.
Beat without first flag, tag not open           Dropped, ``CNT_NOSTART``.
Beat with TKEEP zero                            Dropped, counted in ``CNT_NULL`` alone, also on a tag
                                                that is not open, with no other effect: a first
                                                beat opens nothing and a TLAST beat closes nothing.
Two ingress beats of one tag                    Placed in arrival order.
Two ingress beats of different tags             The older is placed first if it can be; otherwise
                                                the younger may pass it, at most ``PASS_LIMIT``
                                                times in a row.
No free slot for a new stream                   The beat waits in the ingress buffer; the other
                                                entry may pass it as above, then the ingress
                                                waits until a slot unbinds.
Rule write meets a byte's read                  A byte that issued after the token sees the new
                                                entry; one that issued before sees the old one.
Rule write while traffic runs                   Allowed. Software must keep the image consistent
                                                (for example, write a bucket before the node word
                                                that points to it).
Match-list write meets queued match requests    Every request queued before the write command
                                                reports the old list; every later one the new.
Two rule commands                               The second is rejected while ``RULE_BUSY`` is set.
BIST start while ``CTRL.EN`` is set or traffic  Refused: ``BIST_REFUSED`` set, no march, traffic
is in flight                                    unaffected.
BIST start while a march runs                   Refused: ``BIST_REFUSED`` set, the march runs on.
``CTRL.EN`` set during a march                  The ingress stays closed until the march ends.
Rule command during a march                     Rejected.
APB access while the core is in reset           Ends with PSLVERR, no effect.
Core reset during an APB access                 The access ends with PSLVERR when ``rst_n`` falls at
                                                least four ``pclk`` cycles before the access would
                                                have ended. A later reset can end it with OKAY,
                                                because the reset flag crosses a synchronizer; a
                                                register write has then landed and the reset clears
                                                it. A rule write that met the reset leaves its entry
                                                undefined in every lane, and software must rewrite
                                                it before traffic resumes.
Core reset in mid-traffic                       Everything in flight is lost (see the plan).
                                                After the reset the parser must start every
                                                stream with a first beat.
APB reset during an access                      The access is abandoned without a response; a
                                                write that already reached the core lands. The
                                                APB master is reset with ``presetn``. It abandons
                                                its access and starts none while ``presetn`` is
                                                low. A master that keeps ``PSEL`` high across the
                                                reset has its access taken again and performed a
                                                second time after it.
Access in the first cycle after a reset ends    APB: after ``presetn``, served once ``apb_pready``
                                                rises. After ``rst_n`` rises, an access can still
                                                end with PSLVERR, without effect, for about 67
                                                ``clk`` cycles and three ``pclk`` cycles: the
                                                64-cycle stretch after the synchronized release,
                                                the reset flag's register and its two-flop
                                                synchronizer on ``pclk``. Later accesses are
                                                served.
                                                Ingress: ``s_axis_tready`` stays low through the
                                                core's 64-cycle reset stretch and until software
                                                sets ``CTRL.EN``.
==============================================  ==================================================

Parser rules
------------

- Interleave streams at the port, with no stream more than two beats ahead
  of its slot (at most two beats of a stream taken and not yet finished: a
  result still to leave), to reach full throughput. A stream sent as back-to-back beats
  runs at one slot's rate (8 bytes in 48 cycles).
- Start every stream with a first beat, and restart every stream after a core
  reset.
- Up to ``6*LANES`` streams are walked at once. Further open streams wait for
  a slot, and a waiting stream gets one once ``PASS_LIMIT`` other beats have
  passed it and a bound slot drains.
