include = "signoff/cancan_sde_1200_compact.limits.toml"
design = "compact/design_compact.json"
patience = 3

[files]
synth = "build/g1200c/flow/results/asap7/cancan_sde/g1200c/1_2_yosys.v"
def = "build/g1200c/flow/results/asap7/cancan_sde/g1200c/6_final.def"
gds = "build/g1200c/flow/results/asap7/cancan_sde/g1200c/6_final.gds"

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
from = ["u_host.u_ahb.req_write", "u_host.u_ahb.req_wdata", "u_host.u_ahb.req_addr", "u_host.u_ahb.req_unlock"]
reason = "held stable while req is up and until the core can no longer copy them. The core copies them on its synchronized req, which falls within three clk edges (2.5 ns) of req. The slave changes them only while req is low, either after the core has answered or, where a reset of either side dropped req, at least two hclk edges (4 ns) after the drop. The slave's reset changes none of them, so a request that the core copies after req has fallen, an unlock included, is the one that the slave raised"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_regs.ack_error", "u_host.u_regs.ack_rdata"]
reason = "held stable while ack is up; the slave takes them on its synchronized ack. A core reset drops ack, and the core answers again, with new values, at the fourth clk edge after rst_n falls at the earliest (over 2.5 ns later). The slave ends an access OKAY only on values that it took by the first hclk edge after the fall (the second when the fall is close to an edge, about 2 ns after it), and ends a later one with ERROR, using none of them"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "AHB-Lite releases hresetn synchronously to hclk. The early flop is cleared asynchronously by the raw hresetn on purpose, with its release timed to hclk as a recovery check, and the slave's other registers see the assertion only through the synchronizer's clear, which holds for two edges, so a register that goes metastable on the assertion is reset on the next edge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion through the core's reset synchronizer: every clk register that takes the reset does so synchronously, and the reset stays asserted for at least two edges, so a register that goes metastable on the assertion is reset on the next edge. The clock gates that it forces open drive only such registers and state that the reset discards; the gates of the tables and SRAMs that it keeps take no term of it. On hclk the copy of the synchronizer is read only through a two-flop synchronizer. Release is through the synchronizers"

# Structure
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the slave decodes every beat on its own, so the burst type, protection and the sequential bit of htrans are not used"

# Outline
# The slot replaces the 5:1 outline for this level alone. It is fixed at
# 400.41 x 70.20 um (28,108.8 um2), so the die may not grow past it.
[[goal]]
figure = "die_area_um2"
max = 28110

# Faults for the own checks of the derivative
# The base's faults on the derivative's layout, views and sources, the flag's
# flop off its reset, and two of the slot's own: a die one row taller than
# the slot, and pins that leave release 2.1's places.
[[fault]]
name = "llr_shift_multicycle"
build = "cat tests/cases/stall_multicycle_llrcfg.sdc >> build/g1200c/flow/results/asap7/cancan_sde/g1200c/6_final.sdc"
command = "make compact-stall-slack LAYOUT_AS_BUILT=1"
says = "the constraints hold multicycle paths"
needs = ["build/g1200c/flow/results/asap7/cancan_sde/g1200c/6_final.odb", "build/g1200c/flow/results/asap7/cancan_sde/g1200c/6_final.spef", "build/g1200c/flow/results/asap7/cancan_sde/g1200c/6_final.sdc"]

[[fault]]
name = "stall_multicycle"
build = "cat tests/cases/stall_multicycle.sdc >> build/g1200c/flow/results/asap7/cancan_sde/g1200c/6_final.sdc"
command = "make compact-stall-slack LAYOUT_AS_BUILT=1"
says = "the constraints hold multicycle paths"
needs = ["build/g1200c/flow/results/asap7/cancan_sde/g1200c/6_final.odb", "build/g1200c/flow/results/asap7/cancan_sde/g1200c/6_final.spef", "build/g1200c/flow/results/asap7/cancan_sde/g1200c/6_final.sdc"]

[[fault]]
name = "cut_scan_link"
build = "make compact-fault-cut-scan-link LAYOUT_AS_BUILT=1"
command = "make compact-scan-shift LAYOUT_AS_BUILT=1"
says = "chain 3 broken"
needs = ["build/g1200c/flow/results/asap7/cancan_sde/g1200c/6_final.v"]

