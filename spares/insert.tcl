# Spare clusters of the production base, placed after global placement and
# ahead of detailed placement and fill

set spare_dir [file dirname [file normalize [info script]]]
source $spare_dir/plan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set areas [spare_areas $block]
set work $::env(RESULTS_DIR)/spares
file mkdir $work

# Logic cells by area
set handle [open $work/areas.txt w]
foreach area $areas { puts $handle $area }
close $handle

set handle [open $work/cells.txt w]
foreach inst [$block getInsts] {
    if {![spare_is_logic $inst]} continue
    set bbox [$inst getBBox]
    set x [expr {[spare_um [expr {[$bbox xMin] + [$bbox xMax]}]] / 2.0}]
    set y [expr {[spare_um [expr {[$bbox yMin] + [$bbox yMax]}]] / 2.0}]
    set area [spare_area_of $areas $x $y]

    # Global placement may leave a cell over a macro; it counts at the
    # nearest point of the nearest area, where legalization will put it.
    if {$area eq ""} {
        set best ""
        foreach candidate $areas {
            lassign $candidate name ax0 ay0 ax1 ay1
            set near_x [expr {min(max($x, $ax0), $ax1)}]
            set near_y [expr {min(max($y, $ay0), $ay1)}]
            set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set area $candidate
                set clamped [list $near_x $near_y]
            }
        }
        lassign $clamped x y
    }
    set reach [lindex $area 5]
    if {[spare_is_tight [$inst getName]]} { set reach $::spare_reach_near }
    puts $handle [format "%.3f %.3f %.1f %s" $x $y $reach [lindex $area 0]]
}
close $handle

# SPARE_TIGHT_MARGIN, where set, widens the cover of tight registers in the
# areas of the far reach by that many um.
set site_options [list --clusters $::spare_clusters]
if {[info exists ::env(SPARE_TIGHT_MARGIN)] && $::env(SPARE_TIGHT_MARGIN) != 0} {
    lappend site_options --tight-margin $::env(SPARE_TIGHT_MARGIN)
}
puts [exec python3 $spare_dir/sites.py $work/cells.txt $work/areas.txt $work/sites.txt {*}$site_options]

# Scan flops by clock
# Each clock is followed from its port through the clock gates.
proc spare_clock_flops {block port} {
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

set domain_flops {}
foreach clock {clk hclk} {
    foreach inst [spare_clock_flops $block $clock] {
        lassign [$inst getLocation] x y
        lappend domain_flops [list $x $y $clock $inst]
    }
}

proc spare_nearest_flops {flops x y count} {
    set keyed [lmap flop $flops {
        list [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}] $flop
    }]
    lmap entry [lrange [lsort -integer -index 0 $keyed] 0 [expr {$count - 1}]] { lindex $entry 1 }
}

# Cluster cells
# The cells sit in rows of about 3 um centered on the site, unlegalized;
# detailed placement puts them on sites.
proc spare_cell {block master name x y} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "spares: can't create $name of $master" }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_pins {A A1 A2 B B1 B2 C D SI SE}
set cluster 0
set created 0
set hclk_clusters 0
set handle [open $work/sites.txt]
set sites [split [string trim [read $handle]] \n]
close $handle

foreach site $sites {
    lassign $site site_x site_y area
    set name [format spare_c%02d $cluster]
    set x [ord::microns_to_dbu $site_x]
    set y [expr {([ord::microns_to_dbu $site_y] / $row_height) * $row_height}]

    set tie [spare_cell $block $::spare_tie_master ${name}_tielo $x $y]
    set tie_net [odb::dbNet_create $block ${name}_tie]
    [$tie findITerm L] connect $tie_net
    $tie setDoNotTouch 1
    incr created

    # Spare flops take the clock of most of the flops around them.
    set near [spare_nearest_flops $domain_flops $x $y 16]
    set hclk_count [llength [lsearch -all -index 2 $near hclk]]
    set clock [expr {$hclk_count * 2 > [llength $near] ? "hclk" : "clk"}]
    if {$clock eq "hclk"} { incr hclk_clusters }
    set neighbour ""
    foreach flop $near {
        if {[lindex $flop 2] eq $clock && ![string match *sync.u_second [[lindex $flop 3] getName]]} {
            set neighbour [lindex $flop 3]
            break
        }
    }
    if {$neighbour eq ""} { error "spares: no $clock scan flop near $name" }

    set row_width [ord::microns_to_dbu 3.0]
    set x [expr {$x - $row_width / 2}]
    set y [expr {$y - $row_height}]
    set offset 0
    set row 0
    foreach {kind master count} $::spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            set cell_x [expr {$x + $offset}]
            set cell_y [expr {$y + $row * $row_height}]
            set inst [spare_cell $block $master ${name}_$kind$index $cell_x $cell_y]
            incr offset [[$inst getMaster] getWidth]
            if {$offset > $row_width} {
                set offset 0
                incr row
            }
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isInputSignal] && [lsearch -exact $tie_pins $pin] >= 0} {
                    $iterm connect $tie_net
                }
            }
            if {$kind ne "ff"} {
                $inst setDoNotTouch 1
            }
            incr created
        }
    }

    # Flops: clock from the port's net, ahead of the tree; spliced into the
    # chain in front of the nearest scan flop of their clock, with its enable
    set clock_net [[$block findBTerm $clock] getNet]
    set enable [[$neighbour findITerm SE] getNet]
    set link [[$neighbour findITerm SI] getNet]
    foreach index {0 1} {
        set flop [$block findInst ${name}_ff$index]
        foreach pin {SI SE} { [$flop findITerm $pin] disconnect }
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm SE] connect $enable
        [$flop findITerm SI] connect $link
        set link [odb::dbNet_create $block ${name}_ff${index}_qn]
        [$flop findITerm QN] connect $link
    }
    set si [$neighbour findITerm SI]
    $si disconnect
    $si connect $link
    $tie_net setDoNotTouch 1
    incr cluster
}
global_connect

if {$hclk_clusters == 0} {
    error "spares: no cluster took hclk flops"
}
puts "Spares: $cluster clusters, $created cells, spare flops on hclk in $hclk_clusters clusters"
