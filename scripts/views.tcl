# One hand-off view: LEF abstract, SDC of one mode or Liberty at one corner

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)

switch -- $::env(VIEW) {
    .lef {
        write_abstract_lef -bloat_occupied_layers $::env(OUT)
    }
    .sdc {
        set ::clock_tree_built 1
        read_sdc $::env(SDC_FILE)
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp $::env(OUT)
    }
    .lib {
        # The port drivers are left out of the model, or every arc would
        # carry the input driver's delay once more at the top.
        rename set_driving_cell {}
        proc set_driving_cell {args} {}
        set ::clock_tree_built 1
        read_sdc $::env(SDC_FILE)
        set_propagated_clock [all_clocks]
        read_spef $::env(SPEF_FILE)
        write_timing_model -library_name cancan_sde_$::env(CORNER) -cell_name cancan_sde $::env(OUT)
    }
}
