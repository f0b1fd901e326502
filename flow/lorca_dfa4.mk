# Settings of the four-lane derivative, lorca_dfa4, on top of the three-lane
# block's. The plan's four-lane floorplan section derives them.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export LANE_CHANNEL_WIDTH = 17.0
export OUTLINE_CELL_AREAS = 1718.5 5658.0 2213.6 7.8
export OUTLINE_WEST_WIDTH = 11.070
# Release 1.1 met func setup at SS with +33.6 ps at four lanes.
export SETUP_SLACK_MARGIN = 40
