# Hold view of the scan_in[0] path, built as the environment asks
# LIBS, LEFS+DEF or ODB, SPEF, SPEF_WHEN (before, after, both), SDC, MODE,
# CORNERS (one name, or "slow fast" with SLOW_LIBS and FAST_LIBS), OUT

set endpoint {g_lane[0].u_lane.u_lo.metric[1][3]$_DFF_P_/SI}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "one"}]
set when [expr {[info exists ::env(SPEF_WHEN)] ? $::env(SPEF_WHEN) : "after"}]

# Libraries
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
    foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
    set fast fast
} else {
    foreach lib $::env(LIBS) { read_liberty $lib }
    set fast ""
}

# Layout
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
    read_db $::env(ODB)
} else {
    foreach lef $::env(LEFS) { read_lef $lef }
    read_def $::env(DEF)
}

proc load_spef {} {
    if {[info exists ::env(RCX_RULES)] && $::env(RCX_RULES) ne ""} {
        if {[info exists ::env(RC_FILE)]} { source $::env(RC_FILE) }
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $::env(OUT).spef
        read_spef $::env(OUT).spef
        return
    }
    if {[info exists ::env(SPEF_PER_CORNER)] && $::env(SPEF_PER_CORNER)} {
        foreach {corner file} $::env(SPEF_PER_CORNER_FILES) { read_spef -corner $corner $file }
    } else {
        read_spef $::env(SPEF)
    }
}

if {$when in {before both}} { load_spef }

# Constraints as the view sets them
set ::clock_tree_built 1
foreach name {SIGNOFF_CORNER SIGNOFF_ROLE SIGNOFF_MODE SCAN_FREE} {
    if {[info exists ::env($name)]} { set ::$name $::env($name) }
}
set here [pwd]
cd /work/main
read_sdc $::env(SDC)
cd $here
write_sdc -no_timestamp $::env(OUT).sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(OCV)] && $::env(OCV)} {
    catch { set_operating_conditions -analysis_type on_chip_variation }
}

if {$when in {after both}} { load_spef }

# Reports
set out [open $::env(OUT) w]
set scene_args [expr {$fast eq "" ? {} : [list -corner $fast]}]
puts $out "worst hold: [sta::worst_slack_cmd min]"
if {$fast ne ""} { puts $out "worst hold fast: [worst_slack -min -corner fast]" }
close $out
report_checks -from [get_ports {scan_in[0]}] -to [get_pins $endpoint] -path_delay min \
    {*}$scene_args -format full_clock_expanded -fields {slew cap fanout input_pin net} -digits 4 >> $::env(OUT)
report_checks -path_delay min -group_path_count 5 {*}$scene_args -format end >> $::env(OUT)
foreach pin [list {g_lane[0].u_lane.u_lo.base[20][4]$_DFF_P_/CLK} {g_lane[0].u_lane.u_lo.metric[1][3]$_DFF_P_/CLK}] {
    sta::redirect_string_begin
    if {$fast ne ""} { report_arrival -scene $fast -digits 6 [get_pins $pin] } else { report_arrival -digits 6 [get_pins $pin] }
    set text [sta::redirect_string_end]
    set file [open $::env(OUT) a]; puts $file "arrival $pin\n$text"; close $file
}
# Reference pin that the constraints chose, and the mean that it stands for
set file [open $::env(OUT).sdc]
regexp {set_input_delay 0\.0000 -clock \[get_clocks \{clk\}\] -min -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{scan_in\[0\]\}\]} [read $file] -> reference
close $file
set file [open $::env(OUT) a]
puts $file "reference pin in the constraints: $reference"
dict for {corner pins} [::clock_arrival::sinks clk] {
    set mean [::clock_arrival::mean $pins]
    puts $file [format "corner %s: %d sinks, mean mid latency %.3f, reference mid %s" $corner [dict size $pins] $mean \
        [expr {[dict exists $pins [get_pins $reference]] ? [format %.3f [dict get $pins [get_pins $reference]]] : "not a sink"}]]
}
sta::redirect_string_begin
if {$fast ne ""} { report_arrival -scene $fast -digits 6 [get_pins $reference] } else { report_arrival -digits 6 [get_pins $reference] }
puts $file "arrival $reference\n[sta::redirect_string_end]"
set again [at_mean_arrival clk]
puts $file "at_mean_arrival now: [get_full_name [lindex $again end]]"
close $file
