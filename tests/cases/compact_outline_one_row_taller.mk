# The compact derivative's slot with the die one row (0.27 um) taller, which
# the floorplan check must refuse. Only the settings that the check reads are
# given.
export CANCAN_SLOT_ROWS = 260
export DIE_AREA = 0 0 400.410 70.470
export CORE_AREA = 1.080 1.080 399.330 69.120
export CANCAN_LANE0_GAP = 15.25
