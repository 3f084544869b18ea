Cancan-SDE design plan
======================

Cancan-SDE turns re-sensed TLC wordlines into page LLRs for the LDPC decoder.
Each cell arrives as a 4-bit soft bin. For every victim cell the engine looks
at five bins: its own, its left and right neighbors on the same wordline, and
the cells above and below it on the neighboring wordlines. Two wordlines sit in
line buffers while the one above streams in, so every cell crosses the flash
interface once.

The block is one flat ASAP7 hard macro, ``cancan_sde``, closed at 941 ps
(1.0625 GHz) at SS, 0.63 V, 100 C. It holds three lanes, nine SRAM macros and a
shared hub. There is no hardened partition: at about 50,000 cells a flat run
fits the machine, and one level keeps the stall and broadcast nets inside one
timing run.

What is seen at the ports and registers is specified in the interface
document (Cancan-SDE interface). This plan explains how the block meets it.

Data flow
---------

A segment is 4,096 cells, 256 beats of 16 cells, which is exactly one
256x64 line buffer. Segments of one bitline range arrive wordline by wordline.
Three line buffers rotate through three roles:

- the write buffer takes the wordline that streams in (the above neighbor),
- the victim buffer holds the wordline being decoded,
- the below buffer holds the wordline under it.

Segment *n* of the stream always lands in buffer ``n mod 3``, so the rotation
is a counter and the roles follow from it. The roles move on once a pass,
after the pass's last group has been read out. Each buffer also keeps its
segment's prior set and first/last flags, written from beat 0.

A pass decodes one victim wordline. The first segment of a run is only stored.
Each following segment is the above neighbor of the one before, which is
decoded while it streams in. After the segment flagged last has been used as
the above neighbor, a flush pass decodes it with bin 0 above. A run of one
wordline is flushed as soon as it is stored. The next run's first segment can
stream into the free buffer during a flush and takes the victim role when the
flush ends.

The gather turns 16-cell beats into groups of three cells, one per lane, in
bitline order. For each cell it collects the victim bin, the left and right
victim bins, and the above and below bins. It reads the victim buffer one beat
ahead so that the right neighbor of cell 15 is present. Groups cross beat
boundaries (cells 15, 16 and 17 form one group). When a group needs a cell of
the next above beat and that beat has not been accepted, the gather issues the
cells it has as a partial group. Valid cells always sit in the lowest lanes.

Each lane decodes one cell a cycle.

1. Lane front, at the hub next to the tables: the bitline class from the
   (left, right) pair, four upper and four lower class penalties from the above
   and below bins, and the likelihood row ``4 * victim bin + class``.
2. Likelihood read: two 64x256 SRAMs a lane, ``lo`` with states 0 to 3 and
   ``hi`` with states 4 to 7, 128 four-bit penalties a row.
3. Metric: ``P[s][u][l] + Nu[u] + Nl[l] + prior[s]`` saturated at 63, for all
   128 entries. The lane registers the eight priors of its cell's set one stage
   ahead, so cells of two victims with different sets can be in flight at once.
4. Minimum over the 16 (u, l) pairs for each state, each half beside its SRAM.
5. LLR for each page bit through the fixed Gray map, saturated to plus or
   minus 7.

