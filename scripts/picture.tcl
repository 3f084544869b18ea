# Layout picture of a placed DEF, drawn offscreen

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The supply mesh covers the whole strip, so it is left out of the picture.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}

# Only the macros and the cells that match HIGHLIGHT, such as an ECO's, with
# their nets' wires, where it is set
if {[info exists ::env(HIGHLIGHT)]} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} continue
        set keep 0
        foreach pattern $::env(HIGHLIGHT) {
            if {[string match $pattern [$inst getName]]} { set keep 1 }
        }
        if {!$keep} { odb::dbInst_destroy $inst }
    }
    # HIGHLIGHT_WIRES = 0 leaves the cells alone, without their wires.
    set keep_wires [expr {![info exists ::env(HIGHLIGHT_WIRES)] || $::env(HIGHLIGHT_WIRES)}]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        if {!$keep_wires} {
            odb::dbWire_destroy $wire
            continue
        }
        set kept 0
        foreach pin [$net getITerms] {
            if {[[[$pin getInst] getMaster] getType] ne "BLOCK"} { set kept 1 }
        }
        if {!$kept} { odb::dbWire_destroy $wire }
    }
}

set die [[ord::get_db_block] getDieArea]
save_image -resolution [expr {[ord::dbu_to_microns [$die dx]] / 1600.0}] $::env(IMAGE_FILE)
