# Spare cells of the production base: cluster mix, areas and reach

# Cluster mix
# Gates are x2 LVT (AOI21 and OAI21 come no larger than x1), because a
# metal-only fix can change neither size nor threshold. The flops are the
# chains' own kind.
set ::spare_mix {
    inv  INVx2_ASAP7_75t_L   3
    buf  BUFx2_ASAP7_75t_L   1
    nand NAND2x2_ASAP7_75t_L 2
    nor  NOR2x2_ASAP7_75t_L  2
    and  AND2x2_ASAP7_75t_L  1
    or   OR2x2_ASAP7_75t_L   1
    aoi  AOI21x1_ASAP7_75t_L 1
    oai  OAI21x1_ASAP7_75t_L 1
    xor  XOR2x2_ASAP7_75t_L  1
    dly  HB1xp67_ASAP7_75t_L 1
    ff   SDFHx1_ASAP7_75t_R  2
}
set ::spare_tie_master TIELOx1_ASAP7_75t_L
set ::spare_clusters 88

# Largest share of the standard cells (taps, fill and decaps aside) that the
# spares may take, in percent of the count and of the area. The cover at the
# reach takes 87 clusters, 3.5% of the cells and 3.0% of their area.
set ::spare_max_cell_share 4.0
set ::spare_max_area_share 3.5

# Reach, in um of Manhattan distance from a cell to the nearest spare of
# each kind
set ::spare_reach_near 15.0
set ::spare_reach_far 30.0
set ::spare_tight_registers {u_input.* u_skid.* g_lane*.u_lane.u_llr.* g_lane*.u_lane.transport_prior*}

proc spare_macros {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found
}

proc spare_um {dbu} { ord::dbu_to_microns $dbu }

# Cluster areas
# The west column, each hub pin channel, the hub's band under the line
# buffers (tables, gather, run_q and skid), and each lane's pin channel and
# adder band, from the placed macros. Pin channels get the near reach.
proc spare_areas {block} {
    set core [$block getCoreArea]
    set x0 [spare_um [$core xMin]]
    set y0 [spare_um [$core yMin]]
    set x1 [spare_um [$core xMax]]
    set y1 [spare_um [$core yMax]]
    set buffers [spare_macros $block fakeram_256x64]
    set srams [spare_macros $block fakeram7_64x256]
    if {[llength $buffers] != 3 || [llength $srams] != 6} {
        error "spares: expected 3 line buffers and 6 lane SRAMs"
    }
    set box {}
    foreach inst [concat $buffers $srams] {
        set bbox [$inst getBBox]
        lappend box [list [spare_um [$bbox xMin]] [spare_um [$bbox yMin]] [spare_um [$bbox xMax]]]
    }
    lassign [lrange $box 0 2] b0 b1 b2
    set lanes [list [lrange $box 3 4] [lrange $box 5 6] [lrange $box 7 8]]
    set near $::spare_reach_near
    set far $::spare_reach_far

    set areas {}
    set west_x1 [lindex $lanes 0 0 0]
    lappend areas [list west $x0 $y0 $west_x1 $y1 $far]
    set hub_x1 [lindex $lanes 1 0 0]
    lappend areas [list hub_channel_0 [lindex $b0 2] [lindex $b0 1] [lindex $b1 0] $y1 $near]
    lappend areas [list hub_channel_1 [lindex $b2 2] [lindex $b2 1] $hub_x1 $y1 $near]
    lappend areas [list hub_band [lindex $b0 0] $y0 $hub_x1 [lindex $b0 1] $far]
    foreach lane {0 1 2} {
        lassign [lindex $lanes $lane] low high
        lappend areas [list lane${lane}_channel [lindex $low 2] [lindex $low 1] [lindex $high 0] $y1 $near]
        lappend areas [list lane${lane}_band [lindex $low 0] $y0 [lindex $high 2] [lindex $low 1] $far]
    }
    return $areas
}

proc spare_area_of {areas x y} {
    foreach area $areas {
        lassign $area name ax0 ay0 ax1 ay1 reach
        if {$x >= $ax0 && $x < $ax1 && $y >= $ay0 && $y < $ay1} {
            return $area
        }
    }
    return ""
}

proc spare_is_tight {name} {
    foreach pattern $::spare_tight_registers {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Logic cells: every standard cell but taps, fill and the spares themselves
proc spare_is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isEndCap] || [$master isFiller]} { return 0 }
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} { return 0 }
    if {[string match spare_* [$inst getName]]} { return 0 }
    return 1
}