The lane pipeline is seven edges long: the transport register (which also
takes the eight priors of the cell's set out of the prior table), the SRAM
read, in parallel with a register of ``Nu[u] + Nl[l] + prior[s]`` saturated at
63 for every entry, the metric add, two minimum stages (16 to 4, then 4 to 1),
the minimum of each page bit's two state groups, and the LLR register, which
subtracts and saturates. Because saturation at 63 is monotonic, the minimum of saturated sums equals
the saturated sum of the minimum. The lane may therefore add the part that
does not come from the SRAM in the cycle of the SRAM read; the result is the
same bit for bit.

Pipeline and latency
--------------------

The limit is 18 cycles from the edge that accepts an above beat to the first
cycle in which its victim cells' LLRs are valid at ``out_*``, with
``out_tready`` high. A beat's 16 cells pass the lanes in up to six groups, so
the beat's last cell sets the figure.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - input register
     - 1
   * - wait in the gather for the beat's last group
     - 5
   * - gather register and lane-front register
     - 2
   * - transport from the hub into the lane (wire, registered in the lane)
     - 1
   * - SRAM read
     - 1
   * - metric add
     - 1
   * - minimum, 16 to 1
     - 2
   * - LLR (group minimums, then subtraction and saturation)
     - 2
   * - output skid register
     - 1
   * - total
     - 16

The gather reads the above bins straight from the two slots of the input
register, so the input-register cycle and the gather-register cycle overlap
and the RTL's budget is 15 cycles: a beat's first cell is valid at
``out_*`` 10 cycles after the beat is accepted and its last cell 15 cycles
after. The second LLR cycle was added after the first placement, where the
LLR stage was the worst path at SS. Three cycles are left for fixes found in
layout. The engine paces
``in_tready`` so that an above beat is not accepted earlier than the gather
needs it; otherwise the wait grows past the budget.

With the flash side always valid and ``out_tready`` high, a segment takes 1,366
groups (4,096 = 3 x 1,365 + 1), and passes follow each other without a gap:
3.187 Gcell/s at 941 ps. The testbench measures it from the first to the last
output transfer of a run of at least twelve wordlines. The specification's
bound is 3.185 Gcell/s, the least value that reads 3.19 at the stated
precision, since three lanes at 1.0625 GHz give 3.1875 at most. One idle cycle
at every pass boundary would give 3.184, so passes must abut exactly.

Stall
-----

``out_tready`` is captured in one flop beside its pin, ``run_q``, which takes
``out_tready`` OR "the skid will be empty after this edge". The pipeline moves
on an edge only when ``run_q`` was 1 during the cycle before it. When
``out_tready`` falls, at most one more result enters the two-entry skid, and
then the pipeline is frozen. The empty term keeps a decoder that waits for
``out_tvalid`` before raising ``out_tready`` from deadlocking the engine.

``run_q`` drives, within one cycle, the enable of every stage's clock gate,
the SRAM clock gates, the line-buffer pointers and the gather state. It is the
longest net of the design and reaches both ends of the strip, about 200 um
each way. It stays one register with a buffer tree. There is no multicycle
path on it and no copy further down, because every extra flop would cost
another skid entry.

During a freeze each SRAM, line buffers included, has its clock gated, so its
read data keeps the last row read. Re-reading is not used, because the
address register has already moved on. Read data is never assumed to hold
after an enabled-off edge: the macros' own models return X then, and so do
ours.

``in_tready`` is registered. A beat can therefore be accepted in the first
frozen cycle, so the input register holds two beats, and ``in_tready`` falls
only when no slot would be free for such a beat. A store-only segment streams
at one beat a cycle.

Stall net budget at SS (estimate before layout):

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - ``run_q`` clock to output
     - 60
   * - buffer tree over 200 um of strip and 80 um of height
     - 250
   * - clock-gate enable setup
     - 50
   * - setup uncertainty
     - 28
   * - 5% late derate on the above
     - 20
   * - total against 941
     - 408

On the routed layout the stall net keeps 174 ps of setup slack at SS, its
worst end being the clock-gate enable of lane 0's SRAM read stage at the far
west of the strip (run 009).

The broadcast nets (neighbor and bitline tables to the three lane fronts at
the hub, and the prior table to every lane) change only while the engine is
idle, but they are timed as single-cycle paths like any other. No multicycle
exception covers them.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - ``clk``
     - ``clk``
     - 941 ps
     - 5 ns
   * - ``hclk``
     - ``hclk``
     - 2 ns
     - 5 ns

``hclk`` comes from the same PLL as ``clk``, but its phase at the flops is
unbounded, so the two are asynchronous. The only crossings are the AHB
request and acknowledge of the four-phase handshake, the reset state of the
core seen on ``hclk``, and the address, data and response held stable behind
the handshake. Synchronizers, reset synchronizers and clock gates are wrapper
modules around kit cells.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Control flops take the synchronized reset on
an edge, so ``in_tready``, ``out_tvalid`` and ``hreadyout`` are also gated by
the synchronizer's output, which asserts at once. Every clock-gate enable is
forced on during reset.

The rule behind all of this is that the asynchronous assertion of a reset
reaches only the flops that this reset clears, and the clock gates in front
of them. Anything else sees the reset through a flop of its own clock
first. Releases 1.0 to 3.0 break the rule in three places, which release 3.1
mends (release notes, section Release 3.1), and release 3.2 mends a fault of
release 3.1's unlock request (section Release 3.2). The paragraphs below
describe release 3.2.

An AHB address phase can be accepted by the bus in the first cycle after
``hresetn`` rises, while the slave's synchronized reset is still asserted.
The slave records such an address phase in a flop that the raw ``hresetn``
clears asynchronously (AHB releases it synchronously to ``hclk``, so the
release is timed as a recovery check), holds ``hreadyout`` low, and ends
that access with ERROR once it has left reset. Because the flop clears at
once, ``hreadyout`` is 1 from the instant ``hresetn`` falls.

The slave sees the core reset through the copy of the reset synchronizer on
``hclk``, which catches a pulse of any length, followed by a two-flop
synchronizer, so its state, ``req`` and bus outputs all take one ``hclk``
signal. That view lags ``rst_n`` by two edges, and a request that the slave
raises in that window could reach a core that has already left a short
reset. The core therefore comes out of reset locked. It answers every
request with an error and makes none, until the slave sends an unlock
request, which the slave does ahead of the first access after each reset
of either domain. A request that the slave made before it saw the reset is
thus refused by the core, or dropped by the slave, but never made.

The unlock is an ordinary request with one more held bit, ``req_unlock``. It
carries the address and write flag of the access that follows it, and the
write data of the access before, none of which the core uses for an unlock.
The slave's reset drops ``req`` at once, but the core copies the held bits
on its synchronized ``req``, up to three ``clk`` edges (2.5 ns) later. The
reset therefore changes none of the held bits, and the slave loads none of
them again for at least two ``hclk`` edges (4 ns), so a request that the
core copies after ``req`` has fallen is the one that the slave raised. A
dropped unlock is then still an unlock, and a dropped access the access
itself, which the core may or may not make.

Two kinds of clock gate are not forced on during reset, because the flops behind
them have no reset and must keep their contents: the gates of the
configuration tables, and the likelihood SRAMs' clock gates. Their enables
take no term of the reset at all. They come from flops that the reset clears
on its first edge (the lanes' read enable and table strobes, and the core's
execute state), so they change only at ``clk`` edges, and a reset never
clocks a macro with a short pulse. A table write that was executing when
the reset asserted completes on that edge.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 200 MHz,
clock gates are open and the reset synchronizers are bypassed. Scan is mux-D
with the kit's SDFH flops, which have no asynchronous reset, so datapath flops
have no reset and control flops use the synchronized reset. Chains 0 to 6
hold ``clk`` flops and chain 7 holds ``hclk`` flops.

Clock tree and hold
-------------------

``clk`` enters at the west edge and runs along a trunk of five BUFx16f
buffers in the row band under the SRAMs to four taps, one per quarter of the
strip, each 350 um of wire and five buffers from the root. The tree builder
makes the rest below the taps and behind every clock gate, with the trunk
held as it is. ``hclk`` has a tree of its own from its pin in the west
column. The skew target for the core domain is 80 ps, counted over every
register and SRAM clock pin of ``clk`` at one corner, with the derates.

The SRAM views ask 50 ps of hold at every corner, while a staging register
launches about 40 ps after its clock edge at FF, so with the SRAM and its
staging registers clocked together every SRAM input would need a hold
buffer. The skew target leaves about 70 ps to work with, and it is shared
out as follows:

- each SRAM has a clock gate of its own in its pin channel, hung on the
  earliest tree net that keeps it no more than 70 ps ahead of the latest
  register;
- the staging registers that feed only SRAM inputs move behind a buffer of
  their own, sized and placed so that their clock comes within 5 ps of the
  latest register, with its edge held to 60 ps at SS, since sign-off limits
  clock slew to 60 ps at TT;
- leaves that still arrive more than 50 ps after the earliest register get a
  stronger driver, since routing widens the window by about 20 ps over the
  estimate after the tree.

The scan chains are stitched by location after the first placement and
stitched again once the tree exists, so that neighbours on a chain share a
clock leaf and the shift links need few hold buffers. Hold repair after the
tree puts the remaining buffers beside the pins that need them, so those in
front of the SRAM inputs stay in the pin channels. The layout signed off in run 022 has
1,405 hold buffers, 170 on scan links, 754 at SRAM inputs (none outside the
pin channels) and 481 on functional paths, against 3,793 in the first
signed-off layout; its skew at SS is 75.5 ps late and 59.4 ps early.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size
     - place
   * - three line buffers
     - ``fakeram_256x64``
     - 16.72 x 42.0 um
     - hub, north edge
   * - ``lo`` and ``hi`` in every lane
     - ``fakeram7_64x256``
     - 33.25 x 46.8 um
     - the lane's own column, north edge

Both macros have their pins on the west edge only, on M4, and a typical
Liberty view only (218 ps clock to output, 50 ps setup and hold). Sign-off
derates them by 10%, and every figure that depends on them is an estimate.
The project keeps its own behavioral model of each.

Floorplan
---------

The die is a 5:1 strip, wide from west to east. Its area comes from the first
synthesis at 54% utilization, counting cells and macros. The first estimate
was 7,100 um2 of cells and 11,440 um2 of macros, a core of about 414 x 83 um.
The first synthesis (run 001) gave 5,575 um2 of cells and 11,443 um2 of
macros, so the core is

.. code-block:: text

    (5,575.4 + 11,443.3) / 0.54 = 31,516 um2
    height = sqrt(31,516 / 5) = 79.39 um, rounded up to 295 rows = 79.65 um
    width  = 5 x 79.65 = 398.25 um

with a 1.08 um margin to the die (400.41 x 81.81 um). ``scripts/outline.py``
computes it, and ``flow/outline.mk`` keeps the result.

.. list-table::
   :header-rows: 1

   * - column, west to east
     - width
     - contents
   * - west
     - about 20 um
     - AHB slave, handshake, reset synchronizers, clock and scan pins
   * - lane 0
     - about 100 um
     - ``lo`` SRAM mirrored (pins east), lane logic, ``hi`` SRAM (pins west)
   * - hub
     - about 85 um
     - line buffers at the north edge under the ``in_*`` pins, gather, lane
       fronts, tables, ``run_q`` and the skid at the south edge under the
       ``out_*`` pins
   * - lane 1
     - about 100 um
     - as lane 0
   * - lane 2
     - about 100 um
     - as lane 0

Sizes and margins at this outline: the west column is 20 um and the hub
85 um, so each lane column is (398.25 - 105) / 3 = 97.75 um.

- Lane column: two SRAMs of 33.25 um leave a 31.25 um gap between their pin
  edges. It holds the two pin channels, the SRAM input hold buffers, the
  256-bit staging register and the registers that capture the SRAM rows.
  The adders, minimum trees, LLR stage and lane output register, about
  3,600 um2 a lane, fill the 36 um band under the SRAMs.
- Hub: three line buffers with their pin edges facing channels need
  3 x 16.72 + 2 x 15 = 80.2 um, so the hub is 85 um wide and each of its two
  channels is (85 - 3 x 16.72) / 2 = 17.42 um. The first and third buffers
  are mirrored, the second faces the first across one channel, and the third
  faces the second channel to its east.
- Rows: the SRAMs are 46.8 and 42.0 um tall in a 79.65 um core, so the band
  below a lane's SRAMs is about 32.8 um (121 rows).
- Every SRAM pin edge faces logic across a channel of at least 15 um, for the
  hold buffers on its inputs.
- ``out_tready`` and ``run_q`` sit near the middle of the south edge, about
  200 um from either end.

Power
-----

Signals route on M1 to M7. M8 and M9 carry power only, as a mesh whose M9
straps are the block's supply pins. Stripes on the lower layers reach the
standard-cell rails and the SRAMs' M4 supply pins. Static drop at the
workload's power is at most 3% per rail, counting each SRAM at 2 mW.

The 3% covers the whole path from the bumps, and the top's grid and bumps
carry the current of all eight blocks, so the block takes half of it, 1.5%
(10.5 mV), and its grid is sized to read no more than 1.0% at sign-off, a
third of its share kept for busier stretches than the workload's average.

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch
     - role
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails under every row
   * - M5
     - 0.12 um
     - 2.7 um
     - fine mesh, crosses the SRAMs and lands on their M4 pins
   * - M6
     - 0.288 um
     - 5.4 um
     - fine mesh
   * - M7
     - 0.544 um
     - 10.8 um
     - coarse mesh above the signal layers
   * - M8
     - 1.6 um
     - 19.2 um
     - coarse mesh
   * - M9
     - 1.6 um
     - 38.4 um
     - supply pins

With M6 at 2.7 um the drop was 0.54% on VSS, and halving M7 as well read
1.05%, over the line. The pitches above read 0.68% on the worst rail on the
run 010 layout (run 017) and give back 180 of the 1,278 M6 tracks to signals.

ECO 1: LLR scaling (release 1.1)
--------------------------------

Release 1.1 scales every LLR by a shift in the new register LLRCFG, so that
the likelihood and neighbor tables can stay in fine metric units without
most LLRs saturating at 7. The register and the scaled LLR are specified in
the interface. The change is made as an ECO on release 1.0's routed
database, which the release 1.0 scripts still build unchanged.

LLRCFG sits in the core registers next to CTRL, and the AHB slave maps the
word 0x008 and nothing more. Its two bits reach the three lane columns,
about 400 um apart at the ends of the strip, so each lane keeps a two-bit
copy beside its LLR stage, loaded on every edge of the ungated clock. The
wire from LLRCFG to the copies is then an ordinary flop-to-flop path of one
cycle, which the ECO buffers in segments of 40 to 100 um. No exception is
needed, since software changes LLRCFG only while the engine is idle and
enabling it takes a later access. The shift joins the LLR stage, which
forms both differences of the two group minimums side by side, picks the
magnitude by their comparison, shifts it and saturates it at 7 before
putting the sign back. No stage is added and the latency stays 15 cycles.

The ECO copies the changed registers' fan-in cones from the synthesized
patched RTL into the database, sweeps the old cones, places the new cells in
free sites with every old cell locked, hangs the eight new scan flops on the
nearest leaves of the ungated clock and stitches them into the nearest core
chains, and routes only the nets it changed (run 024). Release 1.0 has no
spare cells, so it is an all-layer ECO. The ECO has its own sign-off
configuration, which freezes release 1.0's ports, pins, outline, placement,
clock tree and logic, with the swept gates, new flops, changed registers and
the flops that follow a new one in its chain listed as exceptions.

Speed grade: 1.2 GHz (release 2.0)
----------------------------------

The controller's next generation runs the engine at 1.2 GHz (833 ps) and
wants a drop-in macro with release 1.1's function. The grade is a new
implementation from synthesis to GDS, not an ECO, and releases 1.0 and 1.1
stay buildable and unchanged beside it. Three lanes at one cell a cycle give
3.6 Gcell/s. The workload gives 4,096 cells in 1,366 cycles, 3.5997 Gcell/s
at 833 ps, against the specification's bound of 3.598, so passes must still
abut exactly (one idle cycle at each boundary would give 3.5970).

The port delays stay 380 ps on ``in_*``, 425 ps on ``out_tready``, 425 ps on
the outputs and 1.0 ns on AHB-Lite. They are the neighbours' clock-to-output,
logic and wire, which do not shrink with our clock, so our side of every
port path on ``clk`` loses the full 108 ps (941 - 833), as does every
register-to-register path. Our side is the period less the port delay and
the 28 ps setup uncertainty, or the period less 28 ps between registers.
AHB-Lite stays on the 2 ns ``hclk`` and keeps its budget.

.. list-table::
   :header-rows: 1

   * - path, ps
     - port delay
     - at 941
     - at 833
   * - ``in_*`` to a register
     - 380
     - 533
     - 425
   * - ``out_tready`` to ``run_q``
     - 425
     - 488
     - 380
   * - register to ``out_*`` and ``in_tready``
     - 425
     - 488
     - 380
   * - register to register, ``clk``
     -
     - 913
     - 805

A first version of this section scaled the port delays by 833/941 (336 ps
in, 376 ps on ready and posteriors). Our side of an input path could then
take 469 ps, and with the flash side still at 380 ps the boundary path needs
380 + 469 + 28 = 877 ps against 833. Both blocks would pass while the top
fails by 44 ps (design review, row G1). Taking 108 ps off release 1.0's
routed slack at SS gives the first paths to plan for. The ``in_tvalid``
input path goes from +52.9 to -55.1 ps (run 022), the tree of ``run_q``
from +164.9 to +56.9 ps, and the lane prior broadcast from +124.5 to
only +16.5 ps (run 018). These are starting points, not results.

We close with cells, placement and trees before the RTL. Release 1.0 closed
with 0.4% SLVT. The grade uses LVT and SLVT on the paths that need them,
with the port registers beside their pins and the ``run_q`` and prior trees
rebuilt for the shorter cycle. RVT stays first and gives the taps, ties,
fillers and hold buffers. SLVT is held to at most 32% of cells. Our own
count on the final layout (``make grade-vt-share``) fails above that, and
the floorplan check counts it after placement as well.

The RTL changes only where a placed path report shows that cells, placement
and trees cannot close a path. The change is a patch applied after the LLR
scaling patch, keeps the function (the locked release 1.1 testbench passes
on it) and keeps latency within 18 cycles. The stall rule stands: ``run_q``
is captured in one cycle beside its pin, and copies are allowed only where
they capture ``out_tready`` on the same edge, because a pipelined copy would
cost a skid entry.

An SRAM's power grows with its clock, so the drop counts each of the nine
SRAMs at 2.3 mW (2 mW x 1200 / 1062.5, rounded up). The limit stays 3% per
rail and the block keeps its share as the Power section gives it, half of
the 3% with a third of that as margin, so the grid must read under 1.0%.
The following is an estimate only. It scales release 1.1's measured drop,
0.626% at 42.35 mW (run 025), by the grade's power:

.. code-block:: text

    SRAMs   9 x 2.3 = 20.70 mW, against 9 x 2.0 = 18.00 mW
    rest    (42.35 - 18.00) x 1200 / 1062.5 = 27.50 mW
    total   48.20 mW
    drop    0.626% x 48.20 / 42.35 = 0.71% (about 5.0 mV), estimate

It leaves out the extra leakage of LVT and SLVT cells and any cells that the
grade adds. With the estimate under 1.0%, the grade starts on release 1.0's
grid. Sign-off measured 0.671% on VDD and 0.816% (5.71 mV) on VSS at
47.5 mW (run 029), above the estimate because the worst point moved to the
hub's north edge, and still under 1.0%, so the grid below M9 stays as it is.

What stays fixed for the drop-in:

- release 1.1's function (the release 1.0 RTL with the LLR scaling patch),
  the same SRAMs and the outline, 400.41 x 81.81 um,
- every signal pin, placed from release 1.0's LEF abstract (layer, size and
  coordinates) as a fixed pin before placement,
