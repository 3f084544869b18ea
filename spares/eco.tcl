# Timing ECO on the routed database of the grade's production base

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set fill_cells {}
foreach flavor {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}
source $::env(ROUTE_TCL)
set block [ord::get_db_block]

# The timer takes an extraction only through SPEF. The constraints are read
# again once the wires are in, because the port budgets count from the
# register at the tree's mean arrival, which the timer picks when it reads
# them: picked on a tree without wires it sat 6 ps off sign-off's at FF.
proc extracted_slack {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(REPORTS_DIR)/eco.spef
    read_spef $::env(REPORTS_DIR)/eco.spef
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    list [worst_slack -max -corner slow] [worst_slack -min -corner fast]
}

proc signal_nets {block} {
    lmap net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set net
    }
}

# Each pin of a net with the master, place and orientation of its cell
proc net_pins {net} {
    set pins {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        lappend pins [list [$inst getName] [[$pin getMTerm] getName] \
            [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach pin [$net getBTerms] {
        lappend pins [$pin getName]
    }
    lsort $pins
}

proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

# Hold margin
# This extraction reads hold up to 8 ps better than sign-off's at FF, so
# hold is repaired to the flow's margin of 10 ps here too.
set hold_margin $::env(HOLD_MARGIN)

lassign [extracted_slack] setup hold
set total_nets [llength [signal_nets $block]]
puts [format "ECO start: setup %.1f ps at SS, hold %.1f ps at FF, %d signal nets" \
    $setup $hold $total_nets]

# A clean layout is passed on as it is.
if {$setup >= 0 && $hold >= $hold_margin} {
    puts "ECO clean: 0 nets rerouted, 0 cells added, 0 resized, 0 moved"
    file copy -force $::env(ROUTED_ODB) $::env(ECO_ODB)
    exit 0
}

set start_time [clock seconds]
remove_fillers

# Layout before the repair
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
set unwired_before {}
foreach net [signal_nets $block] {
    dict set pins_before [$net getName] [net_pins $net]
    if {[$net getWire] eq "NULL"} {
        lappend unwired_before [$net getName]
    }
}

# Repair on the extracted wires
# Setup is kept 20 ps in hand. With release 1.0's 2 ps, the hold repair to
# 10 ps put two more hold buffers on the input stage's port paths and took
# sign-off's setup from +20.4 to +10.2 ps (run 032).
global_route -start_incremental
repair_timing -setup_margin 20 -hold_margin $hold_margin -repair_tns 100

# Hold repair can leave a few endpoints short (RSZ-0064). A delay cell in
# front of each load mends them. insert_buffer crashes unless it is given
# both names.
set hold_cell HB1xp67_ASAP7_75t_R
set patch 0
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
        -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    insert_buffer -buffer_cell $hold_cell -load_pins $pin \
        -buffer_name eco_hold_$patch -net_name eco_hold_$patch
    incr patch
}
puts "ECO hold patches: $patch"

# Legalize the changed cells alone
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $cells_before $name]} continue
    if {[cell_state $inst] ne [dict get $cells_before $name]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    lassign [dict get $cells_before $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]

# Wires of every net whose pins were added, removed or moved, and of the
# nets that the repair unwired
set rerouted 0
foreach net [signal_nets $block] {
    set name [$net getName]
    set wire [$net getWire]
    if {[dict exists $pins_before $name] && [net_pins $net] eq [dict get $pins_before $name]} {
        if {$wire ne "NULL" || $name in $unwired_before} continue
    }
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts [format "ECO changes: %d of %d signal nets rerouted, %d cells added, %d resized, %d moved, %d removed" \
    $rerouted [llength [signal_nets $block]] $added $resized $moved $removed]

global_route -end_incremental

# Detailed route of the changed nets
# On a routed block the router can stop on a pin without an access point
# (DRT-1231), also on a net that the repair left alone. Routing that net
# afresh with the others mends it.
set drc_report [file normalize $::env(REPORTS_DIR)/eco_drc.rpt]
file delete -force $drc_report
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -droute_end_iter 64 -output_drc $drc_report} message]} break
    if {$attempt > 2 || ![string match *DRT-1231* $message]
            || ![regexp {net (\S+)} $message -> net_name]} {
        puts "ECO failed: detailed_route: $message"
        exit 1
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        puts "ECO failed: detailed_route: $message"
        exit 1
    }
    puts "ECO routing $net_name afresh after DRT-1231"
    odb::dbWire_destroy [$net getWire]
    global_route -start_incremental
    global_route -end_incremental
}
if {![file exists $drc_report]} {
    puts "ECO failed: no report from detailed_route"
    exit 1
}
set report [open $drc_report]
set text [read $report]
close $report
set violations [regexp -all -line {^\s*violation type:} $text]
if {$violations == 0 && [string trim $text] ne ""} {
    puts "ECO failed: $drc_report holds lines that are no violations"
    exit 1
}

filler_placement $fill_cells
global_connect

lassign [extracted_slack] setup hold
set seconds [expr {[clock seconds] - $start_time}]
puts [format "ECO end: setup %.1f ps at SS, hold %.1f ps at FF, %d router violations, %d s" \
    $setup $hold $violations $seconds]

# One round, and a layout that misses stops the flow.
if {$setup < 0 || $hold < 0 || $violations > 0} {
    puts "ECO failed: setup, hold or routing is not clean after the round"
    exit 1
}
write_db $::env(ECO_ODB)
