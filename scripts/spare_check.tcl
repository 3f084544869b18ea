# Spare clusters of the production base held to the plan

source [file join [file dirname [file dirname [file normalize [info script]]]] spares plan.tcl]

if {![info exists ::env(ODB_FILE)] || ![file readable $::env(ODB_FILE)]} {
    error "spare_check: no readable database in ODB_FILE"
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "spare_check: $::env(ODB_FILE) holds no block"
}

set ::lines {}
set ::misses {}
set ::miss_count 0
proc note {line} {
    lappend ::lines $line
    puts $line
}
proc miss {line} {
    lappend ::misses $line
    incr ::miss_count
}

# Spares used by a fix
# USED_SPARES names a file with one spare instance a line, such as a
# metal-only ECO's. Those cells may be connected and may have lost their
# dont_touch, and so may the tie nets of their clusters; the reach is
# measured to the spares still free.
set used [dict create]
set used_file ""
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
    set used_file $::env(USED_SPARES)
    if {![file readable $used_file]} {
        error "spare_check: USED_SPARES names no readable file: $used_file"
    }
    set handle [open $used_file]
    foreach line [split [read $handle] \n] {
        set name [string trim [regsub {#.*} $line ""]]
        if {$name ne ""} { dict set used $name 1 }
    }
    close $handle
    if {![dict size $used]} {
        error "spare_check: $used_file lists no spare"
    }
}
proc is_used {inst} { dict exists $::used [$inst getName] }

proc um {dbu} { format %.1f [ord::dbu_to_microns $dbu] }
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc net_name {net} { expr {$net eq "NULL" ? "none" : [$net getName]} }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Buffers, inverters and hold buffers are passed on the way back from a pin.
proc walk_back {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

proc has_port {net name} {
    expr {$net ne "NULL" && [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $name] >= 0}
}

# Clusters
set members [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_c(\d+)_(.+)$} $name -> cluster cell]} {
        miss "clusters: $name is named outside the clusters"
        continue
    }
    dict lappend members $cluster [list $cell $inst]
}

set mix [dict create]
set kinds {}
foreach {kind master count} $::spare_mix {
    dict set mix $kind [list $master $count]
    lappend kinds $kind
}

set gates {}
set flops {}
set resized_flops 0
set ties [dict create]
set spare_cells {}
set cluster_centres [dict create]
foreach cluster [lsort [dict keys $members]] {
    set prefix spare_c$cluster
    set found [dict create]
    set tie_count 0
    set x 0
    set y 0
    foreach entry [dict get $members $cluster] {
        lassign $entry cell inst
        lassign [centre $inst] cell_x cell_y
        incr x $cell_x
        incr y $cell_y
        set master [[$inst getMaster] getName]
        if {$cell eq "tielo"} {
            incr tie_count
            dict set ties $cluster $inst
            if {$master ne $::spare_tie_master} {
                miss "clusters: [$inst getName] is a $master, not a $::spare_tie_master"
            }
            continue
        }
        if {![regexp {^([a-z]+)(\d+)$} $cell -> kind index] || ![dict exists $mix $kind]} {
            miss "clusters: [$inst getName] is no kind of the mix"
            continue
        }
        lassign [dict get $mix $kind] plan_master plan_count
        if {$index >= $plan_count} {
            miss "clusters: [$inst getName] is beyond the $plan_count ${kind} cells of the mix"
        }
        # Spare flops are left free for the tree builder, so repair may size
        # them like any chain flop.
        if {$kind eq "ff" ? ![string match SDFHx*_ASAP7_75t_* $master] : $master ne $plan_master} {
            miss "clusters: [$inst getName] is a $master, not a $plan_master"
        } elseif {$master ne $plan_master} {
            incr resized_flops
        }
        dict incr found $kind
        lappend spare_cells [list $kind $inst]
        if {$kind eq "ff"} {
            lappend flops [list $cluster $inst]
        } else {
            lappend gates [list $cluster $inst]
        }
    }
    set size [llength [dict get $members $cluster]]
    dict set cluster_centres $cluster [list [expr {$x / $size}] [expr {$y / $size}]]
    if {$tie_count == 0} {
        miss "clusters: $prefix has no tie cell"
    }
    dict for {kind entry} $mix {
        set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
        if {$have != [lindex $entry 1]} {
            miss "clusters: $prefix has $have $kind cells, the mix has [lindex $entry 1]"
        }
    }
}
set cluster_count [dict size $members]
if {$cluster_count < $::spare_clusters} {
    miss "clusters: $cluster_count clusters, fewer than the plan's $::spare_clusters"
}

