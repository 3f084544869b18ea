# ECO 1, LLR scaling, on the release 1.0 routed database

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(START_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
source $::env(ROUTE_TCL)
source $::env(CONES_TCL)

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set fill_cells {}
foreach flavor {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}

proc say {text} {
    puts "ECO1 $text"
}

proc signal_nets {block} {
    lmap net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set net
    }
}

proc net_pins {net} {
    set pins {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        lappend pins [list [$inst getName] [[$pin getMTerm] getName] \
            [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach pin [$net getBTerms] {
        lappend pins [$pin getName]
    }
    lsort $pins
}

proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc extracted_slack {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(REPORTS_DIR)/$name.spef
    read_spef $::env(REPORTS_DIR)/$name.spef
    list [worst_slack -max -corner slow] [worst_slack -min -corner fast]
}

# Logic cells, which the sweep may remove
proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} { return 0 }
    return [expr {![regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|DECAP|FILLER)} [$master getName]]}]
}

proc has_load {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} { return 1 }
    }
    return 0
}

proc output_pins {inst} {
    lmap pin [$inst getITerms] {
        if {![$pin isOutputSignal]} continue
        set pin
    }
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Start
lassign [extracted_slack eco1_start] setup hold
say [format "start: setup %.1f ps at SS, hold %.1f ps at FF" $setup $hold]
set start_time [clock seconds]

remove_fillers
global_route -start_incremental

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [signal_nets $block] {
    dict set pins_before [$net getName] [net_pins $net]
}

# Old cones
# The changed registers let go of their data nets.
set queue {}
foreach name $eco_changed_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: register $name is not in the database"
    }
    set pin [$inst findITerm D]
    set net [$pin getNet]
    $pin disconnect
    if {$net ne "NULL"} { lappend queue [$net getName] }
}


# Boundary nets
# A port's cone input is taken behind its input buffer, where the old logic
# also took it.
set net_map [dict create]
proc map_net {name} {
    global net_map block eco_boundary_kind
    if {[dict exists $net_map $name]} {
        return [dict get $net_map $name]
    }
    if {[dict exists $eco_boundary_kind $name]} {
        set kind [dict get $eco_boundary_kind $name]
        switch [lindex $kind 0] {
            port {
                set net [[$block findBTerm [lindex $kind 1]] getNet]
                set loads [$net getITerms]
                if {[llength $loads] == 1} {
                    set buffer [[lindex $loads 0] getInst]
                    if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
                        set net [[lindex [output_pins $buffer] 0] getNet]
                    }
                }
            }
            register - macro {
                set inst [$block findInst [lindex $kind 1]]
                if {$inst eq "NULL"} {
                    error "eco1: [lindex $kind 1] is not in the database"
                }
                set pin [$inst findITerm [lindex $kind 2]]
                set net [$pin getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block eco1_net_[dict size $net_map]]
                    $pin connect $net
                }
            }
            new_register {
                set net [odb::dbNet_create $block eco1_net_[dict size $net_map]]
            }
        }
    } else {
        set net [odb::dbNet_create $block eco1_net_[dict size $net_map]]
    }
    dict set net_map $name $net
    return $net
}
set eco_boundary_kind [dict create]
foreach {name kind} $eco_boundary {
    dict set eco_boundary_kind $name $kind
}

# New cells
set new_cells {}
set index 0
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] eco1_cell_$index]
    incr index
    foreach {pin net_name} $pins {
        [$inst findITerm $pin] connect [map_net $net_name]
    }
    lappend new_cells $inst
}

# New registers, as scan flops of the same drive
set new_flops {}
foreach register $eco_new_registers {
    lassign $register name master pins
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size flavor]} {
        error "eco1: new register $name is a $master, which has no scan twin"
    }
    # Brackets in the database's instance names are escaped, as the flow
    # stores the synthesized registers' names, or the DEF reads them as bus
    # bits and its parasitics no longer match the netlist.
    set stored [string map {[ \\[ ] \\]} $name]
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavor] $stored]
    foreach {pin net_name} $pins {
        if {$pin eq "CLK"} {
            dict set clock_of $stored $net_name
            continue
        }
        [$inst findITerm $pin] connect [map_net $net_name]
    }
    lappend new_cells $inst
    lappend new_flops $inst
}