- the M9 supply straps, which are the supply pins, at release 1.0's offset,
  width and pitch (6.0, 1.6 and 38.4 um), with any grid change made on M8
  and below.

The top swaps the LEF and Liberty and moves no wire. Release 1.0's scripts
and settings stay as they are. The grade adds its own constraints, settings,
pin table, synthesis script and build folder for the stages that differ, so
release 1.0's stage stamps keep their content and ECO 1 still runs on
release 1.0's final database (design review, rows G2 and G3).

Spare cells: the production base (release 2.1)
----------------------------------------------

Release 2.1 is the production base of the 1.2 GHz grade. It takes release
2.0's synthesized netlist through placement and routing again, with
clusters of spare cells among the logic, so that a later fix of a few gates
can be made in the metal and via layers alone while the base layers stay as
they were taped out. Releases up to 2.0 have no spare cells, which is why
ECO 1 put its new cells in free sites and was an all-layer ECO.

Cluster mix
~~~~~~~~~~~

Every cluster holds the same 17 cells. The gates have their inputs tied
low and their outputs open.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``INVx2_ASAP7_75t_L``
     - 3
     - inversion, and a constant 1 from the tie
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - a repeater on a new or longer net
   * - ``NAND2x2_ASAP7_75t_L``, ``NOR2x2_ASAP7_75t_L``
     - 2 each
     - any small function, in one stage
   * - ``AND2x2_ASAP7_75t_L``, ``OR2x2_ASAP7_75t_L``
     - 1 each
     - a term gated in or out without changing polarity
   * - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - 1 each
     - a select or a hold term in one cell
   * - ``XOR2x2_ASAP7_75t_L``
     - 1
     - a polarity or parity change
   * - ``HB1xp67_ASAP7_75t_L``
     - 1
     - hold delay, about 15 ps at FF
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - a new register
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - ties the cluster's spare inputs

