024: ECO 1, LLR scaling on the release 1.0 database
==================================================

ECO 1 adds LLRCFG and the scaled LLR (``make eco1``, ``eco/eco1.tcl``) to
release 1.0's routed database, which stays as it is. Release 1.0 has no
spare cells, so this is an all-layer ECO: new cells go into free sites and
every metal layer may carry new wires.

The patched RTL is synthesized with release 1.0's script and settings.
``eco/cone_patch.py`` then takes the fan-in cones of the changed registers
(``eco/llr_scaling_registers.txt``: the slave's state, ``ack_rdata[1:0]``,
``ack_error`` and the 36 LLR result bits) and of the new ones from that
netlist, back to registers, ports and macros. Register names match between
the netlists, gate and net names don't.

.. code-block:: text

    cone_patch: 42 changed and 8 new registers, 709 cells, 754 internal nets, 324 boundary nets

The ECO script copies the cones in, connects their inputs to the old
registers' outputs (and to the port buffers' outputs where a cone starts at
a port), sweeps every old gate left without a load, places the new cells at
the mean of the pins they connect to and legalizes them with every old cell
locked, hangs each new flop on the nearest leaf of its clock and stitches it
into the nearest core chain, repairs on placement estimates with the old
cells and nets held, routes the changed nets, and repairs once more on
extracted wires. The targets on the frozen figures were set from the cone
size before the first run (signoff/cancan_sde_eco1.toml): at most 900 cells
added and 800 removed, none resized or moved, at most 2,000 nets rerouted.

Runs that decided something
---------------------------

Each run starts from the same release 1.0 database (setup +55.7 ps at SS,
hold +10.0 ps at FF in the flow's view) and takes about half a minute.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup SS, placement
     - setup SS, routed
     - end setup, hold
     - cells added, swept
   * - a
     - first script
     - +37.1
     - +37.3
     - +37.3, +8.1
     - 713, 356
   * - b
     - new flops follow their outputs alone
     - +37.8
     - +24.7
     - +24.7, +9.9
     - 712, 356
   * - c
     - new flops on the nearest leaf of their clock
     - +20.8
     - -16.1
     - +3.0, +9.9
     - 720, 356
   * - d
     - both differences side by side in the RTL
     - +22.2
     - -5.9
     - +4.2, +9.9
     - 730, 356
   * - e
     - 40 ps setup margin on placement estimates
     - +51.6
     - +33.8
     - +32.4, +9.9
     - 733, 356
   * - f
     - escaped flop names, ``state[1]`` kept, 30 ps routed repair
     - +50.2
     - +22.6
     - +31.0, +9.9
     - 734, 340
   * - g
     - the flow's 10 ps hold margin in the routed repair
     - +50.2
     - +22.6
     - +31.0, +9.9
     - 736, 340
   * - h
     - leaf of the nearest flop, hold patch on a changed net
     - +49.9
     - +26.6
     - +28.9, +9.9
     - 731, 340

Run a placed each shift copy at the mean of all its pins. The three copies
share their data net with the host's read logic, so they were pulled 40 um
(lane 0) and 55 um (lane 2) away from the LLR logic that they drive, toward
the host. From run b a new flop follows the loads of its output alone, and
each copy lands within 3 um of its lane's LLR registers, with the long net
in front of it, where repeaters can go.

In runs a and b a new flop took the clock leaf of the chain flop that it
followed. Around the LLR logic most flops sit behind clock gates, so the
nearest ungated chain flop was up to 43 um away, and the copy hung on that
far leaf. From run c the leaf and the chain are chosen apart: the copy takes
the nearest leaf of the ungated clock (2 to 22 um from its buffer), and
joins the chain behind the nearest core flop, gated or not, since every
gate is open in shift. The routed SS slack of run c fell to -16.1 ps. In
runs b and c one old register, ``llr[6]`` of lane 0 (a changed register),
came out moved although every old cell was locked around legalization.
From run d none moved. We did not trace the cause, and the goal of no moved
cell in the ECO's sign-off stands guard over it.

The worst path was the new LLR cone itself: a ripple subtraction of five
full adders, then the negation of the difference for its magnitude, then
the shift and saturation (840 ps of logic from ``lower_one_q`` to ``llr``).
The result register also takes its gated clock 63 ps before the group
register's, as in release 1.0. Run d forms ``one - zero`` and ``zero - one``
side by side and picks one by the comparison, so no negation follows the
subtraction. It gained 10 ps at routing. Run e holds 40 ps of setup margin
in the repair on placement estimates, which covers the 28 ps that the
extracted wires of runs c and d added to the estimate, and the new cells
are sized and given faster threshold voltages then. The routed SS slack came
to +33.8 ps, and the last repair round rerouted 14 nets.

A partial sign-off of run e's layout (see below) then failed on two
things that run f mends. Parasitics were missing or partial on 30 nets,
every one of them a net of a new flop: the script had named the new flops
with bare brackets (``shift_copy[0]``), which the DEF reads as bus bits, so
the extraction no longer matched the netlist's pins. The flow stores every
synthesized register with escaped brackets, and the new flops now are too.
The frozen check also proved the slave's ``state[1]`` unchanged (the refused
access goes to ERROR_FIRST or to ISSUE, 100 or 001, so bit 1 is 0 either
way), so it left the list of changed registers and keeps its old cone,
which sweeps 16 fewer gates. With that cone the routed SS slack came to
+22.6 ps, so the repair on extracted wires now runs until setup has 30 ps
of margin (15 nets rerouted), which gave +31.0 ps.

