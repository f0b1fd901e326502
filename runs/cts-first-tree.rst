First clock tree
================

Tree and repair on the placed four-lane design (commit ``f9e7407`` with the
work-tree RTL of the time), the first run of ``make cts``. The tree is built
from LVT ``BUFx4``, ``BUFx8`` and ``BUFx12`` with a ``BUFx12`` root, a skew
bound of 30 ps and a slew aim of 50 ps, with clock wires estimated on M5
(``set_wire_rc -clock -layer M5``). The 18 SRAM clock pins come off ``clk``
before the tree, and each gets a copy of the leaf cell nearest its pin,
fed from that leaf's net, once the tree stands.

The tree builder reported::

    [INFO CTS-0901]  Latency 251.9 - 287.5 ps, skew 35.6 ps, largest slew at a register 50.3 ps, wire 24412 um
    [WARNING CTS-0927] clk reaches a clock gate or divider 135.4 ps before its last register.
    [INFO CTS-0901]  Latency 27.0 - 27.0 ps, skew 0.0 ps ...          (pclk, up to the mux)

The pclk tree was built behind the test clock mux (92 APB registers, 10 ps
apart), with the mux's clk arc disabled before the tree as the flow SDC does.

Repair behind the tree, on the flow SDC read again with the tree built,
took setup from -19.7 ps to +33.4 ps and hold from -38.1 ps (2,609
endpoints, nearly all scan inputs) to +15.0 ps, with 2,929 hold buffers.

=====  ======  ==============  ==============  =============  =============
Mode   Corner  Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Hold TNS (ps)
=====  ======  ==============  ==============  =============  =============
func   SS      +10.9           0               +31.6          0
func   FF      +222.8          0               +4.7           0
shift  SS      +1533.3         0               +18.9          0
shift  FF      +1968.0         0               +12.1          0
=====  ======  ==============  ==============  =============  =============

The own clock report (placement parasitics, SS) first counted the APB
registers among the clk sinks, because ``all_registers -rise_clock`` does
not follow case analysis through the mux; it now keeps only pins that the
clock reaches. Corrected: clk 15,882 registers, insertion 288.7 ps mean
(262.9 to 310.5), skew 47.6 ps, port registers at most 19.9 ps off the mean
(bar 50 ps); the macro clock pins lay 17 ps before to 16 ps after the mean.

The RTL then moved to three lanes before this layout was routed.
