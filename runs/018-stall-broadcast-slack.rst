018: stall and broadcast slack per source register (draft, run 010 layout)
==========================================================================

Every figure below belongs to the routed layout signed off in run 010 and
is not yet that of the final layout. ``make stall-slack-final`` ran
``scripts/stall_slack.tcl`` on copies of that layout's ``6_final.odb``,
``6_final.spef`` and ``6_final.sdc``, with SS and FF in one session. The
record is to be rerun on the final signed-off layout.

The sources are ``u_skid.run_q``, which freezes every stage, the four
configuration tables (``u_tables.g_up``, ``g_lo``, ``g_bl`` and
``g_prior``) and each lane's prior registers (``transport_prior``), 1361
registers in all. For each one the script finds the worst setup and hold
path at both corners, the fanout and routed length of its output net, and
the number of timing endpoints in its fan-out cone. The figures of every
register go to ``stall_slack_final.csv`` next to the report. Each group is
shown by its register with the worst setup at SS and, where that is
another register, the one with the worst hold at FF.

.. code-block:: text

    group         regs  worst register                                         setup_SS  hold_SS setup_FF  hold_FF fanout  wire_um  cone
    stall            1  setup u_skid.run_q$_SDFF_PP1_                             174.1     66.8    558.4     28.2      5     20.4   302
        setup SS end  g_lane[0].u_lane.u_lo.u_read_gate.u_icg/ENA
        hold FF end   u_skid.fill[1]$_DFF_P_/SI
    up_table       256  setup u_host.u_regs.u_tables.g_up[7].word[9]$_DFF_P_      325.3    105.7    638.7     44.1      8     17.0     5
        setup SS end  u_host.u_regs.ack_rdata[9]$_DFFE_PP_/D
        hold FF end   u_host.u_regs.u_tables.g_up[7].word[12]$_DFF_P_/SI
    up_table       256  hold  u_host.u_regs.u_tables.g_up[5].word[22]$_DFF_P_     541.9     56.9    734.6     19.9      5      6.3     5
        setup SS end  u_host.u_regs.ack_rdata[22]$_DFFE_PP_/D
        hold FF end   u_host.u_regs.u_tables.g_bl[3].word[9]$_DFF_P_/SI
    lo_table       256  setup u_host.u_regs.u_tables.g_lo[2].word[8]$_DFF_P_      281.9     92.4    613.7     37.7      8      7.0     5
        setup SS end  u_host.u_regs.ack_rdata[8]$_DFFE_PP_/D
        hold FF end   u_host.u_regs.u_tables.g_lo[2].word[13]$_DFF_P_/SI
    lo_table       256  hold  u_host.u_regs.u_tables.g_lo[7].word[28]$_DFF_P_     499.5     62.2    712.8     23.2      5      5.1     5
        setup SS end  u_host.u_regs.ack_rdata[28]$_DFFE_PP_/D
        hold FF end   u_host.u_regs.u_tables.g_lo[6].word[24]$_DFF_P_/SI
    bl_table       512  setup u_host.u_regs.u_tables.g_bl[10].word[0]$_DFF_P_     249.4    103.6    594.4     46.0      8     26.7     5
        setup SS end  g_lane[1].u_front.front_row[0]$_DFF_P_/D
        hold FF end   g_lane[0].u_front.front_nu[10]$_DFF_P_/SI
    bl_table       512  hold  u_host.u_regs.u_tables.g_bl[15].word[2]$_DFF_P_     374.3     55.1    649.3     19.1      5      5.0     5
        setup SS end  g_lane[0].u_front.front_row[0]$_DFF_P_/D
        hold FF end   u_host.u_regs.u_tables.g_bl[1].word[4]$_DFF_P_/SI
    prior_table    192  setup u_host.u_regs.u_tables.g_prior[4].word[0]$_DFF_P_    306.9     74.5    615.2     30.1      8     10.5     5
        setup SS end  u_host.u_regs.ack_rdata[0]$_DFFE_PP_/D
        hold FF end   u_host.u_regs.u_tables.g_prior[20].word[2]$_DFF_P_/SI
    prior_table    192  hold  u_host.u_regs.u_tables.g_prior[17].word[4]$_DFF_P_    427.4     46.7    679.2     15.1      3      5.9     5
        setup SS end  u_host.u_regs.ack_rdata[4]$_DFFE_PP_/D
        hold FF end   u_host.u_regs.u_tables.g_prior[5].word[3]$_DFF_P_/SI
    lane_prior     144  setup g_lane[1].u_lane.transport_prior[30]$_DFF_P_        117.2     94.8    516.2     37.3      1      0.1    97
        setup SS end  g_lane[1].u_lane.u_hi.base[22][0]$_DFF_P_/D
        hold FF end   g_lane[2].u_lane.transport_prior[8]$_DFF_P_/SI
    lane_prior     144  hold  g_lane[2].u_lane.transport_prior[39]$_DFF_P_        260.6     50.2    576.6     15.8      2      0.5    97
        setup SS end  g_lane[2].u_lane.u_hi.base[45][0]$_DFF_P_/D
        hold FF end   g_lane[1].u_lane.transport_prior[38]$_DFF_P_/SI

