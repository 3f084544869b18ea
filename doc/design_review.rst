Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show. A second reading of the plan added cases 12 to 15.
Each row gives the failing case, its severity, what was changed, and the test
or run that covers it. Test runs are the testbench's ``+test=`` runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - ``out_tready`` low for one cycle while the lane SRAM address register
       already holds a later row. An SRAM that keeps its enable re-reads the
       wrong row, and one whose enable drops returns X.
     - serious
     - Every SRAM, line buffers included, has its clock gated by its stage's
       clock gate during a freeze. No re-read.
     - ``stall30`` (single- and multi-cycle pulses at every phase, random 30%
       bursts, bit-exact)
   * - 2
     - One prior register for the engine: a run's first beat changes the prior
       of cells still in flight from the run before.
     - serious
     - The prior set is kept with each line buffer, travels with each group,
       and each lane registers its group's priors one stage ahead of the
       metric.
     - ``workload`` (a different set on every wordline), ``backtoback``
   * - 3
     - Roles rotate when a segment ends, so the next run's first segment,
       stored during a flush, replaces the victim in mid-flush.
     - serious
     - Roles rotate once a pass, after its last group is read. A segment
       stored during a flush takes the victim role when the flush ends.
     - ``backtoback``
   * - 4
     - A segment flagged both first and last is never flushed, so the engine
       never becomes idle and table writes fail.
     - serious
     - Such a segment is flushed as soon as it is stored, with bin 0 above and
       below.
     - ``single``
   * - 5
     - A late above beat delays the cells of the beat before it past the
       18-cycle limit, because a group straddles two beats.
     - serious
     - Partial groups. ``out_tuser`` marks the valid cells and ``out_tlast``
       the transfer with cell 4095.
     - ``gaps`` (latency checked for every cell)
   * - 6
     - A decoder that raises ``out_tready`` only after ``out_tvalid``
       deadlocks an engine that advances only on ready.
     - serious
     - ``run_q`` takes ``out_tready`` OR "skid empty after this edge".
     - ``waitvalid``; an assertion in the skid that it never holds three
   * - 7
     - ``rst_n`` falls with a beat offered: the synchronously reset
       ``in_tready`` completes one more transfer, and flops behind a closed
       clock gate miss the reset.
     - serious
     - Handshake outputs gated by the asynchronously asserting reset; clock
       gate enables forced on during reset.
     - ``corereset``, ``fabricreset``
   * - 8
     - The 33.5 um gap between a lane's SRAMs cannot hold the adders and
       minimum trees next to two pin channels.
     - serious
     - Adders, minimum trees and LLR go in the band below the SRAMs.
     - first placement record (congestion map, legal placement, worst
       paths), and the floorplan check (lane gap and no cell in a macro
       halo)
   * - 9
     - Three line buffers with pin channels do not fit a 75 um hub.
     - moderate
     - The hub is about 85 um wide.
     - floorplan check script on the placed design
   * - 10
     - A bound of 3.19 Gcell/s cannot be met by three lanes at 1.0625 GHz.
     - moderate
     - The bound is 3.185, measured from the first to the last output
       transfer of a run of at least twelve wordlines.
     - ``workload`` (``throughput_gcells``)
   * - 11
     - ``in_tready`` falling with fewer than two free slots halves the store
       rate of a first segment.
     - minor
     - ``in_tready`` falls only when no slot would be free.
     - ``workload`` (store rate of the first segment)
   * - 12
     - An AHB address phase in the first cycle after ``hresetn`` rises is
       accepted by the bus while the slave is still in reset, and the access
       ends OKAY without taking effect.
     - serious
     - Such an address phase is recorded by a flop that only the raw
       ``hresetn`` resets, and the access ends with ERROR.
     - ``fabricreset`` (``hready`` driven by the bus, not tied to
       ``hreadyout``)
   * - 13
     - After a core reset in mid-segment the engine counts the next beat as
       beat 0, and every later segment is misaligned.
     - serious
     - ``in_tuser[0]`` only on a run's first beat; after reset or a framing
       error the engine discards beats until it sees one.
     - ``corereset``, ``malformed``
   * - 14
     - A likelihood-table read while the engine runs collides with the lane's
       single-port SRAM.
     - serious
     - Such a read gets ERROR and does not touch the SRAM.
     - ``busy``
   * - 15
     - What clearing enable in mid-run does is undefined, and one reading
       never reaches idle.
     - moderate
     - Enable gates only the start of a run. An open or stored run finishes,
       flush included.
     - ``busy``

