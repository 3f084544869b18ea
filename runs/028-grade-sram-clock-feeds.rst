028: SRAM clock gates fed from their taps in the grade
=====================================================

Run 027's routed layout missed the 80 ps skew target at SS by 20 ps. This
run finds the cause, records one fix that made it worse, and the one that
holds. Each attempt restarts from run 027's placement at the tree stage and
goes to the final layout (about two minutes).

Cause
-----

Grouping the clk sinks of run 027 by the net below their tap shows four
subtrees that end late, all at SS late arrival:

.. code-block:: text

    sinks   first  mean   last   subtree
       98   369.1  432.2  437.0  clk_tap_3 > clkbuf_2_3_0_clk_tap_net_3 (BUFx2)
       88   367.0  416.7  421.2  clk_tap_1 > clkbuf_leaf_0_clk_tap_net_1 (BUFx3)
       87   352.1  409.0  412.4  clk_tap_1 > clkbuf_3_6_0_clk_tap_net_1 (BUFx3)
      385   345.7  403.1  405.3  clk_tap_0 > clkbuf_leaf_5_clk_tap_net_0 (BUFx6f)
    (all others end at 396 ps or earlier)

Each of these nets also carries SRAM clock gates. Release 1.0's step after
the tree (``flow/cts_finish.tcl``) hangs a gate on the earliest tree net
that clocks its SRAM within the skew limit, and so did the grade. The gate
and its wire load a net whose driver the tree builder sized for its own
sinks. The BUFx2 under tap 3, loaded by both of lane 2's SRAM gates, drove
an 85 ps edge with 72 ps of delay, and the lane 2 configuration words below
it came 50 ps after the bulk of the registers.

Attempt: late gates moved up
----------------------------

The first fix moved every clock gate whose registers came more than 40 ps
after the earliest register one level up the tree, to the net feeding its
leaf driver. The gated registers moved up by 30 to 70 ps, but the gates and
their wires now loaded the upper nets, and three leaves under tap 1 that
had been on time came at 449.6 ps:

.. code-block:: text

    early arrival   291.3 to   372.4 ps, skew  81.1 ps (MISSED)
    late  arrival   336.3 to   449.6 ps, skew 113.3 ps (MISSED)

It was taken out.

Fix
---

Every SRAM gate now gets its own feed buffer from its tap
(``grade/cts_finish.tcl``, the grade's copy of the step). Release 1.0 did
this only where no tree net came close to the limit. Size and place of the
feed still set the SRAM's arrival, as there, and the earliest one that
keeps the SRAM within 70 ps of the latest register is kept. The tap drivers
are the trunk's BUFx16f cells, which take a BUFx2 to BUFx8 input with no
measurable change below them.

.. list-table::
   :header-rows: 1

   * - figure
     - run 027
     - gates moved up
     - feeds from the taps
   * - skew SS late, early
     - 99.7, 75.4 ps
     - 113.3, 81.1 ps
     - 72.3, 56.4 ps
   * - skew FF late, early
     - 43.6, 34.2 ps
     - 
     - 39.4, 31.8 ps
   * - setup SS
     - +21.4 ps
     - +24.1 ps
     - +32.6 ps
   * - hold FF
     - +9.9 ps
     - +3.8 ps
     - +10.6 ps
   * - SRAM arrivals SS (estimate at the tree stage)
     - 337 to 355 ps
     - 
     - 336 to 357 ps
   * - overflow at global route
     - 16
     - 12
     - 12

The overflow counts edges over the capacity that global routing leaves
after its 25% reserve; every one of them had free tracks, and detailed
routing ended with no violation.

On the fixed layout the first paths of the plan close with margin: the
``in_tvalid`` input path ends at +32.6 ps (it starts at -53.4 ps on release
1.0's layout at 833 ps), ``run_q`` keeps +128.6 ps of setup at SS and
+22.5 ps of hold at FF, and the lane priors +102.1 ps and +10.9 ps. The
routed netlist passed the scan shift test through all eight chains, the
four-state reset check on RTL and netlist, and equivalence with the grade's
RTL. These results are repeated on the rebuilt layout of record (run 029).
