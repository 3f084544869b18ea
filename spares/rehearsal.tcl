# Metal-only ECO rehearsal on the routed base: one spare inverter pair into a functional net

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
set reach [ord::microns_to_dbu 15.0]

proc say {text} {
    puts "REHEARSAL $text"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
    get_pins -quiet [pin_name $iterm]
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

proc path_report {pin delay corner label} {
    global reports
    set file [file join $reports rehearsal_paths.txt]
    set handle [open $file a]
    puts $handle "# $label"
    close $handle
    report_checks -through $pin -path_delay $delay -corner $corner -fields {slew cap fanout} \
        -digits 1 >> $file
    set ends [find_timing_paths -through $pin -path_delay $delay -corner $corner]
    if {![llength $ends]} { error "rehearsal: no $delay path through [get_full_name $pin]" }
    set path [lindex $ends 0]
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

# Clusters
# A cluster's place is the centre of the box around its cells.
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_c(\d+)_} [$inst getName] -> number]} continue
    set box [$inst getBBox]
    if {[dict exists $clusters $number]} {
        lassign [dict get $clusters $number] x0 y0 x1 y1
    } else {
        lassign {1e12 1e12 -1e12 -1e12} x0 y0 x1 y1
    }
    dict set clusters $number [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
set cluster_places [dict create]
dict for {number box} $clusters {
    lassign $box x0 y0 x1 y1
    dict set cluster_places $number [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
say "[dict size $clusters] spare clusters"

# Clusters within reach of each logic cell
set near [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller]} continue
    set here [centre $inst]
    set found {}
    dict for {number place} $cluster_places {
        if {[distance $here $place] <= $reach} { lappend found $number }
    }
    if {[llength $found]} { dict set near [$inst getName] $found }
}

# Candidates
# A functional signal net with one driving cell and no port, and none of its
# pins a clock, scan, asynchronous reset or tie pin; each load within reach of
# a cluster that is also within reach of the driver. The pick is the load
# with the most setup slack at SS that also has a hold path at FF, then the
# lowest net, load and cluster names.
# Synchronizer stages (u_first, u_second) have the most slack of all, but a
# gate between them breaks the synchronizer's structure, so their nets are
# left out.
proc is_excluded {net} {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} { return 1 }
    if {[string match spare_* [$net getName]] || [llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[regexp {\.u_(first|second)$} [[$iterm getInst] getName]]} { return 1 }
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {SI SE CLK GCLK}} { return 1 }
        if {[regexp {^(RESET|SET)N?$} [$mterm getName]]} { return 1 }
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

set candidates {}
foreach net [$block getNets] {
    if {[is_excluded $net]} continue
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm }
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $drivers] != 1 || ![llength $loads]} continue
    set driver_name [[[lindex $drivers 0] getInst] getName]
    if {![dict exists $near $driver_name]} continue
    set driver_clusters [dict get $near $driver_name]
    foreach load $loads {
        set load_name [[$load getInst] getName]
        if {![dict exists $near $load_name]} continue
        foreach number [dict get $near $load_name] {
            if {$number ni $driver_clusters} continue
            lappend candidates [list $net $load $number]
        }
    }
}
say "[llength $candidates] candidate loads by reach"

# Only register-to-register paths within one clock count, which leaves out
# the port budgets and the raw resets.
proc is_internal {path} {
    set from [get_property $path startpoint]
    set to [get_property $path endpoint]
    if {[llength [get_ports -quiet [get_full_name $from]]] || [llength [get_ports -quiet [get_full_name $to]]]} {
        return 0
    }
    set from_clock [get_property $path startpoint_clock]
    set to_clock [get_property $path endpoint_clock]
    expr {$from_clock ne "" && $from_clock ne "NULL" && [get_name $from_clock] eq [get_name $to_clock]}
}