ECO 1
-----

The plan of ECO 1 (LLR scaling, release 1.1) was reviewed in the same way,
against the release 1.0 database it changes. Its rows are numbered E1 onward.
The ``llrcfg`` test run holds three parts that can also be run alone:
``llraccess``, ``llrscale`` and ``llrreset``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Software writes 2 to 0x008 while idle. Release 1.0's slave maps only
       ``haddr[12]``, ``haddr[12:8] == 1`` and ``haddr[12:3] == 0``, so the
       write gets the two-cycle ERROR and never crosses. The shift stays 0.
     - serious
     - The slave's map gains exactly the word 0x008. Decoding
       ``haddr[12:4] == 0`` instead would let 0x00C cross and end OKAY. The
       slave's ``hclk`` decode is part of the ECO's changed logic.
     - ``llrcfg`` (0x008 OKAY while idle and ERROR while busy, 0x00C still
       ERROR), ``tables``
   * - E2
     - Each LLRCFG bit drives nine LLR shifters up to about 400 um away. With
       new cells only near the LLR logic no repeater fits, and the routed net
       fails slew, capacitance and setup.
     - moderate
     - A two-bit copy beside each lane's LLR logic, loaded every cycle.
       Repeaters are allowed in free sites along the nets. The nets are
       buffered on placement estimates, then routed, extracted and repaired
       again.
     - run 024 (``make eco1-shift-nets``: length, load, slew and slack of
       every LLRCFG net at SS and FF)
   * - E3
     - Swept saturation gates are removed cells, the new flops are new clock
       sinks and the router moves untouched neighbors, so the frozen check
       fails on changes that the plan calls absent.
     - minor
     - Ports, pins, pin order, outline, placement and the clock tree are
       frozen. Swept gates, new flops and changed registers are listed as
       exceptions with their reasons, and nets rerouted are recorded beside
       nets changed.
     - the ECO sign-off's frozen check, passing with the listed exceptions
       (runs 024 and 025)
   * - E4
     - Tables in fine units and LLRCFG = 2, then ``rst_n`` alone. The tables
       survive, CTRL clears and software sets enable again, but LLRCFG is 0
       again and most LLRs saturate with no error shown.
     - minor
     - The reset stays, because release 1.0 software needs shift 0. The reset
       table states that ``rst_n`` clears LLRCFG with CTRL.
     - ``llrcfg`` (core reset in traffic at shift 2, LLRCFG reads 0 after it)
   * - E5
     - The stall and broadcast slack script finds its sources by fixed names,
       so LLRCFG, the longest new broadcast, gets no figure, and a multicycle
       path on it would pass unseen.
     - minor
     - LLRCFG and its copies become a source group of the script, with a bad
       input that holds a multicycle path from them.
     - ``make eco1-stall-slack`` on the ECO layout and
       ``make eco1-stall-slack-bad`` (run 024)

1.2 GHz grade
-------------

