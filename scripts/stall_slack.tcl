# Slack of the stall and broadcast nets from their source registers

# Source registers by name
# run_q freezes every stage, SRAM enable and line-buffer pointer. The UP, LO,
# BL and PR tables reach every lane front and adder, and each lane's prior
# register (the set's priors, one stage ahead of the metric) its 128 adders.
set sources {
    stall       {*run_q*}
    up_table    {*u_tables.g_up*}
    lo_table    {*u_tables.g_lo*}
    bl_table    {*u_tables.g_bl*}
    prior_table {*u_tables.g_prior*}
    lane_prior  {*transport_prior*}
}

# More groups, each a name and a list of patterns, for a design that adds
# broadcast registers of its own
if {[info exists ::env(EXTRA_SOURCES)]} {
    lappend sources {*}$::env(EXTRA_SOURCES)
}

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)

# Wires: extracted on a routed layout, estimated on a placed one
set routed [expr {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""}]
if {$routed} {
    read_spef -corner slow $::env(SPEF_FILE)
    read_spef -corner fast $::env(SPEF_FILE)
} else {
    source $::env(RC_FILE)
    estimate_parasitics -placement
}

set report [open $::env(REPORT) w]
proc say {text} {
    global report
    puts $text
    puts $report $text
}
set failures {}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Output nets of a register
# Fanout counts the pins the nets drive. The length is the routed wire when
# the database has one, else the half perimeter of the pins' bounding box.
proc output_nets {name} {
    global block micron routed
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "stall_slack: $name is not in the database" }
    set fanout 0
    set length 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        incr fanout [expr {[$net getITermCount] - 1 + [$net getBTermCount]}]
        set wire [$net getWire]
        if {$routed} {
            if {$wire eq "NULL"} { error "stall_slack: net [$net getName] of $name has no routed wire" }
            incr length [$wire getLength]
            continue
        }
        set xs {}
        set ys {}
        foreach pin [$net getITerms] {
            lassign [$pin getAvgXY] ok x y
            if {!$ok} { error "stall_slack: pin [$pin getName] of net [$net getName] has no location" }
            lappend xs $x
            lappend ys $y
        }
        foreach port [$net getBTerms] {
            lassign [$port getFirstPinLocation] ok x y
            if {!$ok} { error "stall_slack: port [$port getName] has no location" }
            lappend xs $x
            lappend ys $y
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        incr length [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    }
    return [list $fanout [expr {double($length) / $micron}]]
}

# Worst path from a register at one corner
proc worst {cell delay corner} {
    set path [lindex [find_timing_paths -from $cell -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} { return {- -} }
    return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

# Endpoints that a register's paths reach with a check, at one corner
proc checked_endpoints {cell delay corner} {
    set ends {}
    foreach path [find_timing_paths -from $cell -path_delay $delay -corner $corner \
                      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set ends [get_full_name [get_property $path endpoint]] [get_name [get_property $path endpoint_clock]]
    }
    return $ends
}

# Registers of each group
set registers [all_registers -cells]
set missing {}
foreach {group pattern} $sources {
    set cells {}
    foreach cell $registers {
        foreach glob $pattern {
            if {[string match $glob [get_full_name $cell]]} {
                lappend cells $cell
                break
            }
        }
    }
    if {![llength $cells]} {
        lappend missing $group
        continue
    }
    dict set found $group $cells
}
if {[llength $missing]} {
    close $report
    error "stall_slack: no registers match [join $missing {, }]"
}

# Clocks of the registers, for the exception check below
set clocked {}
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
        dict lappend clocked [get_full_name $cell] [get_name $clock]
    }
}

