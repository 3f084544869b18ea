Cancan-SDE integration notes
============================

``cancan_sde`` is one flat ASAP7 hard macro, and the controller's top places
it eight times, one instance for each pair of flash channels. Soft bins from
the flash read path enter on the north edge, LLRs leave for the LDPC decoder
on the south edge, and the AHB-Lite fabric, clocks, resets and scan enter on
the west edge. The core runs on ``clk`` at 941 ps and the table interface on
``hclk`` at 2 ns.

Every figure here names the run it comes from. Those marked 022 belong to
the final layout, which the flow builds at commit 45cf96e and which sign-off
run 022 judged. They were read either from that run's report or from the
layout's own files with the project's checks. The views remain the reference
for pin positions.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - die
     - 400.41 x 81.81 um
     - 001, fixed at RTL freeze
   * - core
     - 398.25 x 79.65 um, 1.08 um inside the die on every side
     - 001, fixed at RTL freeze
   * - orientation of the views
     - R0, SRAMs along the north edge
     - 022
   * - placed cells, utilization
     - 43,542, 57.1%
     - 022
   * - macros inside
     - three ``fakeram_256x64`` line buffers and six ``fakeram7_64x256``
     - 022

The block was built in R0. The top may mirror it, and the pin sides then
move with it. Every side named below is the R0 side. The columns inside the
strip are described in the plan (Cancan-SDE design plan, section Floorplan).

Pins
----

Signal pins sit on the die edge, on M4 along the west edge and on M5 along
the north and south edges. The pin placer orders them within their span, so
the order and the spans below change from run to run.

.. list-table::
   :header-rows: 1

   * - edge
     - faces
     - layer
     - ports
     - span along the edge
     - run
   * - north
     - flash read path
     - M5
     - ``in_tdata``, ``in_tuser``, ``in_tlast``, ``in_tvalid``, ``in_tready``
       (71 pins)
     - x = 137.09 to 153.41 um, over the line buffers in the hub
     - 022
   * - south
     - LDPC decoder
     - M5
     - ``out_tdata``, ``out_tuser``, ``out_tlast``, ``out_tvalid``,
       ``out_tready`` (42 pins)
     - x = 180.29 to 220.13 um, the middle of the strip
     - 022
   * - west
     - AHB fabric, clock and reset sources, scan
     - M4
     - ``h*``, ``clk``, ``rst_n``, ``scan_*`` (116 pins)
     - y = 0.77 to 80.93 um
     - 022

The spans give the lower left corner of each pin shape in the abstract. The
east edge has no pins. ``clk`` sits at y = 22.56 um and ``hclk`` at
y = 8.64 um on the west edge (run 022). In functional use the top ties
``scan_en`` and ``scan_mode`` to 0.
``hburst``, ``hprot`` and ``htrans[0]`` are not used inside, and may be tied.
Port meanings are in the interface (Cancan-SDE interface, section Ports).

Supply pins and the power grid
------------------------------

The block's grid is a mesh from the M1 and M2 rails up to M9. Its vertical
M9 straps are the supply pins, VDD and VSS in pairs.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - spacing
     - pitch
     - offset from the core edge
   * - M7
     - vertical
     - 0.544 um
     - 0.544 um
     - 10.8 um
     - 2.0 um
   * - M8
     - horizontal
     - 1.6 um
     - 1.6 um
     - 19.2 um
     - 3.0 um
   * - M9 (pins)
     - vertical
     - 1.6 um
     - 1.6 um
     - 38.4 um
     - 6.0 um

.. list-table::
   :header-rows: 1

   * - pin
     - straps
     - x of the strap centers, block coordinates
     - y extent
     - run
   * - VSS
     - 11
     - 7.08 + 38.4 *k* um, *k* = 0 to 10 (7.08 to 391.08)
     - 1.071 to 80.739 um
     - 022
   * - VDD
     - 11
     - 10.28 + 38.4 *k* um, *k* = 0 to 10 (10.28 to 394.28)
     - 1.071 to 80.739 um
     - 022

The straps end 1.07 um inside the die, so the top's grid lands on them from
above. We expect horizontal top straps on the Pad layer across the block,
with V9 cuts onto every M9 pin. The top should reach all 22 straps, because
the block's drop figure assumes that every strap is held at the supply.
No top grid has been tried against these pins yet.

