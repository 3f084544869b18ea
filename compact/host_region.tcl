# Host's registers and the table lookups in a column of their own
#
# On the base the host's registers (CTRL, STATUS, LLRCFG and the tables) and
# the read multiplexer in front of ack_rdata sat under the line buffers, where
# their wires ran over the capacity of the gcells. The slot's hub band is 11.6
# um lower, so they get a full-height column. The tables' 1,024 neighbor and
# bitline bits feed the lane fronts' lookups every cycle, so the fronts and
# their lookup multiplexers go with them, and only registered outputs leave
# the column.
#
# In the west column, widened into lane 0's gap, the fronts' outputs, the
# prior table and lane 0's own cells all left the column under lane 0's lo
# SRAM, which blocks M2 to M4, and the routes added 26% of wire. In the hub's
# east channel the fronts sit between the gather logic and lanes 1 and 2.
# Members sit in a region that other cells may share.

set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
switch $::env(CANCAN_HOST_COLUMN) {
    west {
        set host_box [list $core_x0 $core_y0 $lane0_x0 $core_y1]
        set table_boxes [list $host_box]
    }
    hub_east {
        set host_box [list [expr {$hub_x0 + 3 * $buffer_width + $channel}] $core_y0 $lane1_x0 $core_y1]
        set table_boxes [list $host_box]
        set buffer_y0 [ord::dbu_to_microns [[[$block findInst [lindex $line_buffers 2]] getBBox] yMin]]
        switch $::env(CANCAN_TABLE_BOX) {
            band {
                set table_boxes [list [list [expr {$hub_x0 + 2 * $buffer_width + $channel}] $core_y0 $lane1_x0 $buffer_y0]]
            }
            lower {
                set table_boxes [list [list [lindex $host_box 0] $core_y0 $lane1_x0 [expr {($core_y0 + $core_y1) / 2.0}]]]
            }
        }
    }
    none {
        set host_box ""
    }
    default {
        error "floorplan: no host column $::env(CANCAN_HOST_COLUMN)"
    }
}

proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Logic cones behind the data inputs of the given registers, up to the
# registers that feed them
proc add_cones {members_name registers} {
    upvar $members_name members
    set added 0
    set front $registers
    while {[llength $front]} {
        set front [lassign $front inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {[is_register $source] || [dict exists $members [$source getName]]} continue
                dict set members [$source getName] $source
                lappend front $source
                incr added
            }
        }
    }
    return $added
}

proc um2 {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

proc fence {name boxes insts} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
}

if {$host_box ne ""} {
# Members by name: the tables, the rest of the register block and the lane
# fronts' registers
set tables {}
set members {}
set read_registers {}
set front_registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_host.u_regs.u_tables.* $name]} {
        dict set tables $name $inst
    } elseif {[string match u_host.u_regs.* $name]} {
        dict set members $name $inst
        if {[string match u_host.u_regs.ack_rdata* $name]} {
            lappend read_registers $inst
        }
    } elseif {[regexp {^g_lane\\\[\d\\\]\.u_front\.} $name]} {
        dict set members $name $inst
        lappend front_registers $inst
    }
}
set register_count [expr {[dict size $members] - [llength $front_registers]}]
set mux_count [add_cones members $read_registers]
set lookup_count [add_cones members $front_registers]

# The tables' flops sit behind 64 clock gates. Held to the rows near the
# clock trunk, their gated branches stay as short as the others; the rest of
# the column takes the multiplexers, the fronts and the control registers.
# The detailed placer takes two regions on one box for a conflict, so
# tables that share the column join its region.
if {$table_boxes eq [list $host_box]} {
    fence host [list $host_box] [concat [dict values $members] [dict values $tables]]
} else {
    fence host [list $host_box] [dict values $members]
    fence host_tables $table_boxes [dict values $tables]
}

puts [format "Host region: %d registers and %d cells of the read multiplexer, %d front registers and %d cells of their lookups, %.1f um2, in x %.2f to %.2f um" \
    $register_count $mux_count [llength $front_registers] $lookup_count [um2 [dict values $members]] [lindex $host_box 0] [lindex $host_box 2]]
puts [format "Table region: %d cells, %.1f um2, in %s" [dict size $tables] [um2 [dict values $tables]] \
    [join [lmap box $table_boxes { format "x %.2f to %.2f, y %.2f to %.2f um" [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3] }] " and "]]
}

# The AHB slave stays by its pins in the west column, so its hclk flops
# keep together there, with the spare flops that take hclk.
if {!$::env(CANCAN_SLAVE_WEST)} return
set slave {}
foreach inst [$block getInsts] {
    if {[string match u_host.u_ahb.* [$inst getName]]} {
        lappend slave $inst
    }
}
fence host_slave [list [list $core_x0 $core_y0 $lane0_x0 $core_y1]] $slave
puts [format "Slave region: %d cells, %.1f um2, in x %.2f to %.2f um" [llength $slave] [um2 $slave] $core_x0 $lane0_x0]
