# Timing endpoints by setup slack class at one corner, by spare cluster area

source [file join [file dirname [file dirname [file normalize [info script]]]] spares plan.tcl]

# Lower bounds of the classes in ps, the first class being everything below
# the first bound. 30 and 50 ps are the least slack that a one-gate fix
# through a spare can use at the near and far reach.
set bounds {30 50 100 200}

foreach variable {CORNER CORNER_LIBS ODB_FILE SDC_FILE SPEF_FILE REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "slack_classes: $variable is not set"
    }
}
foreach path [concat $::env(CORNER_LIBS) $::env(ODB_FILE) $::env(SDC_FILE) $::env(SPEF_FILE)] {
    if {![file readable $path]} {
        error "slack_classes: can't read $path"
    }
}

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Functional mode: the scan controls are held low whatever the SDC's form
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set block [ord::get_db_block]
set areas [spare_areas $block]
set area_names [concat [lmap area $areas { lindex $area 0 }] ports outside]

# Class of a slack, by index into the bounds; unconstrained ends go last
set class_count [expr {[llength $bounds] + 2}]
proc class_of {slack} {
    global bounds
    if {$slack eq "" || $slack > 1e20} {
        return [expr {[llength $bounds] + 1}]
    }
    set index 0
    foreach bound $bounds {
        if {$slack < $bound} { return $index }
        incr index
    }
    return $index
}

# Area of an endpoint
# A standard cell counts at its centre. A macro's centre lies in no area, so
# its pins count 1 um outside the edge they sit on, in the channel they face.
proc area_of {pin} {
    global block areas
    if {[get_property $pin is_port]} {
        return ports
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL"} {
        return outside
    }
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "slack_classes: [get_full_name $pin] has no shape"
        }
        set box [$inst getBBox]
        set step [ord::microns_to_dbu 1.0]
        set edges [list \
            [list [expr {$x - [$box xMin]}] x [expr {[$box xMin] - $step}]] \
            [list [expr {[$box xMax] - $x}] x [expr {[$box xMax] + $step}]] \
            [list [expr {$y - [$box yMin]}] y [expr {[$box yMin] - $step}]] \
            [list [expr {[$box yMax] - $y}] y [expr {[$box yMax] + $step}]]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] - axis value
        set $axis $value
    } else {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set area [spare_area_of $areas [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {$area eq ""} {
        return outside
    }
    return [lindex $area 0]
}

# Endpoints
foreach name $area_names {
    set counts($name) [lrepeat $class_count 0]
}
set total [lrepeat $class_count 0]
set worst ""
set worst_pin ""
set endpoint_count 0
set unconstrained {}
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    set class [class_of $slack]
    set area [area_of $pin]
    lset counts($area) $class [expr {[lindex $counts($area) $class] + 1}]
    lset total $class [expr {[lindex $total $class] + 1}]
    if {$class > [llength $bounds]} {
        lappend unconstrained "[get_full_name $pin] ($area)"
    } elseif {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
    }
    incr endpoint_count
}
if {$worst eq ""} {
    error "slack_classes: no constrained endpoint in $::env(ODB_FILE)"
}

# Table
set headers {}
set previous ""
foreach bound $bounds {
    lappend headers [expr {$previous eq "" ? "< $bound" : "$previous-$bound"}]
    set previous $bound
}
lappend headers ">= $previous" unconstrained

set report [open $::env(REPORT) w]
proc say {text} {
    global report
    puts $text
    puts $report $text
}
proc row {label values} {
    say [format "%-14s%s %8s" $label [join [lmap value $values { format %14s $value }] ""] \
        [tcl::mathop::+ {*}$values]]
}

say "setup slack of every timing endpoint at $::env(CORNER), in ps"
say "layout $::env(ODB_FILE), constraints [file tail $::env(SDC_FILE)], extracted wires"
say [format "%d endpoints, worst %.1f ps at %s" $endpoint_count $worst $worst_pin]
say ""
say [format "%-14s%s %8s" area [join [lmap header $headers { format %14s $header }] ""] all]
foreach name $area_names {
    if {[tcl::mathop::+ {*}$counts($name)] == 0 && $name in {ports outside}} continue
    row $name $counts($name)
}
row all $total
if {[llength $unconstrained]} {
    say ""
    say "unconstrained endpoints:"
    foreach name [lrange [lsort $unconstrained] 0 19] {
        say "  $name"
    }
    if {[llength $unconstrained] > 20} {
        say "  and [expr {[llength $unconstrained] - 20}] more"
    }
}
close $report
