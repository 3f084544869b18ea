# Macro floorplan of the compact derivative

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]

# Columns from west to east
# The widths come from the slot's settings (compact/outline.mk). Lane 0 is
# narrower than lanes 1 and 2 by what the west column takes from its gap.
# Column edges sit on the placement site grid.
set site 0.054
set west_width $::env(CANCAN_WEST_WIDTH)
set hub_width $::env(CANCAN_HUB_WIDTH)
set lane0_gap $::env(CANCAN_LANE0_GAP)

proc on_site {x origin pitch} {
    expr {$origin + round(($x - $origin) / $pitch) * $pitch}
}

# Macros by master and name
set line_buffers {}
set lane_srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x64"} {
        lappend line_buffers $name
    } elseif {$master eq "fakeram7_64x256"} {
        if {![regexp {lane\D{0,2}(\d)} $name -> lane] ||
            ![regexp {(?:^|[^a-z])(lo|hi)(?:[^a-z]|$)} $name -> half]} {
            error "floorplan: can't tell the lane and half of SRAM $name"
        }
        dict set lane_srams $lane $half $name
    }
}
set line_buffers [lsort -dictionary $line_buffers]
if {[llength $line_buffers] != 3 || [dict size $lane_srams] != 3} {
    error "floorplan: expected 3 line buffers and 3 lanes of SRAMs, found $line_buffers and [dict keys $lane_srams]"
}

set buffer_width [ord::dbu_to_microns [[[$block findInst [lindex $line_buffers 0]] getMaster] getWidth]]
set sram_width [ord::dbu_to_microns [[[$block findInst [dict get $lane_srams 0 lo]] getMaster] getWidth]]
set lane0_width [expr {2 * $sram_width + $lane0_gap}]
set lane_width [expr {($core_x1 - $core_x0 - $west_width - $lane0_width - $hub_width) / 2.0}]

set lane0_x0 [on_site [expr {$core_x0 + $west_width}] $core_x0 $site]
set hub_x0 [on_site [expr {$lane0_x0 + $lane0_width}] $core_x0 $site]
set lane1_x0 [on_site [expr {$hub_x0 + $hub_width}] $core_x0 $site]
set lane2_x0 [on_site [expr {$lane1_x0 + $lane_width}] $core_x0 $site]
set lane_x0 [list $lane0_x0 $lane1_x0 $lane2_x0]
set lane_x1 [list $hub_x0 $lane2_x0 $core_x1]

# Placement
# Every SRAM sits flush with the north edge. Its pins are all on its west
# edge, so MY turns them east. Each pin edge faces a channel of logic.
proc put {name x orientation} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set core_y1 [ord::dbu_to_microns [[$block getCoreArea] yMax]]
    set y [expr {$core_y1 - [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation

    # place_macro puts the M4 pins on their tracks, which may lift the macro
    # past the core edge. One M4 pitch lower keeps it inside.
    if {[[$inst getBBox] yMax] > [[$block getCoreArea] yMax]} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x [expr {$y - 0.048}]] -orientation $orientation
    }
    $inst setPlacementStatus LOCKED
    puts [format "  %-3s %7.2f  %s" $orientation $x $name]
}

set channel $::env(CANCAN_HUB_CHANNEL0)
set host_channel [expr {$hub_width - 3 * $buffer_width - $channel}]
puts [format "Floorplan: west column %.2f um, lane 0 %.2f um (gap %.2f), lanes 1 and 2 %.2f um (gap %.2f), hub channels %.2f and %.2f um" \
    $west_width $lane0_width $lane0_gap $lane_width [expr {$lane_width - 2 * $sram_width}] $channel $host_channel]

# Hub: two line buffers with their pins facing the channel between them,
# which holds the input stage, the third with its pins facing the channel at
# the hub's east end
put [lindex $line_buffers 0] $hub_x0 MY
put [lindex $line_buffers 1] [expr {$hub_x0 + $buffer_width + $channel}] R0
put [lindex $line_buffers 2] [expr {$hub_x0 + 2 * $buffer_width + $channel}] MY

# Lanes: lo at the west end with its pins east, hi at the east end with its
# pins west, so both face the gap that holds the staging and capture registers
foreach lane {0 1 2} {
    put [dict get $lane_srams $lane lo] [lindex $lane_x0 $lane] MY
    put [dict get $lane_srams $lane hi] [expr {[lindex $lane_x1 $lane] - $sram_width}] R0
}

# Channel mouths
# Every wire between a pin channel and the band below it passes the mouth,
# where the macros on either side leave M2 to M4 no room above the band, and
# global routing ran over capacity there first. Global placement keeps the
# cells around each mouth below a density of their own. The blockages are
# soft, because the tap cells under them are fixed.
set mouth_depth $::env(CANCAN_MOUTH_DEPTH)
set mouth_density $::env(CANCAN_MOUTH_DENSITY)
proc bbox_um {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}
set mouths {}
lassign [bbox_um [lindex $line_buffers 0]] - buffer_y0 buffer0_x1
lassign [bbox_um [lindex $line_buffers 1]] buffer1_x0
lassign [bbox_um [lindex $line_buffers 2]] - - buffer2_x1
lappend mouths [list $buffer0_x1 $buffer1_x0 $buffer_y0]
lappend mouths [list $buffer2_x1 $lane1_x0 $buffer_y0]
foreach lane {0 1 2} {
    lassign [bbox_um [dict get $lane_srams $lane lo]] - sram_y0 low_x1
    lassign [bbox_um [dict get $lane_srams $lane hi]] high_x0
    lappend mouths [list $low_x1 $high_x0 $sram_y0]
}
if {$mouth_density >= 100} { set mouths {} }
foreach mouth $mouths {
    lassign $mouth x0 x1 y
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu [expr {$x0 - $mouth_depth}]] \
        [ord::microns_to_dbu [expr {$y - $mouth_depth}]] [ord::microns_to_dbu [expr {$x1 + $mouth_depth}]] \
        [ord::microns_to_dbu [expr {$y + $mouth_depth}]]]
    $blockage setMaxDensity $mouth_density
    $blockage setSoft
}
puts [format "Channel mouths: %d, %.1f um around each, cells to %s%%" [llength $mouths] $mouth_depth $mouth_density]

source [file join [file dirname [info script]] slave_region.tcl]