Slacks are in ps, the wire is the routed length of the register's output
net in the database, and the cone counts the timing endpoints that the
register reaches. The fanout and wire are those of the register's own
output net. For ``run_q`` and the lane priors that net ends at the first
buffers of a repair tree (``run_q`` drives 5 pins but reaches 302
endpoints), so the cone is the better measure of their reach. On the placed layout (``make stall-slack``)
the wire column is the half perimeter of the net's pin bounding box, and
the report says so in its first line.

.. list-table:: Worst slack of each source, run 010 layout
   :header-rows: 1

   * - source
     - registers
     - setup at SS, placed
     - setup at SS, routed
     - hold at FF, routed
     - cone endpoints
   * - ``run_q``
     - 1
     - +261.3 ps
     - +174.1 ps
     - +28.2 ps
     - 302
   * - ``g_up``
     - 256
     - +366.7 ps
     - +325.3 ps
     - +19.9 ps
     - 5
   * - ``g_lo``
     - 256
     - +354.1 ps
     - +281.9 ps
     - +23.2 ps
     - 5
   * - ``g_bl``
     - 512
     - +292.5 ps
     - +249.4 ps
     - +19.1 ps
     - 5
   * - ``g_prior``
     - 192
     - +336.6 ps
     - +306.9 ps
     - +15.1 ps
     - 5
   * - ``transport_prior``
     - 144
     - +112.8 ps
     - +117.2 ps
     - +15.8 ps
     - 97

The placed figures come from ``make stall-slack`` on the same run's
``3_place.odb``. The stall net's worst end is still the clock-gate enable
of lane 0's SRAM read stage, and the routed figures agree with run 009.
Every worst hold end is a scan input of the next flop in the chain,
because the flow's view times the shift paths.

No exceptions
-------------

No multicycle or false path covers any source register or its cone. The
script writes the constraints as read back out, resolves the objects of
every path exception on the database, and fails on any multicycle path and
on any other exception whose ``-from``, ``-through`` and ``-to`` lists all
meet a source register, its cone or the clocks of both. It also requires
that every endpoint of each register's cone is reached from that register
by a constrained setup path at SS and a hold path at FF. The constraints
of the run 010 layout hold eight path exceptions, and none covers a
source:

.. code-block:: text

    path exceptions in the constraints: 8
      covers no source register: set_max_delay -ignore_clock_latency 941.0000 -from clocks:clk -to clocks:hclk
      covers no source register: set_max_delay -ignore_clock_latency 941.0000 -from clocks:hclk -to clocks:clk
      covers no source register: set_max_delay -ignore_clock_latency 941.0000 -from ports:hresetn ports:rst_n -to clocks:clk
      covers no source register: set_max_delay -ignore_clock_latency 2000.0000 -from ports:hresetn ports:rst_n -to clocks:hclk
      covers no source register: set_false_path -hold -from clocks:clk -to clocks:hclk
      covers no source register: set_false_path -hold -from clocks:hclk -to clocks:clk
      covers no source register: set_false_path -hold -from ports:hresetn ports:rst_n
      covers no source register: set_false_path -from ports:scan_mode
    multicycle paths in the constraints: 0
    other exceptions that cover a source register: 0
    cone endpoints without a setup or hold check: 0

Every source register is on ``clk`` and no cone endpoint is captured by
``hclk``, so the cross-clock exceptions miss them. The reset and scan
exceptions start at ports. Note that the run 010 layout predates the
removal of ``scan_en``'s paths from the flow's view, so its constraints
name ``scan_mode`` alone in the last false path.

Bad inputs
----------

``make stall-slack-bad`` appends each bad input to the placed layout's
constraints and must see the script refuse it. Both were refused.

.. list-table::
   :header-rows: 1

   * - bad input
     - exception
     - outcome
   * - ``tests/cases/stall_multicycle.sdc``
     - multicycle path of 2 from ``run_q``
     - refused, both multicycle lines listed
   * - ``tests/cases/stall_false_path.sdc``
     - false path from ``run_q``
     - refused, the false path covers ``run_q`` and 604 cone endpoint checks are missing

Open
----

The figures are those of the run 010 layout and must be replaced by a rerun
on the final signed-off layout. The current constraint files, with the
``scan_en`` false path, were read on the run 010 placed layout as a trial
only, and the check passed the same way there.
