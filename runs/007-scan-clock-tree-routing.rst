007: scan chains, clock tree, routing and sign-off
==================================================

The lane RTL now registers the group minimums ahead of the LLR subtraction
(8,704 scan flops, up from 8,592). This run takes that netlist from
synthesis to GDS: the chains are stitched after the first global placement,
the clock tree is built around a trunk of our own, the design is routed, an
ECO stage checks it on extracted wires, and the hand-off views are written.

Scan chains
-----------

``flow/scan_stitch.tcl`` follows each clock from its pin through the clock
gates, splits the 8,621 clk flops into seven bands of 1,231 or 1,232 from
west to east and gives the 83 hclk flops to chain 7. Each band is walked in
columns 5.4 um wide, up one and down the next. A synchronizer's two stages
go in as one unit, so its first stage feeds only its second and no chain can
end on it. The 544 tie cells of the scan swap are removed, and scan_en gets a
tree of 18 branch and 276 leaf buffers. Each chain's last flop drives its
scan_out through an AND with scan_mode, so the port stays low in functional
mode, as the RTL ties it.

.. code-block:: text

    Scan: 8704 flops in 8 chains of 1231, 1232, 1232, 1232, 1231, 1232, 1231, 83, 544 tie cells removed, scan_en tree of 18 and 276 buffers
    pass  8 chains hold 8704 of 8704 scan flops (0 faults: )

Clock tree
----------

``flow/cts.tcl`` places a balanced trunk in the row band under the SRAMs
(y = 17.0 um): a root beside the west clock pin, a feed buffer, the middle
of the strip, the middle of each half and four taps 99.6 um apart, each
350 um of wire and five BUFx16f from the pin. The tree builder makes the
rest and balances the gated branches, with the trunk held as it is.

The first try listed every tap and every gate output as a net of its own for
the tree builder. Each net then got a tree that was balanced only within
itself, and the registers spread over 195 ps (SS, estimated wires):

.. code-block:: text

    clk_tap_3 direct                                    4   248.6   248.7
    clk_tap_1 u_hub_gate.                             379   462.3   467.9
    clk_tap_2 g_lane\[2\].u_lane.u_config.u_request_gate.  42   471.3   479.0

Built from the clock pin with the trunk set dont_touch, the same tree came out
with 31 ps of skew at 352 to 383 ps of latency. The SRAM gates were the
other problem. Each drives one SRAM clock pin, but placement had left the
ICGx1 far from it, with a 645 ps edge at the pin. Each SRAM gate is now an
ICGx4 placed in the pin channel beside its SRAM's clock pin, is kept off the
clock while the tree is built, and is then hung on the tree net that clocks
the SRAM 10 ps ahead of the earliest register, but never over 70 ps ahead
of the latest (``flow/cts_finish.tcl``). Port budgets are read again with
the tree in place, and repair follows.

Skew of every register and SRAM clock pin on clk, final layout, extracted
(``make skew``):

.. list-table::
   :header-rows: 1

   * - corner
     - arrivals, late
     - skew, late
     - skew, early
     - SRAMs against the earliest register, late
   * - SS
     - 338.3 to 400.5 ps
     - 62.2 ps
     - 43.2 ps
     - -10.6 to +37.8 ps
   * - FF
     - 202.4 to 232.3 ps
     - 29.9 ps
     - 21.7 ps
     - -2.7 to +7.9 ps

Routing
-------

Global routing uses M2 to M7 for signals and M4 to M7 for clocks, with a
quarter of each layer held back. The extra rounds left 14 gcell edges one
track over, the tightest spot beside the trunk in the hub at 103% of what
detailed routing can fill. Detailed routing finished in 14 s with no
violation.

Faults on the way
-----------------

- The trunk, tap and scan_en buffers had nets of their own names, which the
  parser of sign-off's netlist refuses (``Cannot add cell `\clk_tap_0'
  because a signal with the same name was already created``). Their nets are
  now named ``*_net_*``.
- The ECO stage read -57.9 ps of hold after extraction, and its repair found
  nothing to fix. The router hands an extraction to the timer only through
  SPEF, so that figure had no wires at all. It now writes and reads the SPEF.