# Share of the standard cells
set logic {}
set standard_count 0
set standard_area 0.0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[string match spare_* [$inst getName]]} {
        incr spare_count
        set spare_area [expr {$spare_area + $area}]
    } elseif {[spare_is_logic $inst]} {
        lappend logic $inst
    } else {
        continue
    }
    incr standard_count
    set standard_area [expr {$standard_area + $area}]
}
set dbu_area [expr {double([ord::microns_to_dbu 1.0]) ** 2}]
set cell_share [expr {100.0 * $spare_count / max(1, $standard_count)}]
set area_share [expr {100.0 * $spare_area / max(1.0, $standard_area)}]
note "spare check of $::env(ODB_FILE)"
note [format "clusters: %d (plan %d), %d spare cells" $cluster_count $::spare_clusters $spare_count]
note [format "share: %.2f%% of %d standard cells (limit %.1f%%), %.2f%% of their %.1f um2 (limit %.1f%%)" \
    $cell_share $standard_count $::spare_max_cell_share \
    $area_share [expr {$standard_area / $dbu_area}] $::spare_max_area_share]
if {$cell_share > $::spare_max_cell_share} {
    miss [format "clusters: spares are %.2f%% of the standard cells, above %.1f%%" $cell_share $::spare_max_cell_share]
}
if {$area_share > $::spare_max_area_share} {
    miss [format "clusters: spares are %.2f%% of the standard-cell area, above %.1f%%" $area_share $::spare_max_area_share]
}

# Reach
# Spares are binned on a 10 um grid. Rings of bins are searched outward
# until every kind has a spare no farther than the next ring can hold.
set pitch [ord::microns_to_dbu 10.0]
set present [dict create]
foreach entry $spare_cells {
    lassign $entry kind inst
    if {[is_used $inst]} continue
    lassign [centre $inst] x y
    lappend bins([expr {$x / $pitch}],[expr {$y / $pitch}]) [list $kind $x $y [$inst getName]]
    dict set present $kind 1
}
foreach kind $kinds {
    if {![dict exists $present $kind]} {
        miss "reach: no [expr {[dict size $used] ? "free " : ""}]$kind spare in the layout"
    }
}
set core [$block getCoreArea]
set ring_limit [expr {max([$core xMax], [$core yMax]) / $pitch + 2}]

proc nearest_spares {x y} {
    global bins pitch present ring_limit
    set best [dict create]
    set bin_x [expr {$x / $pitch}]
    set bin_y [expr {$y / $pitch}]
    for {set ring 0} {$ring <= $ring_limit} {incr ring} {
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            set step [expr {abs($dx) == $ring ? 1 : 2 * $ring}]
            for {set dy -$ring} {$dy <= $ring} {incr dy $step} {
                set key [expr {$bin_x + $dx}],[expr {$bin_y + $dy}]
                if {![info exists bins($key)]} continue
                foreach spare $bins($key) {
                    lassign $spare kind spare_x spare_y name
                    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
                    if {![dict exists $best $kind] || $distance < [lindex [dict get $best $kind] 0]} {
                        dict set best $kind [list $distance $name]
                    }
                }
            }
        }
        if {[dict size $best] == [dict size $present]} {
            set bound [expr {$ring * $pitch}]
            set done 1
            dict for {kind entry} $best {
                if {[lindex $entry 0] > $bound} {
                    set done 0
                    break
                }
            }
            if {$done} break
        }
    }
    return $best
}

set areas [spare_areas $block]
foreach area $areas {
    set name [lindex $area 0]
    dict set area_stats $name [dict create cells 0 tight 0 clusters 0 slack "" worst {}]
}
dict for {cluster position} $cluster_centres {
    set area [spare_area_of $areas {*}[lmap value $position { ord::dbu_to_microns $value }]]
    if {$area ne ""} {
        dict set area_stats [lindex $area 0] clusters [expr {[dict get $area_stats [lindex $area 0] clusters] + 1}]
    }
}

