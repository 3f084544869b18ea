# After the tree builder, for the 1.2 GHz grade: SRAM clocks, port budgets and
# repair as in release 1.0 (flow/cts_finish.tcl), with every SRAM gate fed from its tap

set block [ord::get_db_block]
set core_box [$block getCoreArea]

# Port budgets
# The SDC read again with the tree in place counts port delays from the
# registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(CANCAN_SDC_FILE)
set_propagated_clock [all_clocks]

# SRAM clocks
# Each SRAM gate first hangs on the tap of its quarter, which tells the delay
# of the gate itself. It then moves to the earliest net of the tree that
# clocks the SRAM no more than 70 ps ahead of the latest register, or stays on
# the tap if that is later. Only nets reached from the taps through buffers
# qualify: behind an inverter the edge is the other one, and behind a gate the
# enable is another one.
# The SRAM inputs ask 50 ps of hold, and their staging registers launch about
# 70 ps after the tap at FF, so the SRAM is clocked as early as the skew
# limit of 80 ps allows, with 10 ps kept for routing. The input paths keep
# over 60 ps of setup slack at SS there, and the paths from the SRAM outputs
# over 170 ps of hold slack at FF.
set quarter [expr {[$core_box dx] / 4}]
proc tap_net {name} {
    [[[ord::get_db_block] findInst $name] findITerm Y] getNet
}
foreach name $::sram_gates {
    set inst [$block findInst $name]
    set index [expr {min(3, max(0, ([lindex [$inst getLocation] 0] - [$core_box xMin]) / $quarter))}]
    [$inst findITerm CLK] connect [tap_net [lindex $::clock_taps $index]]
}
estimate_parasitics -placement

proc arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

set register_first 1e9
set register_last 0.0
foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match fakeram* [get_property [get_property $pin instance] ref_name]]} continue
    set register_first [expr {min($register_first, [get_property $pin arrival_max_rise])}]
    set register_last [expr {max($register_last, [get_property $pin arrival_max_rise])}]
}
set target [expr {$register_last - 70.0}]

set candidates {}
set nets [lmap name $::clock_taps { tap_net $name }]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            lappend candidates [list $net [arrival [$driver getName]/Y] [$driver getLocation]]
        } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}

foreach name $::sram_gates {
    set inst [$block findInst $name]
    set macro_pin [lindex [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
    }] 0]
    set tap_arrival [arrival $name/CLK]
    set gate_delay [expr {[arrival $macro_pin] - $tap_arrival}]
    lassign [$inst getLocation] gate_x gate_y

    set best [[$inst findITerm CLK] getNet]
    set best_arrival $tap_arrival
    foreach candidate $candidates {
        lassign $candidate net net_arrival location
        lassign $location x y
        if {abs($x - $gate_x) + abs($y - $gate_y) > [ord::microns_to_dbu 60]} continue
        if {$net_arrival + $gate_delay < $target} continue
        if {$best_arrival + $gate_delay < $target || $net_arrival < $best_arrival} {
            set best $net
            set best_arrival $net_arrival
        }
    }
    set tap [[$inst findITerm CLK] getNet]
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $best
    set sram_arrival [expr {$best_arrival + $gate_delay}]

    # Tap feed
    # A buffer feeds the gate from the tap. Its size and its place on the way
    # from the tap to the gate set the arrival, and the earliest one within
    # the limit is kept. Release 1.0 hung most gates on a net of the tree
    # instead, but in the grade's first routed layout that load slowed the
    # weak drivers of those nets, and the registers behind them came up to
    # 50 ps after the rest (437 ps at SS, skew 100 ps). The strong tap drivers
    # take a feed buffer's load with no such cost.
    set tap_driver [lindex [lmap iterm [$tap getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    lassign [$tap_driver getLocation] tap_x tap_y
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] ${name}_feed]
    $feed setPlacementStatus PLACED
    set feed_net [odb::dbNet_create $block ${name}_feed_net]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect $tap
    [$feed findITerm Y] connect $feed_net
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $feed_net
    set feed_best ""
    set fallback $sram_arrival
    set sram_arrival 1e9
    foreach master {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} {
        foreach share {0.1 0.5 0.9} {
            $feed swapMaster [[ord::get_db] findMaster $master]
            $feed setLocation [expr {round($tap_x + $share * ($gate_x - $tap_x))}] [expr {round($tap_y + $share * ($gate_y - $tap_y))}]
            estimate_parasitics -placement
            set feed_arrival [arrival $macro_pin]
            if {$feed_arrival >= $target && $feed_arrival < $sram_arrival} {
                set feed_best [list $master [$feed getLocation]]
                set sram_arrival $feed_arrival
            }
        }
    }
    if {$feed_best ne ""} {
        lassign $feed_best master location
        $feed swapMaster [[ord::get_db] findMaster $master]
        $feed setLocation {*}$location
        set best $feed_net
    } else {
        set sram_arrival $fallback
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $best
        odb::dbInst_destroy $feed
        odb::dbNet_destroy $feed_net
    }
    estimate_parasitics -placement
    puts [format "SRAM clock: %s on %s, about %.0f ps (registers %.0f to %.0f ps, limit %.0f ps)" \
        $macro_pin [$best getName] $sram_arrival $register_first $register_last $target]
}
global_connect
estimate_parasitics -placement