# Per-register figures
# Every endpoint of the fan-out cone must be reached by a constrained setup
# path at SS and a hold path at FF from the register itself, so a false path
# or a missing constraint on any of them shows up here.
set csv_file [file rootname $::env(REPORT)].csv
set csv [open $csv_file w]
puts $csv "group,register,setup_ss,setup_ss_endpoint,hold_ss,hold_ss_endpoint,setup_ff,setup_ff_endpoint,hold_ff,hold_ff_endpoint,fanout,wire_um,cone_endpoints"
set cone {}
foreach {group pattern} $sources {
    foreach cell [dict get $found $group] {
        set name [get_full_name $cell]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set ends [get_fanout -from $outputs -endpoints_only -flat]
        set end_names [lmap pin $ends {get_full_name $pin}]
        dict set cone $name pins [lmap pin [get_fanout -from $outputs -flat] {get_full_name $pin}]
        dict set cone $name ends $end_names

        if {![llength $end_names]} { lappend failures "$name reaches no endpoint" }
        set setup_ends [checked_endpoints $cell max slow]
        set hold_ends [checked_endpoints $cell min fast]
        dict set cone $name clocks [lsort -unique [concat [dict values $setup_ends] [dict values $hold_ends]]]
        foreach end $end_names {
            if {![dict exists $setup_ends $end]} { lappend failures "$name reaches $end with no setup check at SS" }
            if {![dict exists $hold_ends $end]} { lappend failures "$name reaches $end with no hold check at FF" }
        }

        lassign [worst $cell max slow] setup_ss setup_ss_end
        lassign [worst $cell min slow] hold_ss hold_ss_end
        lassign [worst $cell max fast] setup_ff setup_ff_end
        lassign [worst $cell min fast] hold_ff hold_ff_end
        lassign [output_nets $name] fanout length
        set row [list $group $name $setup_ss $setup_ss_end $hold_ss $hold_ss_end $setup_ff $setup_ff_end \
                     $hold_ff $hold_ff_end $fanout [format %.1f $length] [llength $end_names]]
        dict set rows $group $name $row
        puts $csv [join $row ,]
    }
}
close $csv

# Table
# Each group shows its register with the worst setup at SS and, where it is
# another one, its register with the worst hold at FF.
proc by_slack {index a b} {
    set x [lindex $a $index]
    set y [lindex $b $index]
    if {$x eq "-"} { return 1 }
    if {$y eq "-"} { return -1 }
    return [expr {$x < $y ? -1 : ($x > $y ? 1 : 0)}]
}
if {$routed} {
    say "wire: routed length from the database, parasitics from $::env(SPEF_FILE)"
} else {
    say "wire: half perimeter of the net's pin bounding box, parasitics estimated from placement"
}
say [format "%-12s %5s  %-5s %-48s %8s %8s %8s %8s %6s %8s %5s" \
         group regs worst register setup_SS hold_SS setup_FF hold_FF fanout wire_um cone]
foreach {group pattern} $sources {
    set all [dict values [dict get $rows $group]]
    set setup_row [lindex [lsort -command {by_slack 2} $all] 0]
    set hold_row [lindex [lsort -command {by_slack 8} $all] 0]
    set shown [list setup $setup_row]
    if {[lindex $hold_row 1] ne [lindex $setup_row 1]} { lappend shown hold $hold_row }
    foreach {kind row} $shown {
        lassign $row - name setup_ss setup_ss_end hold_ss hold_ss_end setup_ff setup_ff_end hold_ff hold_ff_end fanout length ends
        say [format "%-12s %5d  %-5s %-48s %8s %8s %8s %8s %6d %8s %5d" \
                 $group [llength $all] $kind $name $setup_ss $hold_ss $setup_ff $hold_ff $fanout $length $ends]
        say "    setup SS end  $setup_ss_end"
        say "    hold FF end   $hold_ff_end"
    }
}
say "per-register figures: $csv_file"

# Exceptions
# The constraints as read are written out again and every path exception in
# them is read back with its objects resolved on the database. Multicycle
# paths are refused outright. Any other exception fails when a source
# register, or a pin or endpoint of its cone, lies on every one of its
# -from, -through and -to lists.
set written [file rootname $::env(REPORT)]_constraints.sdc
write_sdc $written
set file [open $written]
set text [string map [list "\\\n" " "] [read $file]]
close $file

namespace eval exception {
    variable found {}
    foreach kind {clocks ports pins cells nets} {
        proc get_$kind {args} [string map [list KIND $kind] {
            set names [lmap object [::get_KIND {*}$args] {::get_full_name $object}]
            return [lmap name $names {::string cat KIND: $name}]
        }]
    }
    foreach command {set_multicycle_path set_false_path set_max_delay set_min_delay} {
        proc $command {args} [string map [list COMMAND $command] {
            variable found
            ::lappend found [::list COMMAND $args]
        }]
    }
}

proc flatten {value} {
    set items {}
    foreach element $value {
        if {[regexp {^(clocks|ports|pins|cells|nets):} $element]} {
            lappend items $element
        } elseif {[llength $element] > 1 || [lindex $element 0] ne $element} {
            lappend items {*}[flatten $element]
        } else {
            error "stall_slack: cannot read object $element in the written constraints"
        }
    }
    return $items
}

