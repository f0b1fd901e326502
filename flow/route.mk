# GLOBAL ROUTE
# Repairs at global route, then antenna repair; the layers are those of the
# floorplan settings.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
# The share of M2 to M4 that global routing keeps back. At a quarter, two
# edges (at the south die edge at three lanes, in the south strip at four)
# went over by one track each though tracks were free; a fifth is still a
# reserve for detailed routing.
export LOWER_LAYER_ADJUSTMENT = 0.20
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64

# FINISH
# Every row is filled (the platform's fill and decap cells), and the
# macros have no layout of their own in the kit.
export GDS_ALLOW_EMPTY = fakeram.*