The gates are x2 and LVT because a metal-only fix can change neither the
size nor the threshold of a cell, so a spare must already be strong enough
for a tight path. The kit has AOI21 and OAI21 no larger than x1. The flops
are the chains' own scan flop in the size and flavor of most of them, so a
fix register shifts and is checked like the others. The delay cell is for hold, because
a fix that shortens a path or adds a scan link can fall short at FF, where
the grade's least hold slack is +5.0 ps. The tie-low cell holds every gate
input and every flop's D of its own cluster, so no spare input floats and
no tie net leaves its cluster. The gates, the tie cell and its net are
dont_touch, so that repair leaves them alone. The flops are not, for the
reasons given below.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clusters
     - 88, of which 87 cover the reach
   * - spare cells
     - 1,496
   * - spare cell area
     - 196.3 um2 (2.231 um2 a cluster)
   * - standard cells of the routed base
     - 45,140 cells, 6,750.1 um2
   * - share of the spares
     - 3.31% of the cells and 2.91% of the area (at most 4.0% and 3.5%)

The cell areas are the kit's LEF sizes. The base's standard cells are every
cell of the routed DEF except taps, fillers and decaps, the spares
included.

The clusters are placed after global placement and repair, ahead of
detailed placement, which puts their cells on legal sites. A greedy cover
takes sites until every point of every area, on a 1 um grid, lies within
the area's reach of one, in Manhattan distance less 2 um for the cluster's
own spread, and every logic cell within its reach less another 1.5 um for
its move in legalization. Covering the areas and not only the cells seen at
insertion keeps the reach for the cells that the tree and the repairs add
or move later (run 032). The remaining sites, up to 88, go to the areas
whose share of the clusters is furthest below their share of the logic.
The areas follow the placed macros.

.. list-table::
   :header-rows: 1

   * - area
     - reach
     - logic cells
     - clusters
   * - west column
     - 30 um
     - 22
     - 3
   * - hub, first pin channel
     - 15 um
     - 2,436
     - 8
   * - hub, second pin channel
     - 15 um
     - 115
     - 6
   * - hub, band under the line buffers
     - 30 um
     - 6,777
     - 10
   * - lane 0, pin channel
     - 15 um
     - 3,571
     - 12
   * - lane 0, band
     - 30 um
     - 7,144
     - 7
   * - lane 1, pin channel
     - 15 um
     - 3,334
     - 13
   * - lane 1, band
     - 30 um
     - 7,800
     - 9
   * - lane 2, pin channel
     - 15 um
     - 3,081
     - 13
   * - lane 2, band
     - 30 um
     - 7,229
     - 7

The logic cells are counted when the clusters are inserted. The registers of
the input stage (``u_input``), the output skid (``u_skid``), the lane LLR
stages (``u_llr``) and the lane priors (``transport_prior``) take the 15 um
reach wherever they sit. The input register and its port buffers lie under
the ``in_*`` pins at the north edge of the hub's first channel, about 42 um
from the hub's band, so each hub channel is an area of its own with
clusters in its north half (design review, row S3). The base has four
clusters in the north half of the first channel and three in the second.

Reach and slack
~~~~~~~~~~~~~~~

A fix through a spare adds two legs of wire, one from the original driver to
the spare and one from the spare back to the load. A leg costs in three
ways: its capacitance on the original driver, its capacitance on the spare,
and the wire's own RC delay. The flow's RC table gives M2 to M4 a mean of
34.3 ohm/um and 0.176 fF/um. At SS, with a 20 ps input edge, the kit's
tables give the INVx2 LVT 2.3 ps more delay for every fF of load between 2
and 10 fF, and the INVx1 RVT 5.6 ps (means of rise and fall). With a driver
as strong as the spare, the legs' capacitance alone then costs
(2.3 + 2.3) x 0.176 = 0.82 ps/um through an x2 LVT spare, and 1.98 ps/um
through an x1 RVT one.

The table gives the full cost, looked up in the same tables, for an
inverter spare driven by its equal, with a 1 fF load at the end, on the
slower of the two edges. The spare's column includes the slower edge that
reaches it through its input leg.