set reach_misses 0
set outside 0
foreach inst $logic {
    lassign [centre $inst] x y
    set area [spare_area_of $areas [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {$area eq ""} {
        incr outside
        miss "reach: [$inst getName] at ([um $x], [um $y]) lies outside every area"
        continue
    }
    lassign $area area_name - - - - reach
    set stats [dict get $area_stats $area_name]
    dict incr stats cells
    if {[[$inst getMaster] isSequential] && [spare_is_tight [$inst getName]]} {
        set reach $::spare_reach_near
        dict incr stats tight
    }
    set reach_dbu [ord::microns_to_dbu $reach]
    set worst [dict get $stats worst]
    dict for {kind entry} [nearest_spares $x $y] {
        lassign $entry distance spare
        if {![dict exists $worst $kind] || $distance > [dict get $worst $kind]} {
            dict set worst $kind $distance
        }
        set slack [expr {$reach_dbu - $distance}]
        if {[dict get $stats slack] eq "" || $slack < [dict get $stats slack]} {
            dict set stats slack $slack
        }
        if {$distance > $reach_dbu} {
            incr reach_misses
            if {$reach_misses <= 20} {
                miss "reach: [$inst getName] in $area_name at ([um $x], [um $y]) has its nearest $kind spare $spare [um $distance] um away, reach [format %.1f $reach] um"
            } else {
                incr ::miss_count
            }
        }
    }
    dict set stats worst $worst
    dict set area_stats $area_name $stats
}
if {$reach_misses > 20} {
    lappend ::misses "reach: [expr {$reach_misses - 20}] more misses, $reach_misses in all"
}

# Hub pin channels
# The in_* pins sit over the hub's north channel edge, so each hub channel
# needs a cluster in its north half.
foreach area $areas {
    lassign $area name x0 y0 x1 y1
    if {![string match hub_channel_* $name]} continue
    set middle [ord::microns_to_dbu [expr {($y0 + $y1) / 2.0}]]
    set north 0
    dict for {cluster centre} $cluster_centres {
        lassign $centre cx cy
        if {[spare_area_of $areas [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]] eq $area && $cy >= $middle} {
            incr north
        }
    }
    if {$north == 0} {
        miss "clusters: no cluster in the north half of $name"
    } else {
        note "clusters: $north in the north half of $name"
    }
}

note ""
note [format "%-14s %6s %6s %8s %6s %6s  %s" area cells tight clusters reach slack \
    [join [lmap kind $kinds { format %5s $kind }] " "]]
foreach area $areas {
    set name [lindex $area 0]
    set stats [dict get $area_stats $name]
    set slack [dict get $stats slack]
    set worst [dict get $stats worst]
    note [format "%-14s %6d %6d %8d %6.1f %6s  %s" $name [dict get $stats cells] [dict get $stats tight] \
        [dict get $stats clusters] [lindex $area 5] [expr {$slack eq "" ? "-" : [um $slack]}] \
        [join [lmap kind $kinds { format %5s [expr {[dict exists $worst $kind] ? [um [dict get $worst $kind]] : "-"}] }] " "]]
}
if {[dict size $used]} {
    note "worst distance in um from a logic cell to the nearest free spare of each kind, the used ones left out; slack is the least reach left"
} else {
    note "worst distance in um from a logic cell to the nearest spare of each kind; slack is the least reach left"
}
if {$outside} {
    note "$outside logic cells outside every area"
}

# Ties
set tie_nets [dict create]
dict for {cluster tie} $ties {
    set net [[$tie findITerm L] getNet]
    if {$net eq "NULL"} {
        miss "ties: [$tie getName] drives no net"
        continue
    }
    dict set tie_nets $cluster $net
    if {[$net getName] ne "spare_c${cluster}_tie"} {
        miss "ties: [$tie getName] drives [$net getName], not spare_c${cluster}_tie"
    }
    foreach bterm [$net getBTerms] {
        miss "ties: [$net getName] reaches port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && $inst ne $tie} {
            miss "ties: [$net getName] is also driven by [$inst getName]/[[$iterm getMTerm] getName]"
        }
        if {![string match spare_c${cluster}_* [$inst getName]]} {
            miss "ties: [$net getName] also reaches [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach entry [concat $gates $flops] {
    lassign $entry cluster inst
    if {[is_used $inst]} continue
    set net [expr {[dict exists $tie_nets $cluster] ? [dict get $tie_nets $cluster] : ""}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [[$inst getMaster] getName]] && $pin ne "D"} continue
        if {$net eq "" || [$iterm getNet] ne $net} {
            miss "ties: [$inst getName]/$pin is on [net_name [$iterm getNet]], not its own cluster's tie net"
        }
    }
}

# Open outputs
foreach entry $gates {
    set inst [lindex $entry 1]
    if {[is_used $inst]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set others [lmap other [$net getITerms] { expr {$other eq $iterm ? [continue] : "[[$other getInst] getName]/[[$other getMTerm] getName]"} }]
        lappend others {*}[lmap bterm [$net getBTerms] { $bterm getName }]
        if {[llength $others]} {
            miss "open outputs: [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName] with [llength $others] other pins ([join [lrange $others 0 2] {, }])"
        }
    }
}

# Dont touch
set used_clusters [dict create]
foreach entry [concat $gates $flops] {
    lassign $entry cluster inst
    if {[is_used $inst]} { dict set used_clusters $cluster 1 }
}
foreach entry $gates {
    set inst [lindex $entry 1]
    if {[is_used $inst]} continue
    if {![$inst isDoNotTouch]} {
        miss "dont_touch: [$inst getName] is not set"
    }
}
dict for {cluster tie} $ties {
    if {![$tie isDoNotTouch]} {
        miss "dont_touch: [$tie getName] is not set"
    }
}
dict for {cluster net} $tie_nets {
    if {[dict exists $used_clusters $cluster]} continue
    if {![$net isDoNotTouch]} {
        miss "dont_touch: net [$net getName] is not set"
    }
}
foreach entry $flops {
    set inst [lindex $entry 1]
    if {[$inst isDoNotTouch]} {
        miss "dont_touch: [$inst getName] is set, flops must stay free"
    }
}

# Placement
# Legal means on a row's site grid, in the row's orientation and clear of
# every other cell. The macros keep a halo of 1 um.
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set spacing [$row getSpacing]
    lappend rows($y) [list $x [expr {$x + [$row getSiteCount] * $spacing}] $spacing [$row getOrient]]
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        continue
    }
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] $inst]
}
set halo [ord::microns_to_dbu 1.0]
set flipped {R0 MY MX R180}
foreach entry $spare_cells {
    set inst [lindex $entry 1]
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {$status ni {PLACED FIXED LOCKED FIRM}} {
        miss "placement: $name is $status"
        continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set on_row 0
    if {[info exists rows($y0)]} {
        foreach row $rows($y0) {
            lassign $row row_x0 row_x1 spacing orient
            set orients [expr {$orient in {R0 MY} ? {R0 MY} : {MX R180}}]
            if {$x0 >= $row_x0 && $x1 <= $row_x1 && ($x0 - $row_x0) % $spacing == 0 && [$inst getOrient] in $orients} {
                set on_row 1
                break
            }
        }
    }
    if {!$on_row} {
        miss "placement: $name at ([um $x0], [um $y0]) [$inst getOrient] is not on a row site"
    }
    if {[info exists row_cells($y0)]} {
        foreach cell $row_cells($y0) {
            lassign $cell other_x0 other_x1 other
            if {$other ne $inst && $other_x0 < $x1 && $other_x1 > $x0} {
                miss "placement: $name overlaps [$other getName]"
            }
        }
    }
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {$x0 < [$macro_box xMax] + $halo && $x1 > [$macro_box xMin] - $halo &&
            $y0 < [$macro_box yMax] + $halo && $y1 > [$macro_box yMin] - $halo} {
            miss "placement: $name lies within 1 um of [$macro getName]"
        }
    }
}