foreach name $eco_changed_registers {
    [[$block findInst $name] findITerm D] connect [map_net [dict get $eco_data_nets $name]]
}

# Outputs that the cones don't use are left open.
foreach inst $new_cells {
    foreach pin [output_pins $inst] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![has_load $net]} {
            $pin disconnect
            if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
        }
    }
}
say "added [llength $new_cells] cells, [llength $new_flops] of them flops"

# Sweep
# Every logic cell of the old cones that is left without a load is removed,
# back to registers, ports and macros and to logic that the new cones use.
set swept {}
while {[llength $queue]} {
    set name [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL" || [has_load $net]} continue
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![is_logic $inst] || [$inst isDoNotTouch]} continue
        set dead 1
        foreach output [output_pins $inst] {
            set output_net [$output getNet]
            if {$output_net ne "NULL" && [has_load $output_net]} { set dead 0 }
        }
        if {!$dead} continue
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [[$input getNet] getName]
            }
        }
        lappend swept [$inst getName]
        odb::dbInst_destroy $inst
        lappend queue {*}$inputs
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
say "swept [llength $swept] cells of the old cones"
set swept_file [open $reports/eco1_swept.txt w]
puts $swept_file [join [lsort $swept] \n]
close $swept_file

# Placement
# Each new cell starts at the mean of the pins that it connects to, placed
# ones first, and moves with its new neighbours over a few rounds. Old nets
# of more than 30 pins pull too weakly to count, but a new net always
# counts. A new flop follows the loads of its output alone, so each shift
# copy lands beside the LLR logic that it drives and the long net is the one
# into it, where repeaters can go.
set location [dict create]
foreach round {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[lsearch -exact $new_flops $inst] >= 0 && [[$pin getMTerm] getName] ne "QN"} continue
            set pins [$net getITerms]
            if {[llength $pins] > 30 && ![string match eco1_net_* [$net getName]]} continue
            foreach other $pins {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                set other_name [$other_inst getName]
                if {[dict exists $location $other_name]} {
                    lassign [dict get $location $other_name] x y
                } elseif {[$other_inst isPlaced]} {
                    lassign [center $other_inst] x y
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            foreach port [$net getBTerms] {
                set box [$port getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count} {
            dict set location [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $location [$inst getName]]} {
        error "eco1: [$inst getName] has no placed neighbour"
    }
    lassign [dict get $location [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc legalize_new {} {
    global block cells_before
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {![dict exists $cells_before [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

set wanted [dict create]
foreach inst $new_cells {
    dict set wanted [$inst getName] [list [$inst getLocation]]
}
legalize_new
set worst_move 0
foreach inst $new_cells {
    set move [distance [lindex [dict get $wanted [$inst getName]] 0] [$inst getLocation]]
    if {$move > $worst_move} { set worst_move $move }
}
say [format "placed the new cells, largest move in legalization %.1f um" [expr {$worst_move / 1000.0}]]

# Clock and scan of the new flops
# A new flop hangs on the leaf of the nearest flop of its own clock, as one
# more sink of that leaf's buffer. A leaf that drives only clock gates sits
# a level higher in the tree and clocks about 50 ps early, which broke the
# 80 ps skew target. The new flop joins the core scan chain behind the
# nearest flop of the same clock, gated or not, since every clock gate is
# open in shift.
proc clock_root {net} {
    # The ungated clock of the core or the output of a clock gate
    global block
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq "NULL"} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        if {![regexp {^(BUF|INV|CKINV)} $master]} { return "" }
        set input NULL
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal]} { set input [$pin getNet] }
        }
        if {$input eq "NULL"} { return "" }
        set net $input
    }
}

# The load on a flop's QN net that leads on to the next flop's SI, through
# hold buffers if there are any
proc scan_link_load {flop} {
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} { return NULL }
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "SI"} { return $pin }
    }
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        set next $inst
        for {set hop 0} {$hop < 8} {incr hop} {
            set out [[lindex [output_pins $next] 0] getNet]
            if {$out eq "NULL"} break
            set found NULL
            foreach load [$out getITerms] {
                if {[$load isInputSignal] && [[$load getMTerm] getName] eq "SI"} { return $pin }
                if {[$load isInputSignal] && [regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
                    set found [$load getInst]
                }
            }
            if {$found eq "NULL"} break
            set next $found
        }
    }
    return NULL
}

# The flop whose SI a link load leads to
proc link_end {pin} {
    set inst [$pin getInst]
    while {[[$pin getMTerm] getName] ne "SI"} {
        set out [[lindex [output_pins $inst] 0] getNet]
        set pin NULL
        foreach load [$out getITerms] {
            if {[$load isInputSignal]} { set pin $load }
        }
        set inst [$pin getInst]
    }
    return [$inst getName]
}

set leaf_roots [dict create]
set chain_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $new_flops $inst] >= 0} continue
    lappend chain_flops $inst
}