Routing over the block
----------------------

The block uses M1 to M7 for signals and M8 and M9 for its grid, which also
has stripes on M1, M2 and M5 to M7. The LEF abstract obstructs M1 to M8 over
the whole outline and leaves M9 open except for the VDD and VSS straps,
which are the supply pins (run 022). The top may therefore route signals
over the block on M9 between the straps, with the usual spacing to them,
and on the Pad layer. Every layer below M9 is closed, SRAMs included, so
any other top wire goes around the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period, func
     - period, shift
     - setup and hold uncertainty
   * - ``clk``
     - ``clk``
     - 941 ps
     - 5 ns
     - 28 ps and 8 ps (func), 60 ps and 8 ps (shift)
   * - ``hclk``
     - ``hclk``
     - 2 ns
     - 5 ns
     - 60 ps and 8 ps

``hclk`` comes from the same PLL as ``clk``, but its phase at the flops is
not bounded, so the block treats the two as asynchronous. Every crossing
goes through a two-flop synchronizer or is held stable behind the four-phase
AHB handshake, and is bounded inside the block to one ``clk`` period without
clock latency. The top therefore needs no phase relation between the two
and should not balance them against each other.

Insertion delay is measured from the clock pin to every register and SRAM
clock pin, on the extracted final layout with the constraints' 5% derates.
The early figure takes the early derate and the late figure the late one.
The mean is taken midway between early and late over the registers alone,
which is the reference of the port budgets below.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - early arrivals
     - late arrivals
     - mean at the registers
     - skew, early and late
     - run
   * - ``clk``
     - SS
     - 286.0 to 345.4 ps
     - 331.6 to 407.1 ps
     - 339.8 ps
     - 59.4 ps, 75.5 ps
     - 022
   * - ``clk``
     - FF
     - 170.3 to 202.7 ps
     - 197.3 to 238.0 ps
     - 202.9 ps
     - 32.5 ps, 40.7 ps
     - 022
   * - ``hclk``
     - SS
     - 116.5 ps at the earliest
     - 137.4 ps at the latest
     - 126.8 ps
     - 20.9 ps, earliest early against latest late
     - 022
   * - ``hclk``
     - FF
     - 67.7 ps at the earliest
     - 80.3 ps at the latest
     - 73.8 ps
     - 12.6 ps, earliest early against latest late
     - 022

The block's skew target on ``clk`` is 80 ps. Sign-off's own skew figure is
66.4 ps, with 41.0 ps of clock slew at TT (run 022). When the top balances
its tree, the mean at the registers is the insertion delay to give the
``clk`` pin, so that the block's registers see the edge with the top's own.

Port budgets
------------

The block was closed against these budgets, and the top must meet them. Each
delay counts from the mean clock arrival at the block's registers, not from
the clock pin. An input delay of 380 ps thus means that the data reaches the
pin 380 ps after the edge reaches an average register of the block.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay, max and min
     - output delay, max and min
   * - flash read path
     - ``in_tdata``, ``in_tuser``, ``in_tlast``, ``in_tvalid``
     - ``clk``
     - 380 ps, 0
     -
   * - flash read path
     - ``in_tready``
     - ``clk``
     -
     - 425 ps, 0
   * - LDPC decoder
     - ``out_tready``
     - ``clk``
     - 425 ps, 0
     -
   * - LDPC decoder
     - ``out_tdata``, ``out_tuser``, ``out_tlast``, ``out_tvalid``
     - ``clk``
     -
     - 425 ps, 0
   * - AHB-Lite
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hwdata``, ``hready``
     - ``hclk``
     - 1,000 ps, 0
     -
   * - AHB-Lite
     - ``hreadyout``, ``hresp``, ``hrdata``
     - ``hclk``
     -
     - 1,000 ps, 0
   * - scan, chains 0 to 6
     - ``scan_en``, ``scan_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 380 ps, 0
     - 425 ps, 0
   * - scan, chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 380 ps, 0
     - 425 ps, 0
   * - every port, shift mode
     - all
     - ``clk`` or ``hclk`` at 5 ns
     - 2,000 ps, 0
     - 2,000 ps, 0

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries
5 fF. ``rst_n`` and ``hresetn`` have no input delay. Their paths inside the
block are bounded to one period of the clock that times their end.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - clears
     - keeps
   * - ``rst_n``
     - ``clk``
     - input register, line-buffer state, pipeline, output skid, CTRL, error
       bits, and from release 1.1 LLRCFG
     - tables and likelihood SRAMs
   * - ``hresetn``
     - ``hclk``
     - AHB slave
     - stream traffic goes on

