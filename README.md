# Cancan-SDE

Cancan-SDE is a two-dimensional soft-detection engine for TLC NAND reads, built
as one flat ASAP7 hard macro, `cancan_sde`. It takes 4-bit soft bins from the
flash read path, 16 cells a beat, keeps three wordlines in rotating line
buffers, and turns every cell, with its four neighbors, into three page LLRs for
the LDPC decoder. Three lanes decode one cell a cycle each, and tables load over
an AHB-Lite slave on a 500 MHz fabric clock. Release 1.0 runs at 1.0625 GHz
(941 ps) and the 1.2 GHz grade of releases 2.x at 833 ps. Release 3.0 is the
grade's compact derivative: release 2.2's function in a lower slot of
400.41 x 70.20 um (level `cancan_sde_1200_compact`). Release 3.1 is that
derivative with its reset crossings mended, and release 3.2 mends a fault of
3.1's unlock request. Each was laid out anew at the same level.

<img src="runs/cancan_sde_1200_compact.png" width="480" alt="release 3.2, routed">

The picture is the routed layout of release 3.2 (run 048): the nine SRAMs
along the north edge of the lower slot, the hub with its widened east channel
between the line buffers and lane 1.

## Targets and results

Release 3.2 is signed off. From a clean checkout of 00a1d7b,
`make signoff-checks-compact` (every own check of the derivative, the reset
tests and mutants, releases 3.0 and 3.1 rebuilt equal to their hashes) and
sign-off of `cancan_sde_1200_compact` with `--record` gave SIGNOFF PASS
(run 048), and the release run on that build (run 049) passed with nothing
open. The other five levels were last signed off together in run 042, and
their sources, settings and configurations have not changed since; `make
signoff` runs all six. The slot of 400.41 x 70.20 um replaces the specification's
5:1 outline for this level alone (plan, section Compact derivative). Figures
through the SRAMs rest on their typical-only views and are estimates. The
[release notes](doc/release_notes.rst) give each release's details, the older
columns, the ECO change rows and release 3.0's closed and open items.

| target | specification | release 2.2 | release 3.2 |
|---|---|---|---|
| clock | 833 ps at SS, 0.63 V, 100 C, 5% OCV | setup +20.4 ps at SS, hold +11.9 ps at FF, func; shift +2,451.3 / +11.9 ps | 833 ps, the same corner: setup +25.6 ps at SS, hold +12.1 ps at FF (sign-off); shift +2,453.9 / +12.4 ps (`make compact-timing`) |
| fabric clock | 2 ns, asynchronous | crossings check passes | crossings check passes; the slave reads the core reset through a two-flop synchronizer, and its reset leaves the held request bits alone |
| throughput (workload, 12 wordlines) | at least 3.598 Gcell/s | 3.5997 | 3.5997 |
| latency, above beat to LLRs | at most 18 cycles | 15 | 15 |
| ready low in a bit-exact stall run | at least 30% of cycles | 58.6%, no cell lost or repeated | 58.6% (bench); the own stall run 58.6%, no cell lost or repeated |
| stall and broadcast slack, no multicycle path | at least 0 | `run_q` +153.6 ps, lane priors +77.3 ps, LLRCFG copies +180.4 ps at SS; hold +12.9 ps at FF at the least | `run_q` +147.9 ps, lane priors +70.9 ps, tables +147.9 ps, LLRCFG copies +151.6 ps at SS; hold +14.8 ps at FF at the least (`make compact-stall-slack`) |
| skew in the core domain | at most 80 ps | 74.5 ps late, 59.9 ps early at SS; 45.8 ps at FF | 71.2 ps late, 52.8 ps early at SS; 43.2 ps at FF (`make compact-skew`) |
| static IR drop, SRAMs at 2.3 mW | at most 3% per rail (the block takes 1.5%) | VDD 0.647%, VSS 0.799% (5.59 mV) at 47.6 mW | VDD 0.52%, VSS 0.51% (3.63 mV) at 48.4 mW |
| SLVT share | at most 32% of cells | 3.2% (1,452 of 45,139), LVT 15.0% | 2.3% (1,074 of 45,775), LVT 11.7% (`make compact-vt-share`) |
| signal layers | M1 to M7, M8 and M9 power | as specified; LEF pins equal release 2.1's | as specified; north and south pins at release 2.1's x, layer and size, west pins in its order, supply pins at its x (`make compact-lef-pins`) |
| outline | release 1.0's die at most, 32,760 um2 (5:1 at 54% from the first synthesis) | 400.41 x 81.81 um die (release 1.0's) with release 2.1's core, pins and base layers, frozen by the ECO's sign-off | 400.41 x 70.20 um die, 28,109 um2 (its own goal at most 28,110), 398.25 x 68.04 um core, 67.5% utilization; no region denser than release 2.1's densest (`make compact-region-check`) |
| cells | about 50,000 with LANES 2 to 3 | 45,139 cells and 3,521 taps, 10 of the 1,496 spares in use | 45,775 cells, 1,496 of them spares in 88 clusters, and 3,198 taps after routing (39,510 synthesized) |
| DRC and LVS | as sign-off judges ASAP7 | 0 router violations, drc and lvs pass | 0 router violations, drc and lvs pass |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 96.1% lines, 95.8% branches; 100% and 100%; own mutants of the flag 13 of 13, of the LLR logic 10 of 10 | 96.1% lines, 95.3% branches; 100% and 95% (19 of 20); own mutants of the flag 13 of 13, of the reset mend 11 of 11, of the held unlock bit 1 of 1 |