Sign-off's slack check on run e's layout read the worst hold at FF as
+2.7 ps, on the scan link from ``llrcfg_shift[1]`` (an ungated leaf) into a
table flop behind its clock gate, which the ECO's repair had padded to
5 ps in the flow's view. Run g holds the flow's own 10 ps hold margin in the
repair on extracted wires, which adds two hold buffers. On run f's layout
sign-off read +10.4 ps (a release 1.0 path at an SRAM input) and +47.8 ps
of setup.

The skew check on the ECO layout (``make eco1-skew``, new with run h) then
read 133.4 ps of late skew at SS, against the 80 ps target. From run c the
new flops had hung on the nearest leaf of the ungated clock, and near the
LLR stages those leaves drive only clock gates: they sit a level higher in
the tree and clock about 50 ps early (early arrival 234.9 ps, against
286.0 ps for every old register). Run h hangs each new flop on the leaf of
its nearest flop of the same clock, 6 to 35 um away, so it takes the clock
with the registers. Skew came back to 75.8 ps late and 59.7 ps early at SS
(release 1.0: 75.5 and 59.4). The later clock at lane 0's copy left its scan
link from ``lower_one_q[0]`` at +4.7 ps of hold, which the repair did not
mend, since a buffer on that net would also slow the LLR cone that it
feeds. The round now puts a delay cell in front of such a load alone, on
nets that the ECO changed only.

No pipeline stage was added: latency stays at 15 cycles.

Result
------

Run h is the layout of record for ECO 1, which run 025 signs off.

.. code-block:: text

    cone_patch: 41 changed and 8 new registers, 708 cells, 753 internal nets, 324 boundary nets
    ECO1 start: setup 55.7 ps at SS, hold 10.0 ps at FF
    ECO1 added 716 cells, 8 of them flops
    ECO1 swept 340 cells of the old cones
    ECO1 placed the new cells, largest move in legalization 7.5 um
    ECO1 stitched 8 new flops into the scan chains
    ECO1 placement estimates: setup 49.9 ps at SS
    ECO1 routed 1224 changed nets, 0 router violations
    ECO1 routed: setup 26.6 ps at SS, hold 4.7 ps at FF
    ECO1 hold patches on changed nets: 1
    ECO1 repair round: routed 13 changed nets, 0 router violations
    ECO1 end: setup 28.9 ps at SS, hold 9.9 ps at FF, 0 router violations, 28 s
    ECO1 cells: 731 added, 340 swept, 0 resized, 0 moved; nets: 1229 changed

The new flops' clock leaves and scan links (``eco1_scan_links.txt``, names
shortened):

.. code-block:: text

    lane 0 shift_copy[0]: leaf clknet_leaf_18_clk_tap_net_1 (nearest flop 34.7 um), after lower_one_q[0] (1.2 um), before lower_zero_q[2]
    lane 0 shift_copy[1]: leaf clknet_leaf_18_clk_tap_net_1 (nearest flop 34.7 um), after shift_copy[0] (1.1 um)
    lane 1 shift_copy[0]: leaf clknet_leaf_21_clk_tap_net_2 (nearest flop 14.8 um), after lower_one_q[0] (0.9 um), before lower_one_q[2]
    lane 1 shift_copy[1]: leaf clknet_leaf_21_clk_tap_net_2 (nearest flop 9.6 um), after llr[7] (0.3 um), before llr[5]
    lane 2 shift_copy[0]: leaf clknet_leaf_5_clk_tap_net_3 (nearest flop 29.7 um), after lower_one_q[3] (0.6 um), before middle_zero_q[1]
    lane 2 shift_copy[1]: leaf clknet_leaf_5_clk_tap_net_3 (nearest flop 31.1 um), after lower_one_q[2] (1.2 um), before lower_one_q[4]
    llrcfg_shift[0]:      leaf clknet_leaf_25_clk_tap_net_1 (nearest flop 8.0 um), after g_prior[5].word[1] (5.2 um), before g_prior[29].word[1]
    llrcfg_shift[1]:      leaf clknet_leaf_25_clk_tap_net_1 (nearest flop 6.4 um), after llrcfg_shift[0] (1.6 um)

