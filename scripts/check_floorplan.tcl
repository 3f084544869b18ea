# Holds the placed design and the flow's settings to the floorplan and scan plan

set failures 0
proc check {ok text} {
    global failures
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Flow settings
set settings {}
foreach line [split [read_text $::env(FLOW_CONFIG)] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
proc setting {name} {
    global settings
    if {[dict exists $settings $name]} { dict get $settings $name } else { return "" }
}

# Slot
# A level built in a fixed slot sets CANCAN_SLOT_ROWS in its outline. Its
# die and core are then held to the slot's settings in place of the 5:1
# strip at 54%.
set outline {}
foreach line [split [read_text $::env(OUTLINE)] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set outline $name $value
    }
}
set slot [dict exists $outline CANCAN_SLOT_ROWS]
proc outline_setting {name} {
    global outline
    if {[dict exists $outline $name]} { dict get $outline $name } else { return "" }
}

# A box setting in database units, or nothing if it is not four numbers
proc outline_box {name} {
    set values [outline_setting $name]
    if {[catch {llength $values} count] || $count != 4} { return {} }
    foreach value $values {
        if {![string is double -strict $value]} { return {} }
    }
    lmap value $values { ord::microns_to_dbu $value }
}

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Outline
# The core holds the first synthesis' cells and macros at 54%, as a 5:1 strip.
if {!$slot} {
    if {![regexp {cell area ([0-9.]+) um2, macro area ([0-9.]+) um2} [read_text $::env(OUTLINE)] -> cell_area macro_area]} {
        error "check_floorplan: no areas in $::env(OUTLINE)"
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
    check [expr {abs($utilization - 54.0) <= 1.0}] [format "utilization of the first synthesis %.1f%% (54%%)" $utilization]
    set aspect [expr {$core_width / $core_height}]
    check [expr {abs($aspect - 5.0) <= 0.05}] [format "core %.2f x %.2f um, aspect %.3f (5)" $core_width $core_height $aspect]
} else {
    # Die and core equal to the slot's settings to the database unit
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    lassign [outline_box DIE_AREA] x0 y0 x1 y1
    check [expr {$x0 ne "" && [$die xMin] == $x0 && [$die yMin] == $y0 && [$die xMax] == $x1}] \
        [format "die origin (%.3f, %.3f) um, width %.3f um (DIE_AREA %s)" [um [$die xMin]] [um [$die yMin]] [um [$die dx]] [outline_setting DIE_AREA]]
    check [expr {$y0 ne "" && [$die yMin] == $y0 && [$die yMax] == $y1}] \
        [format "die height %.3f um (DIE_AREA %s)" [um [$die dy]] [outline_setting DIE_AREA]]
    set slot_rows [outline_setting CANCAN_SLOT_ROWS]
    check [expr {[string is integer -strict $slot_rows] && [$die dy] == $slot_rows * $row_height}] \
        [format "die height %.2f rows of %.3f um (CANCAN_SLOT_ROWS %s)" [expr {double([$die dy]) / $row_height}] [um $row_height] $slot_rows]
    set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    check [expr {[outline_box CORE_AREA] eq $core_box}] \
        [format "core %.3f %.3f %.3f %.3f um (CORE_AREA %s)" {*}[lmap value $core_box { um $value }] [outline_setting CORE_AREA]]

    # Rows split around the macros' halos, so they are counted by height.
    set row_ys [lsort -integer -unique [lmap row [$block getRows] { lindex [$row getOrigin] 1 }]]
    set core_rows [expr {[$core dy] / $row_height}]
    check [expr {[llength $row_ys] == $core_rows && [lindex $row_ys 0] == [$core yMin] && [lindex $row_ys end] + $row_height == [$core yMax]}] \
        "[llength $row_ys] rows from the core's south edge to its north edge ($core_rows)"
    set lane0_gap [outline_setting CANCAN_LANE0_GAP]
    check [expr {[string is double -strict $lane0_gap] && $lane0_gap >= 15.0}] "lane 0 gap $lane0_gap um (CANCAN_LANE0_GAP, 15 at least)"
}

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
        set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set placed [expr {100.0 * $placed_area / ($core_width * $core_height)}]
check [expr {$placed <= 70.0}] [format "utilization after placement %.1f%% (70%% at most)" $placed]

# Macros
# Lane SRAMs: lo turned MY so its pins face east, hi at R0 with its pins west.
# Line buffers from west to east: MY, R0, MY. All flush with the north edge.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set buffers [lmap inst $macros { expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? $inst : [continue]} }]
check [expr {[llength $macros] == 9 && [llength $buffers] == 3}] "[llength $macros] macros, [llength $buffers] of them line buffers (9 and 3)"

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set expected {}
foreach inst $buffers orientation {MY R0 MY} {
    dict set expected [$inst getName] $orientation
}
foreach inst $macros {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        regexp {(?:^|[^a-z])(lo|hi)(?:[^a-z]|$)} $name -> half
        dict set expected $name [expr {$half eq "lo" ? "MY" : "R0"}]
    }
    set orientation [$inst getOrient]
    check [expr {$orientation eq [dict get $expected $name]}] "$name turned $orientation ([dict get $expected $name])"
    set gap [expr {[$core yMax] - [[$inst getBBox] yMax]}]
    check [expr {$gap >= 0 && $gap < $row_height}] [format "%s flush with the north edge (%.3f um below it)" $name [um $gap]]
    check [expr {[$inst getPlacementStatus] in {LOCKED FIRM}}] "$name fixed ([$inst getPlacementStatus])"
}

# Pin channels
# A pin edge faces at least 15 um of logic up to the next macro or the core
# edge. Two line buffers may share one channel, but the two SRAMs of a lane
# face each other across 30 um, which also holds the staging and capture
# registers.
# In a slot the west column takes part of lane 0's gap, so lane 0's pair
# needs the 15 um of any pin edge.
proc lane_of {inst} {
    if {[regexp {lane\D{0,2}(\d)} [$inst getName] -> lane]} { return $lane }
    return ""
}
foreach inst $macros {
    set box [$inst getBBox]
    set east [expr {[$inst getOrient] eq "MY"}]
    set edge [expr {$east ? [$box xMax] : [$box xMin]}]
    set space [expr {$east ? [$core xMax] - $edge : $edge - [$core xMin]}]
    set needed 15.0
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        set gap [expr {$east ? [$other_box xMin] - $edge : $edge - [$other_box xMax]}]
        if {$gap >= 0 && $gap < $space} {
            set space $gap
            set facing [expr {([$other getOrient] eq "MY") != $east}]
            set lane_pair [expr {[[$inst getMaster] getName] eq "fakeram7_64x256" && [[$other getMaster] getName] eq "fakeram7_64x256"}]
            set narrow [expr {$slot && [lane_of $inst] eq "0"}]
            set needed [expr {$facing && $lane_pair && !$narrow ? 30.0 : 15.0}]
        }
    }
    check [expr {[um $space] >= $needed}] [format "%s pin channel %.2f um (%.0f)" [$inst getName] [um $space] $needed]
}

