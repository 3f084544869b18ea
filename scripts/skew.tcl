# Clock skew of the core domain at one corner, against the 80 ps target

set target 80.0

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(ODB_FILE)]} {
    read_db $::env(ODB_FILE)
} else {
    foreach lef $::env(LEF_FILES) { read_lef $lef }
    read_def $::env(DEF_FILE)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set parasitics "extracted"
} else {
    source $::env(RC_FILE)
    estimate_parasitics -placement
    set parasitics "estimated"
}

# Sinks
# Every register and SRAM clock pin of clk, behind the clock gates too
set registers {}
set srams {}
foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    set rise [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$rise eq "" || $early eq ""} {
        error "skew: no clock arrival at [get_full_name $pin]"
    }
    set entry [list [get_full_name $pin] $early $rise]
    if {[string match fakeram* $cell]} {
        lappend srams $entry
    } else {
        lappend registers $entry
    }
}
if {![llength $registers] || ![llength $srams]} {
    error "skew: [llength $registers] registers and [llength $srams] SRAMs found on clk"
}

proc spread {entries column} {
    set sorted [lsort -real -index $column $entries]
    list [lindex $sorted 0] [lindex $sorted end]
}

set report [open $::env(REPORT) w]
proc say {text} {
    global report
    puts $text
    puts $report $text
}

say "corner $::env(CORNER), parasitics $parasitics, [llength $registers] registers and [llength $srams] SRAMs on clk"
set failures 0
foreach {column kind} {1 early 2 late} {
    lassign [spread [concat $registers $srams] $column] first last
    set skew [expr {[lindex $last $column] - [lindex $first $column]}]
    say [format "%-5s arrival %7.1f to %7.1f ps, skew %5.1f ps (%s)" $kind \
        [lindex $first $column] [lindex $last $column] $skew [expr {$skew <= $target ? "met" : "MISSED"}]]
    say "      earliest [lindex $first 0]"
    say "      latest   [lindex $last 0]"
    if {$skew > $target} { incr failures }

    lassign [spread $registers $column] register_first register_last
    foreach sram [lsort -index 0 $srams] {
        say [format "      %-52s %7.1f ps, %+6.1f from the earliest register, %+6.1f from the latest" \
            [lindex $sram 0] [lindex $sram $column] \
            [expr {[lindex $sram $column] - [lindex $register_first $column]}] \
            [expr {[lindex $sram $column] - [lindex $register_last $column]}]]
    }
}
say [expr {$failures ? "SKEW MISSED" : "SKEW MET"}]
close $report
exit [expr {$failures ? 1 : 0}]
