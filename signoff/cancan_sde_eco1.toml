include = ["signoff/cancan_sde_eco1.limits.toml", "eco/llr_scaling_frozen.toml"]
design = "eco/design_eco1.json"
patience = 3

[files]
synth = "build/eco1/synth/cancan_sde.v"
def = "build/flow/results/asap7/cancan_sde/eco1/6_final.def"
gds = "build/flow/results/asap7/cancan_sde/eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cancan_sde_func.sdc"]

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


# ECO 1 against the release 1.0 layout
# The start is release 1.0's final layout. The patch copies the fan-in cones
# of 42 changed registers (701 cells) and adds 8 registers, so the frozen
# figures were bounded from that size before the first ECO run (one of the
# 42, the slave's state[1], later proved unchanged and was dropped): the cones and
# flops, with room for repeaters on the shift nets and hold buffers on the
# new paths, the old cones that the sweep removes, no old cell resized or
# moved, and the changed nets with the neighbours that the router moves.
[frozen]
start = "build/flow/results/asap7/cancan_sde/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]

[[goal]]
figure = "cells_added"
max = 900

[[goal]]
figure = "cells_removed"
max = 800

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000

# Faults for the own checks on the ECO
# The top level's faults where they apply to the ECO layout, its views and
# the patched sources. The floorplan check reads release 1.0's placement,
# which the ECO leaves as it is, so its fault stays with the top level.
[[fault]]
name = "llr_shift_multicycle"
build = "cat tests/cases/stall_multicycle_llrcfg.sdc >> build/flow/results/asap7/cancan_sde/eco1/6_final.sdc"
command = "make eco1-stall-slack LAYOUT_AS_BUILT=1"
says = "the constraints hold multicycle paths"
needs = ["build/flow/results/asap7/cancan_sde/eco1/6_final.odb", "build/flow/results/asap7/cancan_sde/eco1/6_final.spef", "build/flow/results/asap7/cancan_sde/eco1/6_final.sdc"]

[[fault]]
name = "cut_scan_link"
build = "make eco1-fault-cut-scan-link LAYOUT_AS_BUILT=1"
command = "make eco1-scan-shift LAYOUT_AS_BUILT=1"
says = "chain 3 broken"
needs = ["build/flow/results/asap7/cancan_sde/eco1/6_final.v"]

[[fault]]
name = "skid_without_reset"
patch = "tests/cases/skid_fill_no_reset.patch"
build = "make eco1-sources"
command = "make eco1-xcheck-rtl LAYOUT_AS_BUILT=1"
says = "out_tvalid unknown"

[[fault]]
name = "shifted_liberty_arc"
build = "python3 tests/cases/shift_liberty_arc.py build/eco1/views/cancan_sde_SS.lib build/eco1/views/cancan_sde_SS.lib hready setup_rising"
command = "make eco1-views-check LAYOUT_AS_BUILT=1"
says = "FAIL"
needs = ["build/eco1/views/cancan_sde_SS.lib", "build/eco1/views/cancan_sde_FF.lib", "build/flow/results/asap7/cancan_sde/eco1/6_final.odb", "build/flow/results/asap7/cancan_sde/eco1/6_final.spef"]

[[fault]]
name = "moved_lef_pin"
build = "python3 tests/cases/move_lef_pin.py build/eco1/views/cancan_sde.lef build/eco1/views/cancan_sde.lef in_tvalid"
command = "make eco1-lef-pins LAYOUT_AS_BUILT=1"
says = "FAIL in_tvalid"
needs = ["build/eco1/views/cancan_sde.lef", "build/flow/views/cancan_sde.lef"]

[[fault]]
name = "skid_drops_cell_under_stall"
patch = "tests/cases/skid_drop_on_drain.patch"
build = "make eco1-sources"
fails = "bench"