# Staging registers
# The registers that launch into the SRAM inputs face 50 ps of SRAM hold, so
# their clock is delayed towards the late end of the registers' window. A
# register qualifies when its output reaches nothing but SRAM inputs and scan
# links, through buffers and inverters. Those on one leaf net move together
# behind a buffer of their own, whose size and place set the delay, and the
# latest arrival that stays 5 ps inside the latest register is kept, so the
# skew is not widened. The scan chains are stitched afterwards, so the links
# follow the new leaves.
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
proc is_register {inst} {
    regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]
}
proc is_repeater {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}
proc sram_only {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "SI"} continue
        if {[is_repeater $inst] && [sram_only [[$inst findITerm Y] getNet]]} continue
        return 0
    }
    return 1
}

set staging {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
        set driver [driver_inst [$iterm getNet]]
        while {$driver ne "" && [is_repeater $driver]} {
            set driver [driver_inst [[$driver findITerm A] getNet]]
        }
        if {$driver ne "" && [is_register $driver]} { dict set staging [$driver getName] $driver }
    }
}

set leaves {}
dict for {name inst} $staging {
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    if {[lsearch -exact [lmap net $outputs { sram_only $net }] 0] >= 0} continue
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
}

set late_limit [expr {$register_last - 5.0}]
set moved 0
set leaf_index 0
proc latest {registers} {
    tcl::mathfunc::max {*}[lmap inst $registers { arrival [$inst getName]/CLK }]
}

