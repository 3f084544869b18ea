# Scan flops for cancan_sde: mux-D, swapped in after the floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# scan_en drives every SE pin. The repair steps build its buffer tree, since
# the flow times it as a clk input.
set scan_en [$block findBTerm scan_en]
set enable_net [$scan_en getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $scan_en connect $enable_net
}

# SI is tied low until the chains are stitched after global placement. One
# tie cell serves 16 flops of neighboring names, which mostly share a module.
# The tie nets are held as they are, or repair gives every SI a tie cell of
# its own (8,000 more cells) only to have stitching remove them again.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_group 16
set tie_net NULL
set tie_nets {}
set tied 0

# DFFHQNx1 to x3 have SDFH twins with the same drive. The asynchronous-reset
# flops of the reset synchronizers have none and stay as they are.
set swapped 0
set names [lsort -dictionary [lmap inst [$block getInsts] { $inst getName }]]
foreach name $names {
    set inst [$block findInst $name]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavor]} {
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavor] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $enable_net

    if {$tied % $tie_group == 0} {
        set tie_net [odb::dbNet_create $block scan_tie_[expr {$tied / $tie_group}]]
        set tie [odb::dbInst_create $block $tie_master scan_tie_[expr {$tied / $tie_group}]]
        [$tie findITerm L] connect $tie_net
        lappend tie_nets $tie_net
    }
    [$scan_flop findITerm SI] connect $tie_net
    incr tied
    incr swapped
}

foreach net $tie_nets {
    $net setDoNotTouch 1
}

# Flops left without a scan twin
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
        lappend left "[$inst getName] ($master)"
    }
}
puts "Scan: $swapped flops swapped to SDFH, [expr {($tied + $tie_group - 1) / $tie_group}] tie cells on SI"
if {[llength $left]} {
    error "scan: [llength $left] flops have no scan twin: [lrange $left 0 9]"
}
