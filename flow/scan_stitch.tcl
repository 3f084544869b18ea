# Scan chains of cancan_sde, stitched by location after the first global placement

set db [ord::get_db]
set block [ord::get_db_block]

# Scan flops by clock
# Each clock is followed from its port through the clock gates. The reset
# synchronizers' flops have no scan twin and stay out of the chains.
proc scan_flops_of {block port} {
    set flops {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops $inst
            }
        }
    }
    return $flops
}

# Units of stitching
# A synchronizer's two stages go into a chain as one unit, first stage ahead
# of the second. The first stage then feeds only the second stage, and no
# chain can end on it.
proc stitch_units {flops} {
    set names {}
    foreach inst $flops { dict set names [$inst getName] $inst }
    set units {}
    foreach inst $flops {
        set name [$inst getName]
        if {[regexp {^(.*sync)\.u_second$} $name -> sync] && [dict exists $names $sync.u_first]} {
            continue
        }
        if {[regexp {^(.*sync)\.u_first$} $name -> sync] && [dict exists $names $sync.u_second]} {
            lappend units [list $inst [dict get $names $sync.u_second]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

proc unit_x {unit} { lindex [[lindex $unit 0] getLocation] 0 }
proc unit_y {unit} { lindex [[lindex $unit 0] getLocation] 1 }

# Order within a chain
# Columns 5.4 um wide are walked west to east, up one column and down the
# next, so each link is a few microns long.
proc serpentine {units} {
    set column_width [ord::microns_to_dbu 5.4]
    set keyed {}
    foreach unit $units {
        set column [expr {[unit_x $unit] / $column_width}]
        set y [unit_y $unit]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $unit]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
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

# Stitching
# SDFH has only QN, so every link inverts. The last flop drives scan_out
# through an AND with scan_mode, so scan_out stays low in functional mode, as
# the RTL ties it, and the port's load stays off the functional net.
# scan_mode is static, so the gate adds no timed path.
proc stitch_chain {block index units} {
    set db [ord::get_db]
    set previous [port_net $block scan_in\[$index\]]
    set flops [concat {*}$units]
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $inst QN]
    }

    set out [$block findBTerm scan_out\[$index\]]
    set old [$out getNet]
    $out disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set drivers [lmap iterm [$old getITerms] { $iterm getInst }]
        if {[llength $drivers] == 1 && [string match TIE* [[[lindex $drivers 0] getMaster] getName]]} {
            odb::dbInst_destroy [lindex $drivers 0]
        }
        if {[llength [$old getITerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    set core_box [$block getCoreArea]
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] scan_out_gate_$index]
    $gate setLocation [expr {[$core_box xMin] + [ord::microns_to_dbu 1.0]}] [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [port_net $block scan_mode]
    set out_net [odb::dbNet_create $block scan_out_net_$index]
    [$gate findITerm Y] connect $out_net
    $out connect $out_net

    # Repair may otherwise remap the gate into a NAND and an inverter, and
    # the chain traces after the tree look for the AND.
    $gate setDoNotTouch 1
    return $flops
}

# Enable tree
# Every 32 flops of a chain lie close together and share a buffer at their
# middle, and every 16 such buffers share one more, which the port drives.
proc place_at_middle {inst members} {
    set x 0
    set y 0
    foreach member $members {
        lassign [$member getLocation] member_x member_y
        incr x $member_x
        incr y $member_y
    }
    set count [llength $members]
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
}

proc enable_tree {block chains} {
    set db [ord::get_db]
    set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
    set branch_master [$db findMaster BUFx12f_ASAP7_75t_R]
    set enable [port_net $block scan_en]

    set leaves {}
    foreach flops $chains {
        for {set first 0} {$first < [llength $flops]} {incr first 32} {
            set group [lrange $flops $first [expr {$first + 31}]]
            set leaf [odb::dbInst_create $block $leaf_master scan_en_leaf_[llength $leaves]]
            set net [odb::dbNet_create $block scan_en_leaf_net_[llength $leaves]]
            [$leaf findITerm Y] connect $net
            foreach inst $group {
                set se [$inst findITerm SE]
                $se disconnect
                $se connect $net
            }
            place_at_middle $leaf $group
            lappend leaves $leaf
        }
    }

    set branches 0
    for {set first 0} {$first < [llength $leaves]} {incr first 16} {
        set group [lrange $leaves $first [expr {$first + 15}]]
        set branch [odb::dbInst_create $block $branch_master scan_en_branch_$branches]
        set net [odb::dbNet_create $block scan_en_branch_net_$branches]
        [$branch findITerm Y] connect $net
        [$branch findITerm A] connect $enable
        foreach leaf $group {
            [$leaf findITerm A] connect $net
        }
        place_at_middle $branch $group
        incr branches
    }
    return [list [llength $leaves] $branches]
}

# The scan swap held the tie nets on SI, which are now taken apart.
foreach net [$block getNets] {
    if {[string match scan_tie_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}

# Chains 0 to 6 share the clk flops in bands from west to east, chain 7
# takes the hclk flops.
set core_units [stitch_units [scan_flops_of $block clk]]
set core_units [lsort -integer -command {apply {{a b} {expr {[unit_x $a] - [unit_x $b]}}}} $core_units]
set core_chains 7
set per_chain [expr {double([llength $core_units]) / $core_chains}]
set chains {}
for {set index 0} {$index < $core_chains} {incr index} {
    set band [lrange $core_units [expr {round($index * $per_chain)}] [expr {round(($index + 1) * $per_chain) - 1}]]
    lappend chains [stitch_chain $block $index [serpentine $band]]
}
lappend chains [stitch_chain $block 7 [serpentine [stitch_units [scan_flops_of $block hclk]]]]

# Tie cells on SI
# Every SI now has its link, so the tie cells of the scan swap drive nothing.
set removed 0
foreach inst [$block getInsts] {
    if {[string match scan_tie_* [$inst getName]]} {
        set net [[$inst findITerm L] getNet]
        if {$net ne "NULL"} {
            if {[llength [$net getITerms]] > 1} {
                error "scan: [$net getName] still drives [expr {[llength [$net getITerms]] - 1}] pins"
            }
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}

lassign [enable_tree $block $chains] leaves branches

# Chain lengths
set total 0
set lengths {}
foreach flops $chains {
    lappend lengths [llength $flops]
    incr total [llength $flops]
}
set swapped 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr swapped }
}
# New buffers and gates take their supplies from the grid's rules.
global_connect

puts "Scan: $total flops in 8 chains of [join $lengths {, }], $removed tie cells removed, scan_en tree of $branches and $leaves buffers"
if {$total != $swapped} {
    error "scan: $swapped scan flops, but $total in the chains"
}
