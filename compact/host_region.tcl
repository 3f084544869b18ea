# Host's registers and the table lookups in the west column
#
# On the base the host's registers (CTRL, STATUS, LLRCFG and the tables) and
# the read multiplexer in front of ack_rdata sat under the line buffers, where
# their wires ran over the capacity of the gcells. The slot's hub band is 11.6
# um lower, so they go to the widened west column beside the AHB slave.
#
# The tables' 1,024 neighbor and bitline bits feed the lane fronts' lookups
# every cycle. With the fronts left in the hub, 1,947 nets had to leave the
# column under lane 0's lo SRAM, where the router counts 1,365 tracks, so the
# fronts and their lookup multiplexers join the tables and only their
# registered outputs cross lane 0. Members sit in a region that other cells
# may share.

set west_x1 $lane0_x0
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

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

# Members by name: the register block and the lane fronts' registers
set members {}
set read_registers {}
set front_registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_host.u_regs.* $name]} {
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

set region [odb::dbRegion_create $block host_west]
odb::dbBox_create $region [ord::microns_to_dbu $core_x0] [ord::microns_to_dbu $core_y0] \
    [ord::microns_to_dbu $west_x1] [ord::microns_to_dbu $core_y1]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region host_west]
set area 0.0
foreach inst [dict values $members] {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "Host region: %d cells of the register block, %d of the read multiplexer, %d front registers and %d cells of their lookups, %.1f um2, in x %.2f to %.2f um" \
    $register_count $mux_count [llength $front_registers] $lookup_count $area $core_x0 $west_x1]
