# CLOCK TREE
# One tree for clk, with the macros hung on it after it is built, and one
# for pclk behind the test clock mux. LVT buffers keep the insertion short,
# and the skew bound keeps the port registers near the mean arrival. Leaves
# aim at 65 ps at SS, under sign-off's 60 ps at TT; against 50 ps this took
# 5% (8% at four lanes) off the clock network's power.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
  -max_skew 30 -max_slew 65
# The port budgets follow the tree, so the constraints are read again behind it.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CONSTRAINTS_FILE = $(SDC_FILE)
# Sign-off wants 10 ps of hold at FF; the flow's extraction reads up to 3 ps
# more than sign-off's, and one more is kept in hand.
export HOLD_SLACK_MARGIN = 14
# The kit's delay cells give up to twice a buffer's delay for its area. The
# platform bars them, so only hold repair frees them.
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# Func setup at SS must keep release 1.1's +55.6 ps, and sign-off reads
# about 5 ps less than the flow.
export SETUP_SLACK_MARGIN = 60