Both resets are active low, assert asynchronously and are released through
a two-flop synchronizer in their own domain. The control flops take the
synchronized reset on a clock edge, so the clock must run while a reset is
low, for at least two edges. ``in_tready`` and ``out_tvalid`` fall at once
when ``rst_n`` falls, and ``hreadyout`` is 1 with ``hresp`` 0 while
``hresetn`` is low.

No order between the two is needed. After ``rst_n`` rises, AHB accesses end
with ERROR until the core has left reset and the fabric side has seen it, so
firmware should poll a register until it answers OKAY. In release 3.1 that
takes four ``hclk`` edges (two in earlier releases), and the first access
served after a reset of either domain has seven or eight more wait states,
for the unlock request that goes ahead of it. An access that was under way
when ``rst_n`` fell ends with ERROR even where its table write was made,
unless its OKAY cycle had begun by the first ``hclk`` edge after the fall
(interface, Access outcomes). The tables are not
cleared by any reset and are unknown after power-up, so they must be written
before CTRL.enable is set. The interface gives the details (Cancan-SDE
interface, sections Resets and Registers).

Scan
----

Scan is mux-D with the kit's SDFH flops. In shift mode ``scan_en`` and
``scan_mode`` are 1, both clocks run at 5 ns (200 MHz), every clock gate is
open and the reset synchronizers are bypassed. Each chain's last flop drives
its ``scan_out`` through an AND with ``scan_mode``, so every ``scan_out`` is 0
in functional use.

The lengths below come from a trace of the final netlist (``6_final.v``)
with ``scripts/scan_chains.py``. SDFH has
only an inverting output, so a chain of odd length delivers its data
inverted at ``scan_out``.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - output inverted
     - run
   * - 0
     - ``clk``
     - 1,232
     - no
     - 022
   * - 1
     - ``clk``
     - 1,231
     - yes
     - 022
   * - 2
     - ``clk``
     - 1,232
     - no
     - 022
   * - 3
     - ``clk``
     - 1,231
     - yes
     - 022
   * - 4
     - ``clk``
     - 1,232
     - no
     - 022
   * - 5
     - ``clk``
     - 1,231
     - yes
     - 022
   * - 6
     - ``clk``
     - 1,232
     - no
     - 022
   * - 7
     - ``hclk``
     - 83
     - yes
     - 022

All 8,704 scan flops are in these eight chains. A full load takes 1,232
shift cycles, 6.16 us at 200 MHz. The eight instances have 64 chains between
them, and the top decides how they share the tester's pins.

Power and drop
--------------

Power is the sign-off figure on the workload, in func mode at the typical
corner, with ``clk`` at 941 ps and each SRAM counted at 2 mW. Drop is static,
with the block fed at every M9 strap.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
     - run
   * - power, one instance
     - 42.3 mW (SRAMs 28.5, clock 2.9, leakage 1.2)
     -
     - 022
   * - power, eight instances
     - 338.2 mW
     -
     - 022
   * - static drop, VDD
     - 0.538% (3.76 mV)
     - 3%
     - 022
   * - static drop, VSS
     - 0.626% (4.38 mV)
     - 3%
     - 022

The 3% per rail is one limit for the block and the top together. The
block's own drop leaves the top at least 2.3% of the supply on each rail,
from its sources down to the M9 pins of every instance.

Latency
-------

The decoder's hard-read path relies on the block's latency. From the
``clk`` edge that accepts an above beat to the first cycle in which the
LLRs of a victim cell under it are valid at ``out_*``, the block takes at
most 18 cycles while ``out_tready`` is 1.

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
     - run
   * - latency, above beat to LLRs
     - 15 cycles
     - at most 18 cycles
     - 022
   * - throughput, workload of 12 wordlines
     - 3.1865 Gcell/s
     - at least 3.185 Gcell/s
     - 022

