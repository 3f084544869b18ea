013: SRAM input hold
====================

Every SRAM input asks 50 ps of hold at every corner. The SRAMs are clocked
by a gate of their own, which ``flow/cts_finish.tcl`` hangs on a net of the
tree. The rule placed each SRAM 10 ps ahead of the earliest register at SS,
but the gate itself takes 75 to 90 ps at SS and the tree offers few nets
near each gate, so the lane SRAMs came out up to 37 ps after their staging
registers at FF. With the hold buffers taken off the clock tree stage's database
after the scan re-stitch of run 012 (``remove_buffers`` in a timer
session), the worst lane SRAM input at FF reads:

.. code-block:: text

    179.86 ^ g_lane[0].u_lane.u_config.g_slot[3].slot_data[5]$_DFF_P_/CLK
    220.05 ^ g_lane[0].u_lane.u_config.g_slot[3].slot_data[5]$_DFF_P_/QN
    242.40 v g_lane[0].u_lane.u_lo.u_sram.u_macro/wd_in[101]
    216.69 ^ g_lane[0].u_lane.u_lo.u_sram.u_macro/clk
      8.00   clock uncertainty
    -15.03   clock reconvergence pessimism
     50.00   library hold time
    -17.27   slack (VIOLATED)

So the staging register's clock-to-Q (40 ps) and one inverter (22 ps) face
37 ps of later SRAM clock, 50 ps of hold and 8 ps of uncertainty, less
15 ps of common path. Repair works to the 10 ps margin, so this input needs
about 27 ps of buffers. The same SRAM inputs keep a lot of setup slack at
SS, and the paths out of the SRAMs a lot of hold slack at FF:

.. list-table::
   :header-rows: 1

   * - SRAMs
     - hold at FF, inputs
     - setup at SS, inputs
     - hold at FF, outputs
   * - lane SRAMs (6)
     - -21.1 to +8.3 ps
     - +231.8 to +455.0 ps
     - +175.9 to +187.7 ps
   * - line buffers (3)
     - +31.9 to +41.9 ps
     - +73.1 to +113.6 ps
     - +186.6 to +213.3 ps

Hanging every gate straight on its tap clears all of it (lane SRAM inputs
+13.0 to +23.2 ps at FF), but it puts the SRAM clock at 315 to 320 ps at SS
against registers that reach 393 ps, past the 80 ps skew limit that
``scripts/skew.tcl`` checks. The gate now goes to the earliest tree net
that keeps the SRAM within 70 ps of the latest register (323 ps at SS),
10 ps short of the limit to leave room for routing. The nets near the lane
SRAM gates land either at the tap (about 290 ps) or well after the limit,
so where the nearest net lands more than 15 ps after the limit, a buffer
feeds the gate from the tap. Three sizes (BUFx2, BUFx4, BUFx8) at three places on the way
from the tap to the gate are timed, and the earliest arrival within the
limit is kept. Every feed adds at least 55 ps to the tap, so none lands
nearer than about 345 ps. All six lane SRAMs and two line buffers took a
feed.

.. code-block:: text

    SRAM clock: g_lane\[0\].u_lane.u_lo.u_sram.u_macro/clk on g_lane\[0\].u_lane.u_lo.u_sram.u_gate.u_icg_feed_net, about 347 ps (registers 353 to 393 ps, limit 323 ps)
    SRAM clock: g_lb\[0\].u_lb.u_ram/clk on clknet_leaf_1_clk_tap_net_1, about 346 ps (registers 353 to 393 ps, limit 323 ps)

With the hold buffers taken off the new stage's database in the same way,
the lane SRAM inputs start at -8.0 to +3.6 ps of hold at FF (from -21.1 to
+8.3), the line buffers at +33.5 to +37.1 ps, and setup at SS on the SRAM
inputs stays at +242.9 ps or more on the lanes and +68.0 ps or more on the
line buffers. Most of the remaining SRAM-input buffers bring inputs that
already meet hold up to the flow's 10 ps margin, which was kept.

The table compares the clock tree stage with the base commit's flow and
with this branch (scan chains by leaf and the SRAM feed), both rerun on run
010's placed database. Hold buffers come from ``make hold-buffers`` and
include the 59 SRAM-input buffers of the placed database. Setup and hold
come from a timer session on the stage's database with both corners and
placement parasitics, which agrees with the stage's repair report, and
skew from ``scripts/skew.tcl`` on the same estimate, over every register
and SRAM clock pin of clk.