- The first whole sign-off run failed gatesim, power and ir on one line of
  the testbench, which holds scan_out at 0:

  .. code-block:: text

      fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: FAILED [workload] at 3000 ps: scan_out 5d

  The chains had ended on a plain buffer, so scan_out showed the last flop in
  functional mode. The AND with scan_mode fixes that. A first try gated with
  scan_en, which the flow times as a clk input (the flow leaves it free so
  that shift hold is repaired), and the placer left the gates far from the
  west pins: -318 ps on a path that neither sign-off mode has. scan_mode is
  static and adds no path.
- That run passed everything else, with +12.0 ps of setup and +9.2 ps of
  hold. Its drop was not judged, but the final report's own analysis read
  19.7 mV on VDD and 23.3 mV on VSS at SS (3.1% and 3.7%). Zeroing one group
  of layers at a time put most of it in M5 and M6 (12 mV) and M7 to M9
  (10 mV). Half the pitch on M5, M6 and M7 took it to 9.1 and 10.2 mV (1.5%
  and 1.6%) and cost about 1.5% of the routing capacity.

The ECO stage times the flow's SDC, which leaves scan_en free. Its last
-13.9 ps are from scan_en to the SE pins of hclk flops at the func period,
a path that exists in neither sign-off mode. Each run therefore spends two
rounds of rerouting on it.

Results
-------

Our own timing sessions, one corner each (``make timing``), on the final
report's extraction. After the tree the wires are estimated.

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - setup WNS, SS
     - hold WNS, SS
     - setup WNS, FF
     - hold WNS, FF
   * - clock tree
     - func
     - +10.9 ps
     - +22.5 ps
     - +243.1 ps
     - +10.0 ps
   * - clock tree
     - shift
     - +2,337.9 ps
     - +22.5 ps
     - +2,634.1 ps
     - +10.0 ps
   * - routed
     - func
     - +31.9 ps
     - +22.7 ps
     - +250.9 ps
     - +10.8 ps
   * - routed
     - shift
     - +2,360.8 ps
     - +22.7 ps
     - +2,659.5 ps
     - +10.8 ps

TNS is 0 in every row.

.. list-table::
   :header-rows: 1

   * - figure
     - 003 (placed)
     - 007 (routed)
   * - design area, macros and taps included
     - 17,940 um2
     - 18,390 um2
   * - utilization
     - 57%
     - 58%
   * - hold buffers
     - 752
     - 3,662
   * - SLVT share of cells
     - 2.7%
     - 3.3%
   * - router violations
     -
     - 0

Most of the 2,394 hold buffers after the tree sit on the chains' QN to SI
links between neighbours on different branches of the tree. Of the 1,085
hold buffers in front of SRAM inputs, 914 stand within 16 um of the pin
edge, in the pin channels.

Equivalence of the stitched netlist after global placement and of the final
routed netlist with the RTL: EQUIVALENT on every output, with scan_en and
scan_mode held at 0. The floorplan check traces all 8,704 scan flops on the
eight chains.

Sign-off
--------

The whole sign-off run on this layout ends in ``SIGNOFF PASS cancan_sde: 28
passed`` (40 minutes at -j 8), and its figures are recorded in
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS
     - hold WNS
   * - func, SS
     - +42.8 ps
     - +22.5 ps
   * - func, TT
     - +192.4 ps
     - +17.7 ps
   * - func, FF
     - +260.4 ps
     - +10.4 ps
   * - shift, SS
     - +2,410.6 ps
     - +22.5 ps
   * - shift, FF
     - +2,676.1 ps
     - +10.4 ps

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock skew (sign-off's own)
     - 44.3 ps
   * - port register skew
     - 16.5 ps
   * - largest clock slew at a register, TT
     - 34.5 ps
   * - power, workload at TT, SRAMs at 2 mW
     - 42.6 mW
   * - static drop, VDD and VSS, fed over the M9 pins
     - 0.48% and 0.55%
   * - router violations, DRC
     - 0, 0
   * - placed cells
     - 46,680

The DRC deck ran on 74 of 369 windows. It counted 66,940 markers in 16
rules that stock blocks also break, which are not judged (37,332 before the
denser mesh). All paths that touch the SRAMs, and the power and drop, rest
on the SRAMs' typical-only views, so they are estimates.

Not checked here: the hand-off Liberty against the flat timing.