set leaf_flops {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set flops {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [regexp {^(SDF|DFF)} [[[$pin getInst] getMaster] getName]]} {
            lappend flops [$pin getInst]
        }
    }
    if {![llength $flops]} continue
    set root [clock_root $net]
    foreach flop $flops {
        lappend leaf_flops [list $net [center $flop] $root]
    }
}

proc chain_root {root} {
    # The clock at the top of a gated root
    global block
    if {$root eq "" || [$block findBTerm $root] ne "NULL"} { return $root }
    set gate [$block findInst $root]
    return [chain_root [clock_root [[$gate findITerm CLK] getNet]]]
}

set link_file [open $reports/eco1_scan_links.txt w]
foreach flop $new_flops {
    set name [$flop getName]
    set root [dict get $clock_of $name]
    set here [center $flop]

    set leaf NULL
    set leaf_distance 1e12
    foreach entry $leaf_flops {
        lassign $entry net place leaf_root
        if {$leaf_root ne $root} continue
        set gap [distance $here $place]
        if {$gap < $leaf_distance} {
            set leaf $net
            set leaf_distance $gap
        }
    }
    if {$leaf eq "NULL"} {
        error "eco1: no leaf of clock $root for $name"
    }

    set best NULL
    set best_distance 1e12
    foreach candidate $chain_flops {
        set candidate_leaf [[[$candidate findITerm CLK] getNet] getName]
        if {![dict exists $leaf_roots $candidate_leaf]} {
            dict set leaf_roots $candidate_leaf [chain_root [clock_root [[$candidate findITerm CLK] getNet]]]
        }
        if {[dict get $leaf_roots $candidate_leaf] ne [chain_root $root]} continue
        set gap [distance $here [center $candidate]]
        if {$gap >= $best_distance} continue
        if {[scan_link_load $candidate] eq "NULL"} continue
        set best $candidate
        set best_distance $gap
    }
    if {$best eq "NULL"} {
        error "eco1: no scan flop of clock $root for $name"
    }

    [$flop findITerm CLK] connect $leaf
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    set load [scan_link_load $best]
    set successor [link_end $load]
    $load disconnect
    $load connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect [[$best findITerm QN] getNet]
    lappend chain_flops $flop
    puts $link_file [format "%s: clock leaf %s (its nearest flop %.1f um away), scan after %s (%.1f um), before %s" $name [$leaf getName] \
        [expr {$leaf_distance / 1000.0}] [$best getName] [expr {$best_distance / 1000.0}] $successor]
}
close $link_file
say "stitched [llength $new_flops] new flops into the scan chains"

# Repair on placement estimates
# Old cells and the nets that the patch left alone are held, so the repair
# can only size the new cells and buffer the changed nets.
proc changed_nets {{since pins_before}} {
    global block
    upvar #0 $since before
    set changed {}
    foreach net [signal_nets $block] {
        set name [$net getName]
        if {[dict exists $before $name] && [net_pins $net] eq [dict get $before $name]} continue
        lappend changed $net
    }
    return $changed
}

set touch_before [dict create]
foreach net [signal_nets $block] {
    if {[$net isDoNotTouch]} { dict set touch_before [$net getName] 1 }
}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { dict set touch_before [$inst getName] 1 }
}

proc hold_old {held} {
    global block cells_before touch_before
    foreach inst [$block getInsts] {
        if {![dict exists $cells_before [$inst getName]]} continue
        $inst setDoNotTouch [expr {$held || [dict exists $touch_before [$inst getName]]}]
    }
    set changed [dict create]
    foreach net [changed_nets] { dict set changed [$net getName] 1 }
    foreach net [signal_nets $block] {
        if {[dict exists $changed [$net getName]]} continue
        $net setDoNotTouch [expr {$held || [dict exists $touch_before [$net getName]]}]
    }
}