# Keep-outs
# No cell but taps inside a macro's halo.
set halo_x [expr {[setting MACRO_ROWS_HALO_X] eq "" ? 0 : [ord::microns_to_dbu [setting MACRO_ROWS_HALO_X]]}]
set halo_y [expr {[setting MACRO_ROWS_HALO_Y] eq "" ? 0 : [ord::microns_to_dbu [setting MACRO_ROWS_HALO_Y]]}]
check [expr {$halo_x > 0 && $halo_y > 0}] "macro halo [setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um"
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {BLOCK CORE_WELLTAP}} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
            [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            incr intruders
            if {$intruders <= 5} { puts "      [$inst getName] within the halo of [$macro getName]" }
        }
    }
}
check [expr {$intruders == 0}] "$intruders cells inside macro halos"

# Pin sides
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set hub_x0 [tcl::mathfunc::min {*}[lmap inst $buffers { [$inst getBBox] xMin }]]
set hub_x1 [$die xMax]
foreach inst $macros {
    set x [[$inst getBBox] xMin]
    if {$x > $hub_x0 && $x < $hub_x1 && [[$inst getMaster] getName] eq "fakeram7_64x256"} { set hub_x1 $x }
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin_box [$bterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[string match in_* $name]} {
        set ok [expr {[$pin_box yMax] == [$die yMax] && $x >= $hub_x0 && $x <= $hub_x1}]
    } elseif {[string match out_* $name]} {
        set ok [expr {[$pin_box yMin] == [$die yMin] && abs($x - $die_middle) <= [ord::microns_to_dbu 25]}]
    } elseif {[regexp {^(h|scan_|clk$|rst_n$)} $name]} {
        set ok [expr {[$pin_box xMin] == [$die xMin]}]
    } else {
        set ok 0
    }
    if {!$ok} { lappend misplaced $name }
}
check [expr {[llength $misplaced] == 0}] "pins on their edges: in_* north over the hub, out_* south within 25 um of the middle, the rest west ([llength $misplaced] off: [lrange $misplaced 0 5])"