.. list-table::
   :header-rows: 1

   * - leg length
     - leg capacitance
     - on the driver
     - on the spare
     - wire RC
     - two legs, x2 LVT
     - two legs, x1 RVT
   * - 5 um
     - 0.88 fF
     - 1.9 ps
     - 1.6 ps
     - 0.5 ps
     - 4.0 ps
     - 13.1 ps
   * - 10 um
     - 1.76 fF
     - 4.6 ps
     - 4.8 ps
     - 1.3 ps
     - 10.7 ps
     - 28.4 ps
   * - 15 um
     - 2.64 fF
     - 6.8 ps
     - 7.7 ps
     - 2.5 ps
     - 17.0 ps
     - 43.5 ps
   * - 30 um
     - 5.28 fF
     - 13.6 ps
     - 17.5 ps
     - 7.6 ps
     - 38.8 ps
     - 92.3 ps

The x2 LVT spare thus costs about 1.1 ps/um at 15 um and 1.3 ps/um at
30 um, the x1 RVT 2.9 and 3.1 ps/um. A one-gate fix adds the spare's own
delay as well, 8.4 ps for the INVx2 LVT with its 1 fF load and 13.8 ps for
the INVx1 RVT. Through an x2 LVT spare such a fix costs 25.4 ps at 15 um
and 47.2 ps at 30 um, and through an x1 RVT spare 30 um away it would cost
106 ps (design review, row S2). Rounded up, the least slack that a
metal-only fix can use is

- 30 ps on a path whose cells take the 15 um reach (the pin channels and
  the tight registers),
- 50 ps elsewhere,

where the original driver is as strong as the spare. The rehearsal of
run 033 wired an inverter pair 11 um from a weaker driver and cost 49.7 ps,
about 20 ps of it on the driver, whose net went from 2.1 to 4.1 fF. Behind
an x1 driver we therefore count 20 ps more, 50 ps near the tight paths and
70 ps elsewhere.

The rounding leaves room for a NAND2 or NOR2 spare, about 3 ps slower than
the inverter. BUFx2, AND2x2, OR2x2 and XOR2x2 are two stages and cost 14 to
20 ps more. The driver's leg also slows every other path through the
driver's net, by 6.8 ps at 15 um and 13.6 ps at 30 um. A fix on a path with
less slack is an all-layer ECO, unless a spare of the right kind lies nearer
than the reach, which the spare check reports for every logic cell.

Spare flops
~~~~~~~~~~~

Before the tree is built, each spare flop's clock pin joins the clock of
most of the 16 flops nearest its cluster. The tree builder then hangs it on
the ungated leaf nearest the cluster and balances it like any other sink.
The D input is tied low. SI and SE join the chain of the flop's clock ahead
of the nearest flop of that clock, and after the tree the spare flops are
stitched again by clock leaf with every other flop. In the host's area most
flops are on ``hclk``, so two clusters have ``hclk`` spare flops and chain
7 grows from 83 to 87 flops. The base has 176 spare flops in 8,888 chain
flops. Every other spare flop is on ``clk``, in
chains 0 to 6.

A spare flop with its clock pin tied low would be unclocked, and its D, SI
and SE would be unconstrained endpoints, which fail sign-off's constraint
check and the early check. A flop hung on a leaf later, with a 30 um stub,
adds about 5 fF to the leaf and 9 to 19 ps at SS to every sink on it,
against 7.7 ps of skew margin (72.3 ps against 80 ps), and metal alone has
nothing to rebalance it with (design review, row S1). A fix register of the
AHB slave on a ``clk`` leaf would also make an unsynchronized crossing and
land in a ``clk`` chain (design review, row S4). Sign-off's constraint
check and the early check pass on the base with its spare flops.

What a metal-only fix can do
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only fix rewires existing cells and the spares within their reach.
It can change or add a few gates of logic, add a register on its area's
clock from the spare flops, buffer a net, take a constant 0 from the tie
cell or a 1 through a spare inverter, and add hold delay. It cannot

- resize a cell or change its threshold,
- add a register with an asynchronous reset, because the SDFH flops have
  none, so such a fix is an all-layer ECO,
- add a cell that the clusters do not hold, a clock gate among them,
- move a cell, a pin or the clock tree.

Spare flops are on ungated leaves, so a fix register in a stage that the
stall freezes must hold its value itself. Its D takes its own output while
the stage's enable is low, through a select built from spare gates. A new
scan link between two leaves may need the cluster's delay cell for hold,
which adds about 15 ps at FF.

What stays fixed for the drop-in:

- release 2.0's function, until a fix changes it, and the outline,
  400.41 x 81.81 um,
- every signal pin, placed from release 1.0's LEF abstract (layer, size and
  coordinates),
- the M9 supply straps at release 1.0's offset, width and pitch (6.0, 1.6
  and 38.4 um),
- the grade's constraints and port budgets, and the specification's limits
  for the grade, which the base's sign-off takes unchanged.

Release 2.0's files and stages stay as they are, and a rebuild of release
2.0 is checked against the hashes of its final DEF and netlist.

Setup slack on the base
~~~~~~~~~~~~~~~~~~~~~~~

The table counts the base's timing endpoints by their worst setup slack at
SS in the func mode (``make spares-slack-classes``). It is taken on the
base of record, build d of run 032, whose final DEF and netlist run 037
rebuilt with equal hashes, in the router's timer with the SS libraries
alone and the flow's extracted wires of the final database. An endpoint
counts in the area that holds its cell, and an SRAM or line-buffer pin in
the channel it faces.

.. list-table::
   :header-rows: 1

   * - area
     - < 30 ps
     - 30 to 50 ps
     - 50 to 100 ps
     - 100 to 200 ps
     - 200 ps or more
     - unconstrained
   * - west column
     - 0
     - 0
     - 0
     - 1
     - 5
     - 6
   * - hub, first pin channel
     - 9
     - 61
     - 95
     - 187
     - 592
     - 0
   * - hub, second pin channel
     - 0
     - 0
     - 4
     - 16
     - 169
     - 0
   * - hub, band
     - 1
     - 16
     - 40
     - 278
     - 3,082
     - 0
   * - lane 0, pin channel
     - 0
     - 0
     - 27
     - 475
     - 1,708
     - 1
   * - lane 0, band
     - 0
     - 0
     - 117
     - 958
     - 1,712
     - 3
   * - lane 1, pin channel
     - 0
     - 0
     - 28
     - 257
     - 1,822
     - 0
   * - lane 1, band
     - 1
     - 42
     - 82
     - 742
     - 2,301
     - 0
   * - lane 2, pin channel
     - 0
     - 0
     - 28
     - 233
     - 1,639
     - 0
   * - lane 2, band
     - 0
     - 0
     - 84
     - 676
     - 2,119
     - 4
   * - output ports
     - 0
     - 6
     - 36
     - 0
     - 34
     - 0
   * - all 19,697
     - 11
     - 125
     - 541
     - 3,823
     - 15,183
     - 14

The worst endpoint in this view is ``u_input.ready_q`` at +22.4 ps, while
sign-off reads +20.4 ps at SS and the base's ECO stage read +16.4 ps on its
own extraction of the routed database before fill. The table that run 032
first put here came from build c, whose worst endpoint
(``u_input.data_q[0][3]``) read +10.3 ps in this view. Build d ran the ECO
stage again on build c's routed database with 20 ps of setup kept in hand
during the hold repair, which took that path back.
The 11 endpoints under 30 ps, in the input stage of the hub's first
channel, the skid entries along the south edge of the hub's band and
lane 1's band, cannot take a metal-only fix. The 125 between 30 and 50 ps
can, through a spare within 15 um and behind a driver as strong as the
spare. Every other endpoint has 50 ps or more. The view leaves 14 pins
untimed, the eight scan-out gates and six pins in the lane 0 and lane 2
bands. Sign-off's constraint check, which judges every endpoint in each
mode, passes on the base (run 034).