.. list-table::
   :header-rows: 1

   * - clock tree stage
     - before
     - after
   * - hold buffers on scan links
     - 728
     - 50
   * - hold buffers at SRAM inputs
     - 1502
     - 1054
   * - SRAM-input buffers outside the pin channel
     - 0
     - 0
   * - functional hold buffers
     - 235
     - 186
   * - hold buffers in all
     - 2465
     - 1290
   * - setup WNS / TNS at SS
     - +45.7 ps / 0
     - +35.1 ps / 0
   * - hold WNS at FF
     - +10.0 ps
     - +10.0 ps
   * - skew at SS, early / late arrivals
     - 51.4 / 71.7 ps
     - 45.1 / 57.1 ps
   * - skew at FF, early / late arrivals
     - 28.2 / 35.2 ps
     - 27.9 / 35.0 ps
   * - area, cells without taps
     - 18,230 um2, 44,771
     - 18,132 um2, 43,591

For reference, run 010's own databases count 730 scan-link, 1496 SRAM-input
and 227 functional hold buffers after the clock tree stage (2453 in all),
and 1648, 1716 and 429 in the final layout (3793 in all).

The pin channel is taken from the layout as the floorplan defines it: the
strip beside the SRAM's pin edge, over the macro's height, up to the next
macro or the core edge. The floorplan check reads the placed layout in
OpenROAD, before the clock tree stage adds its buffers, so the count of
buffers outside the channel is made by ``scripts/hold_buffers.tcl``
instead. Repair puts every SRAM-input buffer beside the pin it serves, and
none lies outside, before or after. Run 010's final layout also counts 0
outside, so the 171 quoted for it could not be reproduced with this
definition.

What is left open. The skew limit and the depth of the tree's levels leave
the lane SRAMs 25 to 33 ps later than the limit would allow, so 1054
SRAM-input buffers remain. A gate that lands between 290 and 345 ps (a
smaller clock gate on the tap, at the cost of a slower edge at the SRAM)
was not tried. Routing, the ECO, the shift simulation and sign-off were not
run on this branch.

Staging registers clocked late
------------------------------

The SRAM clocks cannot move earlier, because the SRAM clock pins already
set the early end of the 80 ps window, so the remaining lever is the launch
side. The lane SRAMs take their write data from the slot registers of the
lane configuration (``slot_data``), which sit behind clock gates of their
own and reach the SRAM inputs through one inverter. Their leaves landed at
359 to 378 ps at SS at the clock tree stage, 25 to 45 ps ahead of the
latest register (402 ps), so the SRAM hold check saw them early.

``flow/cts_finish.tcl`` now looks for every register whose outputs reach
nothing but SRAM inputs and scan links, through buffers and inverters, and
moves the ones of each leaf net behind a buffer of their own. Four sizes
(BUFx2 to BUFx6f) at three places are timed, fed either from the leaf or
from the net ahead of the leaf driver, and the latest arrival that stays
5 ps inside the latest register is kept. A buffer hung on the leaf adds about
30 ps, which overshoots the limit on the later leaves, so these are
fed from the net ahead instead. That step found 768 registers in front of
the SRAMs. 670 of them, on 21 leaves, qualified, and all 21 leaves moved.
The other 98 also drive other logic and stay where they are. The scan
re-stitch of run 012 now runs after this step, so the links follow the new
leaves.

.. code-block:: text

    Staging clock: 32 registers on clknet_0__10536_, 361 to 396 ps (limit 397 ps)
    Staging clock: 32 registers on clknet_0__10556_, 378 to 394 ps (limit 397 ps)
    Staging clock: 670 of 768 staging registers delayed

With the hold buffers taken off the final layout (placement estimate, FF),
the worst input of ``g_lane[0].u_lane.u_hi`` now meets hold by +4.9 ps and
that of ``g_lane[2].u_lane.u_lo`` by +1.4 ps. In the worst path at FF the
delayed slot register is clocked at 183.6 ps (early arrival) and its SRAM at
204.2 ps (late arrival), and only 15 ps of that comes back as common path:

.. code-block:: text

    181.5 ^ staging_clock_1/Y (BUFx6f_ASAP7_75t_R)
    226.4 ^ g_lane[0].u_lane.u_config.g_slot[1].slot_data[10]$_DFF_P_/QN
    252.1 v g_lane[0].u_lane.u_hi.u_sram.u_macro/wd_in[42]
    204.2 ^ g_lane[0].u_lane.u_hi.u_sram.u_macro/clk
      4.9   slack (MET)

