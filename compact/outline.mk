# Slot of the compact derivative
# The controller's next die gives each engine a slot of 260 rows (0.27 um)
# at release 1.0's length, so the die is 400.41 x 70.20 um. The core keeps
# release 1.0's 1.08 um margins, which leaves 252 rows. The floorplan check
# holds the placed die to these numbers exactly.
export CANCAN_SLOT_ROWS = 260
export DIE_AREA = 0 0 400.410 70.200
export CORE_AREA = 1.080 1.080 399.330 69.120

# Columns, from west to east, in um
# The host's registers, the read multiplexer in front of ack_rdata and the
# lane fronts' table lookups sit in the hub's east channel, which grows by
# what the west column gives up. Release 2.1's west column held 12 um2 of
# cells. The lanes and the hub's input channel keep release 2.1's widths.
export CANCAN_WEST_WIDTH = 6.0
export CANCAN_LANE0_GAP = 31.25
export CANCAN_HUB_WIDTH = 99.0
export CANCAN_HUB_CHANNEL0 = 17.42
export CANCAN_HOST_COLUMN = hub_east
export CANCAN_TABLE_BOX = column
export CANCAN_SLAVE_WEST = 0
export CANCAN_MOUTH_DEPTH = 4.0
export CANCAN_MOUTH_DENSITY = 100
