# Pins of the compact derivative
#
# The neighbors keep their places along the strip, so each north and south
# pin keeps release 1.0's x, layer and size (the table that grade/pin_table.py
# wrote from release 1.0's LEF abstract) on the slot's own edge. The west
# pins keep release 1.0's order from south to north, spread over the lower
# edge in proportion and held at least two M4 tracks apart. Every pin is
# fixed before placement, so the pin placer that follows finds none left.

source [file join [file dirname [file dirname [file normalize [info script]]]] grade pins_release_1_0.tcl]

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }
set die [$block getDieArea]
set die_height [um [$die yMax]]

# Release 1.0's die, from its north pins' edge
set base_height 0.0
foreach row $::grade_pins {
    lassign $row name layer x y w h
    set base_height [expr {max($base_height, $y + $h / 2.0)}]
}

set m4_pitch 0.048
set m4_offset 0.012
set west_step [expr {2 * $m4_pitch}]
set west {}
set placed 0
foreach row $::grade_pins {
    lassign $row name layer x y w h
    if {[$block findBTerm $name] eq "NULL"} {
        error "compact pins: release 1.0 has pin $name, which this netlist lacks"
    }
    if {$x < $w} {
        lappend west $row
        continue
    }
    if {$y > $base_height / 2.0} {
        set y [expr {$die_height - ($base_height - $y)}]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $w $h]
    incr placed
}

# West pins in order
# The span between the lowest and the highest pin shrinks with the edge, so
# both ends keep release 1.0's distance to the die's corners. Pins that
# scaling brings closer than two tracks are pushed apart, upward and then
# downward from the top, which keeps the order.
set west [lsort -real -index 3 $west]
set low [lindex $west 0 3]
set high [lindex $west end 3]
set last [expr {$die_height - ($base_height - $high)}]
set scale [expr {($last - $low) / ($high - $low)}]
set tracks {}
set previous -1.0
foreach row $west {
    set scaled [expr {$low + ([lindex $row 3] - $low) * $scale}]
    set track [expr {$m4_offset + round(($scaled - $m4_offset) / $m4_pitch) * $m4_pitch}]
    set previous [expr {max($track, $previous + $west_step)}]
    lappend tracks $previous
}
set next [expr {$m4_offset + floor(($last - $m4_offset) / $m4_pitch + 0.5) * $m4_pitch + $west_step}]
for {set index [expr {[llength $tracks] - 1}]} {$index >= 0} {incr index -1} {
    set next [expr {min([lindex $tracks $index], $next - $west_step)}]
    lset tracks $index $next
}
if {[lindex $tracks 0] < $low - $m4_pitch / 2.0} {
    error "compact pins: the west pins do not fit between y [format %.3f $low] and [format %.3f $last]"
}
foreach row $west y $tracks {
    lassign $row name layer x base_y w h
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $w $h]
    incr placed
}

set signal_terms 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr signal_terms
    if {[$bterm getFirstPinPlacementStatus] ni {FIRM LOCKED}} {
        error "compact pins: [$bterm getName] is not fixed after placement ([$bterm getFirstPinPlacementStatus])"
    }
}
if {$signal_terms != $placed} {
    error "compact pins: the netlist has $signal_terms signal pins, release 1.0 has $placed"
}
puts "Compact pins: $placed signal pins fixed, [llength $west] of them on the west edge"