The plan of the 1.2 GHz grade (release 2.0) was reviewed in the same way,
with the kit's Liberty views beside the requirements and the plan. Its rows
are numbered G1 onward.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The port delays are scaled by 833/941, to 336 ps on ``in_*`` and
       376 ps on ``out_tready`` and ``out_*``. The flash side's
       clock-to-output and wire do not shrink, so with it still at 380 ps
       and our side taking the 469 ps that the scaled budget allows, the
       path across the boundary needs 380 + 469 + 28 = 877 ps against 833.
       Both blocks pass and the top fails by 44 ps (49 ps on ready and
       posteriors).
     - serious
     - The port delays stay 380, 425 and 425 ps, and 1.0 ns on AHB-Lite.
       Our side of every port path on ``clk`` loses the full 108 ps, and the
       ``in_tvalid`` input path, at -55.1 ps from release 1.0's slack, is
       the first to close.
     - sign-off timing of the grade at SS with the specification's port
       budgets, with the ``in_tvalid`` input path's slack before and after
       recorded in the grade's run record
   * - G2
     - Pins placed again on a new placement keep their side and order but
       can land on other tracks, and a fix for IR drop can move the M9
       straps. The top's wires then end at release 1.1's coordinates and the
       swap leaves pins open, while a check of pin sides alone passes.
     - serious
     - Every signal pin is placed from release 1.0's LEF abstract (layer,
       size and coordinates) as a fixed pin before placement. The M9 straps
       keep release 1.0's offset, width and pitch, and grid changes go on M8
       and below.
     - ``make grade-lef-pins``: the grade's LEF compared pin by pin with
       release 1.0's, signal and supply pins both, with the bad input
       ``make grade-lef-pins-bad`` (one pin moved by one track)
   * - G3
     - The grade is made by branches in scripts that release 1.0 also
       runs. A guarded branch that reads a variable the release 1.0 build
       never sets stops the Tcl interpreter, and breaks release 1.0 and the
       start of ECO 1 with it.
     - minor
     - Release 1.0's scripts and settings stay as they are. The grade adds
       its own files for the stages that differ, so release 1.0's stage
       stamps keep their content.
     - ``make signoff``, rebuilding release 1.0 with its record check
       passing and its final DEF and netlist equal to the release build's

Production base with spare cells
--------------------------------

The plan of the production base of the grade (release 2.1) was reviewed in
the same way. Its rows are numbered S1 onward.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Spare flops have their clock pins tied low. They are unclocked, and
       their D, SI and SE pins are unconstrained endpoints, about 100 flops
       and up to 300 endpoints, so sign-off's constraint check and the
       early check both fail. A fix flop hung later on a leaf through a
       30 um stub adds about 5 fF there, which costs every sink of that
       leaf 9 to 19 ps at SS against 7.7 ps of skew margin, and nothing
       can be rebalanced.
     - serious
     - Spare flops are ordinary scan flops. Each takes the ungated leaf
       nearest its cluster and is balanced by the tree builder, its D is
       tied low, and it is stitched into its clock's chain.
     - the early check on the base (run 032) and sign-off's constraint
       check (run 034), skew at SS and FF (``make spares-skew``, run 032),
       scan shift through every chain (``make spares-scan-shift``, run 032)
   * - S2
     - A one-gate fix through an x1 RVT spare 30 um away adds two legs of
       about 5 fF each, 45 to 110 ps, while the grade's worst setup slack
       is +29.3 ps (``in_tvalid`` +32.6 ps). A metal-only fix cannot resize
       the spare.
     - serious
     - The spare gates are x2 LVT, and the reach follows from slack: 10 to
       15 um near the tight paths and 30 um elsewhere. The plan gives the
       cost per micron and the least slack that a metal-only fix can use.
     - the spare check on the placed and routed base, with the distance
       from every logic cell to the nearest spare of each kind by area
       (``make spares-check-placed``, ``make spares-check-routed``, and
       ``make spares-check-bad`` on a bad input, run 032); the plan,
       section "Spare cells: the production base (release 2.1)"
   * - S3
     - The ``in_*`` pins lie over the hub's north pin channel, and the
       input register and its port buffers sit at y = 80 um, 42 um from
       the hub's logic band. One of the tightest paths has no cluster
       within 30 um.
     - serious
     - Every hub pin channel is a cluster area of its own, with a cluster
       in its north half.
     - the spare check's reach of the input stage's cells (run 032)
   * - S4
     - A fix flop for the AHB slave on a ``clk`` leaf makes an
       unsynchronized crossing and lands in a ``clk`` chain. A new scan
       link between two leaves needs a hold buffer that no cluster holds.
       No spare flop has an asynchronous reset.
     - minor
     - Spare flops take the clock of their area, and those on ``hclk`` go
       into chain 7. Every cluster holds a delay cell. A fix that needs an
       asynchronous reset is an all-layer ECO.
     - the floorplan check's chain-domain item on the base
       (``make spares-check-floorplan``, run 032); the plan's list of what
       a metal-only fix can and cannot do

