# Power grid of the compact derivative

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 under every row. M5 and M6 form a fine mesh that also
# crosses the SRAMs, whose M4 supply pins it lands on. M7 to M9 form a coarse
# mesh above the signal layers, and its M9 straps are the block's supply pins.
# The block takes half of the 3% drop limit (10.5 mV), the chip's grid and
# bumps the rest, and a third of the block's share is kept as margin, so
# sign-off's drop must stay under 1.0%. M6 at 5.4 um reads 0.68% (4.75 mV on
# VSS) against 0.54% at 2.7 um, and gives back 180 M6 tracks. Doubling the M7
# pitch as well read 1.05%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 19.2 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 38.4 -offset 6.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays above M6 break the cut spacing of the deck
# (V6 at 34 nm against 45, and V8 in the GDS), so the cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids
# The core mesh's M5 stripes cross each SRAM and take its M4 pins.
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeram7_64x256} \
    -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
