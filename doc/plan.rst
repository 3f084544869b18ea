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

An AHB address phase can be accepted by the bus in the first cycle after
``hresetn`` rises, while the slave's synchronized reset is still asserted.
The slave records such an address phase in a flop that only the raw
``hresetn`` resets (AHB releases it synchronously to ``hclk``), holds
``hreadyout`` low, and ends that access with ERROR once it has left reset.

Two kinds of clock gate are not forced on during reset, because the flops behind
them have no reset and must keep their contents: the gates of the
configuration tables, and the likelihood SRAMs' clock gates, whose enables are instead
masked by the reset so that a reset never clocks a macro.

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
