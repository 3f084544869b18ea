# Nets from LLRCFG to the lane copies: length, load, slew and slack at one corner

foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
set block [ord::get_db_block]
set report [open $::env(REPORT) w]

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    expr {[$wire getLength] / 1000.0}
}

# Nets in order along the broadcast
# From each LLRCFG bit forward through buffers and inverters to the copies'
# D pins.
set nets {}
foreach bit {0 1} {
    set start [$block findInst "u_host.u_regs.llrcfg_shift\[$bit\]\$_DFFE_PP_"]
    if {$start eq "NULL"} { error "shift_nets: LLRCFG bit $bit is not in the layout" }
    set queue [list [[$start findITerm QN] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[lsearch -exact $nets $net] >= 0} continue
        set reaches_copy 0
        set next {}
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match *shift_copy* [$inst getName]] && [[$pin getMTerm] getName] eq "D"} {
                set reaches_copy 1
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        if {$reaches_copy || [llength $next]} { lappend nets $net }
        lappend queue {*}$next
    }
}

puts $report [format "corner %s, parasitics from %s" $::env(CORNER) $::env(SPEF_FILE)]
puts $report [format "%-28s %-26s %6s %8s %9s %9s %9s" net driver fanout wire_um cap_fF slew_ps slack_ps]
set copies 0
foreach net $nets {
    set name [$net getName]
    set driver ""
    set fanout 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver "[[$pin getInst] getName]"
        } elseif {[$pin isInputSignal]} {
            incr fanout
            if {[string match *shift_copy* [[$pin getInst] getName]]} { incr copies }
        }
    }
    set sta_net [get_nets $name]
    set cap [get_property $sta_net capacitance]
    set slews {}
    foreach pin [get_pins -of_objects $sta_net] {
        if {[get_property $pin direction] ne "input"} continue
        lappend slews [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
    }
    set slew [tcl::mathfunc::max {*}$slews]
    set path [lindex [find_timing_paths -through $sta_net -path_delay max -sort_by_slack] 0]
    set slack [get_property $path slack]
    puts $report [format "%-28s %-26s %6d %8.1f %9.2f %9.1f %9.1f" $name [string range $driver 0 25] $fanout \
        [wire_length $net] $cap [expr {$slew * 1.0}] [expr {$slack * 1.0}]]
}
close $report
if {$copies != 6} {
    error "shift_nets: the nets reach $copies copy inputs, not 6"
}
