# Cancan-SDE

Cancan-SDE is a two-dimensional soft-detection engine for TLC NAND reads,
built as one flat ASAP7 hard macro, `cancan_sde`, for 1.0625 GHz (941 ps). It
takes 4-bit soft bins from the flash read path, 16 cells a beat, keeps three
wordlines in rotating line buffers, and turns every cell, with its four
neighbors, into three page LLRs for the LDPC decoder. Three lanes decode one
cell a cycle each. Tables load over an AHB-Lite slave on a 500 MHz fabric
clock.

![routed layout](runs/cancan_sde_routed.png)

The picture is the routed layout of run 010: the nine SRAMs sit along the
north edge, three line buffers in the hub and two likelihood SRAMs in each
lane column, with the clock trunk along the strip below them.

## Targets and results

Status: **signed off.** The whole sign-off run (`signoff run
signoff/cancan_sde.toml`, both modes, every corner) gives SIGNOFF PASS on the
routed layout of run 010, from RTL commit a7e5c02; its figures are in
`runs/signoff.csv`. Figures that depend on the SRAMs rest on their
typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clock | 941 ps at SS, 0.63 V, 100 C, 5% OCV | setup +67.0 ps at SS, hold +10.4 ps at FF, func; shift +2,384.8 / +10.4 ps | sign-off, run 010 |
| fabric clock | 2 ns, asynchronous | crossings bounded and listed, crossings check passes | sign-off, run 010 |
| throughput (workload, 12 wordlines) | at least 3.185 Gcell/s | 3.1865 | bench `+test=workload` |
| latency, above beat to LLRs | at most 18 cycles | 15 | bench `+test=workload` |
| ready low in a bit-exact stall run | at least 30% of cycles | 59.1%, no cell lost or repeated | bench `+test=stall30` |
| stall and broadcast slack, no multicycle path | at least 0 | +117.2 ps (lane priors), +174.1 ps (`run_q`) at SS, routed; hold +15.1 ps at FF | `make stall-slack-final`, run 009 |
| skew in the core domain | at most 80 ps | 64.3 ps late, 44.8 ps early at SS; 31.2 ps at FF | `make skew`, run 010 layout |
| static IR drop, SRAMs at 2 mW | at most 3% per rail | VDD 0.485%, VSS 0.536% at 42.6 mW | sign-off, run 010 |
| SLVT share | at most 32% of cells | 3.3% (1,528 of 46,682) | final netlist, run 010 |
| signal layers | M1 to M7, M8 and M9 power | as specified, supply pins on M9 | sign-off routing, floorplan check |
| outline | 5:1 at 54% from the first synthesis | 398.25 x 79.65 um core at 53.7% | runs 001, 008 |
| cells | about 50,000 with LANES 2 to 3 | LANES = 3: 46,682 placed after routing (39,257 synthesized) | runs 004, 010 |
| DRC and LVS | as sign-off judges ASAP7 | 0 router violations, drc and lvs pass | sign-off, run 010 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 95.5% lines, 95.2% branches; 100% and 100% | sign-off |