The latency holds only while the decoder keeps ``out_tready`` high. Every
cycle with ``out_tready`` low freezes the pipeline and adds to it, and no
latency bound holds while it is low. The plan
breaks the figure down by stage (Cancan-SDE design plan, section Pipeline
and latency).

Hand-off views
--------------

``make views`` writes the views from the signed-off database into
``build/flow/views``. None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``cancan_sde.gds``
     - the merged GDS of the final layout
   * - abstract
     - ``cancan_sde.lef``
     - outline, signal pins on M4 and M5, supply pins on M9, obstructions on
       M1 to M8 over the whole outline
   * - netlist
     - ``cancan_sde.v``
     - the final netlist with the stitched chains
   * - parasitics
     - ``cancan_sde.spef``
     - extracted wires of the final layout
   * - constraints
     - ``cancan_sde.sdc``
     - func mode, with the tree's latencies propagated
   * - timing model
     - ``cancan_sde_SS.lib``, ``cancan_sde_FF.lib``
     - func mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), without the
       port driving cells

The views hold one SDC, for func mode. For shift mode the top takes the
block's shift constraints, ``constraints/cancan_sde_shift.sdc``, which hold
every port budget at 2,000 ps at 5 ns.

Release 1.1
-----------

Release 1.1 is ECO 1, LLR scaling, made on release 1.0's routed database.
For the top it changes one register and the block's timing model, and
nothing physical.

Software gains LLRCFG at 0x008 (Cancan-SDE interface, section Registers).
Its two bits set the shift that scales every LLR, written only while the
engine is idle, as the tables are. ``rst_n`` clears it together with CTRL,
so the firmware that sets enable again after a core reset must write LLRCFG
again as well. With LLRCFG at 0, its reset value, the block decodes exactly
as release 1.0, so release 1.0 firmware runs unchanged. 0x00C and the rest
of the gap below the tables still answer ERROR.

The outline, pins, pin order, supply pins, grid, port budgets and clock tree
are release 1.0's. The ECO's sign-off holds them frozen against release
1.0's final layout, and its LEF has the same 231 pins, in order, direction,
layer and shape (``make eco1-lef-pins``). The top takes the 1.1 views from
``make eco1-views`` (``build/eco1/views``), which are written from the ECO
database as the 1.0 views are from theirs, and it must time against the 1.1
models. The setup arcs of the AHB inputs to ``hclk`` are up to 380 ps longer
than release 1.0's (``haddr[4]``, 183 to 564 ps at SS in the first row of
the table), and ``hclk``'s minimum period in the model rises from 713 to
981 ps, since the slave's new decode sits in the ECO's cells. The inputs
stay inside the 1.0 ns budget, with +308.4 ps of slack at SS on the ECO
layout (release 1.0: +686.2 ps, run 024). The ``clk`` arcs move by at most
42 ps (``out_tuser`` clock to output), inside their budgets.

Latency stays at 15 cycles and throughput at 3.1865 Gcell/s on the workload
(run 025).

Release 2.0
-----------

Release 2.0 is the 1.2 GHz grade: release 1.1's function with ``clk`` at
833 ps, laid out anew in release 1.0's outline. It is a drop-in for the
top. The top swaps the LEF and the Liberty models and moves no wire.
Figures in this section come from the grade's layout as run 029 signed it
off.

The abstract has release 1.0's 231 pins, signal and supply, in the same
order, direction, layer and shape (``make grade-lef-pins``). Every signal
pin was fixed at release 1.0's place before placement, and the M9 straps,
which are the supply pins, keep release 1.0's offset, width and pitch
(6.0, 1.6 and 38.4 um). The tables of the sections Outline, Pins and Supply
pins above hold for release 2.0 as they stand. Firmware is release 1.1's,
LLRCFG included.

