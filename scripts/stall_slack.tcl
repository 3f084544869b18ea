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

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)

# Wires: extracted on a routed layout, estimated on a placed one
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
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

set registers [all_registers -cells]
set missing {}
say [format "%-12s %6s  %-6s %9s %9s  %s" group flops corner setup hold "worst setup path"]
foreach {group pattern} $sources {
    set cells {}
    foreach cell $registers {
        if {[string match $pattern [get_full_name $cell]]} { lappend cells $cell }
    }
    if {![llength $cells]} {
        lappend missing $group
        continue
    }
    dict set found $group $cells
    foreach corner {slow fast} {
        set setup [lindex [find_timing_paths -from $cells -path_delay max -corner $corner -sort_by_slack -group_path_count 1] 0]
        set hold [lindex [find_timing_paths -from $cells -path_delay min -corner $corner -sort_by_slack -group_path_count 1] 0]
        set setup_slack [expr {$setup eq "" ? "-" : [format %.1f [get_property $setup slack]]}]
        set hold_slack [expr {$hold eq "" ? "-" : [format %.1f [get_property $hold slack]]}]
        set route [expr {$setup eq "" ? "" : "[get_full_name [get_property $setup startpoint]] -> [get_full_name [get_property $setup endpoint]]"}]
        say [format "%-12s %6d  %-6s %9s %9s  %s" $group [llength $cells] $corner $setup_slack $hold_slack $route]
    }
}

# Exceptions
# The constraints as read, written out again, hold no multicycle path.
set written [file join [file dirname $::env(REPORT)] stall_slack_constraints.sdc]
write_sdc $written
set file [open $written]
set multicycles [lsearch -all -inline [split [read $file] \n] {set_multicycle_path*}]
close $file
say "multicycle paths in the constraints: [llength $multicycles]"
foreach line $multicycles { say "  $line" }

close $report
if {[llength $missing]} {
    error "stall_slack: no registers match [join $missing {, }]"
}
if {[llength $multicycles]} {
    error "stall_slack: the constraints hold multicycle paths"
}