ECO 2: the discard flag (release 2.2)
-------------------------------------

Release 2.2 adds the sticky flag ``STATUS.err_drop`` (bit 10, see the
interface document) as a metal-only ECO on release 2.1's routed database.
The grade is built on the base, whose masks below the wiring are fixed, so
the fix takes nine spare gates and one spare flop of the base and changes
only wires and vias. Every cell, filler and pin stays where the base has
it, and every cell keeps its name, so sign-off's frozen check finds no cell
added, removed, resized or moved.

The RTL change is a patch on release 1.1's RTL (``eco/discard_flag_rtl.patch``).
The input stage gives ``err_drop_set = accept & ~keep``, where
``keep = open_q | in_tuser[0]``. The host's registers gain
``err_drop <= err_drop_set | (err_drop & ~(status_write & wdata[10]))``,
reset by ``core_rst`` with the other error bits, and the STATUS read word
gains bit 10. The flag is set at the discarding edge itself, with no extra
register stage.

Logic from the synthesis
~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis of the patched RTL (``make eco2-synth``) gives the flag's input
as one gate,

``err_drop.D = (err_drop & not_rst & clear_n) | (accept & ~open_q & ~in_tuser[0])``,

with ``clear_n = ~wdata[10] | ~status_select | ~(exec & write)``. The base
already forms each of these terms for ``err_first`` and ``err_frame``, from
which the ECO takes them:

- ``accept`` is ``net4043`` (a delay buffer behind the AND of ``in_tvalid``
  and ``in_tready``), and ``~push`` is ``_12337_``, where
  ``push = accept & keep``. Since ``accept & ~push`` equals
  ``accept & ~keep``, the set term needs one NAND2.
- ``not_rst`` is ``net1899``, the core reset term of the error bits.
- ``_12040_`` is ``~exec | ~write`` and ``_36412_`` is ``~status_select``,
  the two nets of the STATUS write strobe that ``err_first`` and
  ``err_frame`` use. ``_00477_`` is ``wdata[10]``'s QN.
- ``net2009`` is ``~exec``. The read strobe ``exec & status_select`` is
  then one NOR2.
- ``ack_rdata[10]``'s input gate is ``OAI21(~q, ~hold, _42856_)``, in
  which ``_42856_`` is the inverted load term (read word and load select
  together).

The list of connections (``eco/discard_flag.list``) writes the change in
these terms, gate by gate, and names the base's nets by a pin on each.

The spare flop has only QN, which already drives the next flop's scan
input (design review, row D3). The ECO rewires its D, keeps its chain link,
stores the flag true and reads it through a spare inverter. The read term
must not reach ``ack_rdata`` after its hold select (row D1), where a
discard would change a word that is crossing to ``hclk``. In the base the
load select and the read word are merged into the register's input gate,
so the ECO gates the term with the read strobe and joins it to the load
term, which is zero whenever the register holds (its inverse ``_42856_`` is
then one, and the new AND2 passes it unchanged).

The change
~~~~~~~~~~

The script (``eco/eco2.tcl``) takes, for each group of gates in the list,
the nearest cluster with the kinds free whose farthest connected cell lies
within 30 um, and lifts ``dont_touch`` on exactly the cells and tie nets
that it uses. A leg's length below is the distance from the spare to the
nearest other cell on the net it joins (run 037).

.. list-table::
   :header-rows: 1

   * - gate
     - spare
     - kind
     - inputs, with leg length
     - output, with leg length
   * - ``set_n``
     - ``spare_c37_nand0``
     - NAND2x2
     - ``net4043`` 3.2 um, ``_12337_`` 1.4 um
     - to ``flag_next``, 25.9 um
   * - ``write_n``
     - ``spare_c03_or0``
     - OR2x2
     - ``_12040_`` 2.6 um, ``_36412_`` 2.9 um
     - to ``hold_n``, 36.7 um
   * - ``flag``
     - ``spare_c62_inv0``
     - INVx2
     - the flop's QN, 1.0 um
     - 0.4 um
   * - ``flag_kept``
     - ``spare_c62_and0``
     - AND2x2
     - ``flag``, ``net1899`` 12.2 um
     - 1.0 um
   * - ``hold_n``
     - ``spare_c62_oai0``
     - OAI21x1
     - ``write_n``, ``_00477_`` 16.8 um, ``flag_kept``
     - 0.5 um
   * - ``flag_next``
     - ``spare_c62_nand0``
     - NAND2x2
     - ``hold_n``, ``set_n``
     - to the flop's D, 0.9 um
   * - ``err_drop`` (QN)
     - ``spare_c62_ff1``
     - SDFHx1
     - D from ``flag_next``; SI and SE as in the base
     - QN keeps the chain link, 1.0 um to ``flag``
   * - ``status_read``
     - ``spare_c03_nor0``
     - NOR2x2
     - ``net2009`` 20.9 um, ``_36412_`` 2.9 um
     - 0.7 um
   * - ``read_n``
     - ``spare_c03_nand0``
     - NAND2x2
     - ``status_read``, ``flag`` 39.9 um
     - to ``load_word_n``, 38.9 um
   * - ``load_word_n``
     - ``spare_c23_and0``
     - AND2x2
     - ``_42856_`` 31.1 um, ``read_n``
     - to ``ack_rdata[10]``'s input gate, 18.4 um

``_42856_`` runs 37 um from its driver to ``ack_rdata[10]``, and the gate
that joins it sits between the two. The change touches 22 nets: nine new
gate outputs, the flop's QN, eight nets of the base that gain a load or
lose the moved pin, and four tie nets.

Spare flop and clock arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flag's flop takes ``in_tvalid`` and ``in_tuser[0]`` through the set
term, so it is a register on a port path, which sign-off's clock check holds
near the mean clock arrival at every corner (row D5). The base's spare
flops on ``clk`` were read at SS, TT and FF (``make eco2-flop-arrivals``, each
corner in a session of its own) before the first ECO run, and the script
takes the free flop nearest its group with every offset within 30 ps:

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival
     - ``spare_c62_ff1``
     - offset
   * - SS
     - 353.5 ps
     - 365.3 ps
     - +11.8 ps
   * - TT
     - 262.7 ps
     - 270.1 ps
     - +7.4 ps
   * - FF
     - 211.7 ps
     - 216.1 ps
     - +4.5 ps

Taps and their cost
~~~~~~~~~~~~~~~~~~~

