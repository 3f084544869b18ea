# Pin sides of cancan_sde

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

proc port_names {pattern} {
    lmap port [get_ports $pattern] { get_full_name $port }
}

# Hub span
# in_* enter over the hub, from the west edge of the first line buffer to the
# first lane SRAM east of the hub.
set buffer_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend buffer_x [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
}
set hub_x0 [tcl::mathfunc::min {*}$buffer_x]
set hub_x1 [$die xMax]
foreach inst [$block getInsts] {
    set x [[$inst getBBox] xMin]
    if {[[$inst getMaster] getName] eq "fakeram7_64x256" && $x > $hub_x0 && $x < $hub_x1} {
        set hub_x1 $x
    }
}

# North: flash read path over the hub
set_io_pin_constraint -pin_names [port_names in_*] \
    -region top:[expr {double($hub_x0) / $dbu}]-[expr {double($hub_x1) / $dbu}]

# South: LDPC decoder at the middle of the strip, beside run_q and the skid
set_io_pin_constraint -pin_names [port_names out_*] \
    -region bottom:[expr {$die_middle - 20}]-[expr {$die_middle + 20}]

# West: AHB-Lite, clocks, resets and scan
set_io_pin_constraint -pin_names [concat [port_names h*] [port_names {clk rst_n}] [port_names scan_*]] \
    -region left:*
