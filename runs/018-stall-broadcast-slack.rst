018: stall and broadcast slack per source register
===================================================

Every figure below belongs to the final layout, which the flow builds at
commit 45cf96e and which sign-off run 022 judged. ``make stall-slack-final
LAYOUT_AS_BUILT=1`` ran ``scripts/stall_slack.tcl`` on that layout's
``6_final.odb``, ``6_final.spef`` and ``6_final.sdc``, with SS and FF in one
session. Earlier drafts of this record held the figures of the run 010
layout and then those of the layout of commit 0271a7d.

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
    stall            1  setup u_skid.run_q$_SDFF_PP1_                             164.9     87.9    539.7     33.4      6      5.6   302
        setup SS end  u_input.data_q[1][22]$_DFFE_PP_/D
        hold FF end   u_host.u_regs.wdata[26]$_DFFE_PP_/SI
    up_table       256  setup u_host.u_regs.u_tables.g_up[7].word[3]$_DFF_P_      254.6     79.3    598.2     20.7      2     37.9     5
        setup SS end  u_host.u_regs.ack_rdata[3]$_DFFE_PP_/D
        hold FF end   g_lane[0].u_lane.u_lo.metric[17][0]$_DFF_P_/SI
    lo_table       256  setup u_host.u_regs.u_tables.g_lo[3].word[5]$_DFF_P_      330.4     78.4    631.5     31.6      7      8.5     5
        setup SS end  u_host.u_regs.ack_rdata[5]$_DFFE_PP_/D
        hold FF end   u_host.u_regs.u_tables.g_lo[1].word[3]$_DFF_P_/SI
    lo_table       256  hold  u_host.u_regs.u_tables.g_lo[7].word[26]$_DFF_P_     495.3     79.9    711.2     30.9      5      4.4     5
        setup SS end  u_host.u_regs.ack_rdata[26]$_DFFE_PP_/D
        hold FF end   u_host.u_regs.u_tables.g_lo[7].word[29]$_DFF_P_/SI
    bl_table       512  setup u_host.u_regs.u_tables.g_bl[8].word[5]$_DFF_P_      295.5    118.3    622.6     50.5      5     29.6     5
        setup SS end  g_lane[0].u_front.front_row[1]$_DFF_P_/D
        hold FF end   u_host.u_regs.u_tables.g_bl[8].word[0]$_DFF_P_/SI
    bl_table       512  hold  u_host.u_regs.u_tables.g_bl[7].word[7]$_DFF_P_      405.4     64.1    668.6     23.8      5      6.8     5
        setup SS end  g_lane[1].u_front.front_row[1]$_DFF_P_/D
        hold FF end   u_host.u_regs.u_tables.g_bl[3].word[5]$_DFF_P_/SI
    prior_table    192  setup u_host.u_regs.u_tables.g_prior[15].word[0]$_DFF_P_    303.0     88.7    616.8     35.2      5      8.4     5
        setup SS end  u_host.u_regs.ack_rdata[0]$_DFFE_PP_/D
        hold FF end   u_host.u_regs.u_tables.g_prior[15].word[1]$_DFF_P_/SI
    prior_table    192  hold  u_host.u_regs.u_tables.g_prior[8].word[1]$_DFF_P_    467.7     58.5    700.9     21.5      5     11.7     5
        setup SS end  u_host.u_regs.ack_rdata[1]$_DFFE_PP_/D
        hold FF end   u_host.u_regs.u_tables.g_prior[25].word[1]$_DFF_P_/SI
    lane_prior     144  setup g_lane[1].u_lane.transport_prior[42]$_DFF_P_        124.5     63.8    527.0     22.7      2      2.2    97
        setup SS end  g_lane[1].u_lane.u_hi.base[62][0]$_DFF_P_/D
        hold FF end   g_lane[1].u_lane.transport_prior[43]$_DFF_P_/SI
    lane_prior     144  hold  g_lane[2].u_lane.transport_prior[35]$_DFF_P_        355.6     49.7    638.7     16.0      2      9.6    97
        setup SS end  g_lane[2].u_lane.u_hi.base[31][0]$_DFF_P_/D
        hold FF end   g_lane[1].u_lane.u_lo.metric[39][0]$_DFF_P_/SI

