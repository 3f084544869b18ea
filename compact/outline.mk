# Slot of the compact derivative
# The controller's next die gives each engine a slot of 260 rows (0.27 um)
# at release 1.0's length, so the die is 400.41 x 70.20 um. The core keeps
# release 1.0's 1.08 um margins, which leaves 252 rows. The floorplan check
# holds the placed die to these numbers exactly.
export CANCAN_SLOT_ROWS = 260
export DIE_AREA = 0 0 400.410 70.200
export CORE_AREA = 1.080 1.080 399.330 69.120

# Columns, from west to east, in um
# Release 2.1's west column held 12 um2 of cells in its 20 um, so 14 um of
# it go to the hub's east channel, between the third line buffer and lane 1.
# The host's registers, the read multiplexer and the lane fronts spread there
# from the band under the line buffers, which is 11.6 um lower than on the
# base. The lanes and the hub's input channel keep release 2.1's widths.
export CANCAN_WEST_WIDTH = 6.0
export CANCAN_LANE0_GAP = 31.25
export CANCAN_HUB_WIDTH = 99.0
export CANCAN_HUB_CHANNEL0 = 17.42

# Channel mouths: the cells within this distance of a pin channel's mouth,
# in um, and their density at most, in percent
export CANCAN_MOUTH_DEPTH = 4.0
export CANCAN_MOUTH_DENSITY = 40