Around the LLR stages of lanes 0 and 2 the nearest ungated register is 30
to 35 um away, so those copies have clock stubs of that length.

The shift broadcast (``make eco1-shift-nets``) runs from each LLRCFG bit
through an inverter and repeaters that the repair put in along the strip,
in segments of 39 to 101 um:

.. code-block:: text

    corner SS
    net            driver                   fanout  wire_um  cap_fF  slew_ps  slack_ps
    eco1_net_390   llrcfg_shift[0]               3     39.3    7.98    132.3     462.6
    eco1_net_391   eco1_cell_269                 3     44.4    7.41    128.3     462.6
    net5336        load_slew6289                 2    100.5   14.98    128.1     462.6
    net5337        load_slew6290                 1     98.3   14.38    125.1     494.7
    corner FF
    eco1_net_390   llrcfg_shift[0]               3     39.3    8.29     58.9     702.8
    net5336        load_slew6289                 2    100.5   15.17     65.2     702.8

Slack here is the worst setup path through the net. The worst slew, 132 ps
at SS, is far inside the cells' 320 ps limit. The stall and broadcast slack
table (``make eco1-stall-slack``) takes LLRCFG and its copies as the source
group ``llr_shift``: worst setup +222.1 ps at SS (``g_lane[0]...shift_copy[1]``
into the LLR stage), worst hold +31.1 ps at FF (``llrcfg_shift[1]``), no
exception on them, and every cone endpoint checked. Its bad input holds a
multicycle path from the group, and the script refuses it
(``make eco1-stall-slack-bad``).

Hold buffers by kind: 174 scan link, 754 SRAM input, 481 functional (1,409,
against 1,405 in release 1.0). The layout holds 43,933 cells and 3,521 taps
(release 1.0: 43,542), 188 of them SLVT (0.4%), and the final report's
design area is 18,147 um2 (18,108). The incremental global route reports an
overflow of 57 on its 1,190 nets before its own rerouting passes and no
figure after them, so the run table has no overflow for the ECO runs; the
detailed router ended with no violation.

Frozen figures
--------------

Sign-off's frozen check counts against release 1.0's final layout. Nets
rerouted counts every net whose wires differ, so it holds the nets that the
ECO changed and the neighbours that the router moved aside.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - run e
     - run f
   * - cells added
     - at most 900
     - 733
     - 734
   * - cells removed
     - at most 800
     - 356
     - 340
   * - cells resized
     - 0
     - 0
     - 0
   * - cells moved
     - 0
     - 0
     - 0
   * - nets changed (ECO log)
     -
     - 1,232
     - 1,233
   * - nets rerouted
     - at most 2,000
     - 1,908
     - 1,888

About 655 nets that the ECO did not touch were rerouted by the detailed
router around the new wires, a third of the total, which leaves the target
on rerouted nets with little room. Run h's figures are in run 025.

First sign-off reading
----------------------

A partial sign-off run on run e's layout (``--only`` frozen, equiv, rtl,
structure, crossings, slack, clocks, electrical, goals, placement, routing)
passed every group but ``frozen``, which failed exactly on the changes that
the plan calls exceptions: 356 removed cells under placement and 8 added
sinks under the clock tree. Ports, pins, pin order and outline passed. The
exceptions are now generated from the run's lists into
``eco/llr_scaling_frozen.toml`` (``make eco1-frozen-except``), with the
changed registers and the old flops that follow a new one in its chain, and
``logic`` joined the kept items. On run f's layout ``frozen`` passes all 8
items (340 placement, 8 clock tree and 54 logic exceptions used), and so
does ``parasitics``.

What the equivalence and the own checks gave on run e's layout: the routed
netlist equals the patched RTL (equivalence, without x as don't-care), the
scan shift test passes through all eight chains, now 1,232 to 1,234 flops
long, and the four-state reset check passes on the patched RTL and the ECO
netlist. The hand-off views pass the Liberty check (0 of 1,282 arcs off at
SS and FF), the LEF check and the comparison with release 1.0's pins (231
pins equal). The whole sign-off of run f's layout is run 025.

Note that the setup arcs of the AHB inputs in the ECO's Liberty model are up
to 380 ps longer than release 1.0's (``haddr[4]`` to ``hclk``, 183 to 564 ps
at SS on run h), and the worst slack from the AHB inputs at SS falls from
+686.2 to +308.4 ps, inside the 1.0 ns input budget. The slave's new decode
is built of the synthesized netlist's RVT cells, spread by the placement
along the nets from the port buffers to the state register, where release
1.0's flow had left SLVT cells close to the register. A trial that pulled
each new cell toward its loads (four times the weight of its inputs) gained
58 ps there and was not kept, since it would have needed another sign-off
run; a repair session with the release's AHB slack as its target would be
the next step.
