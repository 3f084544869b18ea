include = "signoff/cancan_sde_1200_eco2.limits.toml"
design = "eco/design_eco2.json"
patience = 3

[files]
synth = "build/g1200e/synth/cancan_sde.v"
def = "build/g1200e/flow/results/asap7/cancan_sde/g1200e/6_final.def"
gds = "build/g1200e/flow/results/asap7/cancan_sde/g1200e/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cancan_sde_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cancan_sde_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_ahb.req", "u_host.u_regs.ack"]
reason = "request and acknowledge of the four-phase AHB handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_host.u_ahb.u_slave_reset.u_first", "u_host.u_ahb.u_slave_reset.u_second"]
modes = ["func"]
reason = "hresetn asserts the slave reset synchronizer and is released through it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_host.u_ahb.u_core_reset.u_first", "u_host.u_ahb.u_core_reset.u_second", "u_reset_sync.u_first", "u_reset_sync.u_second"]
modes = ["func"]
reason = "rst_n asserts the core reset synchronizer, and its copy on hclk, and is released through them"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_ahb.req_write", "u_host.u_ahb.req_wdata", "u_host.u_ahb.req_addr"]
reason = "held stable while req is up; the core side takes them on the synchronized rising req"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_regs.ack_error", "u_host.u_regs.ack_rdata"]
reason = "held stable while ack is up; the slave takes them on the synchronized rising ack"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "AHB-Lite releases hresetn synchronously to hclk. The early flop is cleared by the raw hresetn on purpose, and the slave's own registers see its assertion through the synchronizer's clear, which holds for two edges before they use it"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion through the reset synchronizer's clear: every register that takes the reset does so synchronously, and the reset stays asserted for at least two edges, so a register that goes metastable on the assertion is reset on the next edge. Release is through the synchronizer"

# Structure
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the slave decodes every beat on its own, so the burst type, protection and the sequential bit of htrans are not used"

# ECO 2 against the routed base
# Only wires and vias may change. The ceiling on rerouted nets was set from
# the list of connections before the first ECO run: 9 gate outputs, the
# flop's QN, 8 tapped nets (the moved pin's old net among them) and up to 4
# tie nets make 22, and ECO 1's router moved about one neighbour for every
# two changed nets (642 for 1,229), so up to 33; 60 leaves room for nets
# that the router takes afresh after DRT-1231.
[frozen]
start = "build/g1200s/flow/results/asap7/cancan_sde/g1200s/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "the discard flag is wired from spare cells of the base in the metal and via layers alone, and the touched nets are routed again; every cell, fill included, keeps its name, master and place"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# Faults for the own checks of ECO 2
# The base's faults where they apply to the ECO's layout, views and patched
# sources, and two of the flag's own. The floorplan check reads the base's
# placement, which the ECO leaves as it is, so its fault stays with the base.
[[fault]]
name = "llr_shift_multicycle"
build = "cat tests/cases/stall_multicycle_llrcfg.sdc >> build/g1200e/flow/results/asap7/cancan_sde/g1200e/6_final.sdc"
command = "make eco2-stall-slack LAYOUT_AS_BUILT=1"
says = "the constraints hold multicycle paths"
needs = ["build/g1200e/flow/results/asap7/cancan_sde/g1200e/6_final.odb", "build/g1200e/flow/results/asap7/cancan_sde/g1200e/6_final.spef", "build/g1200e/flow/results/asap7/cancan_sde/g1200e/6_final.sdc"]

[[fault]]
name = "stall_multicycle"
build = "cat tests/cases/stall_multicycle.sdc >> build/g1200e/flow/results/asap7/cancan_sde/g1200e/6_final.sdc"
command = "make eco2-stall-slack LAYOUT_AS_BUILT=1"
says = "the constraints hold multicycle paths"
needs = ["build/g1200e/flow/results/asap7/cancan_sde/g1200e/6_final.odb", "build/g1200e/flow/results/asap7/cancan_sde/g1200e/6_final.spef", "build/g1200e/flow/results/asap7/cancan_sde/g1200e/6_final.sdc"]

[[fault]]
name = "cut_scan_link"
build = "make eco2-fault-cut-scan-link LAYOUT_AS_BUILT=1"
command = "make eco2-scan-shift LAYOUT_AS_BUILT=1"
says = "chain 3 broken"
needs = ["build/g1200e/flow/results/asap7/cancan_sde/g1200e/6_final.v", "build/g1200e/flow/reports/asap7/cancan_sde/g1200e/eco2_spares.txt"]

[[fault]]
name = "flag_without_reset"
build = "make eco2-fault-flag-without-reset LAYOUT_AS_BUILT=1"
command = "make eco2-xcheck-netlist LAYOUT_AS_BUILT=1"
says = "STATUS unknown"
needs = ["build/g1200e/flow/results/asap7/cancan_sde/g1200e/6_final.v", "build/g1200e/flow/reports/asap7/cancan_sde/g1200e/eco2_spares.txt"]

[[fault]]
name = "skid_without_reset"
patch = "tests/cases/skid_fill_no_reset.patch"
build = "make eco2-sources"
command = "make eco2-xcheck-rtl LAYOUT_AS_BUILT=1"
says = "out_tvalid unknown"

[[fault]]
name = "slvt_share"
build = "python3 tests/cases/swap_to_slvt.py build/g1200e/flow/results/asap7/cancan_sde/g1200e/6_final.def build/g1200e/flow/results/asap7/cancan_sde/g1200e/6_final.def 0.40"
command = "make eco2-vt-share LAYOUT_AS_BUILT=1"
says = "VT SHARE FAIL"
needs = ["build/g1200e/flow/results/asap7/cancan_sde/g1200e/6_final.def"]

[[fault]]
name = "shifted_liberty_arc"
build = "python3 tests/cases/shift_liberty_arc.py build/g1200e/views/cancan_sde_SS.lib build/g1200e/views/cancan_sde_SS.lib hready setup_rising"
command = "make eco2-views-check LAYOUT_AS_BUILT=1"
says = "FAIL"
needs = ["build/g1200e/views/cancan_sde_SS.lib", "build/g1200e/views/cancan_sde_FF.lib", "build/g1200e/flow/results/asap7/cancan_sde/g1200e/6_final.odb", "build/g1200e/flow/results/asap7/cancan_sde/g1200e/6_final.spef"]

[[fault]]
name = "pin_one_track_off"
build = "python3 tests/cases/shift_lef_pin_track.py build/g1200e/views/cancan_sde.lef build/g1200e/views/cancan_sde.lef in_tvalid"
command = "make eco2-lef-pins LAYOUT_AS_BUILT=1"
says = "FAIL in_tvalid"
needs = ["build/g1200e/views/cancan_sde.lef", "build/g1200s/views/cancan_sde.lef"]

[[fault]]
name = "skid_drops_cell_under_stall"
patch = "tests/cases/skid_drop_on_drain.patch"
build = "make eco2-sources"
fails = "bench"

[[fault]]
name = "spare_output_connected"
build = "make eco2-fault-output-connected LAYOUT_AS_BUILT=1"
command = "make eco2-spare-check LAYOUT_AS_BUILT=1"
says = "SPARE CHECK FAIL"
needs = ["build/g1200e/flow/results/asap7/cancan_sde/g1200e/6_final.odb", "build/g1200e/flow/reports/asap7/cancan_sde/g1200e/eco2_spares.txt"]