## Use

The project needs the machine's EDA tools (described in
[tools/README.rst](tools/README.rst)), the OpenROAD flow scripts with the ASAP7
platform, and the `signoff` command, which is the project's sign-off. The
targets of releases 1.1 to 2.1 (`eco1-`, `grade-` and `spares-`) are listed with
each release in the release notes.

| command | what it does |
|---|---|
| `make test` | the test command (run by `.ci/run`), on the design in development, the compact derivative: the patched sources first, then two parts side by side with their logs in `build/`: the derivative's sources checked equal to release 2.2's with the reset mend and the held unlock request (with the bad input that applies the LLR patch twice), sign-off's bench, coverage and mutants on them with the own mutants of the discard flag and their bad input, and the reset checks below; and the derivative's flow through placement with sign-off's early check, the floorplan check in the slot's mode, equivalence of the placed netlist, the stall-slack and spare checks, each with its bad inputs. Releases 1.0 to 2.2 are guarded by their record checks in `make signoff`; their own CI parts (`make test-bench`, `test-bench-eco1`, `test-flow`, `test-bench-grade`, `test-flow-grade`, `test-bench-spares`, `test-flow-spares`, `test-bench-eco2`) can still be run alone |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow stage by stage, under `build/flow` |
| `make views`, `make views-check`, `make lef-check` | hand-off views and their checks (see below) |
| `make stall-slack`, `make stall-slack-final`, `make skew`, `make timing` | slack of the stall and broadcast nets (placed, routed), skew in the core domain, timing by mode and corner |
| `make hold-buffers ODB_FILE=...` | hold buffers of a layout by the kind of path they serve, and those outside the SRAM pin channels |
| `make check-floorplan` | placed design and settings against the floorplan and scan targets |
| `make xcheck`, `make scan-shift`, `make stall-run` | four-state reset check, a pattern through every scan chain of the final netlist, and the stall run in the simulator (`STALL_SEED=N`) |
| `make equivalence`, `make equivalence-final` | placed and routed netlists against the RTL |
| `make eco2-sources`, `make eco2-synth`, `make eco2-flop-arrivals`, `make eco2`, `make eco2-final` | ECO 2 (the discard flag): the patched copy of the RTL and bench under `build/g1200e/src`, its synthesis, the base's spare flops' clock arrivals at SS, TT and FF, the metal-only ECO on release 2.1's final database from `eco/discard_flag.list`, and its final netlist, parasitics and GDS (under `build/g1200e`) |
| `make eco2-views`, `make eco2-own-checks`, `make eco2-mutants` | the views of release 2.2, every own check of the ECO with its bad input (`eco/eco2_checks.mk`), and the mutants of the flag's logic (`make eco2-mutants-bad` shows the check failing on an equivalent change) |
| `make release-2.1-unchanged` | release 2.1's final DEF and netlist against the release build's hashes, which ECO 2 starts from (`release-2.1-unchanged-bad` must fail) |
| `make compact-sources`, `make compact-synth`, `make compact-place` ... `make compact-final` | the compact derivative (release 3.2): release 2.2's sources with the reset mend and the held unlock request under `build/g1200c/src`, their synthesis and the flow stage by stage in the slot (`compact/`, under `build/g1200c`) |
| `make compact-reset-checks` | the reset tests in the simulator (the main bench and its probe wrapper, three and two lanes, the unlock sweeps also at 833 ps), release 3.1's tests failing on release 3.0's RTL, the unlock sweep failing on release 3.1's RTL, and the mutants of both mends, 11 and 1 (`compact/reset.mk`); `make compact-unlock-equivalent` shows the two changes of the held bit that no port can see surviving |
| `make release-3.0-unchanged`, `make release-3.1-unchanged` | releases 3.0 and 3.1 rebuilt from their own recipes, their final DEF and netlist against the hashes of run 044 and of run 045's build (each with a `-bad` target that must fail) |
| `make compact-views`, `make compact-own-checks`, `make compact-region-table` | the views of release 3.2, every own check of the derivative with its bad input (`compact/checks.mk`, `compact/regions.mk`), and the region table of release 2.1 against the slot with the drop estimate |
| `make signoff` | every stage to GDS and views for release 1.0, ECO 1 on its database, the 1.2 GHz grade, its production base, ECO 2 on the base and the compact derivative, the own checks of what sign-off does not measure with their bad inputs (release 1.0's, 2.0's and 2.1's final DEF and netlist against their release builds' hashes among them), then the whole sign-off of all six configurations (`signoff/cancan_sde.toml`, `signoff/cancan_sde_eco1.toml`, `signoff/cancan_sde_1200.toml`, `signoff/cancan_sde_1200_spares.toml`, `signoff/cancan_sde_1200_eco2.toml`, `signoff/cancan_sde_1200_compact.toml`); `SIGNOFF_ARGS`, `SIGNOFF_ECO1_ARGS`, `SIGNOFF_1200_ARGS`, `SIGNOFF_SPARES_ARGS`, `SIGNOFF_ECO2_ARGS` and `SIGNOFF_COMPACT_ARGS` (`--record`, `--release`) are passed on. The six groups of own checks run one after the other even under `make -j`, since they share stages; the six sign-off runs go three at a time at five threads each (`SIGNOFF_SIDE_BY_SIDE`, `SIGNOFF_CORES`), a run starting when one ends, and the peak of the memory in use is reported |

