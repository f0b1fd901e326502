Trial synthesis and the lane count
==================================

Synthesis at the slow corner (SS, 0.63 V, 100 C) with the flow's SDC at
1.0 GHz, on commits ``01beb37`` to ``f9e7407`` (first RTL) and ``008090e``
(data-register resets removed). Cells are counted from the netlist's cell
list with buffers and ties aside, as the plan's section on sizing asks.

=====================  ======  ========  =========  ======  ==========  ==========
Run                    LANES   Cells     Logic      Regs    Area (um2)  Est. slack
=====================  ======  ========  =========  ======  ==========  ==========
first RTL              4       56,205    56,129     15,847  25,052.8    +5 ps
first RTL              3       46,326    46,257     12,664  19,633.9    n/a
resets removed         4       55,588    55,505     15,974  24,932.8    n/a
resets removed         3       44,973    44,927     12,664  19,425.1    n/a
=====================  ======  ========  =========  ======  ==========  ==========

Area includes the macros (16,854 um2 at four lanes, 12,991.5 at three). The
estimated slack is synthesis's own layout estimate, printed only for the
flow's build. Lines from the four-lane report::

    Note: [FLOW-040] 56223 cells, 15847 of them registers, area 25052.8; the
    clock of 1000 ps is met with 5 ps to spare, by an estimate of the layout

Decision
--------

Three lanes come nearest 50,000 logic cells in both pairs (3,743 under
against 6,129 over, then 5,073 under against 5,505 over), so ``LANES`` is 3.
The block then holds 14 macros and sustains 3 bytes a cycle with 18 streams.

Removing the resets of pure data registers (beat queues, node and bucket
registers, token data, scan bypass registers) saved only 617 cells, because
synthesis had folded most reset gates into the enable muxes. About 12,900 of
the four-lane cells (23%) are inverters: the kit's flops have only an
inverted output, and synthesis keeps every register's polarity so that the
equivalence proof pairs registers one to one.

Not checked here: the count after layout, which adds clock, repair and hold
buffers.
