# CLOCK TREE
# One tree for clk, with the macros hung on it after it is built, and one
# for pclk behind the test clock mux. LVT buffers keep the insertion short,
# and the skew bound keeps the port registers near the mean arrival.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
  -max_skew 30 -max_slew 50
# The port budgets follow the tree, so the constraints are read again behind it.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CONSTRAINTS_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 25
export SETUP_SLACK_MARGIN = 0
