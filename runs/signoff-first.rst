First whole sign-off runs
=========================

The routed three-lane design (clock tree, routing on M2 to M7, ECO on
extracted wires, fill, GDS merged with the kit's cells), judged by the
sign-off command whole. The layout was built from the RTL of commit
``ce3a48b`` and the flow of commit ``3fb16ed``.

First run
---------

Every check passed but three::

    structure  unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": apb_penable
    crossings  unlisted/func: 87 crossings with no [[crossing]] entry: u_apb_bridge.ack (clk) to u_apb_slave.u_ack_sync.stage1 (pclk), ...
    record     run: runs/signoff.csv has no row for lorca_dfa: run once with --record, and commit it

The APB slave takes an access on PSEL alone, so PENABLE is read by nothing;
it is now listed with that reason. The 87 crossings are the APB handshake in
func and bist: the request, the acknowledge and the core reset flag, each into
a two-flop synchronizer, and the buses that the handshake holds. They are now
listed as synchronizers and as data qualified by them, and a chain that ends
on an APB register reaches ``scan_out`` only in scan shift (commit
``0a0f7fd``, see the configuration's crossings section).

Second run, with ``--record``
-----------------------------

::

    SIGNOFF PASS lorca_dfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  ====================================
Figure                            Value
================================  ====================================
Setup slack func SS / TT / FF     +20.6 / +153.7 / +214.3 ps
Hold slack func SS / TT / FF      +45.2 / +25.1 / +12.1 ps
Setup slack bist SS               +20.6 ps
Setup slack shift SS              +1537.2 ps
Hold slack shift FF               +12.9 ps
Clock latency, skew               246.3 ps, 27.5 ps
Port-register skew                14.3 ps
Clock slew at TT                  33.8 ps
IR drop                           1.29% (9.0 mV)
Power (workload)                  81.9 mW, 69.5 mW of it in the macros
Router violations, DRC markers    0, 0 (25,342 stock markers)
Placed cells                      54,682 (8,572.6 um2)
Die, core                         208.6 x 137.2 um, 204.3 x 132.8 um
Coverage                          99.7% lines, 98.8% branches
Mutants                           90% of 30, 100% of 20 in control
================================  ====================================

The figures went to ``runs/signoff.csv``.

What this run leaves out or rests on
------------------------------------

- IR drop is judged with every M9 strap fed at its own pin shapes, the
  command's default for a block. Fed from a 50 um array of supply bumps
  instead, the present grid drops far more, because its M8 straps join the
  M9 straps only over the macros; a core-wide M8 mesh is being tried and is
  not part of this run.
- Paths through the SRAM macros rest on typical-only timing views with a 10%
  derate, so their slack is an estimate.
- ASAP7 has no antenna rules, so antenna is not applicable.
- The rebuild of every result from a clean checkout by ``make signoff`` has
  not been run; this layout was built stage by stage.