set ranked {}
set slack_of [dict create]
foreach candidate $candidates {
    lassign $candidate net load number
    set key [pin_name $load]
    if {![dict exists $slack_of $key]} {
        set pin [sta_pin $load]
        set ends [find_timing_paths -through $pin -path_delay max -corner slow]
        dict set slack_of $key none
        if {[llength $ends] && [is_internal [lindex $ends 0]]} {
            dict set slack_of $key [get_property [lindex $ends 0] slack]
        }
    }
    set slack [dict get $slack_of $key]
    if {$slack eq "none" || $slack > 1e6} continue
    lappend ranked [list $slack [$net getName] $key $number $net $load]
}
if {![llength $ranked]} { error "rehearsal: no timed candidate near a cluster" }
set ranked [lsort -real -decreasing -index 0 [lsort -index 1 [lsort -index 2 [lsort -index 3 $ranked]]]]
set handle [open [file join $reports rehearsal_candidates.txt] w]
foreach entry [lrange $ranked 0 19] {
    puts $handle [format "%.1f %s %s c%s" {*}[lrange $entry 0 3]]
}
close $handle
set pick {}
foreach entry $ranked {
    set pin [sta_pin [lindex $entry 5]]
    if {[llength [find_timing_paths -through $pin -path_delay min -corner fast]]} {
        set pick $entry
        break
    }
}
if {![llength $pick]} { error "rehearsal: no candidate with a hold path" }
lassign $pick slack net_name load_name number net load
set cluster [format spare_c%s $number]
set driver {}
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
}
say [format "pick: cluster %s, net %s (driver %s), load %s, %.1f ps setup slack at SS; %d timed candidates" \
    $cluster $net_name [pin_name $driver] $load_name $slack [llength $ranked]]
say [format "reach: driver %.1f um, load %.1f um from the cluster" \
    [ord::dbu_to_microns [distance [centre [$driver getInst]] [dict get $cluster_places $number]]] \
    [ord::dbu_to_microns [distance [centre [$load getInst]] [dict get $cluster_places $number]]]]

# Slack before, on the base's parasitics
file delete -force [file join $reports rehearsal_paths.txt]
set load_pin [sta_pin $load]
lassign [path_report $load_pin max slow "before, setup at SS"] setup_before setup_from setup_to
lassign [path_report $load_pin min fast "before, hold at FF"] hold_before hold_from hold_to
say [format "before: setup %.1f ps at SS (%s -> %s), hold %.1f ps at FF (%s -> %s)" \
    $setup_before $setup_from $setup_to $hold_before $hold_from $hold_to]
set worst_before [list [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

set shapes_before [wire_shapes $block]
set cells_before [cell_states $block]
set start_time [clock milliseconds]

# Edit
# The pair's inputs leave the tie net first. The spares and their tie net are
# dont_touch, which bars every connection change, so the flag is cleared for
# the edit and set again after it.
set first [$block findInst ${cluster}_inv0]
set second [$block findInst ${cluster}_inv1]
set tie [$block findNet ${cluster}_tie]
if {$first eq "NULL" || $second eq "NULL" || $tie eq "NULL"} {
    error "rehearsal: $cluster lacks inv0, inv1 or its tie net"
}
foreach inst [list $first $second] {
    if {[[$inst getMaster] getName] ne "INVx2_ASAP7_75t_L"} {
        error "rehearsal: [$inst getName] is no INVx2_ASAP7_75t_L"
    }
    if {[[$inst findITerm A] getNet] ne $tie || [[$inst findITerm Y] getNet] ne "NULL"} {
        error "rehearsal: [$inst getName] is not a free spare"
    }
}

global_route -start_incremental
foreach object [list $first $second $tie] { $object setDoNotTouch 0 }
[$first findITerm A] disconnect
[$second findITerm A] disconnect

set middle [odb::dbNet_create $block eco_rehearsal_mid]
set output [odb::dbNet_create $block eco_rehearsal_out]
[$first findITerm A] connect $net
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
$load disconnect
$load connect $output
[$second findITerm Y] connect $output
foreach object [list $first $second $tie] { $object setDoNotTouch 1 }

set touched [list $net $middle $output $tie]
foreach changed $touched {
    if {[$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
    }
}
global_route -end_incremental

# Detailed route of the touched nets
# On a routed block the router can stop on a pin without an access point
# (DRT-1231), also on a net that the edit left alone. That net is routed
# afresh with the others.
set drc_report [file normalize [file join $reports rehearsal_drc.rpt]]
file delete -force $drc_report
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -droute_end_iter 64 -output_drc $drc_report -verbose 0} message]} break
    if {$attempt > 2 || ![string match *DRT-1231* $message]
            || ![regexp {net (\S+)} $message -> stuck_name]} {
        error "rehearsal: detailed_route: $message"
    }
    set stuck [$block findNet $stuck_name]
    if {$stuck eq "NULL" || [$stuck getWire] eq "NULL"} {
        error "rehearsal: detailed_route: $message"
    }
    say "routing $stuck_name afresh after DRT-1231"
    lappend touched $stuck
    odb::dbWire_destroy [$stuck getWire]
    global_route -start_incremental
    global_route -end_incremental
}
set route_ms [expr {[clock milliseconds] - $start_time}]
if {![file exists $drc_report]} {
    error "rehearsal: no report from detailed_route"
}
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