The views come from ``make grade-views`` into ``build/g1200/views``, with the
same file names as release 1.0's, and pass ``make grade-views-check`` and
``make grade-lef-check``. The port budgets stay in picoseconds as release
1.x's (the section Port budgets), counted from the mean clock arrival at
the registers, and ``hclk``, the shift clocks and the uncertainties are
unchanged. Only the period of ``clk`` changes:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.x
     - release 2.0
   * - ``clk`` period, func
     - 941 ps
     - 833 ps
   * - ``clk`` mean arrival at the registers, SS and FF
     - 339.9 ps, 202.9 ps
     - 354.1 ps, 211.6 ps
   * - ``clk`` arrivals at SS, early and late, SRAMs included
     - 286.0 to 345.4 ps, 331.6 to 407.1 ps
     - 289.2 to 345.6 ps, 331.0 to 403.3 ps
   * - ``hclk`` mean arrival at the registers, SS and FF
     - 126.8 ps, 73.8 ps
     - 135.9 ps, 77.8 ps
   * - ``out_tvalid`` clock to output in the SS model, from the ``clk`` pin
     - 762.5 ps
     - 713.2 ps
   * - ``in_tvalid`` setup in the SS model, against the ``clk`` pin
     - 157.7 ps
     - 27.4 ps
   * - setup and hold of the block at SS and FF (sign-off)
     - +52.9 ps, +10.4 ps
     - +29.3 ps, +5.0 ps

A top that balances its tree gives the ``clk`` pin the grade's mean arrival
as insertion delay, 14 ps more than release 1.x's at SS. The neighbours'
own delays stay within the budgets that release 1.x gave them, so nothing
outside the block needs to be faster. The top keeps its own bound on
``rst_n`` and ``hresetn``, as for release 1.x.

Power on the workload rises with the clock: 47.5 mW an instance at TT with
each SRAM counted at 2.3 mW (clock tree 3.6 mW, leakage 1.2 mW), 380 mW for
eight instances, against 42.3 mW and 338 mW. The block's own static drop is
0.671% on VDD and 0.816% (5.71 mV) on VSS with every M9 strap fed, which
leaves the top at least 2.1% of the supply on each rail. The current per
strap pair rises in proportion, about 12% over release 1.x's.

Latency stays at 15 cycles, and the workload gives 3.5997 Gcell/s at
833 ps (run 029).

Release 2.1
-----------

Release 2.1 is the production base of the 1.2 GHz grade: release 2.0's
function and constraints, laid out again with 88 clusters of spare cells
(1,496 cells) among the logic. For the top it is a drop-in for release 2.0,
and it is the database that a later metal-only fix starts from. Figures in
this section come from the base as run 034 signed it off.

Pins, outline, supply straps, port budgets and firmware are release 2.0's,
and so release 1.0's: the abstract's 231 pins, signal and supply, equal
release 1.0's in order, direction, layer and shape (``make
spares-lef-pins``), and the tables of the sections Outline, Pins and Supply
pins above hold as they stand. The views come from ``make spares-views``
into ``build/g1200s/views`` with the same file names, and pass ``make
spares-views-check`` and ``make spares-lef-check``. The SDC and Liberty
views of the base are written with the extraction read ahead of the
constraints, so that the register the port budgets count from is picked
with the wires in (run 031); the models are otherwise written as release
2.0's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup and hold of the block at SS and FF (sign-off)
     - +29.3 ps, +5.0 ps
     - +20.4 ps, +11.9 ps
   * - ``clk`` skew at SS, late and early; at FF
     - 72.3, 56.4 ps; 39.4 ps
     - 74.5, 59.9 ps; 45.8 ps
   * - power on the workload, TT, each SRAM at 2.3 mW
     - 47.5 mW
     - 47.7 mW (clock tree 3.5 mW)
   * - leakage at TT
     - 1.2 mW
     - 1.2 mW (1.185 mW)
   * - static drop, VDD and VSS
     - 0.671%, 0.816%
     - 0.647%, 0.799% (5.59 mV)

The spares add 1,496 cells and 176 clock sinks. Their inputs are tied, so
they draw no dynamic power until a fix uses them, and their leakage at TT is
within the rounding of release 2.0's 1.2 mW. The clock tree takes 3.5 mW
against 3.6 mW, since the base's tree came out differently.