# The 40 ps of setup margin covers what the extracted wires of the first
# runs added to the placement estimate on the LLR paths (28 ps).
hold_old 1
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 40 -repair_tns 100
legalize_new
hold_old 0
estimate_parasitics -placement
say [format "placement estimates: setup %.1f ps at SS" [expr {[worst_slack -max -corner slow] * 1.0}]]

# Routing of the changed nets
proc route_changed {since} {
    global block
    set count 0
    foreach net [changed_nets $since] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr count
    }
    global_route -end_incremental
    set drc_report [file normalize $::env(REPORTS_DIR)/eco1_drc.rpt]
    file delete -force $drc_report
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -droute_end_iter 64 -output_drc $drc_report} message]} break
        if {$attempt > 2 || ![string match *DRT-1231* $message]
                || ![regexp {net (\S+)} $message -> net_name]} {
            say "failed: detailed_route: $message"
            exit 1
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            say "failed: detailed_route: $message"
            exit 1
        }
        say "routing $net_name afresh after DRT-1231"
        odb::dbWire_destroy [$net getWire]
        global_route -start_incremental
        global_route -end_incremental
    }
    if {![file exists $drc_report]} {
        say "failed: no report from detailed_route"
        exit 1
    }
    set report [open $drc_report]
    set text [read $report]
    close $report
    set violations [regexp -all -line {^\s*violation type:} $text]
    if {$violations == 0 && [string trim $text] ne ""} {
        say "failed: $drc_report holds lines that are no violations"
        exit 1
    }
    return [list $count $violations]
}

lassign [route_changed pins_before] routed violations
say "routed $routed changed nets, $violations router violations"

# Repair on the extracted wires
# One round on extracted parasitics with the old cells held, then the
# changed nets are routed again. The round runs whenever setup is short of
# its 30 ps margin, since the placement estimate of the LLR paths has read
# about 28 ps better than their extraction, or hold of the flow's 10 ps. The
# scan links of the new flops run between ungated and gated leaves, and
# sign-off read one 3 ps above zero after a repair to 5 ps.
set hold_margin 10
lassign [extracted_slack eco1_routed] setup hold
say [format "routed: setup %.1f ps at SS, hold %.1f ps at FF" $setup $hold]
if {$setup < 30 || $hold < $hold_margin} {
    set pins_routed [dict create]
    foreach net [signal_nets $block] {
        dict set pins_routed [$net getName] [net_pins $net]
    }
    global_route -start_incremental
    hold_old 1
    repair_timing -setup_margin 30 -hold_margin $hold_margin -repair_tns 100

    # The repair leaves a hold end short where its buffer would slow the
    # driver's other, setup-critical loads, as at a scan link that shares
    # its net with an LLR cone. A delay cell in front of that load alone
    # mends it. Only ends on nets that the ECO changed are taken.
    set changed_now [dict create]
    foreach net [changed_nets] { dict set changed_now [$net getName] 1 }
    set patch 0
    foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
            -group_path_count 100 -endpoint_path_count 1] {
        set pin [get_property $path_end endpoint]
        set net [get_nets -of_objects $pin]
        if {![dict exists $changed_now [get_full_name $net]]} continue
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
            -buffer_name eco1_hold_$patch -net_name eco1_hold_$patch
        incr patch
    }
    say "hold patches on changed nets: $patch"
    legalize_new
    hold_old 0
    lassign [route_changed pins_routed] routed violations
    say "repair round: routed $routed changed nets, $violations router violations"
    lassign [extracted_slack eco1_repaired] setup hold
}

filler_placement $fill_cells
global_connect

# Figures against the release 1.0 database
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *FILLER* [[$inst getMaster] getName]] || [string match *DECAP* [[$inst getMaster] getName]]} continue
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    lassign [dict get $cells_before $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
        say "moved: $name"
    }
}
set changed [llength [changed_nets]]
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout}
set seconds [expr {[clock seconds] - $start_time}]
say [format "end: setup %.1f ps at SS, hold %.1f ps at FF, %d router violations, %d s" $setup $hold $violations $seconds]
say "cells: $added added, [llength $swept] swept, $resized resized, $moved moved; nets: $changed changed"
if {$setup < 0 || $hold < 0 || $violations > 0} {
    say "failed: the layout still misses"
    exit 1
}
write_db $::env(ECO_ODB)
