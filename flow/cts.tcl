# Clock tree of cancan_sde, ahead of the tree builder

set db [ord::get_db]
set block [ord::get_db_block]
set core_box [$block getCoreArea]
proc dbu {microns} { ord::microns_to_dbu $microns }

# Clock wires
# The platform's estimate for clock wires is 51 ohm/um. The trunk and the
# upper levels are routed on M5 and above, so M5's values are closer.
set_wire_rc -clock -layer M5

# SRAM clock gates
# Each SRAM has a gate of its own that drives only its clock pin. The gate
# moves into the pin channel beside that pin, at a size that drives it with a
# sharp edge. It is taken off the clock here and hung on the tree once the
# tree is built, at a point that clocks the SRAM at the early end of the
# registers' window. The tree builder would balance it against them.
set ::sram_gates {}
set sram_gate_master [$db findMaster ICGx4_ASAP7_75t_R]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue

    set macro [[lindex $loads 0] getInst]
    set pin [[lindex $loads 0] getBBox]
    set macro_box [$macro getBBox]
    set gate_width [$sram_gate_master getWidth]
    if {[$pin xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin xMax]} {
        set x [expr {[$macro_box xMin] - 2 * $gate_width}]
    } else {
        set x [expr {[$macro_box xMax] + $gate_width}]
    }
    $inst swapMaster $sram_gate_master
    $inst setLocation $x [expr {[$pin yMin] - [dbu 2.0]}]
    [$inst findITerm CLK] disconnect
    lappend ::sram_gates [$inst getName]
}

# Clock gates beside their registers
# Each other gate moves to the middle of its registers, so that its own tree
# is short. The detailed placement after the tree makes the places legal.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $::sram_gates} continue
    set x 0
    set y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
        incr count
    }
    if {$count} {
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
}

# Trunk
# A balanced trunk along the strip, in the band of rows under the SRAMs: the
# root beside the west clock pin feeds the middle of the strip, which splits
# to the middle of each half and then to four taps, one in each quarter.
# Every tap is 350 um of wire and five buffers from the root.
set core_x0 [ord::dbu_to_microns [$core_box xMin]]
set core_y0 [ord::dbu_to_microns [$core_box yMin]]
set quarter [expr {[ord::dbu_to_microns [$core_box dx]] / 4.0}]
set trunk_y [expr {$core_y0 + 59 * 0.27}]
set ::trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]

proc trunk_buffer {name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $::trunk_master $name]
    $inst setLocation [dbu [expr {round($x / 0.054) * 0.054}]] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc drive {driver net_name loads} {
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    foreach load $loads {
        [$load findITerm A] connect $net
    }
    return $net
}

set clock_pin [$block findBTerm clk]
set clock_net [$clock_pin getNet]
set sinks [lmap iterm [$clock_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]

set root [trunk_buffer clk_trunk_root [expr {$core_x0 + 1.0}] $trunk_y]
set feed [trunk_buffer clk_trunk_feed [expr {$core_x0 + $quarter}] $trunk_y]
set middle [trunk_buffer clk_trunk_middle [expr {$core_x0 + 2 * $quarter}] $trunk_y]
set west [trunk_buffer clk_trunk_west [expr {$core_x0 + $quarter}] [expr {$trunk_y + 0.54}]]
set east [trunk_buffer clk_trunk_east [expr {$core_x0 + 3 * $quarter}] $trunk_y]
set taps {}
for {set index 0} {$index < 4} {incr index} {
    lappend taps [trunk_buffer clk_tap_$index [expr {$core_x0 + ($index + 0.5) * $quarter}] [expr {$trunk_y - 0.54}]]
}

foreach iterm $sinks {
    $iterm disconnect
}
[$root findITerm A] connect $clock_net
set trunk_nets [list \
    [drive $root clk_trunk_net_0 [list $feed]] \
    [drive $feed clk_trunk_net_1 [list $middle]] \
    [drive $middle clk_trunk_net_2 [list $west $east]] \
    [drive $west clk_trunk_net_west [lrange $taps 0 1]] \
    [drive $east clk_trunk_net_east [lrange $taps 2 3]]]

# Every register and gate goes to the tap of its quarter.
set tap_nets {}
for {set index 0} {$index < 4} {incr index} {
    lappend tap_nets [drive [lindex $taps $index] clk_tap_net_$index {}]
}
foreach iterm $sinks {
    set x [lindex [[$iterm getInst] getLocation] 0]
    set index [expr {min(3, max(0, int(($x - [$core_box xMin]) / [dbu $quarter])))}]
    $iterm connect [lindex $tap_nets $index]
}
set ::clock_taps [lmap tap $taps { $tap getName }]

# The trunk keeps out of the tree builder's reach, and its wires get twice
# the width and spacing of the layer.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    $net setDoNotTouch 1
    assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach inst [concat $root $feed $middle $west $east $taps] {
    $inst setDoNotTouch 1
}

# Tree builder
# Below the taps and behind every clock gate the tree builder makes the rest
# and balances it, with the trunk held as it is. hclk, in the west column,
# gets a tree of its own from its pin. A skew limit of 0 asks for no skew on
# purpose, so that later repair leaves the tree as balanced.
set ::env(CTS_ARGS) [list -max_skew 0 -sink_clustering_enable -repair_clock_nets]

puts "Clock trunk: 4 taps [format %.1f $quarter] um apart at y [format %.2f $trunk_y], [llength $sinks] sinks on the taps, [llength $::sram_gates] SRAM gates held back"