A metal-only fix on this base keeps every cell and filler where the base
has them, the pins, the outline and the straps, so the top's floorplan,
grid and wiring stay valid. It changes the block's netlist and wires, and so
the hand-off views, which are written again from the fixed database and
checked as above. What such a fix can and cannot do, and the slack it needs,
is in the plan (section Spare cells).

Release 2.2
-----------

Release 2.2 is ECO 2 on the production base: the sticky flag
``STATUS.err_drop`` (bit 10), which records that the input stage discarded
a beat while no run was open. It is made in the metal and via layers alone
on release 2.1's routed database, from nine spare gates and one spare flop.
For the top it is a drop-in for release 2.1. Figures in this section come
from the ECO as run 038 signed it off.

For firmware, STATUS bit 10 reads 1 once a beat has been discarded since
the last write of 1 to that bit or the last ``rst_n``, and reads 0 in
every earlier release. It is written 1 to clear, as bits 8 and 9, and a
discard in the same cycle wins. ``hresetn`` alone keeps it. Firmware that
waits for a run's LLRs can read it to tell a run that was lost at the input
(a run sent without its first flag, or the rest of a run after a framing
error) from a flash side that sent nothing. The interface document gives
the cycle at which it is set.

What stays: every cell and filler of release 2.1 keeps its master, place
and name, so the layers below the wiring equal release 2.1's (sign-off's
``frozen`` check with ``base_layers``, ``pins`` and ``outline`` kept). The
abstract's 231 pins, signal and supply, equal release 2.1's and so release
1.0's in order, direction, layer and shape (``make eco2-lef-pins``), and the
outline, M9 straps and port budgets are unchanged. The tables of the
sections Outline, Pins and Supply pins above hold as they stand.

What changes: the netlist, the parasitics, the GDS in the wiring layers and
the Liberty models. The views come from ``make eco2-views`` into
``build/g1200e/views`` with the same file names, and pass
``make eco2-views-check`` and ``make eco2-lef-check``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - setup and hold of the block at SS and FF (sign-off)
     - +20.4 ps, +11.9 ps
     - +20.4 ps, +11.9 ps
   * - ``clk`` skew at SS, late and early; at FF
     - 74.5, 59.9 ps; 45.8 ps
     - the same tree: 74.5, 59.9 ps; 45.8 ps
   * - power on the workload, TT, each SRAM at 2.3 mW
     - 47.65 mW
     - 47.64 mW (clock tree 3.5 mW)
   * - static drop, VSS
     - 0.799% (5.59 mV)
     - 0.799% (5.59 mV)

The flag's logic draws little, since its inputs switch only with the input
stage's accept and the host's accesses and the spare flop was already
clocked, and the block's power stays within 0.01 mW of release 2.1's.

Release 3.0
-----------

Release 3.0 is the compact derivative for the controller's next die: release
2.2's function in a slot of 400.41 x 70.20 um, 260 rows, where releases 1.0
to 2.2 take 400.41 x 81.81 um. The slot replaces the 5:1 outline of the
sections above for this release alone. It is not a drop-in for release 2.2,
since the macro is 11.61 um lower, but it is laid out so that the top keeps
its neighbors and most of its wiring. Figures in this section come from the
derivative's sign-off (runs 041 and 042).

What stays:

- Every north (``in_*``) and south (``out_*``) signal pin has release 2.1's x,
  layer (M5) and size. The south pins keep their y; the north pins sit at the
  slot's north edge, 0.042 um inside it as before, so the flash read path
  and the LDPC decoder meet them at the same x.
- The west pins keep their side, layer (M4), size and order from south to
  north (``make compact-lef-pins`` compares all of this with release 2.1's
  LEF, signal and supply).
- The port budgets, clocks, modes and constraints are the grade's, and so is
  firmware's view: release 2.2's registers, with ``STATUS.err_drop``, and its
  latency of 15 cycles.

What changes:

