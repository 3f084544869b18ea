# ECO 2 on the routed base: the discard flag from spare cells, in metal only

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(BASE_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(BASE_SPEF)
read_spef -corner fast $::env(BASE_SPEF)
source $::env(ROUTE_TCL)

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports
set reach_um $::env(REACH_UM)
set window_ps $::env(WINDOW_PS)

proc say {text} {
    puts "ECO2 $text"
}

proc fail {text} {
    puts "ECO2 failed: $text"
    exit 1
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance_um {a b} {
    ord::dbu_to_microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc find_iterm {reference} {
    global block
    set slash [string last / $reference]
    set name [string range $reference 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} { fail "no instance for $reference" }
    set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { fail "no pin $reference" }
    return $iterm
}

# Wires of every net, entry by entry, to count what the router changed
proc wire_shapes {block} {
    set shapes [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set entries {}
        set count [$wire count]
        for {set index 0} {$index < $count} {incr index} {
            lappend entries [$wire getOpcode $index] [$wire getData $index]
        }
        dict set shapes [$net getName] $entries
    }
    return $shapes
}

proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $states
}

# List of connections
set gates {}
set flops {}
set rewires {}
set handle [open $::env(CONNECTIONS)]
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
        gate {
            lassign $words - label kind group
            dict set gates $label [list $kind $group [lrange $words 4 end]]
        }
        flop {
            lassign $words - label group
            dict set flops $label [list $group [lrange $words 3 end]]
        }
        rewire {
            lappend rewires [lrange $words 1 2]
        }
        default { fail "unknown line in the list: $line" }
    }
}
close $handle
if {[dict size $flops] != 1} { fail "the list must hold one flop" }
say "list: [dict size $gates] gates, [dict size $flops] flop, [llength $rewires] pins moved"

proc is_label {source} {
    global gates flops
    expr {[dict exists $gates $source] || [dict exists $flops $source]}
}

# Base cells that each group connects to
set group_cells [dict create]
dict for {label entry} $gates {
    lassign $entry kind group pins
    foreach pin $pins {
        set source [lindex [split $pin =] 1]
        if {![is_label $source]} {
            dict lappend group_cells $group [[find_iterm $source] getInst]
        }
    }
}
foreach pair $rewires {
    lassign $pair target source
    set group [lindex [dict get $gates $source] 1]
    dict lappend group_cells $group [[find_iterm $target] getInst]
}