[[fault]]
name = "flag_without_reset"
build = "make compact-fault-flag-without-reset LAYOUT_AS_BUILT=1"
command = "make compact-xcheck-netlist LAYOUT_AS_BUILT=1"
says = "STATUS unknown"
needs = ["build/g1200c/flow/results/asap7/cancan_sde/g1200c/6_final.v"]

[[fault]]
name = "skid_without_reset"
patch = "tests/cases/skid_fill_no_reset.patch"
build = "make compact-sources"
command = "make compact-xcheck-rtl LAYOUT_AS_BUILT=1"
says = "out_tvalid unknown"

[[fault]]
name = "signals_on_m9"
build = "cp tests/cases/config_signal_m9.mk compact/config.mk"
command = "make compact-check-floorplan LAYOUT_AS_BUILT=1"
says = "FLOORPLAN CHECK FAIL"
needs = ["build/g1200c/flow/results/asap7/cancan_sde/g1200c/3_place.def"]

[[fault]]
name = "die_one_row_taller"
build = "cp tests/cases/compact_outline_one_row_taller.mk compact/outline.mk"
command = "make compact-check-floorplan LAYOUT_AS_BUILT=1"
says = "FAIL  die height 70.200 um"
needs = ["build/g1200c/flow/results/asap7/cancan_sde/g1200c/3_place.def"]

[[fault]]
name = "slvt_share"
build = "python3 tests/cases/swap_to_slvt.py build/g1200c/flow/results/asap7/cancan_sde/g1200c/6_final.def build/g1200c/flow/results/asap7/cancan_sde/g1200c/6_final.def 0.40"
command = "make compact-vt-share LAYOUT_AS_BUILT=1"
says = "VT SHARE FAIL"
needs = ["build/g1200c/flow/results/asap7/cancan_sde/g1200c/6_final.def"]

[[fault]]
name = "shifted_liberty_arc"
build = "python3 tests/cases/shift_liberty_arc.py build/g1200c/views/cancan_sde_SS.lib build/g1200c/views/cancan_sde_SS.lib hready setup_rising"
command = "make compact-views-check LAYOUT_AS_BUILT=1"
says = "FAIL"
needs = ["build/g1200c/views/cancan_sde_SS.lib", "build/g1200c/views/cancan_sde_FF.lib", "build/g1200c/flow/results/asap7/cancan_sde/g1200c/6_final.odb", "build/g1200c/flow/results/asap7/cancan_sde/g1200c/6_final.spef"]

[[fault]]
name = "pin_one_track_off"
build = "python3 tests/cases/shift_lef_pin_track.py build/g1200c/views/cancan_sde.lef build/g1200c/views/cancan_sde.lef in_tvalid"
command = "make compact-lef-pins LAYOUT_AS_BUILT=1"
says = "FAIL in_tvalid"
needs = ["build/g1200c/views/cancan_sde.lef", "build/g1200s/views/cancan_sde.lef"]

[[fault]]
name = "west_pins_swapped"
build = "python3 tests/cases/swap_lef_pins.py build/g1200c/views/cancan_sde.lef build/g1200c/views/cancan_sde.lef hready hsel"
command = "make compact-lef-pins LAYOUT_AS_BUILT=1"
says = "FAIL west order"
needs = ["build/g1200c/views/cancan_sde.lef", "build/g1200s/views/cancan_sde.lef"]

[[fault]]
name = "skid_drops_cell_under_stall"
patch = "tests/cases/skid_drop_on_drain.patch"
build = "make compact-sources"
fails = "bench"

[[fault]]
name = "spare_cluster_removed"
build = "make compact-fault-cluster-removed LAYOUT_AS_BUILT=1"
command = "make compact-spare-check-placed LAYOUT_AS_BUILT=1"
says = "SPARE CHECK FAIL"
needs = ["build/g1200c/flow/results/asap7/cancan_sde/g1200c/3_place.odb"]

[[fault]]
name = "spare_output_connected"
build = "make compact-fault-output-connected LAYOUT_AS_BUILT=1"
command = "make compact-spare-check-placed LAYOUT_AS_BUILT=1"
says = "SPARE CHECK FAIL"
needs = ["build/g1200c/flow/results/asap7/cancan_sde/g1200c/3_place.odb"]
