# Setup and hold of one mode at one corner, with the tree propagated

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

# Wires go in ahead of the constraints: the port budgets count from the
# register at the tree's mean arrival, which the timer picks as it reads
# them.
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set parasitics extracted
} else {
    source $::env(RC_FILE)
    estimate_parasitics -placement
    set parasitics estimated
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set report [open $::env(REPORT) w]
foreach {kind delay} {setup max hold min} {
    set worst [sta::worst_slack -$delay]
    set total [sta::total_negative_slack -$delay]
    set line [format "%s %s %s %s: WNS %.1f ps, TNS %.1f ps" \
        $::env(MODE) $::env(CORNER) $kind $parasitics $worst $total]
    puts $line
    puts $report $line
}
puts $report ""
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORT)
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
