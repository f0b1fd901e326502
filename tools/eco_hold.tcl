# HOLD REPAIR ON EXTRACTED WIRES
# Only the ends under the margin get cells. Without -hold_missed_only the
# router also pads ends that meet the margin: in the rebuild of commit
# 9897570 it put in 1,630 buffers for 29 ends under the margin.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -verbose