# Scan
# Every flop but the reset synchronizers' is a scan flop with SE on scan_en.
set plain {}
set scan 0
set enable_nets {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan
        dict incr enable_nets [[[$inst findITerm SE] getNet] getName]
    } elseif {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
        lappend plain [$inst getName]
    }
}
check [expr {$scan > 0 && [llength $plain] == 0}] "$scan scan flops, [llength $plain] flops without scan"
set scan_en_net [[$block findBTerm scan_en] getNet]
set tree_ok 1
foreach net [dict keys $enable_nets] {
    set driver [lindex [lmap iterm [[$block findNet $net] getITerms] { expr {[$iterm isOutputSignal] ? [[$iterm getInst] getMaster] : [continue]} }] 0]
    if {$driver eq "" && $net ne [$scan_en_net getName]} { set tree_ok 0 }
}
check [expr {$tree_ok && [dict size $enable_nets] > 1}] "scan_en reaches the SE pins through a buffer tree of [dict size $enable_nets] nets"

# Chains
# Each chain is traced back from scan_out[N] to scan_in[N] through the
# scan_mode gate at its end, QN and SI, and the buffers and inverters that
# repair put on its links.
# Chains 0 to 6 hold clk flops, chain 7 hclk flops, and no chain ends on a
# synchronizer's first stage.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Repair may swap the pins of the scan_mode gate at a chain's end.
proc from_port {net port} {
    for {set depth 0} {$depth < 20} {incr depth} {
        if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} { return 1 }
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set input [lindex [lmap iterm [$driver getITerms] {
            expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} ? $iterm : [continue]}
        }] 0]
        set net [$input getNet]
    }
    return ""
}

set on_chains 0
set chain_faults {}
for {set index 0} {$index < 8} {incr index} {
    set net [[$block findBTerm scan_out\[$index\]] getNet]
    set in_name "scan_in\[$index\]"
    set flops {}
    while {$net ne "NULL" && [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $in_name] < 0} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend flops $driver
            set net [[$driver findITerm SI] getNet]
        } elseif {[string match AND2* $master]} {
            set net [[$driver findITerm A] getNet]
            if {[from_port $net scan_mode]} {
                set net [[$driver findITerm B] getNet]
            }
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    if {$net eq "NULL" || [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $in_name] < 0} {
        lappend chain_faults "chain $index does not reach back to $in_name"
    }
    foreach inst $flops {
        if {[clock_domain $inst] ne [expr {$index < 7 ? "clk" : "hclk"}]} {
            lappend chain_faults "[$inst getName] in chain $index"
        }
    }
    if {[llength $flops] && [string match *sync.u_first [[lindex $flops 0] getName]]} {
        lappend chain_faults "chain $index ends on [[lindex $flops 0] getName]"
    }
    incr on_chains [llength $flops]
}
check [expr {$on_chains == $scan && [llength $chain_faults] == 0}] "8 chains hold $on_chains of $scan scan flops ([llength $chain_faults] faults: [lrange $chain_faults 0 2])"

# Macro legality
# Each macro lies inside the die, on the manufacturing grid, and clear of
# every other macro.
set grid [expr {max(1, [[[ord::get_db] getTech] getManufacturingGrid])}]
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    if {!$inside || !$on_grid} { lappend illegal [$inst getName] }
    foreach other $macros {
        if {$other eq $inst} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            lappend illegal [$inst getName]
        }
    }
}
check [expr {[llength $illegal] == 0}] "macros inside the die, on the grid and apart ([llength $illegal] not: [lrange [lsort -unique $illegal] 0 3])"

# Supplies
# Every supply pin of every instance, macros included, is on a supply net.
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check [expr {[llength $unconnected] == 0}] "supply pins on a supply net ([llength $unconnected] not: [lrange $unconnected 0 3])"

# Threshold flavors
# At most 32% of the standard cells are SLVT; fill and taps are left out.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $name] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
check [expr {$cells > 0 && $share <= 32.0}] [format "SLVT %.1f%% of %d cells (32%% at most)" $share $cells]

# Layers
if {$slot} {
    check [expr {[setting MIN_ROUTING_LAYER] eq "M2"}] "signal routing from [setting MIN_ROUTING_LAYER] (M2)"
}
check [expr {[setting MAX_ROUTING_LAYER] eq "M7"}] "signal routing up to [setting MAX_ROUTING_LAYER] (M7)"
set supply_layers {}
set pin_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} { dict set supply_layers [[$wire getTechLayer] getName] 1 }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { dict set pin_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
check [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] "supply mesh on [lsort [dict keys $supply_layers]] (M8 and M9 among them)"
check [expr {[dict keys $pin_layers] eq "M9"}] "supply pins on [dict keys $pin_layers] (M9)"
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} { lappend high_pins [$bterm getName] }
        }
    }
}
check [expr {[llength $high_pins] == 0}] "signal pins at M7 or below ([llength $high_pins] above)"

puts "[expr {$failures ? "FLOORPLAN CHECK FAIL" : "FLOORPLAN CHECK PASS"}]: $failures failed"
exit [expr {$failures ? 1 : 0}]