set exception_lines [lsearch -all -inline -regexp [split $text \n] {^\s*set_(multicycle_path|false_path|max_delay|min_delay)\M}]
foreach line $exception_lines {
    namespace eval exception $line
}
set exceptions $exception::found
if {[llength $exceptions] != [llength $exception_lines]} {
    close $report
    error "stall_slack: read [llength $exceptions] of [llength $exception_lines] exceptions"
}

# Does an object list meet a register's own pins, its cone or its clocks?
proc meets {position objects name} {
    global cone clocked
    foreach object $objects {
        regexp {^([a-z]+):(.*)$} $object - kind object_name
        switch -- $position,$kind {
            from,clocks  { set hit [expr {$object_name in [dict get $clocked $name]}] }
            from,cells   { set hit [expr {$object_name eq $name}] }
            from,pins    { set hit [string equal [file dirname $object_name] $name] }
            from,ports   { set hit 0 }
            through,pins - through,ports { set hit [expr {$object_name in [dict get $cone $name pins]}] }
            through,cells {
                set hit [expr {[lsearch -exact [lmap pin [dict get $cone $name pins] {file dirname $pin}] $object_name] >= 0}]
            }
            through,nets {
                set hit 0
                foreach pin [get_pins -of_objects [get_nets $object_name]] {
                    if {[get_full_name $pin] in [dict get $cone $name pins]} { set hit 1 }
                }
            }
            to,clocks {
                set hit [expr {$object_name in [dict get $cone $name clocks]}]
                foreach end [dict get $cone $name ends] {
                    set owner [file dirname $end]
                    if {[dict exists $clocked $owner] && $object_name in [dict get $clocked $owner]} { set hit 1 }
                }
            }
            to,pins - to,ports { set hit [expr {$object_name in [dict get $cone $name ends]}] }
            to,cells {
                set hit [expr {[lsearch -exact [lmap pin [dict get $cone $name ends] {file dirname $pin}] $object_name] >= 0}]
            }
            default { error "stall_slack: cannot judge $kind objects in a -$position list" }
        }
        if {$hit} { return 1 }
    }
    return 0
}

say "path exceptions in the constraints: [llength $exceptions]"
set multicycles 0
set covering 0
foreach exception $exceptions {
    lassign $exception command arguments
    set lists {}
    set options {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -regexp -matchvar match -- $word {
            {^-(rise_|fall_)?(from|through|to)$} {
                incr index
                lappend lists [lindex $match 2] [flatten [lindex $arguments $index]]
            }
            {^-(setup|hold|rise|fall|start|end|ignore_clock_latency)$} { lappend options $word }
            {^-?[0-9.]+$} { lappend options $word }
            default {
                close $report
                error "stall_slack: cannot read option $word of $command"
            }
        }
    }
    set summary [join [concat $command $options [lmap {position objects} $lists {string cat -$position " " [join $objects]}]]]
    if {$command eq "set_multicycle_path"} {
        incr multicycles
        say "  refused: $summary"
        continue
    }

    set covered {}
    foreach name [dict keys $cone] {
        set all_met 1
        foreach position {from through to} {
            set objects {}
            foreach {list_position list_objects} $lists {
                if {$list_position eq $position} { lappend objects $list_objects }
            }
            foreach list_objects $objects {
                if {![meets $position $list_objects $name]} { set all_met 0 }
            }
        }
        if {$all_met} { lappend covered $name }
    }
    if {[llength $covered]} {
        say "  covers [llength $covered] source registers, [lindex $covered 0] first: $summary"
        incr covering
    } else {
        say "  covers no source register: $summary"
    }
}
say "multicycle paths in the constraints: $multicycles"
say "other exceptions that cover a source register: $covering"
say "cone endpoints without a setup or hold check: [llength $failures]"
foreach line [lrange $failures 0 19] { say "  $line" }
if {[llength $failures] > 20} { say "  and [expr {[llength $failures] - 20}] more" }

# Verdict
close $report
if {$multicycles} {
    error "stall_slack: the constraints hold multicycle paths"
}
if {$covering} {
    error "stall_slack: the constraints hold exceptions that cover the sources"
}
if {[llength $failures]} {
    error "stall_slack: endpoints of the sources' cones have no check"
}
