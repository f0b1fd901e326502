# GLOBAL ROUTE
# Repairs at global route, then antenna repair; the layers are those of the
# floorplan settings.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
# The share of M2 to M4 that global routing keeps back
export LOWER_LAYER_ADJUSTMENT = 0.25
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64

# FINISH
# Every row is filled (the platform's fill and decap cells), and the
# macros have no layout of their own in the kit.
export GDS_ALLOW_EMPTY = fakeram.*