# Spare clusters and their free cells
# A spare is free when every input is on its cluster's tie net and its output
# has no net, or for a flop, its D is on the tie net.
set kind_pattern {^spare_c(\d+)_([a-z]+)\d+$}
set clusters [dict create]
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp $kind_pattern [$inst getName] -> number kind]} continue
    dict lappend clusters $number $inst
    set tie [$block findNet [format spare_c%s_tie $number]]
    if {$kind eq "ff"} {
        if {[[$inst findITerm D] getNet] eq $tie} { dict lappend free $number,$kind $inst }
        continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} { set open 0 }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set open 0 }
    }
    if {$open} { dict lappend free $number,$kind $inst }
}
set cluster_places [dict create]
dict for {number insts} $clusters {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    dict set cluster_places $number [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
say "[dict size $clusters] spare clusters"

# Cluster of each group
# The one with the group's kinds free whose farthest connected cell is the
# nearest, which must lie within the reach.
set group_kinds [dict create]
dict for {label entry} $gates {
    lassign $entry kind group
    dict set group_kinds $group $kind [expr {[dict exists $group_kinds $group $kind] ? [dict get $group_kinds $group $kind] + 1 : 1}]
}
set chosen [dict create]
set taken [dict create]
dict for {group kinds} $group_kinds {
    set best {}
    dict for {number place} $cluster_places {
        set fits 1
        dict for {kind count} $kinds {
            set have [expr {[dict exists $free $number,$kind] ? [llength [dict get $free $number,$kind]] : 0}]
            set used [expr {[dict exists $taken $number,$kind] ? [dict get $taken $number,$kind] : 0}]
            if {$have - $used < $count} { set fits 0 }
        }
        if {!$fits} continue
        set far 0.0
        foreach inst [lsort -unique [dict get $group_cells $group]] {
            set far [expr {max($far, [distance_um [centre $inst] $place])}]
        }
        if {![llength $best] || $far < [lindex $best 1]} { set best [list $number $far] }
    }
    if {![llength $best]} { fail "no cluster has the kinds of group $group free" }
    lassign $best number far
    if {$far > $reach_um} { fail [format "group %s: nearest cluster c%s is %.1f um from a cell, beyond the reach" $group $number $far] }
    dict set chosen $group $number
    dict for {kind count} $kinds {
        dict set taken $number,$kind [expr {([dict exists $taken $number,$kind] ? [dict get $taken $number,$kind] : 0) + $count}]
    }
    say [format "group %s: cluster c%s, farthest connected cell %.1f um" $group $number $far]
}

# Spare cell of each gate
set cell_of [dict create]
set next_free [dict create]
dict for {label entry} $gates {
    lassign $entry kind group
    set number [dict get $chosen $group]
    set index [expr {[dict exists $next_free $number,$kind] ? [dict get $next_free $number,$kind] : 0}]
    dict set cell_of $label [lindex [dict get $free $number,$kind] $index]
    dict set next_free $number,$kind [expr {$index + 1}]
}

# Flop
# Taken from the arrivals of the base's spare flops at SS, TT and FF: inside
# the window of the mean at every corner, free, and the nearest to its
# group's cells.
set arrivals [dict create]
foreach report $::env(ARRIVAL_REPORTS) {
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(spare_c\d+_ff\d+)\s+c\d+\s+\S+\s+\S+\s+\S+\s+(\S+)$} $line -> name offset]} {
            dict lappend arrivals $name $offset
        }
    }
    close $handle
}
set flop_label [lindex [dict keys $flops] 0]
set flop_group [lindex [dict get $flops $flop_label] 0]
set best {}
dict for {name offsets} $arrivals {
    if {[llength $offsets] != [llength $::env(ARRIVAL_REPORTS)]} continue
    if {[tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]] > $window_ps} continue
    set inst [$block findInst $name]
    regexp $kind_pattern $name -> number
    if {![dict exists $free $number,ff] || $inst ni [dict get $free $number,ff]} continue
    set far 0.0
    foreach cell [lsort -unique [dict get $group_cells $flop_group]] {
        set far [expr {max($far, [distance_um [centre $cell] [centre $inst]])}]
    }
    if {![llength $best] || $far < [lindex $best 1]} { set best [list $inst $far $offsets] }
}
if {![llength $best]} { fail "no free spare flop on clk inside the window" }
lassign $best flop far offsets
if {$far > $reach_um} { fail [format "flop %s is %.1f um from a cell of its group" [$flop getName] $far] }
dict set cell_of $flop_label $flop
say [format "flop: %s, farthest connected cell %.1f um, offset from the mean at SS, TT, FF: %s ps" \
    [$flop getName] $far [join $offsets ", "]]

# Nets of the list
# A gate's output gets a new net named after its label, and the flop's QN
# keeps its net, the chain link.
set net_of [dict create]
dict for {label entry} $gates {
    dict set net_of $label [odb::dbNet_create $block eco2_$label]
}
set flop_qn [[$flop findITerm QN] getNet]
if {$flop_qn eq "NULL"} { fail "[$flop getName] has no QN net" }
dict set net_of $flop_label $flop_qn

proc source_net {source} {
    global net_of
    if {[dict exists $net_of $source]} { return [dict get $net_of $source] }
    set net [[find_iterm $source] getNet]
    if {$net eq "NULL"} { fail "no net on $source" }
    return $net
}

# Paths through the taps, before the edit
proc worst_through {pins delay corner} {
    set worst ""
    set end ""
    foreach pin $pins {
        set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner]
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set end [get_full_name [get_property $path endpoint]]
            }
        }
    }
    if {$worst eq ""} { return {none none} }
    list [format %.1f $worst] $end
}

