# Timing ECO on the routed database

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

# The timer takes an extraction only through SPEF.
proc extracted_slack {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(REPORTS_DIR)/eco.spef
    read_spef $::env(REPORTS_DIR)/eco.spef
    list [sta::worst_slack -max] [sta::worst_slack -min]
}

# Each round repairs on the extracted wires, then routes again. The router
# takes well under a minute here, so every signal net is routed afresh
# rather than patched, which also keeps the supply mesh and fill out of it.
set hold_margin 5
lassign [extracted_slack] setup hold
puts [format "ECO start: setup %.1f ps, hold %.1f ps" $setup $hold]
set round 0
while {($setup < 0 || $hold < 0) && $round < 2} {
    incr round
    remove_fillers
    repair_timing -setup_margin 0 -hold_margin $hold_margin -repair_tns 100
    detailed_placement
    global_connect

    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -congestion_iterations 30
    detailed_route -droute_end_iter 64 -output_drc $::env(REPORTS_DIR)/eco_drc_$round.rpt
    filler_placement $fill_cells
    global_connect

    lassign [extracted_slack] setup hold
    puts [format "ECO round %d: setup %.1f ps, hold %.1f ps" $round $setup $hold]
}

write_db $::env(ECO_ODB)