.. list-table::
   :header-rows: 1

   * - item
     - release 2.2
     - release 3.0
   * - die and core
     - 400.41 x 81.81 um; 398.25 x 79.65 um
     - 400.41 x 70.20 um; 398.25 x 68.04 um, 1.08 um inside the die as before
   * - west pins
     - y from 0.78 to 80.94 um
     - the same order, y from 0.78 to 69.33 um, each keeping release 1.0's distance to both corners, at least two M4 tracks apart
   * - M9 supply straps
     - release 1.0's x, width and pitch, full height
     - the same x, width and pitch, 68.04 um long
   * - setup and hold at SS and FF (sign-off)
     - +20.4 ps, +11.9 ps
     - +23.1 ps, +12.2 ps
   * - ``clk`` skew at SS, late and early; at FF
     - 74.5, 59.9 ps; 45.8 ps
     - 61.6, 43.6 ps; 37.4 ps
   * - power on the workload, TT, each SRAM at 2.3 mW
     - 47.6 mW
     - 48.1 mW
   * - static drop, VDD and VSS
     - 0.647%, 0.799% (5.59 mV)
     - 0.50%, 0.51% (3.56 mV)

The LEF, GDS, netlist, parasitics, SDC and both Liberty models are new, and
come from ``make compact-views`` into ``build/g1200c/views`` with the same
file names. They pass ``make compact-views-check`` (every Liberty arc within
5 ps of flat timing of the layout) and ``make compact-lef-check``. The top's
grid over the block meets the same M9 straps, so only their length changes,
and the block's own drop leaves more of the 3% to the top: 0.51% on VSS
against 0.80%. The power is 0.5 mW higher, with 8% more wire (387 against
358 mm).

Release 3.1
-----------

Release 3.1 is release 3.0 with its reset crossings mended and laid out
anew in the same slot. For the top it keeps release 3.0's outline, pins
(``make compact-lef-pins`` compares them with release 2.1's as before),
straps, port budgets and firmware view. The views are new and come from
``make compact-views`` as before. What the top and firmware see change:

- ``hreadyout`` is 1 and ``hresp`` 0 from the instant ``hresetn`` falls, as
  AHB-Lite asks, and at power-up.
- When ``rst_n`` falls, the AHB outputs change only at ``hclk`` edges, so
  the fabric never samples them in mid-change.
- Address phases at the first four ``hclk`` edges after ``rst_n`` rises get
  ERROR, and the first access served after a reset of either domain has
  seven or eight more wait states (section Resets).

Sign-off (run 045) gave setup +20.9 ps at SS and hold +11.9 ps at FF, and
48.4 mW on the workload at TT, against release 3.0's +23.1 ps, +12.2 ps and
48.1 mW.

Release 3.2
-----------

Release 3.2 is release 3.1 with its unlock request held through the AHB
slave's reset, laid out anew in the same slot. For the top it keeps
release 3.1's outline, pins, straps, port budgets and firmware view, and
its views come from ``make compact-views`` as before. Firmware sees one
change: a write that ``hresetn`` drops while the unlock request ahead of it
crosses is dropped or made as written, where release 3.1 could make it with
the previous access's write data.

Sign-off (run 048) gave setup +25.6 ps at SS and hold +12.1 ps at FF, and
48.4 mW on the workload at TT. Skew at SS is 71.2 ps (60.6 ps in release
3.1), within the specification's 80 ps.

Not checked, and estimates
--------------------------

- The SRAMs have typical-only Liberty views, so every timing and power
  figure through them is an estimate, even in the SS and FF models. In
  release 2.0 each SRAM is counted at 2.3 mW for the drop, the
  specification's scaling of 2 mW to 1.2 GHz.
- The Liberty models were compared against the flat timing of the block
  only at their own corners and in func mode.
- No top has yet been routed against the abstract, and no top grid has yet
  landed on the M9 pins.
- Drop was judged at the block's pins only. The top's share of the 3% is
  not known until the top's grid is analyzed.
- Only scan shift was simulated. Capture, shift at speed and coverage were
  not.
- The DRC deck ran on 74 of the die's 369 windows, and the markers of 15
  rules that stock blocks also break were not judged (run 022).
- The two reset-assertion crossings are accepted on their written reason and
  not verified.
- The final layout holds 1,405 hold buffers, 754 of them in front of the
  SRAM inputs and 170 on the scan links (run 022). Why the lighter grid's
  placement needs more than the layouts before it was not traced.
