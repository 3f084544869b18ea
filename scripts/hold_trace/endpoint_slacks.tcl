# Hold slack of every endpoint at one corner, with the port references fixed
# LIBS, LEFS, DEF, SPEF, SDC, OUT

foreach lib $::env(LIBS) { read_liberty $lib }
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set out [open $::env(OUT) w]
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    puts $out [format "%s\t%.4f\t%s" [get_full_name [get_property $path_end endpoint]] \
        [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]]]
}
close $out
