# One hand-off view: LEF abstract, SDC of one mode or Liberty at one corner

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)

# The port budgets count from the register at the tree's mean arrival, which
# the timer picks as it reads the constraints. WIRES_FIRST = 1 reads the
# extraction ahead of them, so that the pick is made with the wires in; the
# views of releases 1.0 to 2.0 were written without it.
set wires_first [expr {[info exists ::env(WIRES_FIRST)] && $::env(WIRES_FIRST)}]
if {$wires_first && $::env(VIEW) ne ".lef"} {
    read_spef $::env(SPEF_FILE)
}

switch -- $::env(VIEW) {
    .lef {
        write_abstract_lef -bloat_occupied_layers $::env(OUT)

        # The abstract obstructs every layer over the whole outline. M9
        # holds nothing but the supply straps, which are the pins, so its
        # obstruction is taken out: the top may route on M9 between them.
        set file [open $::env(OUT)]
        set text [read $file]
        close $file
        set start [string first "\n  OBS" $text]
        set obstruction [string range $text $start end]
        regsub {\n *LAYER M9 ;\n *RECT [^;]*;} $obstruction {} obstruction
        set text [string range $text 0 [expr {$start - 1}]]$obstruction
        set file [open $::env(OUT) w]
        puts -nonewline $file $text
        close $file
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
        if {!$wires_first} {
            read_spef $::env(SPEF_FILE)
        }
        write_timing_model -library_name cancan_sde_$::env(CORNER) -cell_name cancan_sde $::env(OUT)
    }
}
