Cancan-SDE release notes
========================

Cancan-SDE is a two-dimensional soft-detection engine for TLC NAND reads,
built as one flat ASAP7 hard macro, ``cancan_sde``. Release 1.0 closed it at
1.0625 GHz (941 ps), and release 1.1 added LLR scaling to it as a
functional ECO. Release 2.0 is the 1.2 GHz grade (833 ps) in release 1.0's
outline, release 2.1 its production base with spare cells, and release 2.2
a metal-only ECO on that base. Release 3.0 is the compact derivative of the
grade: release 2.2's function in a lower slot of 400.41 x 70.20 um, built as
the level ``cancan_sde_1200_compact``. Release 3.1 is that derivative with
its reset crossings mended, and release 3.2 mends a fault of release 3.1's
unlock request, each laid out anew at the same level. The README
(Cancan-SDE) gives the newest figures and the commands.

Release 3.2
-----------

Release 3.2 is release 3.1 with its unlock request held through the AHB
slave's reset (design review, row R5). Its sources are release 3.1's with
``eco/unlock_hold_rtl.patch`` and then ``eco/unlock_hold_tb.patch``
applied, and ``make compact-sources-equal`` compares them with release
2.2's and the four patches of releases 3.1 and 3.2. The mend takes the
slave's reset term off ``req_unlock``, so the reset drops ``req`` and
changes none of the held bits, at both lane counts. The level, limits,
configuration, floorplan, pins, grid and flow are release 3.1's, with one
change to the spare cover (below). It was laid out anew from synthesis,
since the mend changes a register's logic. No ECO or metal-change script on
release 3.1's database was needed or written.