`build/` is a scratch folder; each stage reruns only when the content of its
inputs changes. With `LAYOUT_AS_BUILT=1` no stage has a rule, so a check
takes the layout as it stands; sign-off's planted faults run the own checks
this way.

The hand-off views for the top (GDS, netlist, SPEF, LEF, the SDC of each mode
and Liberty at SS and FF) come from `make views views-check lef-check` and each
release's matching targets, and none is committed. The release notes list their
files and checks (section Hand-off views), the integration notes the top's side.

## Closed and open

These are release 1.0's items, with figures from run 022 at commit 45cf96e.

Closed: specification, reference model, full-size RTL, testbench with eleven
runs (every design-review finding covered), constraints in both modes,
floorplan, power grid sized to a stated budget (run 017), scan with chains
ordered by clock leaf (run 012), clock tree with the SRAM and staging
clocks placed for hold (run 013), routing, an incremental ECO stage on a
timing view that holds only what the modes hold (runs 014, 015), GDS and
views with their Liberty and LEF checks (run 020), equivalence of the placed
and routed netlists without x as don't-care (run 016), the whole sign-off
run from a clean checkout with every own check's fault planted (runs 011,
022, 023), and the own checks of skew, stall slack (run 018), sustained
stall (run 019), floorplan, scan shift and four-state reset.

Open, and known weaknesses:

- The SRAMs have typical-only Liberty views, so every figure through them is
  an estimate.
- The final layout has 1,405 hold buffers: 170 on scan links, 754 at SRAM
  inputs (none outside the pin channels) and 481 on functional paths,
  against 3,793 in run 010. The SRAM inputs keep most of theirs because the
  80 ps skew target bounds how far ahead of its staging registers an SRAM
  can be clocked, and the weakest staging feeds are barred by the clock
  slew limit. The counts moved by several hundred between placements of the
  same scripts (1,028 on the run 013 layout), which was not traced.
- Skew at SS is 75.5 ps against 80 ps, a small margin, because the SRAM
  clocks and the staging feeds use most of the window on purpose.
- `scan_en` is held constant in both modes, so its own paths are timed in no
  mode; a capture-mode timing of the enable's transitions is not part of
  this block's sign-off.
