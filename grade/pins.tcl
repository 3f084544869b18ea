# Pins of the 1.2 GHz grade: every signal pin where release 1.0 has it
#
# The grade is a drop-in for release 1.x, so each signal pin takes release
# 1.0's layer, size and centre from the table that grade/pin_table.py wrote
# from release 1.0's LEF abstract, and is fixed there before placement. The
# pin placer that follows then finds no pin left to place.

source [file join [file dirname [info script]] pins_release_1_0.tcl]

set block [ord::get_db_block]
set placed 0
foreach row $::grade_pins {
    lassign $row name layer x y w h
    if {[$block findBTerm $name] eq "NULL"} {
        error "grade pins: release 1.0 has pin $name, which this netlist lacks"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $w $h]
    incr placed
}
set signal_terms 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr signal_terms
    if {[$bterm getFirstPinPlacementStatus] ne "FIRM" && [$bterm getFirstPinPlacementStatus] ne "LOCKED"} {
        error "grade pins: [$bterm getName] is not fixed after placement ([$bterm getFirstPinPlacementStatus])"
    }
}
if {$signal_terms != $placed} {
    error "grade pins: the netlist has $signal_terms signal pins, release 1.0 has $placed"
}
puts "Grade pins: $placed signal pins fixed at release 1.0's places"