Discard flag, ECO 2
-------------------

The plan of ECO 2 (the discard flag, release 2.2) was reviewed in the same
way. Its rows are numbered D1 onward.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The first plan put the flag into the D of the read data register.
       ``ack_rdata`` loads when an access executes and otherwise holds
       while its data crosses to ``hclk``, for two to three ``hclk`` edges.
       A STATUS read returns bit 10 = 0, a stray beat is discarded on a
       later edge, and a term ORed after the hold select flips
       ``ack_rdata[10]`` while the slave is about to capture it, at no
       fixed phase to ``hclk``.
     - serious
     - The read term joins bit 10 of the STATUS read word ahead of the
       register's load select. In the base the load select and the read
       word are merged into the register's input gate, so the ECO gates
       the term with the STATUS read strobe (an executing access to
       STATUS) and joins it to the gate's load term, which is zero while
       the register holds.
     - sign-off ``equiv`` and ``rtl`` on the ECO netlist (runs 037 and
       038); the bench test ``dropcross`` (a discard while a STATUS read
       crosses returns the value at the read's load), with the mutant of
       the term after the hold select killed
   * - D2
     - ``make signoff`` runs four sign-offs side by side at about 10 GB
       each, and run 036 lost a routing check to memory on the 47 GB
       machine. A fifth run of the base's size needs about 50 GB.
     - serious
     - ``make signoff`` runs the five sign-offs three at a time, each with
       five threads, a run starting when one ends, under a sampler of the
       memory in use that reports the peak.
     - ``make signoff`` from a clean checkout, with the schedule, the peak
       memory and the wall time in its record (run 038)
   * - D3
     - The spare ``SDFHx1`` has only QN, which drives the next flop's scan
       input. Rewiring "Q" breaks the chain, and loading QN alone reads
       the flag inverted.
     - minor
     - D is rewired and QN only gains a load. The flag is stored true and
       read through a spare inverter, which the list of connections
       counts.
     - scan shift through every chain of the ECO netlist; the bench's
       reads of the flag; equivalence of the ECO netlist with the patched
       RTL (runs 037 and 038)
   * - D4
     - The first plan allowed a register map for equivalence, but sign-off
       has no key that maps a register, and renaming the spare flop makes
       ``base_layers`` count one cell removed and one added.
     - minor
     - No map. The spare flop keeps its name, and ``equiv`` and ``rtl``
       match it to ``err_drop`` by function.
     - sign-off ``frozen``, ``equiv`` and ``rtl`` on the ECO (runs 037 and
       038)
   * - D5
     - A spare flop fed from the ``in_*`` ports becomes a register on a
       port path, which sign-off's clock check holds within its window of
       the mean clock arrival at every corner. Spare flops were hung on
       leaves by proximity and the base's arrivals spread 74.5 ps at SS,
       so a flop picked by reach alone can fall outside, and metal cannot
       rebalance the tree.
     - minor
     - The flop is chosen from the base's clock arrivals at SS, TT and FF
       (``make eco2-flop-arrivals``), inside 30 ps of the mean at every
       corner, before the first ECO run.
     - sign-off ``clocks`` on the ECO; the ECO record names the flop and
       its arrivals (run 037)

Compact derivative
------------------

The plan of the compact derivative (release 3.0, the grade in a slot of
400.41 x 70.20 um) was reviewed in the same way. Its rows are numbered C1
onward.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The host's registers and the read multiplexer of ``ack_rdata`` sit
       in the hub's band and route at 103% of capacity on the base (x 157
       to 161 um). The band falls from 37.6 to 26.0 um, the hub's channels
       are at their 15 um minimum, and a 20 um west column 14.6% lower has
       no room for them either. The plan offered these places as more room.
     - serious
     - The plan tables each region's cell area and route demand on the base
       against the slot before the first run. The first floorplan moved the
       group to a west column widened into lane 0's gap, as the review
       proposed, and failed at global routing: the tables' 1,024 bits feed
       the lane fronts in the hub every cycle, and 1,947 nets had to cross
       1,365 tracks under lane 0's lo SRAM. The floorplan that stands gives
       the west column's unused 14 um to the hub's east channel, where the
       group spreads beside the fronts, and holds the AHB slave in a 6 um
       west column.
     - region table (``make compact-region-table``); run 040 with the three
       floorplans at global routing; region check on the routed layout
       (every region at 48% or less against the base's 54.1%); sign-off
       ``timing`` and the stall and broadcast slack on the routed layout
   * - C2
     - The same power in 23% less placeable area and a grid whose widths
       and pitches were frozen: the base's 0.80% VSS drop scales to about
       1.04% on average and more in the lane bands, past the grid's 1.0%
       budget.
     - serious
     - Only the M9 straps keep their x, width and pitch. The drop was
       estimated region by region from the base's sign-off drop map before
       the first run, at 0.85% at most, and M8 keeps all eight straps at
       the same heights, so no layer below M9 was resized. Sign-off reads
       the drop on the routed layout.
     - region table's drop estimate (run 040); sign-off ``power`` and
       ``ir`` at the derivative's sign-off
   * - C3
     - The specification's outline is 5:1, and the slot is 5.7:1. Signing
       the derivative off under the grade's limits without saying so would
       read as a relaxed target, and the base's floorplan check would fail
       or be edited by hand.
     - serious
     - The derivative has its own locked limits (the grade's, with the die
       no larger than release 1.0's) and its own goal of at most 28,110 um2.
       The slot replaces 5:1 for this level alone, as the plan, the
       integration notes and the README say. The floorplan check reads the
       slot's settings and holds the die to them exactly.
     - sign-off ``die_area_um2`` goal; the floorplan check and its bad
       input with a die one row taller (``make compact-check-floorplan-bad``)
   * - C4
     - The first plan let the lowest outline that signs off stand after
       three misses. A die of 261 rows overlaps the north neighbor, whose
       pins then no longer meet the flash read path.
     - minor
     - The slot is fixed. Retries stay inside it, and after three misses
       the best routed database in the slot would stand with its misses
       listed.
     - run 040; the LEF check of pins and supply straps against release
       2.1 (``make compact-lef-pins``) and its bad input
   * - C5
     - The sources were written as release 1.1's RTL with the LLR scaling
       and discard flag patches, which applies the LLR patch twice:
       ``patch`` stops on a hunk applied before, or skips it unseen with
       ``-N``.
     - minor
     - Release 1.0's RTL and bench with the LLR scaling and then the
       discard flag patches, in that order, with no fuzz. The patched copy
       equals release 2.2's sources, and applying the LLR patch once more
       fails.
     - ``make compact-sources-equal`` and ``compact-sources-equal-bad``;
       sign-off ``rtl`` and ``equiv``
   * - C6
     - ``make signoff`` gains a sixth run of about 10 GB, and the schedule
       and pass rule still counted five.
     - minor
     - Six levels, three runs at a time, one clean-checkout run passing all
       six without a rerun, with its schedule, peak memory and wall time
       recorded.
     - ``make signoff`` from a clean checkout (run 042)

Reset crossings
---------------

Three faults came to light in release 3.0 after its sign-off, each where
the asynchronous assertion of a reset reaches flops or clock gates that
the reset does not clear, without a flop of their clock in between. Every
release from 1.0 carries them. Release 3.1 mends them, and its review rows
are numbered R1 onward. R4 is a fault of the first mend that was
considered, a two-flop delay of the slave's reset view alone. R5 is a fault
of release 3.1's unlock request, which release 3.2 mends.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``hresetn`` falls 300 ps after the ``hclk`` edge that takes an
       address phase while the slave leaves reset. The flop that records it
       clears only on the next edge, so ``hreadyout`` is 0 inside the reset
       for up to a cycle, and X at power-up.
     - serious
     - The flop is the kit's flop with an asynchronous clear, driven by the
       raw ``hresetn``, whose release is timed to ``hclk``.
     - the bench's ``fabricreset`` run (its ``fabricedge`` part, from power-up and after address phases at the first and second edge); mutant ``early_cleared_at_edge`` (``make compact-reset-checks``)
   * - R2
     - ``rst_n`` falls close to an ``hclk`` edge while a read waits. The
       slave's state flops take the raw reset view and ``req`` does not, so
       ``req`` stays high, the core never answers it, and the next access
       holds ``hreadyout`` low for good. In an OKAY cycle ``hreadyout`` and
       ``hrdata`` fall in mid-cycle.
     - critical
     - The slave reads the core reset only through a two-flop synchronizer
       behind its reset synchronizer, so every flop and output takes one
       ``hclk`` signal.
     - the ``corereset`` run (its ``coreedge`` part) and the probe bench's ``coresplit``, with the split forced at the edge; mutants ``core_view_raw``, ``ready_raw``, ``rdata_raw`` and ``wait_split``
   * - R3
     - ``rst_n`` falls in mid-cycle while the lanes read. The likelihood
       SRAMs' gate enables and ``ce_in``, and the table words' gates through
       ``exec``, fall at any point of the cycle and can clock a kept macro
       or table with a short pulse.
     - serious
     - No term of the reset in those enables. Their sources are flops that
       the reset clears on its first edge, so they change only at ``clk``
       edges.
     - the probe bench's ``coregates``, with every gate enable and ``ce_in`` watched at ``clk`` edges; mutants ``lane_enable_raw``, ``exec_raw``, ``lt_wr_raw`` and ``lt_rd_raw``
   * - R4
     - With R2's fix alone, a request that the slave raises in the two
       edges before it sees a short core reset reaches a core that has
       already left it. The core makes the access, and the slave then ends
       it with ERROR, so LLRCFG reads the value of a refused write.
     - serious
     - The core leaves reset locked and answers every request with an
       error, making none, until the slave's unlock request, which the
       slave sends ahead of the first access after each reset of either
       domain.
     - the ``corereset`` run (its ``resetwindow`` part, 156 short pulses); mutants ``no_lock`` and ``unlock_kept``
   * - R5
     - ``hresetn`` falls in the cycle after the slave raises the unlock
       request. The slave's reset clears ``req_unlock`` with ``req``, but the
       core copies the held bits on its synchronized ``req`` up to three
       ``clk`` edges later, so it sees an ordinary write with the next
       access's address and the previous access's data, and makes it.
       LLRCFG or a table word then holds data that was never written to it.
     - serious
     - The slave's reset changes none of the held bits, so a dropped unlock
       is still an unlock when the core copies it.
     - the ``fabricreset`` run (its unlock sweep, 160 falls of ``hresetn`` across the first two cycles of the data phase and five ``clk`` phases, to LLRCFG and a LO word) and the ``corereset`` run (the same sweep on ``rst_n``); mutant ``unlock_reset_clear`` (``make compact-unlock-before``, ``make compact-unlock-mutants``)