set tapped [dict create]
dict for {label entry} $gates {
    foreach pin [lindex $entry 2] {
        set source [lindex [split $pin =] 1]
        if {![is_label $source]} {
            set net [source_net $source]
            dict set tapped [$net getName] $net
        }
    }
}
foreach pair $rewires {
    set net [[find_iterm [lindex $pair 0]] getNet]
    dict set tapped [$net getName] $net
}
proc tap_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend pins [get_pins -quiet [pin_name $iterm]] }
    }
    return $pins
}
set before [dict create]
dict for {name net} $tapped {
    set pins [tap_pins $net]
    dict set before $name [list [worst_through $pins max slow] [worst_through $pins min fast]]
}
set worst_before [list [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

set shapes_before [wire_shapes $block]
set cells_before [cell_states $block]
set start_time [clock milliseconds]

# Edit
# Spares and their tie nets are dont_touch, which bars every connection
# change, so the flag is lifted on exactly the cells and tie nets used. The
# used cells are logic now and stay free; the tie nets get it back after the
# edit, since they still hold the cluster's free spares.
global_route -start_incremental
set touched [dict create]
set used_cells {}
set used_ties {}
dict for {label inst} $cell_of {
    lappend used_cells $inst
    regexp $kind_pattern [$inst getName] -> number
    set tie [$block findNet [format spare_c%s_tie $number]]
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    dict set touched [$tie getName] $tie
    if {$tie ni $used_ties} { lappend used_ties $tie }
}

dict for {label entry} $gates {
    lassign $entry kind group pins
    set inst [dict get $cell_of $label]
    foreach pin $pins {
        lassign [split $pin =] pin_name_only source
        set iterm [$inst findITerm $pin_name_only]
        if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin_name_only" }
        $iterm disconnect
        set net [source_net $source]
        $iterm connect $net
        dict set touched [$net getName] $net
    }
    set output {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend output $iterm }
    }
    if {[llength $output] != 1} { fail "[$inst getName] has [llength $output] outputs" }
    set net [dict get $net_of $label]
    [lindex $output 0] connect $net
    dict set touched [$net getName] $net
}
set d_source [lindex [split [lindex [dict get $flops $flop_label] 1 0] =] 1]
[$flop findITerm D] disconnect
set d_net [source_net $d_source]
[$flop findITerm D] connect $d_net
dict set touched [$flop_qn getName] $flop_qn

foreach pair $rewires {
    lassign $pair target source
    set iterm [find_iterm $target]
    set old [$iterm getNet]
    $iterm disconnect
    set net [source_net $source]
    $iterm connect $net
    dict set touched [$old getName] $old
    dict set touched [$net getName] $net
}
foreach tie $used_ties { $tie setDoNotTouch 1 }

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# Detailed route of the touched nets
# On a routed block the router can stop on a pin without an access point
# (DRT-1231), also on a net that the edit left alone. That net is routed
# afresh with the others.
set drc_report [file normalize [file join $reports eco2_drc.rpt]]
file delete -force $drc_report
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -droute_end_iter 64 -output_drc $drc_report -verbose 0} message]} break
    if {$attempt > 2 || ![string match *DRT-1231* $message]
            || ![regexp {net (\S+)} $message -> stuck_name]} {
        fail "detailed_route: $message"
    }
    set stuck [$block findNet $stuck_name]
    if {$stuck eq "NULL" || [$stuck getWire] eq "NULL"} {
        fail "detailed_route: $message"
    }
    say "routing $stuck_name afresh after DRT-1231"
    dict set touched $stuck_name $stuck
    odb::dbWire_destroy [$stuck getWire]
    global_route -start_incremental
    global_route -end_incremental
}
set route_ms [expr {[clock milliseconds] - $start_time}]
if {![file exists $drc_report]} {
    fail "no report from detailed_route"
}
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

