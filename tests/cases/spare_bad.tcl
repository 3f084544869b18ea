# Bad inputs of the spare check: a cluster taken out, or a spare gate's output
# tied into the logic

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] spares plan.tcl]

foreach name {ODB_FILE OUT_ODB BAD} {
    if {![info exists ::env($name)]} {
        error "spare_bad: $name is not set"
    }
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Dont-touch cells and nets refuse new connections, so the flag is lifted
# for the edit and set again after it.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
}

switch $::env(BAD) {
    cluster_removed {
        # The first cluster in the hub's first pin channel goes. Its flops
        # are taken out of their chains, so that the chains stay whole.
        set channel [lsearch -inline -index 0 [spare_areas $block] hub_channel_0]
        lassign $channel - x0 y0 x1 y1
        set cluster ""
        foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
            if {![regexp {^spare_c(\d+)_tielo$} [$inst getName]]} continue
            lassign [lmap value [centre $inst] { ord::dbu_to_microns $value }] x y
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                regexp {^(spare_c\d+)_} [$inst getName] -> cluster
                break
            }
        }
        if {$cluster eq ""} {
            error "spare_bad: no cluster in hub_channel_0"
        }
        set doomed [lmap inst [$block getInsts] { expr {[string match ${cluster}_* [$inst getName]] ? $inst : [continue]} }]

        set nets {}
        foreach inst $doomed {
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                set link [[$inst findITerm SI] getNet]
                set output [[$inst findITerm QN] getNet]
                if {$output ne "NULL"} {
                    foreach iterm [$output getITerms] {
                        if {[$iterm getInst] ne $inst} { reconnect $iterm $link }
                    }
                }
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} { lappend nets $net }
            }
        }
        set nets [lsort -unique $nets]
        foreach net $nets { $net setDoNotTouch 0 }
        foreach inst $doomed {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
        foreach net $nets { odb::dbNet_destroy $net }
        puts "spare_bad: $cluster removed, [llength $doomed] cells and [llength $nets] nets"
    }
    output_connected {
        # spare_c00_inv0/Y joins the input net of the nearest logic gate.
        set spare [$block findInst spare_c00_inv0]
        if {$spare eq "NULL"} {
            error "spare_bad: no spare_c00_inv0"
        }
        lassign [centre $spare] spare_x spare_y
        set best ""
        foreach inst [$block getInsts] {
            if {![spare_is_logic $inst] || [[$inst getMaster] isSequential]} continue
            lassign [centre $inst] x y
            set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
            if {$best ne "" && $distance >= [lindex $best 0]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
                set driven 0
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { set driven 1 }
                }
                if {$driven} {
                    set best [list $distance $iterm $net]
                    break
                }
            }
        }
        if {$best eq ""} {
            error "spare_bad: no logic input net near spare_c00_inv0"
        }
        lassign $best - iterm net
        reconnect [$spare findITerm Y] $net
        puts "spare_bad: spare_c00_inv0/Y on [$net getName], the input net of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    default {
        error "spare_bad: BAD is cluster_removed or output_connected, not $::env(BAD)"
    }
}

write_db $::env(OUT_ODB)
