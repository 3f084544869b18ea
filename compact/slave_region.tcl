# AHB slave in the west column
#
# The slave's flops are the only hclk flops of the design. Held by their pins
# in the west column, they stay together, and the spare clusters there take
# hclk flops. Left to the placer, they spread along the path to the host's
# registers in the hub, and in five of sixteen trial placements no cluster had a
# majority of hclk flops around it.

set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set slave {}
set area 0.0
foreach inst [$block getInsts] {
    if {[string match u_host.u_ahb.* [$inst getName]]} {
        lappend slave $inst
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}

set region [odb::dbRegion_create $block host_slave]
odb::dbBox_create $region [ord::microns_to_dbu $core_x0] [ord::microns_to_dbu $core_y0] \
    [ord::microns_to_dbu $lane0_x0] [ord::microns_to_dbu $core_y1]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region host_slave]
foreach inst $slave {
    $group addInst $inst
}
puts [format "Slave region: %d cells, %.1f um2, in x %.2f to %.2f um" [llength $slave] $area $core_x0 $lane0_x0]