# A weak buffer on a leaf of 32 registers gives the latest arrival but also
# the slowest edge: BUFx3 feeds read 106 ps at SS once routed and broke
# sign-off's 60 ps clock slew limit at TT. Trials are held to 60 ps at SS on
# this estimate, about the edge of the BUFx6f feeds once routed.
set slew_limit 60.0
proc slowest_edge {registers} {
    tcl::mathfunc::max {*}[lmap inst $registers { get_property [get_pins [$inst getName]/CLK] slew_max }]
}
dict for {leaf registers} $leaves {
    set before [latest $registers]
    set leaf_name [$leaf getName]
    set leaf_driver [driver_inst $leaf]
    if {$leaf_driver eq ""} continue
    set sources [list $leaf]
    if {[string match BUF* [[$leaf_driver getMaster] getName]]} {
        lappend sources [[$leaf_driver findITerm A] getNet]
    }
    set sum_x 0
    set sum_y 0
    foreach inst $registers {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set center_x [expr {$sum_x / [llength $registers]}]
    set center_y [expr {$sum_y / [llength $registers]}]

    set name staging_clock_$leaf_index
    incr leaf_index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach inst $registers {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $net
    }

    # Trials
    # Fed from the leaf, a buffer adds at least 25 ps, which overshoots the
    # limit on the later leaves. Fed from the net ahead of the leaf driver,
    # it stands in for that driver, and a smaller size lands in between.
    set best ""
    set after $before
    foreach source $sources {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $source
        lassign [[driver_inst $source] getLocation] driver_x driver_y
        foreach master {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R} {
            foreach share {0.2 0.6 1.0} {
                $buffer swapMaster [[ord::get_db] findMaster $master]
                $buffer setLocation [expr {round($driver_x + $share * ($center_x - $driver_x))}] [expr {round($driver_y + $share * ($center_y - $driver_y))}]
                estimate_parasitics -placement
                set arrival [latest $registers]
                if {[slowest_edge $registers] <= $slew_limit && $arrival <= $late_limit && $arrival > $after} {
                    set best [list $source $master [$buffer getLocation]]
                    set after $arrival
                }
            }
        }
    }
    if {$best ne "" && $after > $before + 5.0} {
        lassign $best source master location
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $source
        $buffer swapMaster [[ord::get_db] findMaster $master]
        $buffer setLocation {*}$location
        incr moved [llength $registers]
        if {![llength [lmap iterm [$leaf getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} {
            odb::dbInst_destroy $leaf_driver
            odb::dbNet_destroy $leaf
        }
    } else {
        foreach inst $registers {
            [$inst findITerm CLK] disconnect
            [$inst findITerm CLK] connect $leaf
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set after $before
    }
    estimate_parasitics -placement
    puts [format "Staging clock: %d registers on %s, %.0f to %.0f ps (limit %.0f ps)" \
        [llength $registers] $leaf_name $before $after $late_limit]
}
puts "Staging clock: $moved of [dict size $staging] staging registers delayed"

# Late gated branches
# The tree builder hangs small register groups, such as one table word, behind
# an x1 clock gate and an x2 buffer. Once the SRAM and staging feeds load the
# tree, those groups form the late end of the window, and routed wires widen
# it by about 20 ps over this estimate, to 81 ps in one layout. Each leaf
# whose registers arrive more than 50 ps after the earliest gets a stronger
# driver, and so does the x1 gate in front of it. The staging feeds keep
# their size, since their delay is meant.
estimate_parasitics -placement
set register_arrivals {}
set register_first 1e9
foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match fakeram* [get_property [get_property $pin instance] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    set register_first [expr {min($register_first, $arrival)}]
    lappend register_arrivals [list $pin $arrival]
}
set db [ord::get_db]
set late_drivers {}
foreach entry $register_arrivals {
    lassign $entry pin arrival
    if {$arrival <= $register_first + 50.0} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set name [get_full_name [get_property $driver instance]]
    if {[string match staging_clock_* $name]} continue
    dict set late_drivers $name 1
}
set resized 0
foreach name [dict keys $late_drivers] {
    set inst [$block findInst $name]
    set gate $inst
    if {[regexp {^BUFx[23]_ASAP7_75t_(.)$} [[$inst getMaster] getName] -> flavor]} {
        $inst swapMaster [$db findMaster BUFx4f_ASAP7_75t_$flavor]
        incr resized
        set gate ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
        }
    }
    if {$gate ne "" && [string match ICGx1_* [[$gate getMaster] getName]]} {
        $gate swapMaster [$db findMaster ICGx2_ASAP7_75t_R]
        incr resized
    }
}
puts "Late branches: [dict size $late_drivers] leaves after [format %.0f [expr {$register_first + 50.0}]] ps, $resized cells resized"

# Scan chains by clock leaf
source [file join [file dirname [info script]] .. flow scan_restitch.tcl]
global_connect
estimate_parasitics -placement

# Port buffers
# Sign-off wants a buffer between every port and the logic. Repair during
# placement folded one into the logic behind it (haddr[0] in one layout), so
# every signal port that meets logic directly gets a buffer back here, and
# all port buffers are then kept out of later repair.
proc port_buffer {block bterm master} {
    set net [$bterm getNet]
    set name [$bterm getName]
    regsub -all {[][]} $name _ base
    set buffer [odb::dbInst_create $block $master port_buffer_$base]
    set inner [odb::dbNet_create $block port_buffer_${base}_net]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $inner
            $load setDoNotTouch $kept
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }
    lassign [$bterm getFirstPinLocation] found x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set added {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set direct 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set direct 1 }
    }
    if {$direct} {
        lappend added [$bterm getName]
        port_buffer $block $bterm $port_master
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { [$iterm getInst] setDoNotTouch 1 }
    }
}
puts "Port buffers: [llength $added] added ([join $added {, }])"

# Repair
# Hold repair puts its buffers beside the pins that need them, so those in
# front of the SRAM inputs stand in the pin channels.
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_latency -clock clk