Slacks are in ps, the wire is the routed length of the register's output
net in the database, and the cone counts the timing endpoints that the
register reaches. The fanout and wire are those of the register's own
output net. For ``run_q`` and the lane priors that net ends at the first
buffers of a repair tree (``run_q`` drives 6 pins but reaches 302
endpoints), so the cone is the better measure of their reach. On the placed
layout (``make stall-slack``) the wire column is the half perimeter of the
net's pin bounding box, and the report says so in its first line.

.. list-table:: Worst slack of each source, final layout (commit 45cf96e)
   :header-rows: 1

   * - source
     - registers
     - setup at SS, placed
     - setup at SS, routed
     - hold at FF, routed
     - cone endpoints
   * - ``run_q``
     - 1
     - +196.1 ps
     - +164.9 ps
     - +33.4 ps
     - 302
   * - ``g_up``
     - 256
     - +319.9 ps
     - +254.6 ps
     - +20.7 ps
     - 5
   * - ``g_lo``
     - 256
     - +372.9 ps
     - +330.4 ps
     - +30.9 ps
     - 5
   * - ``g_bl``
     - 512
     - +314.2 ps
     - +295.5 ps
     - +23.8 ps
     - 5
   * - ``g_prior``
     - 192
     - +364.3 ps
     - +303.0 ps
     - +21.5 ps
     - 5
   * - ``transport_prior``
     - 144
     - +142.8 ps
     - +124.5 ps
     - +16.0 ps
     - 97

The placed figures come from ``make stall-slack LAYOUT_AS_BUILT=1`` on the
same layout's ``3_place.odb``. Commit 45cf96e changed only the clock tree
stage, so the placement is that of commit 0271a7d. On the placed layout the
stall net's worst end is the clock-gate enable of lane 2's upper SRAM
(``u_hi.u_sram.u_gate``), and once routed it is an input register of the
stream (``u_input.data_q[1][22]``). Every worst hold end is a scan input of
the next flop in the chain, because the flow's view times the shift paths.
The lane priors keep the least setup at SS (+124.5 ps) and the least hold at
FF (+16.0 ps), which is still above the flow's 10 ps margin.

No exceptions
-------------

No multicycle or false path covers any source register or its cone. The
script writes the constraints as read back out, resolves the objects of
every path exception on the database, and fails on any multicycle path and
on any other exception whose ``-from``, ``-through`` and ``-to`` lists all
meet a source register, its cone or the clocks of both. It also requires
that every endpoint of each register's cone is reached from that register
by a constrained setup path at SS and a hold path at FF. The constraints
of the final layout hold eight path exceptions, and none covers a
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
      covers no source register: set_false_path -from ports:scan_en ports:scan_mode
    multicycle paths in the constraints: 0
    other exceptions that cover a source register: 0
    cone endpoints without a setup or hold check: 0

Every source register is on ``clk`` and no cone endpoint is captured by
``hclk``, so the cross-clock exceptions miss them. The reset and scan
exceptions start at ports. The last false path is the flow's own, which
leaves both scan controls out of the view that repair works on.

Bad inputs
----------

``make stall-slack-bad LAYOUT_AS_BUILT=1`` appends each bad input to the
final layout's placed constraints and must see the script refuse it. Both
were refused:

.. code-block:: text

      refused: set_multicycle_path -hold 1 -from cells:u_skid.run_q$_SDFF_PP1_
      refused: set_multicycle_path -setup 2 -from cells:u_skid.run_q$_SDFF_PP1_
    stall-slack-bad: the script refuses the multicycle path, as it must
      covers 1 source registers, u_skid.run_q$_SDFF_PP1_ first: set_false_path -from ports:scan_en ports:scan_mode cells:u_skid.run_q$_SDFF_PP1_
    cone endpoints without a setup or hold check: 604
    stall-slack-bad: the script refuses the false path, as it must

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

Nothing is left open. The figures come from the router's timer on the
flow's own extraction of the final layout, not from a sign-off run.