What changed for firmware and the top: a write that ``hresetn`` drops while
the unlock request ahead of it crosses is now dropped, or made as written.
Release 3.1 keeps the fault, since it is frozen at its hashes: when
``hresetn`` falls in the ``hclk`` cycle after the slave raises the unlock
request, and the core copies the request after the slave's next edge, the
core makes a write with that access's address and the previous access's
write data. LLRCFG or a table word then holds data that was never written
to it, and nothing reports it (``make compact-unlock-before`` shows it on
release 3.1's RTL). Release 3.1's other behavior, and what it mended in
release 3.0, is unchanged.

Spare cover: in release 3.2's first layout the tree stage moved a tight
register of the hub's band 6.2 um, beyond the 15 um reach of its spares,
and the routed spare check failed (run 047). From release 3.2 the cover of
tight registers in the bands takes 3 um more (``SPARE_TIGHT_MARGIN``), with
88 clusters as before. Releases 3.0 and 3.1 rebuild with none and stay
equal to their hashes.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1 (run 045)
     - release 3.2 (run 048)
   * - setup at SS, hold at FF (sign-off)
     - +20.9 ps, +11.9 ps
     - +25.6 ps, +12.1 ps
   * - shift mode, setup and hold
     - +2,439.5 ps, +12.5 ps
     - +2,453.9 ps, +12.4 ps
   * - stall and broadcast slack at SS (``run_q``, lane priors, tables, LLRCFG copies); least hold at FF
     - +132.1, +65.4, +195.5, +205.3 ps; +12.4 ps
     - +147.9, +70.9, +147.9, +151.6 ps; +14.8 ps
   * - skew at SS, late and early; at FF
     - 60.6, 47.5 ps; 36.7 ps
     - 71.2, 52.8 ps; 43.2 ps
   * - static drop, VDD and VSS; power (TT, workload)
     - 0.51%, 0.51%; 48.4 mW
     - 0.52%, 0.51%; 48.4 mW
   * - cells synthesized; after routing; taps
     - 39,502; 46,093; 3,198
     - 39,510; 45,775; 3,198
   * - SLVT, LVT share
     - 2.5%, 12.6%
     - 2.3%, 11.7%
   * - wire
     - 404.3 mm
     - 396.8 mm
   * - global routing, edges one track over the held-back capacity
     - 8
     - 5
   * - coverage, lines and branches; mutants
     - 95.6%, 94.9%; 100% and 95% (19 of 20)
     - 96.1%, 95.3%; 100% and 95% (19 of 20)

Release 3.1's recipe stays in the tree (``C_PATCHES_3_1``), and ``make
release-3.1-unchanged`` rebuilds it and compares its final DEF and netlist
with the hashes of run 045's build, which run 046 released. Release 3.1's
own record row was replaced by release 3.2's at the same level; commit
1df6714 holds it.

Release 3.2 is built from commit 00a1d7b. From a clean checkout of it,
``make signoff-checks-compact`` and ``signoff run
signoff/cancan_sde_1200_compact.toml --record`` gave SIGNOFF PASS (run 048)
and wrote release 3.2's figures over release 3.1's row. The release run on
the same build, run 049 (``--release``), gave SIGNOFF PASS with the lock
check, the record check 18 of 18, the release flag set and nothing open, in
52 minutes at fourteen threads. The commits after 00a1d7b change only the
period of two reset checks (and the script's option for it), documents and
run records.
The other five levels were not run again; their sources, settings and
configurations are unchanged since run 042, which signed off all six, and
the spare cover's new option is unset for them. Release 3.2's open items are
in the README, section Closed and open.

Release 3.1
-----------

Release 3.1 is release 3.0 with three faults of its reset crossings mended
(design review, section Reset crossings). Its sources are release 3.0's with
``eco/reset_mend_rtl.patch`` and then ``eco/reset_mend_tb.patch`` applied
(``make compact-sources-equal`` compares them with release 2.2's and the
same two patches). It keeps release 3.0's level, limits, configuration,
floorplan, pins, grid and flow, and was laid out anew from synthesis, since
the mend adds a state bit, a synchronizer and the core's lock. No ECO
script on release 3.0's database was needed or written.

What changed for firmware and the top:

- ``hreadyout`` is 1 and ``hresp`` 0 from the instant ``hresetn`` falls, and
  at power-up.
- ``hreadyout``, ``hresp`` and ``hrdata`` change only at ``hclk`` edges
  when ``rst_n`` falls.
- Address phases at the first four ``hclk`` edges after ``rst_n`` rises get
  ERROR (two before), and the first access served after a reset of either
  domain has seven or eight more wait states, for the unlock request.
- An access that crosses when ``rst_n`` falls ends with ERROR, unless its
  OKAY cycle begins at the first ``hclk`` edge after the fall (interface,
  Access outcomes), and one that the slave takes before it sees the reset
  is never made by the core.
- A core reset no longer clocks the likelihood SRAMs or the table words
  with a short pulse.

Faults that releases 1.0 to 3.0 keep, since they are frozen at their hashes
(each shown by the new tests on release 3.0's RTL, ``make
compact-reset-before``):

- ``hreadyout`` is 0 for up to one ``hclk`` cycle after ``hresetn`` falls
  when an address phase was taken while the slave left reset, and unknown
  until the first ``hclk`` edge at power-up.
- A core reset that falls close to an ``hclk`` edge while an access waits
  can leave ``req`` high, after which the next access holds ``hreadyout``
  low until ``hresetn``; other splits end an access with a wrong response.
  In an OKAY cycle ``hreadyout`` and ``hrdata`` fall in mid-cycle.
- A core reset in mid-cycle switches the likelihood SRAMs' gate enables and
  ``ce_in``, and the table words' gates, at any point of the cycle, which
  can clock them with a short pulse and corrupt a row without any report.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (run 042)
     - release 3.1 (run 045)
   * - setup at SS, hold at FF (sign-off)
     - +23.1 ps, +12.2 ps
     - +20.9 ps, +11.9 ps
   * - shift mode, setup and hold
     - +2,492.8 ps, +12.7 ps
     - +2,439.5 ps, +12.5 ps
   * - stall and broadcast slack at SS (``run_q``, lane priors, tables, LLRCFG copies); least hold at FF
     - +140.7, +63.6, +123.8, +207.0 ps; +13.1 ps
     - +132.1, +65.4, +195.5, +205.3 ps; +12.4 ps
   * - skew at SS, late and early; at FF
     - 61.6, 43.6 ps; 37.4 ps
     - 60.6, 47.5 ps; 36.7 ps
   * - static drop, VDD and VSS; power (TT, workload)
     - 0.50%, 0.51%; 48.1 mW
     - 0.51%, 0.51%; 48.4 mW
   * - cells synthesized; after routing; taps
     - 39,324; 45,989; 3,198
     - 39,502; 46,093; 3,198
   * - SLVT, LVT share
     - 2.7%, 16.7%
     - 2.5%, 12.6%
   * - wire
     - 387.3 mm
     - 404.3 mm
   * - coverage, lines and branches; mutants
     - 96.1%, 95.8%; 100% and 100%
     - 95.6%, 94.9%; 100% and 95% (19 of 20)

Release 3.0's recipe stays in the tree (``C_PATCHES_3_0``), and ``make
release-3.0-unchanged`` rebuilds it and compares its final DEF and netlist
with the hashes of run 044's rebuild. Release 3.0's own record row was
replaced by release 3.1's at the same level; commit 42fa247 holds it.

Release 3.1 is built from commit ebd85bf. From a clean checkout of it,
``make signoff-checks-compact`` and ``signoff run
signoff/cancan_sde_1200_compact.toml --record`` gave SIGNOFF PASS (run 045)
and wrote release 3.1's figures over release 3.0's row. The release run on
the same build, run 046 (``--release``), gave SIGNOFF PASS with the lock check, the record check 18 of 18, the release flag set and nothing open, in 43 minutes at fourteen threads. The other five levels
were not run again. Their sources, settings and configurations are
unchanged since run 042, which signed off all six; the mutant script that
ECO 1 and ECO 2 share gained two settings whose defaults keep its old
behavior, and CI ran ECO 2's mutants with it (13 of 13 killed, the bad
input failing). ``make signoff`` still runs all six. Release 3.1's open
items are in the README, section Closed and open.

Release 3.0
-----------

Release 3.0 is the compact derivative of the 1.2 GHz grade: release 2.2's
function, built anew from synthesis to GDS at 833 ps, with spare cells as
release 2.1 has them, in the controller's next slot of 400.41 x 70.20 um
(260 rows) instead of 400.41 x 81.81 um, 14.2% less area. Its sources are
release 1.0's RTL and bench with the LLR scaling and then the discard flag
patches, equal to release 2.2's (``make compact-sources-equal``), so
``err_drop`` is an ordinary register here. Releases 1.0 to 2.2 stay as they
are beside it. The slot replaces the specification's 5:1 outline for this
level alone and is fixed; the plan (section Compact derivative) derives it
and the floorplan, and run 040 records the three floorplans that were judged
at global routing.

.. image:: ../runs/cancan_sde_1200_compact.png
   :alt: release 3.0, routed

.. list-table::
   :header-rows: 1

   * - item
     - release 3.0
   * - level, configuration
     - ``cancan_sde_1200_compact``, ``signoff/cancan_sde_1200_compact.toml`` with the locked limits of ``signoff/cancan_sde_1200_compact.limits.toml`` and its own goal of at most 28,110 um2 of die
   * - outline
     - die 400.41 x 70.20 um (28,109 um2), core 398.25 x 68.04 um, 252 rows; utilization 67.4% with the spares
   * - floorplan
     - west column 6 um (the AHB slave), lanes 97.75 um as before, hub 99 um with its east channel 31.4 um wide, where the host's registers, read multiplexer and lane fronts spread from the band; soft 40% density within 4 um of each pin channel's mouth during global placement
   * - pins
     - north and south pins at release 2.1's x, layer and size on the slot's edges, the 116 west pins in release 2.1's order, the M9 supply straps at release 2.1's x
   * - grid
     - release 2.1's on every layer; M8 keeps its eight straps at the same heights
   * - cells
     - 39,324 synthesized (the grade's 38,950 and the flag); 45,989 after routing, 1,496 of them spares in 88 clusters, and 3,198 taps
   * - sign-off (run 041)
     - setup +23.1 ps at SS, hold +12.2 ps at FF; drop VDD 0.50%, VSS 0.51% at 48.1 mW; skew 61.6 ps at SS, 37.4 ps at FF; SLVT 2.7%; 387.3 mm of wire

The flow differs from release 2.1's in the derivative's own settings
(``compact/``): outline, columns, pins, channel mouths, the AHB slave's
region, and a fifth of M4 to M7 held back from global routing instead of a
quarter. Its ``clk`` scan chains end by the west edge, nearest the
``scan_out`` pins, through a setting of the shared restitch script that the
other levels leave unset.

.. list-table::
   :header-rows: 1

   * - make target
     - what it does
   * - ``make compact-sources``, ``compact-sources-equal``
     - the patched copy under ``build/g1200c/src``, and its comparison with release 2.2's (the bad input applies the LLR patch twice)
   * - ``make compact-synth``, ``compact-floorplan`` to ``compact-final``
     - synthesis and the flow stage by stage, under ``build/g1200c``
   * - ``make compact-views``
     - GDS, netlist, SPEF, LEF, the SDC of each mode and Liberty at SS and FF, in ``build/g1200c/views``
   * - ``make compact-own-checks``
     - every own check with its bad input: floorplan in the slot's mode, region densities, spare clusters, stall and broadcast slack, skew, timing by mode and corner, SLVT share, views, LEF against release 2.1, scan shift, four-state check, stall run, equivalence
   * - ``make compact-region-table``
     - release 2.1's regions against the slot, with the drop estimate

Release 3.0 is built from commit aa88862. ``make signoff`` from a clean
checkout of it (run 042) built all six levels, ran every own check, and gave
SIGNOFF PASS for ``cancan_sde``, ``cancan_sde_eco1``, ``cancan_sde_1200``,
``cancan_sde_1200_spares``, ``cancan_sde_1200_eco2`` and
``cancan_sde_1200_compact`` in one go, with the record checks of releases
1.0 to 2.2 unchanged and the derivative's figures recorded in
``runs/signoff.csv``. The six sign-off runs went three at a time at five
threads each, a run starting when one ended; the whole run took 106.2
minutes, and the memory in use peaked at 35.3 GiB of 47 (design review, row
C6). The release run on the same build, run 043
(``signoff run signoff/cancan_sde_1200_compact.toml --release``), gave SIGNOFF PASS
with the record check 18 of 18 and nothing open. The views come from
``make compact-views`` into ``build/g1200c/views`` and pass
``make compact-views-check``, ``make compact-lef-check`` and
``make compact-lef-pins``.

Closed: the derivative built from release 2.2's sources in the fixed slot,
with its own limits, goal, configuration, record and views; the region table
and drop estimate before the first run; three floorplans judged at global
routing (run 040); the review rows C1 to C6 with their covering runs; every
own check with its bad input; six levels signed off in one clean-checkout
run (run 042).

Open, and known weaknesses:

- The host's registers and read multiplexer do not sit in a widened west
  column, as the plan first proposed: that floorplan stopped at global
  routing on the tables' 1,024 broadcast bits (run 040). They sit in the hub,
  placed freely between the band under the line buffers and its widened east
  channel, and the west column is 6 um wide.
- Global routing left 7 gcell edges one track over the capacity it keeps
  after holding back a fifth to a quarter of each layer, all at lane 1's lo
  SRAM pin edge and none in the host's area, with free tracks under each.
  Detailed routing went ahead and finished with no violation.
- The drop was read by sign-off on the routed layout only. On a placed
  database there is only the estimate from release 2.1's drop map.
- The clk chains of the derivative end by the west edge through a setting
  in the shared restitch script, because the flow times their last link to
  ``scan_out`` at the func port budget. Releases 1.0, 2.0 and 2.1 leave it
  unset and rebuild equal to their release hashes (run 042).
- Synthesis gives 374 cells more than the grade, most of them in the input
  stage, which was not traced cell by cell.
- The spare clusters that take ``hclk`` flops (2, with 4 flops) rely on the
  AHB slave's region; without it, five of sixteen trial placements had none.
- Earlier releases' open items stand (typical-only SRAM views among them).

Release 2.2
-----------

Release 2.2 is ECO 2, the discard flag: STATUS bit 10, ``err_drop``, is set
at every ``clk`` edge at which the input stage takes a beat and discards it
because no run is open (the interface, Malformed input), and is written 1
to clear. It is made as a metal-only ECO on release 2.1's routed database:
every cell, filler and pin stays where the base has it, and only wires and
vias change. Releases 1.0 to 2.1 stay as they are beside it: ``make signoff``
rebuilds them with their record checks passing, and release 2.1's final DEF
and netlist equal its release build's (``make release-2.1-unchanged``, with a
bad input), before the ECO runs on them.

.. image:: ../runs/cancan_sde_1200_eco2.png
   :alt: ECO 2

The picture shows the macros, the ten spares that the ECO uses and every
net that they join (run 037): the set term in cluster c37 beside the input
stage, the flag in c62, the write and read strobes in c03 beside the
STATUS decode, and the gate on the read data register's load term in c23.

.. list-table::
   :header-rows: 1

   * - ECO 2
     - figure
   * - change
     - the RTL patch ``eco/discard_flag_rtl.patch`` on release 1.1's RTL; at gate level ``eco/discard_flag.list``, derived from the patched RTL's synthesis and written in the base's nets
   * - spares used
     - 9 gates and 1 flop: NAND2x2 ``spare_c37_nand0`` (set term); OR2x2 ``spare_c03_or0``, NOR2x2 ``spare_c03_nor0``, NAND2x2 ``spare_c03_nand0`` (write and read strobes, read term); INVx2 ``spare_c62_inv0``, AND2x2 ``spare_c62_and0``, OAI21x1 ``spare_c62_oai0``, NAND2x2 ``spare_c62_nand0`` and SDFHx1 ``spare_c62_ff1`` (the flag, stored true, read through the inverter); AND2x2 ``spare_c23_and0`` (joins the load term)
   * - spare flop
     - ``spare_c62_ff1``, 11.8, 7.4 and 4.5 ps after the mean clock arrival at SS, TT and FF, chosen from the base's arrivals before the first ECO run; it keeps its scan link (chain 1)
   * - spares left
     - 1,486 of 1,496; the hub's band keeps 0.2 um of reach slack (its nearest free AND2 29.8 um from a logic cell, against 30 um), every other area as on the base (``make eco2-spare-check``)
   * - nets
     - 22 touched and 1 more moved by the router, 23 counted by sign-off against a ceiling of 60 set from the list; 0 cells added, removed, resized or moved
   * - cost on the tapped paths
     - ``u_input.ready_q`` +43.4 to +22.3 ps at SS through the input stage's accept; a table clock gate's enable +146.6 to +81.2 ps through the STATUS write strobe; hold at FF +15.9 ps at the least on the new paths; the design's worst setup +20.4 ps at SS and hold +11.9 ps at FF unchanged (the plan, section ECO 2)

The bench gains two tests, ``dropflag`` and ``dropcross``, which run with the
existing ``malformed`` test as the discard run (sign-off takes twelve bench
runs at most), and the workload and stall runs end with ``err_drop`` 0. The
13 own mutants of the flag's logic are all killed, the read term after the
hold select among them, and an equivalent rewrite survives
(``make eco2-mutants``, ``make eco2-mutants-bad``).

Release 2.2 is built from commit 32d0b02. ``make signoff`` from a clean
checkout of it (run 038) built all five levels, ran every own check, and
gave SIGNOFF PASS for ``cancan_sde``, ``cancan_sde_eco1``,
``cancan_sde_1200``, ``cancan_sde_1200_spares`` and ``cancan_sde_1200_eco2``
in one go, with the record checks of releases 1.0 to 2.1 unchanged and
ECO 2's figures recorded in ``runs/signoff.csv``. The five sign-off runs
went three at a time at five threads each, a run starting when one ended;
the whole run took 93.9 minutes, and the memory in use peaked at 35.6 GiB of
47 during the first three runs' routing checks (design review, row D2). The
release run on the same build, run 039
(``signoff run signoff/cancan_sde_1200_eco2.toml --release``), gave SIGNOFF
PASS with the record check 18 of 18 and nothing open. The views come from
``make eco2-views`` into ``build/g1200e/views`` and pass
``make eco2-views-check``, ``make eco2-lef-check`` and
``make eco2-lef-pins``.

What changes for the top: STATUS bit 10 for firmware, and the Liberty
models; the LEF, pins, straps, port budgets and base layers equal release
2.1's (integration notes, section Release 2.2).

Closed in release 2.2: the interface rows, the plan section and review rows
D1 to D5 with their tests and runs; the RTL, bench and model patches with
the own mutants; the metal-only ECO, with the flop chosen from its
arrivals, no cell changed and every endpoint non-negative in both modes;
every own check on the ECO with its bad input; the four-state check now
also reads CTRL, STATUS and LLRCFG over the bus after reset and passes on
the RTL and final netlist of every release (run 038); SIGNOFF PASS for all five
configurations in one clean-checkout run; the release 2.1 findings (the
slack-class table regenerated on the base of record, the global-route
overflow areas in run 037).

Open in release 2.2, beside the earlier releases' items:

- The taps into the input stage cost 21 and 16 ps on ``u_input.ready_q``,
  whose paths through them had 43 and 42 ps, below the 50 ps that the
  plan's cost table asks behind a weak driver near the tight paths; they
  keep about 22 ps, near the design's worst (+20.4 ps). A later fix there
  finds less room.
- The read strobe's NOR2 sits 20.9 um from its INVx1 driver, which costs
  65 ps on a table clock gate's enable (146.6 to 81.2 ps at SS).
- The hub's band keeps 0.2 um of reach slack for its AND2 spares after the
  ECO took one.
- The used spares stay free of ``dont_touch``, since they are logic now; the
  tie nets of their clusters have it back.
- The equivalence job needs a hint that names the spare flop as the
  holder of ``err_drop``, since no synthesis stage names it; without the
  hint it ends with no answer, and the checker takes nothing in hints as
  proved.
- The bench's ``malformed`` test runs inside the discard run, not as a run of
  its own.

Release 2.1
-----------

Release 2.1 is the production base of the 1.2 GHz grade: release 2.0's
function, constraints, outline, pins and M9 straps, laid out again from the
grade's synthesized netlist with 88 clusters of spare cells, so that a later
fix of a few gates can be made in the metal and via layers alone (the plan,
section Spare cells). Releases 1.0, 1.1 and 2.0 stay as they are beside it:
``make signoff`` rebuilds them with their record checks passing, and release
1.0's and release 2.0's final DEF and netlist equal their release builds'
(``make release-1.0-unchanged``, ``make release-2.0-unchanged``, each with a bad
input).

.. image:: ../runs/cancan_sde_1200_spares_clusters.png
   :alt: spare clusters

The picture shows the macros and the spare cells alone (run 032): the
clusters lie densest in the pin channels, where the reach is 15 um, and
sparser in the bands under the SRAMs, where it is 30 um. The routed base
(run 032) is ``runs/cancan_sde_1200_spares_routed.png``.

.. list-table::
   :header-rows: 1

   * - spares
     - figure
   * - cluster mix
     - 3 INVx2, 1 BUFx2, 2 NAND2x2, 2 NOR2x2, AND2x2, OR2x2, AOI21x1, OAI21x1, XOR2x2 (all LVT), 1 HB1xp67 delay cell, 2 SDFHx1 scan flops (RVT), 1 tie-low
   * - clusters
     - 88 (87 to cover the reach, 1 by the areas' share of the logic)
   * - spare cells
     - 1,496, 3.31% of the 45,140 standard cells and 2.91% of their area (196.3 um2)
   * - reach
     - 15 um in the hub's and lanes' pin channels and for the input stage, skid, LLR stage and lane prior registers; 30 um elsewhere; Manhattan, from every logic cell to the nearest spare of each kind
   * - spare flops
     - 176, on the ungated leaf of their area's clock (4 on ``hclk`` in chain 7), in the scan chains, D tied low
   * - least slack for a metal-only fix
     - 30 ps near the tight paths and 50 ps elsewhere behind a driver as strong as the spare; 50 and 70 ps behind an x1 driver

The spare check (``make spares-check-placed``, ``make spares-check-routed``)
holds the placed and the routed base to the plan: count and shares, every
cluster's mix, the reach of every logic cell by area, tied inputs, open
outputs, ``dont_touch`` on the gates and tie nets and not on the flops, legal
places outside the macro halos, and each spare flop's clock and chain. It
fails on a removed cluster and on a connected spare output
(``make spares-check-bad``). What a metal-only fix can use: the spares within
its reach, the tie cell, and paths with the slack above; it cannot resize a
cell, change a threshold, add a register with an asynchronous reset, or add
a cell that the clusters lack (the plan's list). The endpoints by setup
slack class at SS are in the plan (``make spares-slack-classes``): the 42
under 30 ps, all in the input stage and the skid, cannot take a metal-only
fix.

A rehearsal on a scratch copy of the routed base (run 033) wired two spare
inverters of one cluster as a pair into a register path, routed the four
touched nets alone, and passed sign-off's ``frozen`` (base layers, pins and
outline), ``equiv`` and ``rtl`` checks on the copy. It cost 49.7 ps of setup on
that path, 20.9 ps of it on the weak original driver.

Before the base was laid out, the 5.6 ps between release 2.0's sign-off
hold (+5.0 ps) and the flow's (+10.6 ps) was traced (run 031): the flow's
views read the constraints before the wires, so the register that the port
budgets count from was picked on a tree without wires. The base's routed
ECO stage reads them again after each extraction and repairs hold to the
flow's margin of 10 ps, and its views are written with the wires read
first.

Release 2.1 is built from commit ee62399 (the layout), with the sign-off
configuration's fault entries fixed at de17015. ``make signoff`` from a clean
checkout (run 034) gave SIGNOFF PASS for releases 1.0, 1.1 and 2.0 with
their record checks unchanged; the base's run passed every check but
``faults``, whose two RTL faults named a make target that the base does not
have (``spares-sources``; the base reads the grade's sources), and wrote the
base's figures to ``runs/signoff.csv``. With the entries fixed, the base's
release run on the same build, run 035
(``signoff run signoff/cancan_sde_1200_spares.toml --release``), passed with
nothing open. The views come from ``make spares-views`` into
``build/g1200s/views`` and pass ``make spares-views-check``,
``make spares-lef-check`` and ``make spares-lef-pins``.

Release 2.1 has make targets of its own:

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make spares-place`` ... ``make spares-final``
     - the production base stage by stage under ``build/g1200s``, from the grade's synthesized netlist, with the spare clusters inserted before detailed placement
   * - ``make spares-check-placed``, ``make spares-check-routed``, ``make spares-check-bad``
     - the spare check on the placed and the routed base (count, shares, mix, reach by area, ties, open outputs, ``dont_touch``, placement, spare flops' clocks and chains), and its two bad inputs (a cluster removed, a spare output connected)
   * - ``make spares-slack-classes``
     - the base's endpoints by setup slack class at SS, by area
   * - ``make spares-rehearsal``, ``make spares-rehearsal-signoff``
     - the metal-only rehearsal on a scratch copy of the routed base, and sign-off's ``frozen``, ``equiv`` and ``rtl`` checks on it
   * - ``make spares-views`` and the other ``spares-`` targets
     - the base's views and every own check of the grade, run on the base

What changes for the top: the Liberty models, with more leakage from the
spares, and nothing of the pins, outline, straps or port budgets (integration
notes, section Release 2.1).

Closed in release 2.1: the plan section and review rows S1 to S4 with their
checks; the hold trace and the margin set from its cause; the base with its
spares, through the grade's flow at 833 ps, skew at SS and FF under 80 ps,
no router violation, the ECO stage; the spare check with its bad inputs on
the placed and routed base; every own check of the grade on the base; the
metal-only rehearsal; SIGNOFF PASS for all four configurations; CI on the
base.

Open in release 2.1, beside the earlier releases' items:

- Setup at SS is +20.4 ps, against release 2.0's +29.3 ps, on the input
  port paths from ``in_tuser[0]`` into the input stage, which carry hold
  buffers from the tree stage's repair. The base's ECO repairs hold to
  10 ps where release 2.0's repaired to 5 ps; with release 1.0's 2 ps of
  setup in hand it took setup to +10.2 ps, and with 20 ps in hand it keeps
  +20.4 ps (run 032). Hold at FF rose from +5.0 ps to +11.9 ps. The input
  stage's 42 endpoints under 30 ps cannot take a metal-only fix.
- The spare shares were first bounded at 3.5% of the cells and 3.0% of the
  area, before the clusters covered whole areas; the cover then took 3.47%
  and 3.00% at placement, and the bounds were raised to 4.0% and 3.5%
  (run 032).
- The cost per micron in the plan comes from the kit's tables for a driver
  as strong as the spare; the rehearsal measured one path behind a weak
  driver, and no fix through a two-stage spare (AND2, OR2, XOR2, BUF) was
  rehearsed.
- The rehearsal changed one path in the ``hclk`` domain with 1.7 ns of slack;
  no rehearsal was made on a tight ``clk`` path or with a spare flop.
- One spare flop was sized up by placement repair, which the plan allows
  because spare flops are left free for the tree builder.
- The base's layout repeats exactly only at the pinned seven threads, as
  release 2.0's.
- Four sign-off runs side by side at three threads each can exceed the
  machine's 47 GB when their routing checks overlap: release 1.0's ended in
  an error so in run 036 and passed when run again alone
  (``make signoff-run``). Run 034 passed at four side by side. Closed in
  release 2.2: ``make signoff`` runs the sign-offs three at a time, and run
  038 passed all five in one go with a peak of 35.6 GiB.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz grade: release 1.1's function with ``clk`` at
833 ps, implemented anew from synthesis to GDS in release 1.0's outline,
with every pin, signal and supply, where release 1.0 has it, so that the
top swaps the LEF and the Liberty models and moves no wire (the plan,
section Speed grade: 1.2 GHz). It builds release 1.1's RTL unchanged: no
path needed an RTL change, so no timing patch follows the LLR scaling
patch. Release 1.0's and ECO 1's scripts, settings and stamps are
unchanged, and ``make signoff`` rebuilds them with their record checks
passing and release 1.0's final DEF and netlist equal to the release
build's (run 029).

The grade has its own constraints (``constraints/cancan_sde_1200_func.sdc``,
the port budgets as release 1.x's), settings (``grade/config.mk``), build
folder (``build/g1200``), synthesis script at high effort, pin table written
from release 1.0's LEF (``grade/pins_release_1_0.tcl``, fixed before
placement), and its own step after the clock tree (``grade/cts_finish.tcl``),
which feeds every SRAM clock gate from its trunk tap. Timing closed with
the cell library alone: synthesis and repair put 13.8% of the cells in LVT
and 6.3% in SLVT, and the ``in_tvalid`` input path, at -53.4 ps on release
1.0's layout timed at 833 ps, ends at +32.6 ps (runs 027 to 029). Its
sign-off configuration is ``signoff/cancan_sde_1200.toml`` with its design
file ``grade/design_1200.json`` (the release 1.1 bench at 833 ps) and its own
record in ``runs/signoff.csv``.

The routed layout of the grade (run 029) is
``runs/cancan_sde_1200_routed.png``, with the same floorplan, pins and
supply straps.

Release 2.0 is built from commit 38b1513. Its release run, run 030
(``signoff run signoff/cancan_sde_1200.toml --release``), passed the release
bars with nothing open and every figure equal to run 029's record. The
views come from ``make grade-views`` into ``build/g1200/views``, with the same
file names as release 1.0's, and pass ``make grade-views-check``,
``make grade-lef-check`` and ``make grade-lef-pins``.

Release 2.0 has make targets of its own:

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make grade-sources``, ``make grade-synth``, ``make grade-place`` ... ``make grade-final``
     - the 1.2 GHz grade stage by stage under ``build/g1200``: release 1.1's sources, synthesis at 833 ps, floorplan to GDS with the routed ECO stage
   * - ``make grade-views``, ``make grade-views-check``, ``make grade-lef-check``, ``make grade-lef-pins``
     - the views of release 2.0 and their checks, the LEF's signal and supply pins against release 1.0's (``grade-lef-pins-bad`` moves one pin one track and must fail)
   * - ``make grade-stall-slack``, ``make grade-skew``, ``make grade-timing``, ``make grade-vt-share``, ``make grade-scan-shift``, ``make grade-xcheck``, ``make grade-stall-run``, ``make grade-equivalence-final``, ``make grade-hold-buffers``
     - the own checks on the grade's layout, netlist and RTL

What changes for the top: the timing models, with ``clk`` at 833 ps and a
mean clock arrival 14 ps later than release 1.x's at SS, and the power,
47.5 mW an instance on the workload against 42.3 mW. Pins, outline, supply
straps, port budgets in picoseconds and firmware are release 1.1's
(integration notes, section Release 2.0).

Closed in release 2.0: the grade's plan section and review rows G1 to G3
with their checks; synthesis, floorplan, pins, grid, scan, clock tree,
routing and ECO stage at 833 ps; SIGNOFF PASS with the specification's
targets of the grade; the own checks (stall and broadcast slack with
LLRCFG, skew at SS and FF, SLVT share, scan shift, four-state, sustained
stall run, equivalence of the placed and routed netlists, the floorplan
check, the views with their Liberty and LEF checks, and the LEF's pins
against release 1.0's with a pin one track off as bad input); CI on the
grade.

Open in release 2.0, beside release 1.0's and 1.1's items:

- Sign-off's hold at FF is +5.0 ps, on the path from ``scan_in[0]`` to an SI
  pin. The port's budget counts from a lane 0 register that is clocked
  35 ps before the capturing flop at FF, and the path carries one hold
  buffer. The flow's own view of the same constraints reads +10.6 ps; the
  5.6 ps between the two views was traced later (run 031) to the flow's
  views picking the port budgets' reference register before the wires were
  read, and release 2.1 carries the fix. Every path has positive
  hold slack at every corner, and the top ties the scan inputs in
  functional use.
- The drop on VSS is 0.816% against the block's 1.0% share, 0.18% of room,
  and it came out above the plan's estimate of 0.71% because the worst
  point moved to the hub's north edge (run 029).
- Skew at SS is 72.3 ps against 80 ps. The SRAM feeds from the taps made
  room (run 028), but a later change to the tree has 7.7 ps to spend.
- The SRAM inputs carry 885 hold buffers, 131 more than release 1.0's,
  all in the pin channels.
- A first attempt at the skew, moving late clock gates up the tree, made it
  worse (113.3 ps) and was taken out (run 028).
- The grade's thread count is pinned at seven, since the layout repeats
  exactly only at a fixed count; another count gives another, equally
  valid, layout that has not been signed off.

Release 1.1
-----------

Release 1.1 is ECO 1, LLR scaling: the register LLRCFG at 0x008 sets a
shift of each LLR's magnitude before it saturates at 7, so that the tables
can stay in fine units (the interface, sections Registers and Decoding). It
was made as a functional ECO on release 1.0's final database. Release 1.0's
RTL, testbench, constraints and flow are unchanged, and ``make`` still builds
and signs off its database (run 025). The RTL and testbench changes are the
patches ``eco/llr_scaling_rtl.patch`` and ``eco/llr_scaling_tb.patch``, which
make applies to a copy under ``build/eco1/src``.

The ECO is ``eco/eco1.tcl`` on release 1.0's ``6_final.odb`` (run 024): the
patched RTL is synthesized with the release's script, the fan-in cones of
the 41 changed registers (``eco/llr_scaling_registers.txt``) and of the 8 new
ones are copied in, the dead gates of the old cones are swept, the new cells
are placed in free sites with every old cell locked, the shift broadcast is
buffered on placement estimates, the new flops hang on the leaves of their
nearest flops and join the nearest core scan chains, and only the changed
nets are routed, then extracted and repaired once more. Release 1.0 has no
spare cells, so this is an all-layer ECO. Its sign-off configuration,
``signoff/cancan_sde_eco1.toml``, includes the same limits, modes, macros and
crossings as the top level, plants the top level's faults where they apply,
and freezes release 1.0's ports, pins, pin order, outline, placement, clock
tree and logic, with the swept gates, new flops, changed registers and the
flops that follow a new one in its chain listed as exceptions
(``eco/llr_scaling_frozen.toml``, generated by ``make eco1-frozen-except``).

ECO 1's new cells are drawn alone with the macros in
``runs/cancan_sde_eco1.png`` (run 024): the host's read and decode logic in
the middle, the LLR logic below each lane column and the shift broadcast
along the south edge.

Release 1.1 is built from commit 8728215. Its release run, run 026
(``signoff run signoff/cancan_sde_eco1.toml --release``), passed the release
bars with nothing open and every figure equal to run 025's record. Its views
come from ``make eco1-views`` into ``build/eco1/views``, with the same names as
release 1.0's, and pass ``make eco1-views-check``, ``make eco1-lef-check`` and
``make eco1-lef-pins``.

Release 1.1 has make targets of its own:

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make eco1-sources``, ``make eco1-mutants``
     - ECO 1 (LLR scaling): the patched RTL and testbench under ``build/eco1/src``, and the mutants of the new logic in ``eco/mutants``, each of which must make a bench test fail (``make eco1-mutants-bad`` shows the check failing on an equivalent change)
   * - ``make eco1-sources``, ``make eco1-synth``, ``make eco1``, ``make eco1-final``
     - ECO 1: the patched copy of the RTL and bench, its synthesis, the ECO on release 1.0's final database, and its final netlist, parasitics and GDS (under ``build/eco1`` and the flow's ``eco1`` variant)
   * - ``make eco1-views``, ``make eco1-views-check``, ``make eco1-lef-check``, ``make eco1-lef-pins``
     - the views of release 1.1 and their checks, the LEF's pins against release 1.0's
   * - ``make eco1-stall-slack``, ``make eco1-shift-nets``, ``make eco1-scan-shift``, ``make eco1-xcheck``, ``make eco1-equivalence``, ``make eco1-mutants``
     - the own checks on the ECO layout, netlist and patched RTL

What changes for the top: the register, which firmware writes while the
engine is idle and again after every ``rst_n`` (it resets to 0, where the
block decodes exactly as release 1.0), and the timing model, whose AHB
input setup arcs are up to 380 ps longer than release 1.0's while staying
inside the same budgets. Pins, outline, supply pins, grid and port budgets
are unchanged (integration notes, section Release 1.1).

Closed in release 1.1: the register and scaled LLR with their
specification, review rows E1 to E5 and tests; the ECO script on the
routed database with its frozen sign-off; equivalence of the ECO netlist
with the patched RTL and its synthesis; scan shift and four-state checks
on the ECO netlist; the stall and broadcast slack of LLRCFG; the 1.1 views
and their checks.

Open in release 1.1, beside release 1.0's items:

- The setup arcs of the AHB inputs grew by up to 380 ps, and their worst
  slack at SS fell from +686.2 to +308.4 ps, because the slave's new decode
  is made of the synthesized RVT cells spread along the nets from the port
  buffers (run 024). It meets the specification's budget; a repair with the
  release's slack as its target would win most of it back.
- The copies of LLRCFG in lanes 0 and 2 hang on leaves whose nearest flop is
  30 to 35 um away, so each has a clock stub of that length. Skew and the
  clock checks pass.
- 642 of the 1,871 rerouted nets were not changed by the ECO: the router
  moved them aside. That leaves little room under the target of 2,000.
- A write to LLRCFG as the first access after a core reset always ended
  ERROR in the bench, which the interface allows while the slave still sees
  the core in reset, so the OKAY outcome of that case is not exercised.
- Sign-off's own mutants drew none on the lines that the patch adds in run
  025 (one changed the refusal that the new map feeds); the new logic is
  judged by the ten own mutants (``make eco1-mutants``).
- In two early ECO runs one locked old register came out moved (run 024,
  runs b and c); none has since, and the cause was not traced. The goal of
  no moved cell guards it.
- The run table has no overflow for the ECO runs, since the incremental
  global route reports none after its own rerouting passes, and no area or
  overflow for the first build of run 021, whose logs were not kept.

Release 1.0
-----------

Release 1.0 is built from commit 6db0f42. The release run, run 023, ran
``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of it: every
stage was rebuilt, the views written, the own checks passed, and the whole
sign-off passed the release bars with nothing open and every figure equal to
the record of run 022. 6db0f42 differs from 45cf96e, the commit of run 022,
only in run records and documents, so both build the same layout. The
hand-off views are built with ``make views`` as in the section Hand-off
views below. Later commits add ECO 1 and change no input of release 1.0's
database: run 025 rebuilt it from a clean checkout and its record check
passed.

.. image:: ../runs/cancan_sde_routed.png
   :alt: routed layout

The picture is the routed layout of run 022: the nine SRAMs sit along the
north edge, three line buffers in the hub and two likelihood SRAMs in each
lane column, with the clock trunk along the strip below them.

What stays open at the release:

- The SRAMs have typical-only Liberty views, so every figure through them,
  SRAM power and the Liberty arcs that end at them included, is an
  estimate.
- The items under "Open, and known weaknesses" in the README (Cancan-SDE,
  section Closed and open).

Hand-off views
~~~~~~~~~~~~~~

The views for the top are built from the signed-off database, the final
layout files of the flow (``6_final.*`` under
``build/flow/results/asap7/cancan_sde/base``), into ``build/flow/views``. None
of them is committed. They are written and checked with::

    make views views-check lef-check

.. list-table::
   :header-rows: 1

   * - file
     - what it is
     - built from
   * - ``cancan_sde.gds``
     - layout
     - copy of the final GDS
   * - ``cancan_sde.v``
     - netlist
     - copy of the final netlist
   * - ``cancan_sde.spef``
     - parasitics
     - copy of the final extraction
   * - ``cancan_sde.lef``
     - abstract: pins, supply pins on M9, obstructions over M1 to M8, M9 open but for the supply straps
     - final database, written by the router
   * - ``cancan_sde_func.sdc``, ``cancan_sde_shift.sdc``
     - constraints of each mode, every value resolved and each port budget tied to the register nearest the mean clock arrival
     - final database with the mode's SDC read, written by the router with the SS libraries
   * - ``cancan_sde_SS.lib``, ``cancan_sde_FF.lib``
     - timing model of the block at one corner, func mode
     - final database and extraction with the func SDC, one corner in each session, port drivers left out

``make views-check`` compares every arc of both Liberty models with flat
timing of the same paths on the final layout at that corner, and fails on a
difference above 5 ps or on an arc it can't compare. ``make lef-check`` checks
that every signal pin of the abstract sits on the side and layer that
``flow/pins.tcl`` and ``flow/config.mk`` give it, that the supply pins are on
M9 and that M1 to M7 are obstructed. ``make views-check-bad`` and
``make lef-check-bad`` run each check on a spoiled copy (one arc shifted by
20 ps, one pin moved to the west edge) and must see it fail; sign-off plants
the same two faults. The delay arcs of the models carry no on-chip
variation derate, since the top derates the model as a cell, while the
setup and hold arcs carry it. The setup arcs of ``rst_n`` and ``hresetn`` count
the clock latency at the register, which the block's own bound on them
leaves out, so the top keeps its own ``set_max_delay`` on those ports. The
figures on the final layout are in the run record "020: hand-off views".
The top's side of the hand-off is in the integration notes (Cancan-SDE
integration notes). Release 1.1's views come from ``make eco1-views`` into
``build/eco1/views`` and release 2.0's from ``make grade-views`` into
``build/g1200/views``, with the same file names and checks.

Targets and results by release
------------------------------

Status at release 2.2: **signed off, release 2.2 (ECO 2, the discard flag, a
metal-only ECO on the production base of the 1.2 GHz grade), beside releases
1.0, 1.1, 2.0 and 2.1.** ``make signoff`` from a clean checkout of 32d0b02
(run 038) rebuilt release 1.0 to GDS and views, made ECO 1 on its final
database, built the 1.2 GHz grade and its production base from synthesis to
GDS and views, checked the base against its release build's hashes, made
ECO 2 on the base's routed database, passed every own check of all five, and
gave SIGNOFF PASS for ``signoff/cancan_sde.toml``,
``signoff/cancan_sde_eco1.toml``, ``signoff/cancan_sde_1200.toml``,
``signoff/cancan_sde_1200_spares.toml`` and
``signoff/cancan_sde_1200_eco2.toml`` in one go, with the record checks of
releases 1.0 to 2.1 passing unchanged and ECO 2's figures recorded in
``runs/signoff.csv``. The release run on the same build, run 039, passed
with nothing open. Releases 1.0 to 2.1 were signed off in runs 022 to 036.
Figures that depend on the SRAMs rest on their typical-only views and are
estimates.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.0
     - release 1.1 (ECO 1)
     - release 2.0 (1.2 GHz grade)
     - release 2.1 (production base)
     - release 2.2 (ECO 2, metal-only)
   * - clock
     - 941 ps at SS, 0.63 V, 100 C, 5% OCV
     - setup +52.9 ps at SS, hold +10.4 ps at FF, func; shift +2,459.9 / +10.4 ps (sign-off, run 022, 45cf96e)
     - setup +46.3 ps at SS, hold +10.4 ps at FF, func; shift +2,202.5 / +10.4 ps (sign-off, run 025, e51acd1)
     - 833 ps, the same corner: setup +29.3 ps at SS, hold +5.0 ps at FF (+15.0 ps at TT), func; shift +2,466.0 / +5.0 ps (sign-off, run 029, 1ccbb2f)
     - 833 ps, the same corner: setup +20.4 ps at SS, hold +11.9 ps at FF (+19.1 ps at TT), func; shift +2,451.3 / +11.9 ps (sign-off, run 034, ee62399)
     - 833 ps, the same corner: setup +20.4 ps at SS, hold +11.9 ps at FF (+16.7 ps at TT), func; shift +2,451.3 / +11.9 ps (sign-off, run 038, 32d0b02)
   * - fabric clock
     - 2 ns, asynchronous
     - crossings bounded and listed, crossings check passes (run 022)
     - the same (run 025); AHB input slack +308.4 ps at SS, against +686.2 (run 024)
     - the same, crossings check passes (run 029)
     - the same, crossings check passes (run 034)
     - the same, crossings check passes (run 038)
   * - throughput (workload, 12 wordlines)
     - at least 3.185 Gcell/s
     - 3.1865 (bench ``+test=workload``, run 022)
     - 3.1865 (run 025)
     - at least 3.598 Gcell/s: 3.5997 (run 029)
     - 3.5997 (run 034)
     - 3.5997 (run 038)
   * - latency, above beat to LLRs
     - at most 18 cycles
     - 15 (run 022)
     - 15, no stage added (runs 024, 025)
     - 15 (run 029)
     - 15 (run 034)
     - 15, the flag adds no stage (run 038)
   * - ready low in a bit-exact stall run
     - at least 30% of cycles
     - 58.6% from the random bursts alone (59.1% with the directed pulses), no cell lost or repeated, on the RTL and both netlists (runs 019, 022)
     - 58.6% (bench ``+test=stall30``, run 025)
     - 58.6% (bench, run 029); the own stall run 59.1%, no cell lost or repeated
     - 58.6% (bench, run 034); the own stall run 59.1%, no cell lost or repeated
     - 58.6% (bench, run 038); the own stall run 58.6%, no cell lost or repeated (``make eco2-stall-run``, run 038)
   * - stall and broadcast slack, no multicycle path
     - at least 0
     - +124.5 ps (lane priors), +164.9 ps (``run_q``) at SS, routed; hold +16.0 ps at FF (``make stall-slack-final``, run 018)
     - LLRCFG and its copies: +222.1 ps at SS, hold +31.1 ps at FF, a multicycle path refused (``make eco1-stall-slack``, run 024)
     - ``run_q`` +128.6 ps, lane priors +102.1 ps, LLRCFG copies +232.9 ps at SS; hold +10.9 ps at FF at the least; a multicycle path refused (``make grade-stall-slack``, run 029)
     - ``run_q`` +153.6 ps, lane priors +77.3 ps, LLRCFG copies +180.6 ps at SS; hold +12.9 ps at FF at the least; a multicycle path refused (``make spares-stall-slack``, run 034)
     - ``run_q`` +153.6 ps, lane priors +77.3 ps, LLRCFG copies +180.4 ps at SS; hold +12.9 ps at FF at the least; a multicycle path refused (``make eco2-stall-slack``, run 038)
   * - skew in the core domain
     - at most 80 ps
     - 75.5 ps late, 59.4 ps early at SS; 40.7 ps at FF (``make skew``, run 022)
     - 75.8 ps late, 59.7 ps early at SS; 40.6 ps at FF (``make eco1-skew``, run 025)
     - 72.3 ps late, 56.4 ps early at SS; 39.4 ps at FF (``make grade-skew``, run 029)
     - 74.5 ps late, 59.9 ps early at SS; 45.8 ps at FF (``make spares-skew``, run 034)
     - the base's tree, unchanged: 74.5 ps late, 59.9 ps early at SS; 45.8 ps at FF (``make eco2-skew``, run 038)
   * - static IR drop, SRAMs at 2 mW
     - at most 3% per rail (the block takes 1.5%)
     - VDD 0.538%, VSS 0.626% (4.38 mV) at 42.3 mW (run 022)
     - 0.626% (4.38 mV) at 42.35 mW (run 025)
     - SRAMs at 2.3 mW: VDD 0.671%, VSS 0.816% (5.71 mV) at 47.5 mW (run 029)
     - SRAMs at 2.3 mW: VDD 0.647%, VSS 0.799% (5.59 mV) at 47.7 mW (run 034)
     - SRAMs at 2.3 mW: VDD 0.647%, VSS 0.799% (5.59 mV) at 47.6 mW (run 038)
   * - SLVT share
     - at most 32% of cells
     - 0.4% (165 of 43,542, run 022)
     - 0.4% (188 of 43,933, run 024)
     - 6.3% (2,744 of 43,446), LVT 13.8% (``make grade-vt-share``, run 029)
     - 3.2% (1,452 of 45,139), LVT 15.0% with the spare gates (``make spares-vt-share``, run 034)
     - 3.2% (1,452 of 45,139), LVT 15.0% (``make eco2-vt-share``, run 038)
   * - signal layers
     - M1 to M7, M8 and M9 power
     - as specified, supply pins on M9 (run 022)
     - the same; LEF pins equal release 1.0's (run 025)
     - the same; signal and supply pins of the LEF equal release 1.0's (``make grade-lef-pins``, run 029)
     - the same; signal and supply pins of the LEF equal release 1.0's (``make spares-lef-pins``, run 034)
     - the same; signal and supply pins of the LEF equal release 2.1's (``make eco2-lef-pins``, run 038)
   * - outline
     - 5:1 at 54% from the first synthesis
     - 400.41 x 81.81 um die (32,758 um2, goal at most 32,760), 398.25 x 79.65 um core (runs 001, 008, 022)
     - unchanged, frozen by the ECO's sign-off (run 025)
     - release 1.0's die and core, every signal pin fixed at release 1.0's place (run 029)
     - release 1.0's die and core and pins, as release 2.0 (run 034)
     - release 2.1's die, core, pins and base layers, frozen by the ECO's sign-off (run 038)
   * - cells
     - about 50,000 with LANES 2 to 3
     - LANES = 3: 43,542 cells and 3,521 taps after routing (39,907 synthesized) (runs 004, 022)
     - 43,933 cells and 3,521 taps (run 025)
     - 43,446 cells and 3,521 taps after routing (38,950 synthesized) (run 029)
     - 45,139 cells, 1,496 of them spares in 88 clusters, and 3,521 taps after routing (the grade's 38,950 synthesized) (run 034)
     - 45,139 cells, release 2.1's, 10 of the 1,496 spares now in use (run 038)
   * - ECO 1 changes
     - targets set from the patch before the first ECO run
     -
     - 731 cells added (at most 900), 340 removed (at most 800), none resized or moved, 1,871 nets rerouted (at most 2,000) for 1,229 changed (run 025)
     -
     -
     -
   * - ECO 2 changes
     - metal only; the ceiling on rerouted nets set from the list before the first ECO run
     -
     -
     -
     -
     - 0 cells added, removed, resized or moved, 23 nets rerouted (at most 60) for 22 touched (run 038)
   * - DRC and LVS
     - as sign-off judges ASAP7
     - 0 router violations, drc and lvs pass (run 022)
     - the same (run 025)
     - 0 router violations, drc and lvs pass (run 029)
     - 0 router violations, drc and lvs pass (run 034)
     - 0 router violations, drc and lvs pass (run 038)
   * - coverage, mutants
     - 90% lines and branches; 26 of 30 and 14 of 20
     - 95.6% lines, 95.2% branches; 100% and 100% (run 022)
     - 96.1%, 95.8%; 100% and 100%; the own mutants of the new logic 10 of 10 (run 025)
     - 96.1%, 95.8%; 100% and 100%; the own mutants of the LLR logic 10 of 10 (run 029)
     - 96.1%, 95.8%; 100% and 100%; the own mutants of the LLR logic 10 of 10 (run 034)
     - 96.1%, 95.8%; 100% and 100%; the own mutants of the flag 13 of 13, of the LLR logic 10 of 10 (run 038)

The design is one flat level with no hardened partition, so flat timing
across a hierarchy does not apply; sign-off's timing is already flat.

RTL freeze
----------

The RTL was frozen at commit a7e5c02 (run 008). It changed once since, at
commit 80485e1, where the equivalence report showed the hub's reads at an
unused role index to be x (run 016); the RTL is frozen again there. A later
change to ``rtl/`` needs a reason from a report, a review or a failing test.

Layout of the repository
------------------------

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``rtl/``
     - the design, one module per file
   * - ``tb/``
     - the self-checking testbench, the reference model, and behavioral models of both SRAM macros
   * - ``tests/``
     - the four-state and scan shift benches, and bad inputs that show each own check failing (``tests/cases/``)
   * - ``constraints/``
     - SDC by mode (``func``, ``shift``), and the grade's func SDC at 833 ps
   * - ``flow/``
     - flow settings and hooks: outline, floorplan, pins, power grid, scan swap, stitching and re-stitching, clock tree, routing, ECO
   * - ``scripts/``
     - own checks and utilities: stall and broadcast slack, skew, hold buffers by kind, timing, floorplan check, scan chain trace, outline, views and their Liberty and LEF checks, picture
   * - ``eco/``
     - ECO 1 (release 1.1): the RTL and bench patches, the changed-register list, the cone copy, the ECO script and its checks, the frozen exceptions and the mutants of the new logic. ECO 2 (release 2.2): the RTL and bench patches of the discard flag, the list of connections, the spare flops' arrivals, the metal-only ECO script, its make files and own checks, its mutants, and the hashes of release 2.1's final layout
   * - ``grade/``
     - the 1.2 GHz grade (release 2.0): its settings, pin table from release 1.0's LEF and the pin script, its step after the clock tree, the SLVT count, the make file of its stages, views and own checks, and the hashes of release 1.0's final layout
   * - ``spares/``
     - the grade's production base (release 2.1): the spare plan (mix, reach, areas), the cover that picks the cluster sites, the insertion step before detailed placement, the base's settings, routed ECO and make file, the metal-only rehearsal, and the hashes of release 2.0's final layout
   * - ``signoff/``
     - sign-off configurations of release 1.0, ECO 1, the 1.2 GHz grade, its production base and ECO 2 on the base, with the own checks' faults, the rehearsal's configuration, and the specification's locked limits
   * - ``doc/``
     - the plan, the interface specification, the design review, the integration notes for the top, these release notes
   * - ``runs/``
     - run table and a record of each run that decided something
   * - ``tools/``
     - everything that names the synthesis, place-and-route, equivalence and simulation programs; see ``tools/README.rst``
