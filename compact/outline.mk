# Slot of the compact derivative
# The controller's next die gives each engine a slot of 260 rows (0.27 um)
# at release 1.0's length, so the die is 400.41 x 70.20 um. The core keeps
# release 1.0's 1.08 um margins, which leaves 252 rows. The floorplan check
# holds the placed die to these numbers exactly.
export CANCAN_SLOT_ROWS = 260
export DIE_AREA = 0 0 400.410 70.200
export CORE_AREA = 1.080 1.080 399.330 69.120

# Columns, from west to east, in um
# The west column takes the host's registers and read multiplexer as well
# as the AHB slave, so it grows into lane 0's gap, which keeps the 15 um
# channel that the pin edges of its two SRAMs need. The hub keeps its width,
# and lanes 1 and 2 share what is left.
export CANCAN_WEST_WIDTH = 36.0
export CANCAN_LANE0_GAP = 15.25
export CANCAN_HUB_WIDTH = 85.0