# Router changes
set shapes_after [wire_shapes $block]
set neighbours {}
set unrouted {}
foreach changed [$block getNets] {
    set name [$changed getName]
    if {[$changed getSigType] in {POWER GROUND}} continue
    if {[llength [$changed getITerms]] + [llength [$changed getBTerms]] > 1 && ![dict exists $shapes_after $name]} {
        lappend unrouted $name
    }
    if {[dict exists $touched $name]} continue
    set old [expr {[dict exists $shapes_before $name] ? [dict get $shapes_before $name] : ""}]
    set new [expr {[dict exists $shapes_after $name] ? [dict get $shapes_after $name] : ""}]
    if {$old ne $new} { lappend neighbours $name }
}
set handle [open [file join $reports eco2_nets.txt] w]
puts $handle "# touched"
puts $handle [join [lsort [dict keys $touched]] \n]
puts $handle "# moved by the router"
puts $handle [join [lsort $neighbours] \n]
close $handle
say [format "routing: %d touched nets, %d other nets rewired by the router, %d unrouted, %d router violations, %.1f s" \
    [dict size $touched] [llength $neighbours] [llength $unrouted] $violations [expr {$route_ms / 1000.0}]]

# Cells, which the edit must leave as they were
set cells_after [cell_states $block]
set cell_changes 0
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} { incr cell_changes }
}
incr cell_changes [expr {[dict size $cells_before] - [dict size $cells_after]}]
say "cells: [dict size $cells_after] in the block, $cell_changes added, removed, moved or resized"

# Spares used, with their distance from the cells they connect
# A pin's distance is to the nearest other cell on its net, where the new
# leg meets the net.
set handle [open [file join $reports eco2_spares.txt] w]
puts $handle "# label spare master pin:net:nearest_cell_um..."
dict for {label inst} $cell_of {
    set legs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match spare_*_tie [$net getName]]} continue
        set near ""
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            set gap [distance_um [centre $inst] [centre [$other getInst]]]
            if {$near eq "" || $gap < $near} { set near $gap }
        }
        if {$near eq ""} { set near 0.0 }
        lappend legs [format "%s:%s:%.1f" [[$iterm getMTerm] getName] [$net getName] $near]
    }
    puts $handle [format "%-12s %-18s %-22s %s" $label [$inst getName] [[$inst getMaster] getName] [join $legs " "]]
    say [format "spare: %s is %s (%s), %s" $label [$inst getName] [[$inst getMaster] getName] [join $legs " "]]
}
close $handle

# Slack after, on extracted wires
# The timer takes an extraction only through SPEF.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $reports eco2.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

set handle [open [file join $reports eco2_taps.txt] w]
puts $handle "# net, worst setup at SS before and after, worst hold at FF before and after (ps, endpoint)"
dict for {name net} $tapped {
    set pins [tap_pins $net]
    lassign [dict get $before $name] setup_before hold_before
    set setup_after [worst_through $pins max slow]
    set hold_after [worst_through $pins min fast]
    set line [format "%-10s setup %s -> %s, hold %s -> %s" $name $setup_before $setup_after $hold_before $hold_after]
    puts $handle $line
    say "tap: $line"
}
close $handle

set new_ends [list [get_pins [pin_name [$flop findITerm D]]] [get_pins [pin_name [find_iterm [lindex $rewires 0 0]]]]]
report_checks -to [lindex $new_ends 0] -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > [file join $reports eco2_paths.txt]
report_checks -to [lindex $new_ends 0] -path_delay min -corner fast -fields {slew cap fanout} -digits 1 >> [file join $reports eco2_paths.txt]
report_checks -through [lindex $new_ends 1] -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> [file join $reports eco2_paths.txt]
report_checks -through [lindex $new_ends 1] -path_delay min -corner fast -fields {slew cap fanout} -digits 1 >> [file join $reports eco2_paths.txt]
set flag_setup [worst_through [list [lindex $new_ends 0]] max slow]
set flag_hold [worst_through [list [lindex $new_ends 0]] min fast]
say "flag flop D: setup [lindex $flag_setup 0] ps at SS, hold [lindex $flag_hold 0] ps at FF"

set worst_after [list [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
say [format "design: setup %.1f -> %.1f ps at SS, hold %.1f -> %.1f ps at FF" \
    [lindex $worst_before 0] [lindex $worst_after 0] [lindex $worst_before 1] [lindex $worst_after 1]]

if {$violations > 0 || [llength $unrouted] || $cell_changes || [lindex $worst_after 0] < 0 || [lindex $worst_after 1] < 0} {
    fail "router violations, unrouted nets, cell changes or a missed path"
}
write_db $::env(ECO_ODB)