Most of the SRAM-input buffers that remain raise inputs that already meet
hold up to the flow's 10 ps margin.

Both columns come from the full flow on the same placed database. Hold
buffers are counted with ``make hold-buffers``. Setup and hold after the
clock tree stage are the final rows of the stage's repair report, and after
the ECO stage the ``ECO start`` line of its log. Skew comes from
``make skew`` on the final layout and its extraction, and the SRAM input
setup from a timer session on the same files.

.. list-table::
   :header-rows: 1

   * -
     - before
     - after
   * - clock tree stage, hold buffers (scan, SRAM, functional)
     - 59, 1002, 86 (1147)
     - 61, 538, 87 (686)
   * - clock tree stage, setup WNS at SS / hold WNS at FF
     - +59.5 / +10.2 ps
     - +56.4 / +10.2 ps
   * - final layout, hold buffers on scan links
     - 142
     - 142
   * - final layout, hold buffers at SRAM inputs
     - 1100
     - 660
   * - SRAM-input buffers outside the pin channel
     - 0
     - 0
   * - final layout, functional hold buffers
     - 231
     - 226
   * - final layout, hold buffers in all
     - 1473
     - 1028
   * - lane SRAMs, by macro (lane 0 hi, lo, lane 1 hi, lo, lane 2 hi, lo)
     - 135, 342, 84, 183, 33, 323
     - 171, 146, 66, 130, 17, 130
   * - ECO stage, setup WNS at SS / hold WNS at FF
     - +96.1 / +12.1 ps
     - +70.5 / +11.8 ps
   * - skew at SS, early / late arrivals
     - 57.2 / 74.8 ps
     - 55.6 / 72.8 ps
   * - skew at FF, early / late arrivals
     - 29.7 / 36.6 ps
     - 30.4 / 38.9 ps
   * - setup at SS, lane SRAM inputs
     - +199.2 to +212.3 ps
     - +189.7 to +210.7 ps
   * - setup at SS, line buffer inputs
     - +153.1 to +167.6 ps
     - +116.0 to +129.4 ps

The line buffers had no hold buffers before and have none now. Feeding the
staging leaves only from the leaf itself, without the net ahead of the
driver, moved 15 of the 21 leaves and gave 1071 hold buffers (674 at the
SRAM inputs).

The setup WNS at SS after the ECO stage fell from +96.1 to +70.5 ps. The
worst path (``g_lane[1].u_lane.u_lo.partial[13][2]`` to ``state_min[19]``)
has the same clock arrivals at both ends as before, within 1 ps, and its
data arrives 50 ps later, so the loss comes from the cells and wires that
repair and routing left along it, not from the clock. It does not start or
end on a delayed register. The slot registers' own input paths keep
+396.9 ps of setup at SS.

The sign-off slack and electrical checks (``signoff run --only
slack,electrical``) pass on the new layout, with 79.5 ps of setup and
11.6 ps of hold slack.

What is left open. The 98 staging registers that also drive other logic
were not moved, and the limit of 5 ps inside the latest register was not
tuned. The shift-mode simulation, the equivalence check and the rest of
sign-off were not run on this layout.

Final layout
------------

The final layout, which the flow builds at commit 45cf96e on the lighter
grid of run 017 and which sign-off run 022 judged, counts these hold buffers
with ``make hold-buffers ODB_FILE=.../6_final.odb``:

.. list-table::
   :header-rows: 1

   * - final layout (commit 45cf96e)
     - hold buffers
   * - on scan links
     - 170
   * - at SRAM inputs
     - 754
   * - SRAM-input buffers outside the pin channel
     - 0
   * - functional
     - 481
   * - in all
     - 1,405
   * - lane SRAMs, by macro (lane 0 hi, lo, lane 1 hi, lo, lane 2 hi, lo)
     - 180, 157, 38, 119, 45, 215

That is 377 more than the 1,028 of the layout above, most of them among the
functional buffers (481 against 226) and at the SRAM inputs (754 against
660). The staging feeds of this layout are held to a 60 ps clock edge at SS
(run 021), and 606 of the 767 staging registers are still delayed. The line
buffers again have none. The new placement was not traced further.