# Router changes
set touched_names [lmap changed $touched { $changed getName }]
set shapes_after [wire_shapes $block]
set neighbours {}
set unrouted {}
foreach changed [$block getNets] {
    set name [$changed getName]
    if {[$changed getSigType] in {POWER GROUND}} continue
    if {[llength [$changed getITerms]] + [llength [$changed getBTerms]] > 1 && ![dict exists $shapes_after $name]} {
        lappend unrouted $name
    }
    if {$name in $touched_names} continue
    set old [expr {[dict exists $shapes_before $name] ? [dict get $shapes_before $name] : ""}]
    set new [expr {[dict exists $shapes_after $name] ? [dict get $shapes_after $name] : ""}]
    if {$old ne $new} { lappend neighbours $name }
}
set handle [open [file join $reports rehearsal_neighbours.txt] w]
puts $handle [join [lsort $neighbours] \n]
close $handle
say [format "routing: %d touched nets (%s), %d other nets rewired by the router, %d unrouted, %d router violations, %.1f s" \
    [llength $touched] [join $touched_names ", "] [llength $neighbours] [llength $unrouted] $violations \
    [expr {$route_ms / 1000.0}]]

# Cells, which the edit must leave as they were
set cells_after [cell_states $block]
set cell_changes 0
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} { incr cell_changes }
}
incr cell_changes [expr {[dict size $cells_before] - [dict size $cells_after]}]
say "cells: [dict size $cells_after] in the block, $cell_changes added, removed, moved or resized"

# Slack after, on extracted wires
# The timer takes an extraction only through SPEF.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $reports rehearsal.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
lassign [path_report $load_pin max slow "after, setup at SS"] setup_after setup_from setup_to
lassign [path_report $load_pin min fast "after, hold at FF"] hold_after hold_from hold_to
say [format "after: setup %.1f ps at SS (%s -> %s), hold %.1f ps at FF (%s -> %s)" \
    $setup_after $setup_from $setup_to $hold_after $hold_from $hold_to]
set through [sta_pin [$second findITerm Y]]
if {[llength [find_timing_paths -through $through -path_delay max -corner slow]] == 0} {
    error "rehearsal: no path through [get_full_name $through]"
}
say [format "design: setup %.1f -> %.1f ps at SS, hold %.1f -> %.1f ps at FF" \
    [lindex $worst_before 0] [worst_slack -max -corner slow] [lindex $worst_before 1] [worst_slack -min -corner fast]]

if {$violations > 0 || [llength $unrouted] || $cell_changes || $setup_after < 0 || $hold_after < 0} {
    say "failed: router violations, unrouted nets, cell changes or a missed path"
    exit 1
}
write_db $::env(ECO_ODB)
