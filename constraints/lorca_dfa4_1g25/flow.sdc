# Times in ps. The 1.25 GHz grade of the four-lane block, lorca_dfa4_1g25:
# the flow's constraints, for synthesis, placement and routing, with clk at 800 ps. The port budgets stay those of the 1.0 GHz
# levels in time; the test ports get half the period, and the crossing bound
# one period, as there.
set clk_period 800
source [file join [file dirname [info script]] .. flow.sdc]