# Scan chains
# Each chain is traced from its port back through the scan_mode gate and the
# link cells to scan_in.
set chain_of [dict create]
for {set index 0} {$index < 8} {incr index} {
    set port [$block findBTerm scan_out\[$index\]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        miss "flops: no port scan_out\[$index\]"
        continue
    }
    set net [walk_back [$port getNet]]
    set gate [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    if {$gate eq "" || ![string match AND2* [[$gate getMaster] getName]]} {
        miss "flops: no scan_mode gate in front of scan_out\[$index\]"
        continue
    }
    set tail [$gate findITerm A]
    if {[has_port [walk_back [$tail getNet]] scan_mode]} {
        set tail [$gate findITerm B]
    }
    set chain {}
    set net [walk_back [$tail getNet]]
    set complete 0
    while {[llength $chain] < 100000} {
        if {[has_port $net scan_in\[$index\]]} {
            set complete 1
            break
        }
        set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
        if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} break
        lappend chain $driver
        set net [walk_back [[$driver findITerm SI] getNet]]
    }
    if {!$complete} {
        miss "flops: chain $index does not trace back from scan_out\[$index\] to scan_in\[$index\]"
        continue
    }
    foreach inst $chain {
        dict set chain_of [$inst getName] $index
    }
}

# Spare flops
set clock_counts [dict create clk 0 hclk 0]
foreach entry $flops {
    set inst [lindex $entry 1]
    set name [$inst getName]
    set net [[$inst findITerm CLK] getNet]
    set root [walk_back $net]
    set clock ""
    foreach port {clk hclk} {
        if {[has_port $root $port]} { set clock $port }
    }
    if {$clock ne ""} {
        dict incr clock_counts $clock
    } else {
        set driver [expr {$root eq "NULL" ? "" : [driver_of $root]}]
        if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
            miss "flops: $name is clocked through the clock gate [$driver getName]"
        } else {
            miss "flops: $name/CLK on [net_name $net] does not trace back to clk or hclk"
        }
    }
    if {![dict exists $chain_of $name]} {
        miss "flops: $name is in no traced scan chain"
    } elseif {$clock ne ""} {
        set index [dict get $chain_of $name]
        if {($clock eq "hclk") != ($index == 7)} {
            miss "flops: $name on $clock is in chain $index"
        }
    }
    set enable [[$inst findITerm SE] getNet]
    if {![has_port [walk_back $enable] scan_en]} {
        miss "flops: $name/SE on [net_name $enable] does not trace back to scan_en"
    }
}
note [format "spare flops: %d (%d on clk, %d on hclk), %d in traced chains, %d sized up by repair" [llength $flops] \
    [dict get $clock_counts clk] [dict get $clock_counts hclk] \
    [llength [lmap entry $flops { expr {[dict exists $chain_of [[lindex $entry 1] getName]] ? 1 : [continue]} }]] \
    $resized_flops]

