# Hold buffers of a layout by the kind of path they serve

if {![info exists ::env(ODB_FILE)] || ![file readable $::env(ODB_FILE)]} {
    error "hold_buffers: no readable database in ODB_FILE"
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "hold_buffers: $::env(ODB_FILE) holds no block"
}

# Recognition
# Repair names every hold buffer holdN and builds it from a buffer cell, so
# both must hold. A holdN of any other cell means the rule no longer fits.
proc is_buffer {master} { regexp {^(BUF|HB)} $master }
set hold_buffers {}
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![is_buffer $master]} {
        error "hold_buffers: [$inst getName] is a $master, not a buffer"
    }
    lappend hold_buffers $inst
}
if {![llength $hold_buffers]} {
    error "hold_buffers: no hold buffers in $::env(ODB_FILE)"
}

# End pins
# Each buffer is followed through the buffers and inverters after it to the
# pins and ports that its chain ends at.
proc chain_ends {inst} {
    set ends {}
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            lappend ends [list port [$bterm getName] ""]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set output [lindex [lmap term [$load getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
                lappend nets [$output getNet]
            } elseif {[[$load getMaster] isBlock]} {
                lappend ends [list sram [$load getName] $pin]
            } elseif {[string match SDFH* $master] && $pin eq "SI"} {
                lappend ends [list scan [$load getName] $pin]
            } elseif {[string match scan_out_gate_* [$load getName]]} {
                lappend ends [list scan [$load getName] $pin]
            } else {
                lappend ends [list other [$load getName] $pin]
            }
        }
    }
    return $ends
}

# Kinds
# A buffer serves a scan link if every end is an SI pin or a scan_out port
# (or the scan_mode gate in front of one), an SRAM input if every end is an
# SRAM pin, and a functional path otherwise.
set counts [dict create scan {} sram {} functional {}]
set mixed 0
set unclassified {}
foreach inst $hold_buffers {
    set ends [chain_ends $inst]
    if {![llength $ends]} {
        lappend unclassified [$inst getName]
        continue
    }
    set kinds [lsort -unique [lmap end $ends {
        lassign $end kind name
        expr {$kind eq "port" ? ([string match scan_out* $name] ? "scan" : "other") : $kind}
    }]]
    if {$kinds eq "scan"} {
        dict lappend counts scan $inst
    } elseif {$kinds eq "sram"} {
        dict lappend counts sram [list $inst [lindex [lindex $ends 0] 1]]
    } else {
        dict lappend counts functional $inst
        if {[llength $kinds] > 1} { incr mixed }
    }
}

# Pin channels
# Every SRAM has its pins on one edge, which faces a channel of logic up to
# the next macro beside it or the core edge, over the macro's own height.
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
proc pin_channel {macro} {
    global core macros
    set box [$macro getBBox]
    set pin_x 0
    set pins 0
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set pin_box [$iterm getBBox]
        incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        incr pins
    }
    if {!$pins} {
        error "hold_buffers: [$macro getName] has no connected pins"
    }
    set east [expr {$pin_x / $pins > ([$box xMin] + [$box xMax]) / 2}]
    if {$east} {
        set x0 [$box xMax]
        set x1 [$core xMax]
    } else {
        set x0 [$core xMin]
        set x1 [$box xMin]
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $macro || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {$east && [$other_box xMin] >= [$box xMax]} { set x1 [expr {min($x1, [$other_box xMin])}] }
        if {!$east && [$other_box xMax] <= [$box xMin]} { set x0 [expr {max($x0, [$other_box xMax])}] }
    }
    list $x0 [$box yMin] $x1 [$box yMax]
}

set channels {}
set outside {}
foreach entry [dict get $counts sram] {
    lassign $entry inst macro_name
    if {![dict exists $channels $macro_name]} {
        dict set channels $macro_name [pin_channel [$block findInst $macro_name]]
    }
    lassign [dict get $channels $macro_name] x0 y0 x1 y1
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        dict lappend outside $macro_name [$inst getName]
    }
}

# Report
set lines {}
lappend lines "hold buffers of $::env(ODB_FILE)"
lappend lines [format "%-28s %6d" "scan link" [llength [dict get $counts scan]]]
lappend lines [format "%-28s %6d" "SRAM input" [llength [dict get $counts sram]]]
lappend lines [format "%-28s %6d" "  outside the pin channel" [llength [concat {*}[dict values $outside]]]]
lappend lines [format "%-28s %6d" "functional" [llength [dict get $counts functional]]]
lappend lines [format "%-28s %6d" "  of them mixed ends" $mixed]
lappend lines [format "%-28s %6d" "total" [llength $hold_buffers]]
foreach macro_name [lsort [dict keys $channels]] {
    set served [llength [lmap entry [dict get $counts sram] { expr {[lindex $entry 1] eq $macro_name ? 1 : [continue]} }]]
    set away [expr {[dict exists $outside $macro_name] ? [llength [dict get $outside $macro_name]] : 0}]
    lappend lines [format "  %-46s %5d, %4d outside" $macro_name $served $away]
}
foreach line $lines { puts $line }
if {[info exists ::env(REPORT)]} {
    set file [open $::env(REPORT) w]
    puts $file [join $lines \n]
    close $file
}

if {[llength $unclassified]} {
    error "hold_buffers: [llength $unclassified] buffers end nowhere ([lrange $unclassified 0 4])"
}
