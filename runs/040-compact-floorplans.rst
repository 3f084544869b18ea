040: Compact derivative, floorplans in the slot
===============================================

This run took release 2.2's sources through synthesis and judged the
derivative's floorplans in the 400.41 x 70.20 um slot at placement and
global routing, in build folders of their own, before one of them was
routed. Every trial ran the committed flow at seven threads from the same
netlist (39,324 cells and 9 macros); where a trial differs from the
committed settings, the difference was given as a make variable. The
floorplan scripts of the first three floorplans are in commits d0fccad and
0a7c0bc, the one that stands in d36cde9.

Floorplans
----------

.. list-table::
   :header-rows: 1

   * - floorplan
     - global route, tracks over (edges)
     - wire, mm
     - tree skew, ps
     - outcome
   * - release 2.1 (for comparison)
     - 13 (13)
     - 448.6
     - 41.1
     - routed, 0 violations
   * - 1: west column 36 um, host's registers and read multiplexer fenced
     - 18,861 (12,061), stopped
     - 683.3
     - not read
     - 1,947 nets cross the column's edge on 1,365 tracks
   * - 2: as 1, lane fronts and lookups fenced with them
     - 419 (381)
     - 565.7
     - not read
     - lane 0 spills into the column; four regions above 54.1%
   * - 3: hub's east channel 31.4 um, host's logic fenced there
     - 210 (207)
     - 533.9
     - 150.5
     - tables' clock gates 150 ps late at the column's top
   * - 3, host's logic placed freely
     - 47 (43)
     - 483.6
     - 29.1
     - regions 51% at most; scan_out missed by 97 ps
   * - 3 as committed (chain ends, slave, mouths, reserve)
     - 7 (7)
     - 479.5
     - 30.9
     - routed, 0 violations

The first floorplan is the plan's: the host's registers and the read
multiplexer in a west column widened into lane 0's gap. Placement met its
estimate (+38.3 ps), but global routing stopped with the whole of lane 0
over capacity. The router's reason:

.. code-block:: text

    [WARNING GRT-1285] 1947 nets must cross the edge of the area from
    (0.0, 0.0) to (37.6, 70.2) um, but at these settings the router counts
    1365 tracks across it, so the route can't finish. Macros there:
    g_lane\[0\].u_lane.u_lo.u_sram.u_macro.

The tables' 1,024 neighbor and bitline bits feed the three lane fronts'
lookups every cycle, and the fronts stayed in the hub. Lane 0's lo SRAM
blocks M2 to M4 over 46.8 of the column's 68 um, so every one of those nets
left through the 21 um band or on M6.

The second floorplan fenced the fronts and their lookup multiplexers with
the tables (912 um2 in all), so that only their registered outputs and the
prior table left the column. The overflow fell to 419 tracks, still at the
column's south-east corner, where lane 0's own cells, which had lost 16 um
of channel, spilled into the column and crossed back (257 of the 1,756
nets across its edge came from lane 0's lo half alone). The wire grew 26%
over the base's, and the region check failed four lane and hub regions at
the globally routed stage (lane 0's channel at 63.7%).

The third floorplan left lane 0 its channel. Release 2.1's 20 um west
column held 12 um2 of cells, so 14 um of it went to the hub's east channel.
Fenced there, over the channel's full height, the host's logic still ran
210 tracks over at the channel's mouth, and the tables, which sit behind 64
clock gates, reached 521 ps at the channel's top against about 372 ps
elsewhere. Two trials held the tables near the trunk instead: under the
third line buffer (skew 92.6 ps, 3,077 tracks over, the table block now in
the way of everything that crosses the hub) and in the channel's lower half
(78 ps, 1,086 tracks over, vertical at the box's upper edge). Without the
fence the placer spread the host's logic from the band under the second
and third line buffers into the channel; the tree's skew fell to 29.1 ps,
the overflow to 47 tracks, and every region stayed at 51% or less.

Settings that followed
----------------------

- Chain ends. The flow times each chain's last flop to its ``scan_out`` pin
  at the functional port budget, and from the east end of the strip that
  missed by 97 ps after the tree (sign-off never times it: func mode holds
  ``scan_mode`` low). Chains that end on their flop nearest the west edge
  took the stage from -40.4 to +27.1 ps at global routing. A first rule,
  which only moved chains off gated flops, left the lane 2 chain at -102 ps.
- AHB slave. Five of sixteen trial placements stopped in the spare
  insertion with no cluster that takes ``hclk`` flops, because the slave's
  87 flops spread towards the host's registers. Held in the 6 um west
  column, two clusters take ``hclk``.
- Global routing reserve. A fifth of M4 to M7 instead of a quarter took
  the overflow from 52 to 12 tracks with the same placement.
- Channel mouths. The last 12 tracks sat at the mouths of the hub's east
  channel and lane 1's channel. Soft limits of 40% density within 4 um of
  every mouth took them to 1 edge. A DEF with such blockages can't be read
  back by sign-off, so they come off before detailed placement, which left
  7 edges one track over, all beside lane 1's lo SRAM pin edge, with free
  tracks under each, none in the host's area.

Routed
------

.. code-block:: text

    ECO start: setup 10.7 ps at SS, hold 9.6 ps at FF, 49118 signal nets
    ECO changes: 946 of 49493 signal nets rerouted, 375 cells added, 46 resized, 0 moved, 0 removed
    ECO end: setup 19.8 ps at SS, hold 12.7 ps at FF, 0 router violations, 7 s

The project's skew script reads 61.6 ps late and 43.6 ps early at SS, and
37.4 ps at FF. The region check on the routed DEF passes with every region
at 47.9% or less (the base's densest is 54.1%) and a utilization of 67.2%.

Not done
--------

Global routing was not brought to zero edges over its held-back capacity:
the 7 that remain passed detailed routing without a violation. The
drop was not read on a placed database by the project's own means; the
estimate and sign-off's reading stand for it.
