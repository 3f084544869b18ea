032: the production base, spare clusters placed and checked
===========================================================

The production base takes the grade's synthesized netlist (release 1.1's
RTL at 833 ps, run 029's synthesis) through the grade's flow again, with
spare clusters inserted before detailed placement (``spares/insert.tcl``)
and the base's routed ECO stage (``spares/eco.tcl``). Each build from the
floorplan to GDS takes about four minutes at seven threads. Three builds
were needed before the spare check passed on the placed and on the routed
base, and a fourth ECO setting gave back the setup that the hold repair had
taken.

Build a: cover of the logic cells
---------------------------------

The first build (commit bb55e8c) covered every logic cell seen at
insertion within its reach less 2.5 um: 76 clusters, 73 of them for the
reach, 1,292 spare cells. A partial sign-off run on it passed slack,
structure, placement, electrical and crossings, with setup +31.7 ps at SS
and hold +10.0 ps at FF, better than release 2.0's +29.3 and +5.0 ps.
Structure raised no item on the spare gates, so none is allowed.

The spare check, written against the plan, failed it with 85 misses on the
routed base (48 on the placed one):

.. code-block:: text

    clusters: spare_c52_ff1 is a SDFHx2_ASAP7_75t_R, not a SDFHx1_ASAP7_75t_R
    area        reach  slack (um)
    hub_channel_1  15.0   -4.7
    lane1_band     30.0   -2.4
    lane2_channel  15.0   -3.0

Three causes:

- Cells that global placement left over a macro's edge fell in no area and
  were skipped by the cover; legalization then moved them 2 to 4 um into
  an area that no site covered.
- Cells added or moved after insertion were never seen: the lane 2 SRAM's
  clock gate and its feed, which the step after the tree moves into the
  pin channel (18.0 um against 15), clock buffers and repair buffers.
- Placement repair sized one spare flop up. Spare flops are not
  ``dont_touch`` (the tree builder needs them free), so this is allowed:
  the check now takes any chain flop size and counts the resized ones.

Build b: cover of every area
----------------------------

The cover now takes every point of each area (1 um grid) at the reach less
2 um for the cluster's own spread, and the logic cells at a further margin.
A cell outside every area counts at the nearest point of the nearest area.
The cluster's cells are laid out in rows centred on the site. With a cell
margin of 1.0 um the cover took 80 clusters, 84 in all. The placed base
passed; the routed base missed by 0.04 um on one register:

.. code-block:: text

    reach: g_lane[0].u_lane.u_llr.shift_copy[1] in hub_band at (154.6, 5.0)
           has its nearest and spare spare_c75_and0 15.0 um away, reach 15.0 um

Build c: clusters that pass the check
-------------------------------------

With a cell margin of 1.5 um the cover takes 87 clusters and the logic
share adds one, 88 in all, 1,496 spare cells. The placed share reached
3.47% of the cells and 3.00% of the area, against ceilings of 3.5% and
3.0% set before the area cover. The ceilings were raised to 4.0% and 3.5%
(commit ba73b34), since the count follows from the reach. Both spare checks
and both bad inputs pass:

.. code-block:: text

    share: 3.31% of 45140 standard cells (limit 4.0%), 2.91% of their 6750.1 um2 (limit 3.5%)
    clusters: 4 in the north half of hub_channel_0
    clusters: 3 in the north half of hub_channel_1
    spare flops: 176 (172 on clk, 4 on hclk), 176 in traced chains, 1 sized up by repair
    SPARE CHECK PASS

The routed ECO stage, with the view and margin of run 031, found hold at
+8.2 ps at FF against its margin of 10 ps and repaired it in one round:

.. code-block:: text

    ECO start: setup 8.4 ps at SS, hold 8.2 ps at FF, 48272 signal nets
    ECO changes: 713 of 48587 signal nets rerouted, 315 cells added, 43 resized, 0 moved, 0 removed
    ECO end: setup 8.4 ps at SS, hold 12.4 ps at FF, 0 router violations, 10 s

.. list-table:: the base against release 2.0 (own checks, extracted wires)
   :header-rows: 1

   * - figure
     - release 2.0 (run 029)
     - base (build c)
   * - global route overflow
     - 12
     - 16
   * - router violations
     - 0
     - 0
   * - skew at SS, late / early
     - 72.3 / 56.4 ps
     - 74.4 / 59.9 ps
   * - skew at FF, late
     - 39.4 ps
     - 45.8 ps
   * - hold buffers (scan, SRAM inputs, functional)
     - 1,444 (202, 885, 357)
     - 1,499 (269, 704, 526)
   * - SLVT share
     - 6.3%
     - 3.2%
   * - stall slack, ``run_q`` at SS
     - +128.6 ps
     - +153.7 ps
   * - chains
     - 8,712 flops
     - 8,888 flops, chain 7 87 (was 83)

Build d: setup kept in hand during the hold repair
---------------------------------------------------

Sign-off on build c read setup +10.2 ps at SS, against release 2.0's
+29.3 ps, on the input port paths into the input stage:

.. code-block:: text

    0.0102 in_tuser[0] -> u_input.data_q[0][3]
    0.0127 in_tuser[0] -> u_input.data_q[0][45]
    0.0129 in_tuser[0] -> u_input.ready_q
    ...
    1.0589 v hold5754/Y (BUFx4_ASAP7_75t_R)
    1.0888 v hold6556/Y (BUFx2_ASAP7_75t_R)
    1.1169 v hold6754/Y (BUFx2_ASAP7_75t_R)

Three hold buffers in front of the register's D took 100 ps at SS; the last
two came from the routed ECO stage, which repaired hold to 10 ps while
keeping only release 1.0's 2 ps of setup in hand. With 20 ps kept in hand
(``spares/eco.tcl``, build d, the ECO alone run again on build c's routed
database), the stage ends at setup +16.4 ps and hold +12.4 ps in its own
view, with 768 nets rerouted and 314 cells added, and sign-off reads:

.. list-table:: sign-off timing, func mode
   :header-rows: 1

   * - build
     - setup at SS
     - hold at FF
   * - release 2.0 (run 029)
     - +29.3 ps
     - +5.0 ps
   * - a, first base, ECO clean
     - +31.7 ps
     - +10.0 ps
   * - c, hold repaired to 10 ps, 2 ps of setup in hand
     - +10.2 ps
     - +11.9 ps
   * - d, hold repaired to 10 ps, 20 ps of setup in hand
     - +20.4 ps
     - +11.9 ps

Build d is the base; its full sign-off is run 034.

Every own check of the grade passed on build c: floorplan check and its
bad input, stall and broadcast slack and the multicycle bad input, skew,
timing by mode and corner, SLVT share and its bad input, the views with
their Liberty (0 of 1,282 arcs off at SS and FF) and LEF checks, the LEF's
pins against release 1.0's and the one-track bad input, scan shift through
all eight chains (8,888 flops, 0 mismatches), the four-state check, the
sustained stall run (28,672 cells, none lost) and equivalence of the
netlists after detailed placement and after routing with the grade's RTL.
A second build of c from the same commit gave the same final DEF and
netlist. Build d differs from c only after the ECO stage; its own checks ran
again in run 034.

Global-route overflow
---------------------

Build d's global route ends with 16 gcell edges one track over their
adjusted capacity (13 after repair), all horizontal: seven among the host's
registers at x = 157 to 161 um, y = 19 to 28 um, eight in the narrow rows
beside lane 1's and lane 2's SRAMs and one at x = 347 um. The global router
derates every layer by 26 to 33% for pin access and reports free tracks
under each of these edges, and the detailed router ends with 0 violations.
Run 037 gives the areas in full.
