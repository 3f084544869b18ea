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
