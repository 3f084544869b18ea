# Scan chains stitched again by clock leaf, once the clock tree is built

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc has_port {net name} {
    expr {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $name] >= 0}
}

proc from_port {net port} {
    for {set depth 0} {$depth < 20} {incr depth} {
        if {[has_port $net $port]} { return 1 }
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Links from the first stitch
# Each chain is traced back from scan_out[N] to scan_in[N]. Repair may have
# put buffers and inverters on the links, which are passed here and taken
# out later if the new links leave them without loads. The chain keeps its
# port, its scan_mode gate and the net that feeds its first SI.
set ::link_cells {}
proc walk_back {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]] ||
            [string match input* [$driver getName]]} {
            return $net
        }
        lappend ::link_cells $driver
        set net [[$driver findITerm A] getNet]
    }
}

proc link_source {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^hold\d+$} [$driver getName]]} { return $net }
        set net [[$driver findITerm A] getNet]
    }
}

proc trace_chain {block index} {
    set net [[$block findBTerm scan_out\[$index\]] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    if {$driver eq "" || ![string match AND2* [[$driver getMaster] getName]]} {
        error "scan restitch: no scan_mode gate in front of scan_out\[$index\]"
    }
    set tail [$driver findITerm A]
    if {[from_port [$tail getNet] scan_mode]} {
        set tail [$driver findITerm B]
    }

    set flops {}
    set net [walk_back [$tail getNet]]
    while {[llength $flops] < 100000} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} break
        set flops [linsert $flops 0 $driver]
        set net [walk_back [[$driver findITerm SI] getNet]]
        if {[from_port $net scan_in\[$index\]]} {
            return [list $flops $tail [link_source [[lindex $flops 0] findITerm SI]]]
        }
    }
    error "scan restitch: chain $index does not trace back to scan_in\[$index\]"
}

