# Settings of the four-lane derivative, lorca_dfa4, on top of the three-lane
# block's. The plan's four-lane floorplan section derives them.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export LANE_CHANNEL_WIDTH = 17.0
# Release 1.1 met func setup at SS with +33.6 ps at four lanes.
export SETUP_SLACK_MARGIN = 40
