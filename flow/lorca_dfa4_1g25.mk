# Settings of the four-lane block's 1.25 GHz grade, lorca_dfa4_1g25, on top of
# the four-lane ones: the same outline, macros, pins and grid, with clk at
# 800 ps in the level's constraints (constraints/lorca_dfa4_1g25). The plan's
# 1.25 GHz section derives the changes.
include $(dir $(lastword $(MAKEFILE_LIST)))lorca_dfa4.mk

# SCAN
# scan_in is timed on clk in func and bist, so a chain that starts on an APB
# register is a crossing from the port, bounded by one clk period; at 800 ps
# the port's 400 ps input delay leaves too little for it.
export SCAN_START_ON_CLK = 1

# PORT REGISTERS
# At 1.0 GHz placement kept lane 0's result FIFO beside lane 0, 200 um from
# its pins, and the ready's 470 ps covered the crossing. At 800 ps the ready
# leaves 270 ps, so each link's head and skid registers are held in a region
# at the east edge beside the link's pins (flow/macros.tcl).
export PORT_REGISTER_REGIONS = 6.0