The design is one flat level with no hardened partition, so flat timing
across a hierarchy does not apply; sign-off's timing is already flat.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/` | the self-checking testbench, the reference model, and behavioral models of both SRAM macros |
| `tests/` | the four-state and scan shift benches, and bad inputs that show each own check failing (`tests/cases/`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | flow settings and hooks: outline, floorplan, pins, power grid, scan swap and stitching, clock tree, routing, ECO |
| `scripts/` | own checks and helpers: stall and broadcast slack, skew, timing, floorplan check, scan chain trace, outline, views and their Liberty and LEF checks, picture |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | the plan, the interface specification, the design review, the integration notes for the top |
| `runs/` | run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, place-and-route, equivalence and simulation programs; see `tools/README.rst` |

## Use

The project needs the machine's EDA tools (see `tools/README.rst`), the
OpenROAD flow scripts with the ASAP7 platform, and the `signoff` command,
which is the project's sign-off.

| command | what it does |
|---|---|
| `make test` | the test command (run by `.ci/run`): sign-off's bench, coverage and mutants on the RTL, the flow through placement, equivalence of the placed netlist, the floorplan and stall-slack checks with their bad inputs, and sign-off's early check on the placed layout |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stage by stage, under `build/flow` |
| `make views`, `make views-check`, `make lef-check` | hand-off views and their checks (see below) |
| `make stall-slack`, `make skew`, `make timing` | slack of the stall and broadcast nets, skew in the core domain, timing by mode and corner |
| `make check-floorplan` | placed design and settings against the floorplan and scan targets |
| `make xcheck`, `make scan-shift` | four-state reset check, and a pattern through every scan chain of the final netlist |
| `make equivalence`, `make equivalence-final` | placed and routed netlists against the RTL |
| `make signoff` | every stage to GDS and views, the whole sign-off (`signoff run signoff/cancan_sde.toml`), then the own checks of what it does not measure |

`build/` is a scratch folder; each stage reruns only when the content of its
inputs changes.

## Hand-off views

The views for the top are built from the final layout files of the flow
(`6_final.*` under `build/flow/results/asap7/cancan_sde/base`) into
`build/flow/views`:

    make views views-check lef-check

| file | what it is | built from |
|---|---|---|
| `cancan_sde.gds` | layout | copy of the final GDS |
| `cancan_sde.v` | netlist | copy of the final netlist |
| `cancan_sde.spef` | parasitics | copy of the final extraction |
| `cancan_sde.lef` | abstract: pins, supply pins on M9, obstructions over M1 to M7 | final database, written by the router |
| `cancan_sde_func.sdc`, `cancan_sde_shift.sdc` | constraints of each mode, every value resolved and each port budget tied to the register nearest the mean clock arrival | final database with the mode's SDC read, written by the router with the SS libraries |
| `cancan_sde_SS.lib`, `cancan_sde_FF.lib` | timing model of the block at one corner, func mode | final database and extraction with the func SDC, one corner in each session, port drivers left out |

`make views-check` compares every arc of both Liberty models with flat
timing of the same paths on the final layout at that corner, and fails on a
difference above 5 ps or on an arc it can't compare. `make lef-check` checks
that every signal pin of the abstract sits on the side and layer that
`flow/pins.tcl` and `flow/config.mk` give it. `make views-check-bad` and
`make lef-check-bad` run each check on a spoiled copy (one arc shifted by
20 ps, one pin moved to the west edge) and must see it fail. The delay arcs
of the models carry no on-chip variation derate, since the top derates the
model as a cell, while the setup and hold arcs carry it. The setup arcs of
`rst_n` and `hresetn` count the clock latency at the register, which the
block's own bound on them leaves out, so the top keeps its own
`set_max_delay` on those ports. The figures on the run 010 layout are in
the run record "020: hand-off views of the run 010 layout".

## RTL freeze

The RTL is frozen at commit a7e5c02 (run 008). A later change to `rtl/`
needs a reason from a report, a review or a failing test.

## Closed and open

Closed: specification, reference model, full-size RTL, testbench with eleven
runs (every design-review finding covered), constraints in both modes,
floorplan, power grid, scan, clock tree, routing, GDS and views, the whole
sign-off run, and the own checks of skew, stall slack, floorplan, scan shift
and four-state reset.

Open, and known weaknesses:

- The SRAMs have typical-only Liberty views, so every figure through them is
  an estimate.
- The hold buffers on the scan links (about 2,300) and in front of the SRAM
  inputs (1,085, of which 914 sit in the pin channels) are more than the
  plan expected.
- The ECO stage times the flow's constraints, which leave scan_en free, and
  ends at -13.9 ps on scan_en into the SE pins of hclk flops, a path that
  neither sign-off mode has.
- A first segment that follows a run of one wordline waits until that
  run's flush has ended, up to one pass, before it is accepted.
- The hand-off SDC is written with the SS libraries, so its reference pins
  are the registers nearest the SS mean arrival. Read at FF it gives 4.3 ps
  less setup slack in func mode than the source SDC, which picks them again.