Each tap point was taken where the base's existing endpoints keep their
slack. The table gives the worst path through each tapped net's driver
before the change (base parasitics) and after it (the ECO's extraction),
setup at SS and hold at FF, from the ECO's report (run 037).

.. list-table::
   :header-rows: 1

   * - net
     - setup before
     - setup after
     - hold before
     - hold after
     - worst endpoint after (setup)
   * - ``net4043``
     - +43.4 ps
     - +22.3 ps
     - +38.3 ps
     - +23.5 ps
     - ``u_input.ready_q``
   * - ``_12337_``
     - +41.7 ps
     - +25.8 ps
     - +30.9 ps
     - +15.9 ps
     - ``u_input.ready_q``
   * - ``_12040_``
     - +146.6 ps
     - +81.2 ps
     - +80.3 ps
     - +81.5 ps
     - a table clock gate's enable
   * - ``net2009``
     - +146.6 ps
     - +81.2 ps
     - +102.1 ps
     - +128.3 ps
     - a table clock gate's enable
   * - ``_36412_``
     - +103.0 ps
     - +82.3 ps
     - +134.2 ps
     - +128.2 ps
     - ``ack_rdata[0]``
   * - ``net1899``
     - +150.3 ps
     - +145.7 ps
     - +128.7 ps
     - +130.3 ps
     - an SRAM clock gate's enable
   * - ``_00477_``
     - +314.3 ps
     - +277.2 ps
     - +21.2 ps
     - +30.7 ps
     - a table word
   * - ``_42856_``
     - +78.8 ps
     - +72.5 ps
     - +84.2 ps
     - +85.5 ps
     - ``ack_rdata[10]``

The input stage's taps cost 21 and 16 ps on ``ready_q``, whose other
paths already read +22.4 ps in the slack-class view. Their paths had 43 and
42 ps, below the 50 ps that the cost table asks behind a weak driver near
the tight paths, and ``net4043`` is driven by an HB1xp67. The legs are only
3.2 and 1.4 um long, and the cost is what the table gives for the driver's
extra load, so the paths keep about 22 ps. ``net2009`` is driven by an INVx1
and takes a 20.9 um leg, which with the rerouted ``_12040_`` costs 65 ps on
paths that had 146 ps, more than the 70 ps that the table asks behind an x1
driver. The flag's
own paths end at +189.4 ps setup at SS and +15.9 ps hold at FF (from
``in_tuser[0]``), so no delay cell was needed. The design's worst slack is
unchanged: sign-off reads +20.4 ps setup at SS and +11.9 ps hold at FF, as
on the base.

What the ECO leaves
~~~~~~~~~~~~~~~~~~~

The fix uses three of c03's gates, four of c62's and its second flop, one
NAND2 of c37 and one AND2 of c23, and the four clusters keep the rest. The
spare check on the ECO's database lists the used spares as used and gives
the reach that is left for a next fix (``make eco2-spare-check``). A later
metal-only fix near the host's registers finds its nearest AND2, OR2 and
OAI21 in the clusters around c03 and c62 rather than in them.

The change is metal-only because every term that the flag needs exists in
the base as a net, and the spare clusters of the hub's first pin channel
and band hold the gates and a ``clk`` flop near the mean arrival. The
register needs no asynchronous reset, since the design resets
synchronously. The ceiling on rerouted nets in sign-off's configuration
(60) was set from the list before the first ECO run: the 22 nets above, up
to half as many neighbours that the router moves (ECO 1's router moved 642
for 1,229 changed nets), and room for nets that the router takes afresh
after an access-point stop.

Compact derivative: the grade in a lower strip (release 3.0)
-------------------------------------------------------------

The controller's next die gives each of its eight engines a slot of the
same length and 260 rows in height, so release 3.0 is the grade with
release 2.2's function in a die of 400.41 x 70.20 um (28,109 um2) in place
of 400.41 x 81.81 um. The neighbors keep their places along the strip, so
the length stays and every north and south pin keeps its x. It could hardly
shrink anyway: the nine macros take 250 um of the row, and with a 15 um
channel at every pin edge the row needs about 345 of the 398 um. The whole
saving comes out of the height. For this level alone the slot replaces the
specification's 5:1 outline, and it is fixed: a die one row taller overlaps
the north neighbor, whose flash read path then no longer meets our north
pins. A floorplan that misses a limit is tried again inside the slot, never
in a taller one.

The derivative is a new implementation from synthesis to GDS, at 833 ps,
with spare cells as release 2.1 has them. Its sources are release 1.0's RTL
and bench with the LLR scaling patches and then the discard flag patches,
applied in that order with no fuzz in ``build/g1200c/src``, and
``make compact-sources-equal`` finds them equal to the sources that release
2.2 built. ``err_drop`` is then an ordinary register of the netlist.
Synthesis with the grade's script gives 39,324 cells and 9 macros, 374
cells more than the grade's 38,950 and one register more (8,719). The flag
itself takes about ten cells; the rest comes from the input stage, whose
``in_tuser[0]`` to ``ready_q`` path now carries the flag's set term and
leads synthesis' estimate of the clock (42 ps short, against 21 ps for the
grade).

Outline and rows
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 2.1
     - release 3.0
   * - die
     - 400.41 x 81.81 um, 32,758 um2
     - 400.41 x 70.20 um, 28,109 um2 (goal at most 28,110)
   * - core
     - 398.25 x 79.65 um, 295 rows
     - 398.25 x 68.04 um, 252 rows
   * - placeable area beside the macros
     - 20,277 um2
     - 15,654 um2
   * - utilization, cells and macros
     - 57.7% (18,296 um2 with the spares)
     - 67.5% at the same cell area; 67.2% routed (run 040)
   * - band under the lane SRAMs
     - 32.8 um
     - 21.2 um
   * - band under the line buffers
     - 37.6 um
     - 26.0 um

The core keeps release 1.0's margins of 1.08 um (four rows) on every side.
The settings of the slot are in ``compact/outline.mk``, and the floorplan
check reads them from there and holds the placed die to them exactly.

Regions before the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every region of the floorplan was measured on release 2.1's placed and
globally routed database (``make compact-region-table``): its cell area,
and its route demand as the length of the global router's guides on M2 to
M7 against the tracks of those layers, less the tracks under the supply
stripes. Each region then keeps its cells and demand in the slot, apart
from the group that moves. The group is the host's registers (the 1,372
cells named ``u_host.u_regs``, among them the 1,280 table flops), and the
read multiplexer in front of ``ack_rdata``, traced as the logic cone behind
its data inputs (1,023 cells): 612 um2 of cells and 18.5 mm of route that
lies wholly on them. Figures in percent. A region is flagged where it
exceeds the base's highest region density (52.8%), load (46.9%) or single
layer (71.4%).

.. list-table::
   :header-rows: 1

   * - region
     - base area, um2
     - base density
     - base load
     - slot area, um2
     - slot density, group in the west column
     - slot density, group in the hub's east channel
     - slot load, east channel
   * - west column
     - 1,591
     - 0.7
     - 1.6
     - 2,451 / 408
     - 25.4
     - 2.8
     - 6.5
   * - hub channel 0 (input stage)
     - 732
     - 52.8
     - 46.9
     - 732
     - 52.6
     - 52.6
     - 47.1
   * - hub channel 1
     - 732
     - 5.3
     - 4.4
     - 731 / 1,319
     - 4.5
     - 48.9
     - 14.2
   * - hub band
     - 3,197
     - 37.2
     - 38.7
     - 2,213 / 2,577
     - 26.8
     - 23.0
     - 42.4
   * - lane 0 channel
     - 1,463
     - 42.7
     - 37.4
     - 714 / 1,462
     - 87.4
     - 42.7
     - 37.4
   * - lane 0 band
     - 3,207
     - 34.0
     - 27.0
     - 1,736 / 2,076
     - 62.2
     - 52.1
     - 41.6
   * - lane 1 channel
     - 1,463
     - 38.9
     - 36.3
     - 1,462
     - 38.9
     - 38.9
     - 36.4
   * - lane 1 band
     - 3,207
     - 37.5
     - 31.1
     - 2,076
     - 57.8
     - 57.8
     - 47.6
   * - lane 2 channel
     - 1,466
     - 34.2
     - 32.4
     - 1,465
     - 34.3
     - 34.3
     - 32.5
   * - lane 2 band
     - 3,208
     - 34.7
     - 25.5
     - 2,077
     - 53.7
     - 53.6
     - 39.4
   * - core
     - 20,267
     - 33.2
     - 29.0
     - 15,654
     - 43.0
     - 43.0
     - 37.5