- The hand-off SDC is written with the SS libraries, so its reference pins
  are the registers nearest the SS mean arrival. Read at FF it gives a few
  ps less setup slack in func mode than the source SDC, which picks them
  again (run 020).
- The top must keep its own bound on `rst_n` and `hresetn`, since the
  Liberty setup arcs of those ports count the clock latency.

### Release 3.2

Closed: the fault of release 3.1's unlock request (design review, row R5),
in a patch to the RTL with its sweeps in a bench change of their own; the
fabric sweep seen failing on release 3.1's RTL at both lane counts and at
941 and 833 ps, and the mutant that puts the reset term back killed; the
crossing reasons of the held request and of the answer made true of every
register they cover; a new layout at the same level and limits, signed off
with its record (runs 048 and 049); release 3.1 rebuilt equal to its hashes.
No ECO or metal-change script on release 3.1's database was needed, so none
was written and none stays in the tree for it.

Open, and known weaknesses:

- In every case of both sweeps the write waited behind the unlock and was
  not made, so the check that the written value stands is in place but was
  never reached.
- Two changes of the held bit survive the sweeps, since no access at the
  ports can differ (the reasons head each patch in
  `eco/mutants_unlock_equivalent`). Nothing shows them but a probe inside
  the design.
- Sign-off's mutant check keeps its one control survivor: the core-reset
  test of the ISSUE state stuck at 0 (run 048), as in release 3.1.
- From release 3.2 the spare cover of tight registers in the bands takes
  3 um more, because the tree stage moved a flop of lane 2's prior transport
  beyond the 15 um reach in the first layout (run 047). Moves of up to
  7.6 um were seen against the 6.5 um that the cover now allows, so the
  routed spare check, not the cover, holds the reach. Its least slack is
  1.4 um.
- Skew at SS is 71.2 ps against 80 ps (60.6 ps in release 3.1).
- Global routing left 5 gcell edges one track over the capacity it keeps,
  with free tracks under each; detailed routing ended with no violation.
- The own reset checks run release 3.1's reset tests at the bench's default
  941 ps, and only the unlock sweeps at 833 ps as well. Sign-off's bench
  runs the main bench's runs at 833 ps.
- Release 3.1's items below stand for release 3.2, its count of global
  routing edges aside.
- No limit was found to misstate the requirements, and no `tool:` row was
  needed or is open.

### Release 3.1

Closed: the three reset faults of releases 1.0 to 3.0 (design review, rows
R1 to R3) and the window of a delay-only mend (R4), in a patch to the RTL
with its tests in a bench change of their own; every new test seen failing
on release 3.0's RTL and 11 of 11 mutants of the mend killed; the crossing
reasons true of every register they cover; a new layout at the same level
and limits, signed off with its record (runs 045 and 046); release 3.0
rebuilt equal to its hashes. Release 3.1 needed no ECO or metal-change
script on release 3.0's database, so none was written.

Open, and known weaknesses:

- The gate and bus monitors compare values just after one edge with those
  just before the next, so a glitch that returns in between is not seen.
- The split test forces only `req` at the edge. The splits from ISSUE
  (next state ERROR_FIRST or WAIT) were not forced.
- The power-up check of `hreadyout` needs a four-state simulator; the
  sign-off bench's two-state runs see the fall check instead.
- The tests that watch gate enables or force `req` run in the probe bench
  (`make compact-reset-checks`), not in sign-off's bench, which may not
  reach inside the design.
- Release 3.0's hashes come from the rebuild of run 044, not from run 042's
  build, which is gone; the rebuild printed the same routed ECO figures.
- Clock gates that a reset forces open still take its raw assertion. Behind
  them are only registers that the reset clears and state that it discards
  (the line buffers, the staging register, the pipeline), so a short pulse
  there changes nothing that is kept.
- Sign-off's mutant check passes with one control survivor: the core-reset
  test of the ISSUE state stuck at 0 (run 045). The access then ends with
  ERROR one cycle later, after a `req` that the locked core refuses, and no
  test measures that cycle.
- Global routing left 8 gcell edges one track over the capacity it keeps
  (7 in release 3.0), with free tracks under each; detailed routing ended
  with no violation.
- Release 3.0's items (release notes, section Release 3.0) stand for
  release 3.1, which keeps its floorplan.