# Units of stitching
# A synchronizer's two stages stay together, first stage ahead of the second.
proc stitch_units {flops} {
    set names {}
    foreach inst $flops { dict set names [$inst getName] $inst }
    set units {}
    foreach inst $flops {
        set name [$inst getName]
        if {[regexp {^(.*sync)\.u_second$} $name -> sync] && [dict exists $names $sync.u_first]} continue
        if {[regexp {^(.*sync)\.u_first$} $name -> sync] && [dict exists $names $sync.u_second]} {
            lappend units [list $inst [dict get $names $sync.u_second]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

proc unit_location {unit} { [lindex $unit 0] getLocation }
proc leaf_of {unit} { [[[lindex $unit 0] findITerm CLK] getNet] getName }

# Order by clock leaf
# The flops of one leaf net share their clock edge, so a link between them
# has no skew to cover. Leaf groups are walked by their centers in columns
# 10.8 um wide, up one column and down the next, and each group is entered
# at the flop nearest the last one and walked to its nearest neighbour.
proc leaf_order {units} {
    set groups {}
    foreach unit $units {
        dict lappend groups [leaf_of $unit] $unit
    }
    set column_width [ord::microns_to_dbu 10.8]
    set keyed {}
    dict for {leaf members} $groups {
        set x 0
        set y 0
        foreach unit $members {
            lassign [unit_location $unit] unit_x unit_y
            incr x $unit_x
            incr y $unit_y
        }
        set x [expr {$x / [llength $members]}]
        set y [expr {$y / [llength $members]}]
        set column [expr {$x / $column_width}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $members]
    }

    set ordered {}
    set last ""
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set left [lindex $entry 2]
        if {$last eq ""} {
            set last [unit_location [lindex $left 0]]
        }
        while {[llength $left]} {
            lassign $last last_x last_y
            set best 0
            set best_distance ""
            for {set index 0} {$index < [llength $left]} {incr index} {
                lassign [unit_location [lindex $left $index]] x y
                set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            set unit [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend ordered $unit
            set last [unit_location [lindex $unit end]]
        }
    }
    return $ordered
}

# Balanced cut
# The walk is cut into chains of equal length, give or take a synchronizer.
proc cut_chains {units count} {
    set total [llength [concat {*}$units]]
    set chains {}
    set chain {}
    set taken 0
    foreach unit $units {
        lappend chain {*}$unit
        incr taken [llength $unit]
        if {[llength $chains] < $count - 1 && $taken >= round(double($total) * ([llength $chains] + 1) / $count)} {
            lappend chains $chain
            set chain {}
        }
    }
    lappend chains $chain
    return $chains
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

proc connect_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Trace
set ::removed_cells {}
set traced {}
for {set index 0} {$index < 8} {incr index} {
    lappend traced [trace_chain $block $index]
}
set old_lengths [lmap chain $traced { llength [lindex $chain 0] }]

# Stitch
# Chains 0 to 6 share the clk flops, chain 7 keeps the hclk flops.
set clk_flops [concat {*}[lmap chain [lrange $traced 0 6] { lindex $chain 0 }]]
set hclk_flops [lindex $traced 7 0]
set chains [cut_chains [leaf_order [stitch_units $clk_flops]] 7]

# Chain ends by the west edge
# With CANCAN_CHAIN_END set to west, every clk chain ends on one of the flops
# nearest the west edge, where the scan_out pins are. Sign-off holds
# scan_out low in func mode, but the flow times the path from the last flop
# to scan_out at the func port budget, and from the east end of a lower strip
# that path missed it by up to 97 ps. The long link back west then runs
# from flop to flop, inside a whole cycle.
if {[info exists ::env(CANCAN_CHAIN_END)] && $::env(CANCAN_CHAIN_END) eq "west"} {
    set by_x [lsort -integer -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} [concat {*}$chains]]
    set ends {}
    foreach inst $by_x {
        if {[string match *sync.u_* [$inst getName]]} continue
        lappend ends $inst
        if {[llength $ends] == [llength $chains]} break
    }
    set ended {}
    foreach flops $chains end $ends {
        set kept {}
        foreach inst $flops {
            if {[lsearch -exact $ends $inst] < 0} { lappend kept $inst }
        }
        lappend ended [concat $kept [list $end]]
    }
    set chains $ended
    puts "Scan restitch: the clk chains end on the flops at x [join [lmap inst $ends { format %.1f [ord::dbu_to_microns [lindex [$inst getLocation] 0]] }] {, }] um"
}
lappend chains [concat {*}[leaf_order [stitch_units $hclk_flops]]]

set shared 0
set links 0
foreach flops $chains chain $traced {
    lassign $chain old_flops tail head
    if {[string match *sync.u_first [[lindex $flops end] getName]]} {
        error "scan restitch: a chain ends on [[lindex $flops end] getName]"
    }
    set previous $head
    set previous_leaf ""
    foreach inst $flops {
        connect_pin [$inst findITerm SI] $previous
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous_leaf ne ""} {
            incr links
            if {$leaf eq $previous_leaf} { incr shared }
        }
        set previous_leaf $leaf
        set previous [output_net $inst QN]
    }
    set gate [$tail getInst]
    $gate setDoNotTouch 0
    connect_pin $tail $previous
    $gate setDoNotTouch 1
}

# Old link cells
# Buffers and inverters of the old links that now drive nothing go.
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [lsort -unique $::link_cells] {
        if {[lsearch -exact $::removed_cells $inst] >= 0} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        lappend ::removed_cells $inst
        odb::dbInst_destroy $inst
        incr removed
        set again 1
    }
}

set lengths [lmap flops $chains { llength $flops }]
puts "Scan restitch: [llength [concat {*}$chains]] flops in 8 chains of [join $lengths {, }] (were [join $old_lengths {, }]), $shared of $links links within one clock leaf, $removed link cells removed"
if {[llength [concat {*}$chains]] != [tcl::mathop::+ {*}$old_lengths]} {
    error "scan restitch: [tcl::mathop::+ {*}$old_lengths] flops traced, [llength [concat {*}$chains]] stitched"
}
