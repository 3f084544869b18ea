# Clock arrival of every spare flop on clk at one corner, against the mean
# arrival of the clock's registers that sign-off's port budgets count from

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# The port budgets count from this mean, which the SDC's helper computes.
set mean_ps [mean_clock_arrival clk]

# A pin's latency is midway between its early and late rising arrivals, as
# for the mean.
set lines {}
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
    set inst [get_property $pin instance]
    set name [get_full_name $inst]
    if {![regexp {^spare_c(\d+)_ff\d+$} $name -> cluster]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        error "spare flop arrivals: no clock arrival at [get_full_name $pin]"
    }
    set arrival [expr {($late + $early) / 2.0}]
    set box [[[ord::get_db_block] findInst $name] getBBox]
    lappend lines [format "%-18s c%-3s %8.3f %8.3f %8.1f %+8.1f" $name $cluster \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $arrival [expr {$arrival - $mean_ps}]]
    incr count
}
if {$count == 0} { error "spare flop arrivals: no spare flop on clk" }

set report [open $::env(REPORT) w]
puts $report "# corner $::env(CORNER): mean arrival of clk at its registers [format %.1f $mean_ps] ps"
puts $report "# flop cluster x_um y_um arrival_ps offset_ps"
puts $report [join [lsort $lines] \n]
close $report
puts "spare flop arrivals: $count flops on clk at $::env(CORNER), mean [format %.1f $mean_ps] ps"
