# Synthesis of the 1.2 GHz grade of cancan_sde at the slow corner; tools/grade.mk
# gives the inputs. Release 1.0's script (tools/synth.tcl) with one change: at
# 833 ps the first build missed the clock by 3.4% by its own estimate of the
# layout (FLOW-044), so the grade builds at high effort.

set out [lindex $argv 0]
file mkdir $out $out/stages

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first library sets the units, so a cell library comes first and the
# macros' views last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Cells
# DFFHQx4 has no scan twin, the x1p and xp sizes crowd the pins, and scan
# flops and clock gates are placed later or by hand only.
set_dont_use {*DFFHQx4_ASAP7* *DFFLQx4_ASAP7* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL*}

# Registers
# Every register of the RTL stays, with its stored polarity, so that the
# netlist pairs register by register with the RTL in equivalence and sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Lane count: the RTL's default of three, unless LANES is set (2 or 3)
set parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    lappend parameters -parameter LANES=$::env(LANES)
}
read_rtl -top cancan_sde {*}$parameters $::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Clock gates
# The RTL places every ICG behind its wrapper. They stay as placed, also
# those whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICGx*}]

synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/cancan_sde.v