Where two slot areas are given, the first is the floorplan with a 36 um
west column that takes 16 um of lane 0's gap, and the second the one that
stands, with a 6 um west column and the hub's east channel 14 um wider.

With the group in the widened west column, the region table already showed
the price: lane 0's channel falls to 15.25 um and would hold its cells at
87%. What the table could not show is the route that the group drags with
it. The tables feed the three lane fronts' lookups every cycle, 1,024 bits
that stay in the hub, so 1,947 nets had to leave the west column under lane
0's lo SRAM, which blocks M2 to M4, where the global router counts 1,365
tracks. The lane bands' 54 to 58% in the table are for cells that stay in
the band; the placer spreads a lane's cells into its channel, where the
routed layout holds every region at 48% or less.

Floorplan
~~~~~~~~~

Three floorplans were judged at global routing (run 040).

#. The plan's west column, 36 um wide, with the host's registers and read
   multiplexer fenced in it: 18,861 tracks over capacity, almost all in
   lane 0's band and under its SRAMs, for the reason above.
#. The same column with the lane fronts and their lookups (2,433 cells
   more, 912 um2 in all) fenced in too, so that only registered outputs
   leave it: 419 tracks over, with lane 0's own cells spilling into the
   column, 26% more wire than the base and every lane channel above the
   base's densest region.
#. The west column back to 6 um, since release 2.1's 20 um column held 12
   um2 of cells, and the 14 um given to the hub's east channel, between the
   third line buffer and lane 1, which grows from 17.4 to 31.4 um. Fencing
   the host's logic there left 210 tracks over at the channel's mouth, and
   the tables' 64 clock gates, spread up the full-height column, came 150 ps
   later than the rest of the tree. Placed freely in the widened hub, the
   host's logic spreads from the band under the second and third line
   buffers into the east channel, the tree's skew is 29 to 38 ps before
   routing, and 47 tracks were left over at the channel mouths.

The third floorplan stands. Three further settings take it to routing:

- The AHB slave (87 cells, the design's only ``hclk`` flops) is held to the
  west column by its pins. Left free, it spread along its path to the
  host's registers, and in five of sixteen trial placements no spare cluster
  had a majority of ``hclk`` flops around it, which the spare plan needs.
- Within 4 um of every pin channel's mouth, global placement keeps the
  cells to 40% density. The blockages are soft and are taken off before
  detailed placement.
- A fifth of M4 to M7 is held back from global routing, against a quarter
  of M2 and M3, where the pins are. The slot has 18% fewer tracks than the
  base for the same nets.

Global routing then leaves 7 gcell edges one track over the held-back
capacity, with free tracks under every one, all at the pin edge of lane
1's lo SRAM and none in the host's area (release 2.1 went to detailed
routing with 13). Setup is +12.9 ps at global routing, and the routed
layout, after the flow's ECO round, has +19.8 ps at SS and +12.7 ps of hold
at FF with no router violation.

Pins
~~~~

Every signal pin is placed before placement by ``compact/pins.tcl`` from the
grade's pin table, which ``grade/pin_table.py`` wrote from release 1.0's LEF
and which releases 2.0 to 2.2 keep. The 71 north pins (``in_*``, M5) and 42
south pins (``out_*``, M5) keep their x, layer and size, and the north ones
move down to the slot's edge with the same 0.042 um inset. The 116 west
pins (M4) keep their order from south to north. Their span shrinks from 0.78
to 80.94 um on the base to 0.78 to 69.33 um, so each keeps release 1.0's
distance to both corners, and pins that scaling brings closer than two M4
tracks are pushed apart. The LEF check compares the derivative's LEF with
release 2.1's on exactly these terms.

Power grid
~~~~~~~~~~

The M9 straps, which are the supply pins, keep their x, width and pitch, so
the top's supply wires do not move. The drop was estimated before the first
run from release 2.1's sign-off drop map (run 038): each region's worst
drop on the base, scaled by the ratio of its current density in the slot to
that on the base. The highest estimate is 0.85%, for the core as a whole,
under the grid's 1.0% budget, so no layer was resized. M8 keeps all eight
straps at the same heights, since the lowest four pairs of its 19.2 um
pitch already lay below the slot's core top, and only the 15.9 um of core
above the highest strap shrinks to 4.2 um. The estimate leaves out the
macros' current and the shorter distance from the cells to the M8 straps.
Sign-off reads VDD 0.50% and VSS 0.51% (3.56 mV) at 48.1 mW (run 041),
against the block's share of 1.5% and the grid's budget of 1.0%, well under
the estimate. The base's worst point lay at the top of the hub's input
channel, in the 15.9 um above the highest M8 strap; in the slot no row lies
more than 4.2 um above it.

Clock tree
~~~~~~~~~~

The tree keeps its structure: the trunk runs along row 59, in the band
under the SRAMs, to four taps at the quarters of the strip, and the tree
builder makes the rest with its branches shorter. The project's own skew
script reads 61.6 ps at SS and 37.4 ps at FF on the routed layout, against
74.5 and 45.8 ps on release 2.1.

The flow times the path from each chain's last flop to its ``scan_out`` pin
at the functional port budget, which sign-off never does, because its func
mode holds ``scan_mode`` low. In the lower strip that path missed by up to
97 ps from the east end of the chain walk, more than repair can win back.
Each ``clk`` chain of the derivative therefore ends on one of the flops
nearest the west edge, and the long link back runs from flop to flop
inside a whole cycle (``CANCAN_CHAIN_END``, which the other levels leave
unset).

Spare cells
~~~~~~~~~~~

The spare mix, count, share, reach and cover rules are release 2.1's, and
``spares/insert.tcl`` computes the cover afresh from the slot's regions: 82
clusters cover the reach and 88 are placed, two of them with ``hclk`` flops
in the west column. The lower bands take fewer clusters than on the base,
since their cells now lie closer together. Spare cells count in the
utilization and in every region's density.

Changes from the first plan
---------------------------

The following points were left open by the first version of the plan and are
settled in the interface document.

- ``haddr`` is 13 bits, an 8 KB window. The fabric decodes ``hsel``.
- ``in_tuser[0]`` may be set only on beat 0 of a run's first segment. While
  no run is open, after a reset of ``clk`` alone and after a framing error,
  the engine discards beats until ``in_tuser[0]`` is set. Without this rule a
  core reset in mid-segment would shift every later segment by the beats
  already sent, with flags read from the wrong beat.
- A framing error still ends its segment after 256 beats by the engine's own
  count and then closes the run, so passes in progress stay consistent.
- Enable gates only the start of a run. An open run, and a run already
  stored, finish their passes with enable clear. A reading in which a clear
  enable froze the input would leave a victim waiting for its above neighbor
  forever, and the engine would never become idle.
- A likelihood-table read gets ERROR unless the engine is idle, like a write,
  because the lane SRAM has one port and the lane uses it every cycle.