# Used spares
# Each listed spare must be one of the clusters' cells and must be in use: a
# gate with its output on a net, a flop with its D off the tie net.
if {[dict size $used]} {
    set spare_of [dict create]
    foreach entry [concat $gates $flops] {
        lassign $entry cluster inst
        dict set spare_of [$inst getName] [list $cluster $inst]
    }
    note ""
    note "used: [dict size $used] spares listed in $used_file"
    foreach name [lsort -dictionary [dict keys $used]] {
        if {![dict exists $spare_of $name]} {
            miss "used: $name is listed, but no spare gate or flop of a cluster has that name"
            continue
        }
        lassign [dict get $spare_of $name] cluster inst
        set tie [expr {[dict exists $tie_nets $cluster] ? [dict get $tie_nets $cluster] : ""}]
        set inputs {}
        set outputs {}
        set connected 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                if {[string match SDFH* [[$inst getMaster] getName]] && $pin ne "D"} continue
                lappend inputs "$pin [net_name $net]"
                if {$net ne "NULL" && $net ne $tie} { set connected 1 }
            } elseif {[$iterm isOutputSignal]} {
                lappend outputs "$pin [net_name $net]"
                if {$net ne "NULL" && ![string match SDFH* [[$inst getMaster] getName]]} { set connected 1 }
            }
        }
        note [format "used: %-18s %-22s in %s; out %s" $name [[$inst getMaster] getName] \
            [join $inputs ", "] [join $outputs ", "]]
        if {!$connected} {
            miss "used: $name is listed, but it is still free"
        }
    }
}

# Verdict
note ""
foreach line $::misses { note $line }
if {$::miss_count} {
    note "SPARE CHECK FAIL: $::miss_count misses"
} else {
    note "SPARE CHECK PASS"
}
if {[info exists ::env(REPORT)]} {
    set handle [open $::env(REPORT) w]
    puts $handle [join $::lines \n]
    close $handle
}
if {$::miss_count} {
    exit 1
}
