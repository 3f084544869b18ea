# Liberty model of one corner against flat timing of the final layout

# A difference above this fails. Rounding and table interpolation in the
# model account for about 1 ps, and 5 ps is half the hold slack of the block
# at FF, so a larger error could hide a hold miss at the top.
set tolerance 5.0

# Library limits of the registers, not paths, so the flat design has nothing
# to compare them with
set limit_types {min_pulse_width minimum_period}

# Model
# Liberty read line by line: templates, then pins with their timing groups.
proc numbers {text} {
    lmap value [split [string map {\" "" " " ""} $text] ,] { expr {double($value)} }
}

proc read_model {file_name} {
    set channel [open $file_name]
    set text [string map [list "\\\n" ""] [read $channel]]
    close $channel

    set templates {}
    set pins {}
    set arcs {}
    set template ""
    set pin ""
    set arc {}
    set table ""
    set depth 0
    foreach line [split $text \n] {
        set line [string trim $line]
        set outer $depth
        incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
        if {[regexp {^lu_table_template\((\w+)\)} $line -> template]} {
            dict set templates $template variables {}
        } elseif {$template ne "" && [regexp {^variable_\d : (\w+);} $line -> variable]} {
            dict with templates $template { lappend variables $variable }
        } elseif {$template ne "" && [regexp {^index_(\d)\((.*)\);} $line -> number index]} {
            dict set templates $template index_$number [numbers $index]
        } elseif {[regexp {^bus\(} $line]} {
            set pin ""
        } elseif {[regexp {^pin\("(.+)"\)} $line -> pin]} {
            set template ""
            dict set pins $pin {}
        } elseif {$pin ne "" && ![dict size $arc] && [regexp {^capacitance : ([-0-9.eE]+);} $line -> value]} {
            dict set pins $pin capacitance $value
        } elseif {$pin ne "" && [regexp {^timing\(\)} $line]} {
            set arc [dict create pin $pin related "" type "" sense "" early 0 tables {}]
            set arc_depth $outer
        } elseif {[dict size $arc] && [regexp {^related_pin : "(.+)";} $line -> related]} {
            dict set arc related $related
        } elseif {[dict size $arc] && [regexp {^timing_sense : (\w+);} $line -> sense]} {
            dict set arc sense $sense
        } elseif {[dict size $arc] && [regexp {^timing_type : (\w+);} $line -> type]} {
            dict set arc type $type
        } elseif {[dict size $arc] && [regexp {^sdf_cond : } $line]} {
            # the writer puts the early arcs of a pin in the groups with a condition
            dict set arc early 1
        } elseif {[dict size $arc] && [regexp {^(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)} $line -> table name]} {
            dict set arc tables $table template $name
        } elseif {$table ne "" && [regexp {^index_(\d)\((.*)\);} $line -> number index]} {
            dict set arc tables $table index_$number [numbers $index]
        } elseif {$table ne "" && [regexp {^values\((.*)\);} $line -> values]} {
            dict set arc tables $table values [lmap row [regexp -all -inline {"[^"]*"} $values] { numbers $row }]
            set table ""
        } elseif {[dict size $arc] && $depth == $arc_depth} {
            lappend arcs $arc
            set arc {}
        }
    }
    list $templates $pins $arcs
}

# Linear interpolation along one index, and beyond its ends
proc interpolate {index values point} {
    if {[llength $index] == 1} { return [lindex $values 0] }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $point > [lindex $index $i+1]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index $i+1]
    set y0 [lindex $values $i]
    set y1 [lindex $values $i+1]
    expr {$y0 + ($y1 - $y0) * ($point - $x0) / ($x1 - $x0)}
}

# Table value where every transition is 0 and the load is the pin's own
# capacitance, which is what the flat design sees without a driver or a load
# outside the block.
proc table_value {templates table load} {
    set template [dict get $templates [dict get $table template]]
    set values [dict get $table values]
    set points {}
    set number 0
    foreach variable [dict get $template variables] {
        incr number
        set index [expr {[dict exists $table index_$number] ? [dict get $table index_$number] : [dict get $template index_$number]}]
        lappend points $index [expr {$variable eq "total_output_net_capacitance" ? $load : 0.0}]
    }
    if {[llength $points] == 2} {
        return [interpolate [lindex $points 0] [lindex $values 0] [lindex $points 1]]
    }
    lassign $points first first_point second second_point
    set column [lmap row $values { interpolate $second $row $second_point }]
    interpolate $first $column $first_point
}

lassign [read_model $::env(MODEL)] templates pins arcs
if {![llength $arcs]} {
    error "liberty_check: no timing arcs in $::env(MODEL)"
}

# Flat design
# Port drivers stay out, as in the model. The port budgets are read without
# the clock tree, so that they carry no reference pin and can be replaced by
# a delay of zero below.
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# The model leaves clock uncertainty and the outside load to the top.
foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
}
set_load 0 [all_outputs]

proc on_sram {path} {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[string match fakeram* [get_property [get_property $pin instance] ref_name]]} { return 1 }
    }
    return 0
}

proc flat_paths {args} {
    find_timing_paths -group_path_count 1 -endpoint_path_count 1 {*}$args
}

# Flat figure of one arc as {value estimate}, or an empty list without a path.
# An estimate passes through an SRAM, whose view is typical only.
#
# A check of an input against the clock at the end. Paths to output ports are
# combinational arcs of their own and are left out here. The resets have no
# clock, and the SDC bounds their paths by one period of the end's clock
# without its latency. A Liberty check can't leave the latency out, so for
# them the early latency at the end is counted, as the model does, and the
# top keeps its own bound on those ports.
proc flat_check {kind edge port clock} {
    global launch
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    set period [get_property [get_clocks $clock] period]
    set worst ""
    # A reset's figure subtracts each end's own latency, which the order by
    # slack does not follow, so every end is searched for it.
    set reset [expr {[dict get $launch [get_full_name $port]] eq ""}]
    set count [expr {$reset ? 100000 : 200}]
    foreach path [flat_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $delay -group_path_count $count] {
        set end [get_property $path endpoint]
        if {[get_property $end is_port]} continue
        set slack [get_property $path slack]
        set value [expr {$kind eq "setup" ? $period - $slack : -$slack}]
        if {$reset} {
            set value [expr {$value - [get_property [get_property $path endpoint_clock_pin] arrival_min_rise]}]
        }
        if {$worst eq "" || $value > [lindex $worst 0]} { set worst [list $value [on_sram $path]] }
    }
    return $worst
}

proc flat_delay {delay edge from port} {
    set worst ""
    foreach path [flat_paths {*}$from -${edge}_to $port -path_delay $delay -unconstrained] {
        set arrival [get_property $path arrival]
        if {$worst eq "" || ($delay eq "max" ? $arrival > [lindex $worst 0] : $arrival < [lindex $worst 0])} {
            set worst [list $arrival [on_sram $path]]
        }
    }
    return $worst
}

proc flat_tree {delay edge clock} {
    set property arrival_${delay}_$edge
    set times [lmap pin [all_registers -clock $clock -clock_pins] { get_property $pin $property }]
    if {![llength $times]} { return {} }
    set edge_time [lindex [[get_clocks $clock] waveform] [expr {$edge eq "rise" ? 0 : 1}]]
    list [expr {[tcl::mathfunc::$delay {*}$times] - [sta::time_sta_ui $edge_time]}] 0
}

# Input ports at zero delay
# A port with a budget starts its paths at its clock, and gets a delay of zero
# on that clock instead. The resets have no clock, and their paths start at
# zero already.
set launch {}
foreach arc $arcs {
    if {[dict get $arc type] in {setup_rising hold_rising}} {
        dict set launch [dict get $arc pin] {}
    }
}
foreach port [dict keys $launch] {
    foreach path [flat_paths -from [get_ports $port] -path_delay max] {
        set clock [get_property $path startpoint_clock]
        if {$clock ne ""} { dict set launch $port [get_name $clock] }
    }
}
dict for {port clock} $launch {
    if {$clock ne ""} { set_input_delay 0 -clock $clock [get_ports $port] }
}

# Arcs
# The checks carry the on-chip derates, and the delay arcs leave them to the
# top, which derates the model as a cell. So the checks are compared first,
# and the delays after the derates are unset.
set rows {}
set failures 0
proc compare {arc table value flat} {
    global rows failures tolerance
    set name [format "%-18s %-10s %-20s %-4s" [dict get $arc type][expr {[dict get $arc early] ? " early" : ""}] \
        [expr {[dict get $arc related] eq "" ? "-" : [dict get $arc related]}] [dict get $arc pin] [lindex [split $table _] [expr {[string match cell_* $table] ? 1 : 0}]]]
    if {$value eq "" || ![llength $flat]} {
        lappend rows [format "%s %9s %9s %9s  FAIL: %s" $name - - - [expr {$value eq "" ? "no table or unknown arc" : "no flat path"}]]
        incr failures
        return
    }
    lassign $flat time estimate
    set difference [expr {$value - $time}]
    set verdict [expr {abs($difference) > $tolerance ? "FAIL" : "ok"}]
    if {$verdict eq "FAIL"} { incr failures }
    lappend rows [format "%s %9.1f %9.1f %+9.1f  %s%s" $name $value $time $difference $verdict [expr {$estimate ? " (estimate)" : ""}]]
}

proc arc_value {arc table} {
    global templates pins
    if {![dict exists $arc tables $table values]} { return "" }
    set pin [dict get $arc pin]
    set load [expr {[dict exists $pins $pin capacitance] ? [dict get $pins $pin capacitance] : 0.0}]
    table_value $templates [dict get $arc tables $table] $load
}

set skipped {}
foreach pass {checks delays} {
    if {$pass eq "delays"} {
        unset_timing_derate
        # The resets' hold false path would leave their early arcs no path.
        dict for {port clock} $launch {
            if {$clock eq ""} { unset_path_exceptions -hold -from [get_ports $port] }
        }
    }
    foreach arc $arcs {
        set type [dict get $arc type]
        set port [get_ports -quiet [dict get $arc pin]]
        set related [dict get $arc related]
        switch -- $type {
            setup_rising - hold_rising {
                if {$pass ne "checks"} continue
                foreach table {rise_constraint fall_constraint} edge {rise fall} {
                    compare $arc $table [arc_value $arc $table] \
                        [flat_check [string map {_rising ""} $type] $edge $port $related]
                }
            }
            rising_edge - combinational {
                if {$pass ne "delays"} continue
                set delay [expr {[dict get $arc early] ? "min" : "max"}]
                foreach table {cell_rise cell_fall} edge {rise fall} {
                    if {$type eq "rising_edge"} {
                        set from [list -from [get_clocks $related]]
                    } else {
                        set input_edge [expr {[dict get $arc sense] eq "negative_unate" ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
                        set from [list -${input_edge}_from [get_ports $related]]
                    }
                    compare $arc $table [arc_value $arc $table] [flat_delay $delay $edge $from $port]
                }
            }
            min_clock_tree_path - max_clock_tree_path {
                if {$pass ne "delays"} continue
                set delay [string range $type 0 2]
                foreach table {cell_rise cell_fall} edge {rise fall} {
                    compare $arc $table [arc_value $arc $table] [flat_tree $delay $edge [dict get $arc pin]]
                }
            }
            default {
                if {$pass ne "checks"} continue
                if {$type in $limit_types} {
                    dict incr skipped $type
                } else {
                    compare $arc $type "" {}
                }
            }
        }
    }
}

# Report
set report [open $::env(REPORT) w]
puts $report "Liberty model $::env(MODEL) against flat timing at $::env(CORNER), in ps, tolerance $tolerance ps"
puts $report ""
puts $report [format "%-18s %-10s %-20s %-4s %9s %9s %9s  %s" arc related pin edge model flat difference verdict]
foreach row $rows { puts $report $row }
puts $report ""
dict for {type count} $skipped { puts $report "not compared: $count $type arcs" }
set modelled {}
foreach arc $arcs { lappend modelled [dict get $arc pin] [dict get $arc related] }
set bare [lmap port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in $modelled} continue
    get_full_name $port
}]
puts $report "ports without arcs: [join [lsort -dictionary $bare] { }]"
set summary [format "%s: %d of %d arcs outside %.1f ps or not compared" $::env(CORNER) $failures [llength $rows] $tolerance]
set verdict [expr {$failures ? "LIBERTY CHECK FAILED, $summary" : "LIBERTY CHECK PASSED, $summary"}]
puts $report $verdict
close $report
foreach row $rows {
    if {[string match "*  FAIL*" $row]} { puts $row }
}
puts $verdict
exit [expr {$failures ? 1 : 0}]
