009: stall and broadcast slack on the routed layout
===================================================

``make stall-slack-final`` runs ``scripts/stall_slack.tcl`` on the routed
layout of run 007 with the final report's extracted wires, one corner at a
time in one session, with the flow's constraints as written after routing.
The sources are found by name: ``run_q``, the four configuration tables and
each lane's prior register (the eight priors of a cell's set, one stage
ahead of the metric). The script also writes the constraints out again and
counts the multicycle paths in them.

.. code-block:: text

    group         flops  corner     setup      hold  worst setup path
    stall             1  slow       174.1      66.8  u_skid.run_q -> g_lane[0].u_lane.u_lo.u_read_gate.u_icg/ENA
    stall             1  fast       558.4      28.2  u_skid.run_q -> g_lane[0].u_lane.u_lo.u_read_gate.u_icg/ENA
    bl_table        512  slow       249.4      53.3  u_tables.g_bl[10].word[0] -> g_lane[1].u_front.front_row[0]
    lo_table        256  slow       281.9      60.2  u_tables.g_lo[2].word[8] -> u_regs.ack_rdata[8]
    prior_table     192  slow       306.9      46.7  u_tables.g_prior[4].word[0] -> u_regs.ack_rdata[0]
    up_table        256  slow       325.3      56.9  u_tables.g_up[7].word[9] -> u_regs.ack_rdata[9]
    lane_prior      144  slow       117.2      50.2  g_lane[1].u_lane.transport_prior[30] -> g_lane[1].u_lane.u_hi.base[22][0]
    multicycle paths in the constraints: 0

.. list-table::
   :header-rows: 1

   * - source
     - setup at SS, placed
     - setup at SS, routed
     - hold at FF, routed
   * - ``run_q``
     - +261.3 ps
     - +174.1 ps
     - +28.2 ps
   * - tables (worst of four)
     - +292.5 ps
     - +249.4 ps
     - +15.1 ps
   * - lane prior registers
     - +112.8 ps
     - +117.2 ps
     - +15.8 ps

The stall net's worst end is the clock-gate enable of lane 0's SRAM read
stage, at the far west end of the strip, as the plan expected. Its 174 ps
of slack at SS is well inside the plan's estimate of 408 ps of path against
941. No multicycle path covers any of these nets.

``make stall-slack-bad`` appends ``tests/cases/stall_multicycle.sdc`` (a
multicycle path from ``run_q``) to the constraints and must see the script
refuse them; it does.
