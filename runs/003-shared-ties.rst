003: shared tie cells on the scan inputs
========================================

Until the chains are stitched, the SI pins of the scan flops are tied low.
In 002 the repair step split the shared tie nets and placed 8,059 more tie
cells, a sixth of all cells, which stitching would remove again. The scan
swap now marks its tie nets dont_touch, so each tie cell keeps its 16 flops.

.. code-block:: text

    [WARNING RSZ-9918] 537 constant output(s), such as scan_tie_0/L, hold too many pins or too much wire and were left so.
    [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 4, moved 1, removed 0 buffers behind them.

.. list-table::
   :header-rows: 1

   * - figure
     - 002
     - 003
   * - placed cells (taps and macros aside)
     - 50,787
     - 42,130
   * - tie cells
     - 8,596
     - 541
   * - design area, macros and taps included
     - 18,362 um2
     - 17,940 um2
   * - utilization after placement
     - 58%
     - 57%
   * - setup slack, SS
     - +48.6 ps
     - +41.2 ps
   * - hold slack, FF
     - +12.2 ps
     - +12.5 ps
   * - SLVT share of cells
     - 1.7%
     - 2.7%

Timing
------

Both corners meet with ideal clocks, 5% derates and the full uncertainty:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
   * - SS, 0.63 V, 100 C
     - +41.2 ps
     - 0
     - +51.3 ps
   * - FF
     - +262.1 ps
     - 0
     - +12.5 ps

The worst setup paths at SS are all inside a lane's LLR stage or in the
register read of the host:

.. code-block:: text

    g_lane[2].u_lane.u_lo.state_min[21] -> g_lane[2].u_lane.u_llr.llr[8]   41.2 ps
    g_lane[2].u_lane.u_llr.llr[9]                                           46.9 ps
    g_lane[0].u_lane.u_llr.llr[4]                                           51.5 ps
    u_host.u_regs.addr[0] -> u_host.u_regs.ack_rdata[16]                    52.0 ps

The LLR path is 24 cells of logic with no long wire: the minimum over the
states whose page bit is 1 and over those whose bit is 0, their difference
in a chain of full adders, and the saturation to -7..+7, all in one cycle.
If the clock tree takes more than this margin, the RTL change is to register
the two minimums of each page bit and subtract and saturate on the next edge.
That costs one of the three spare cycles of the 18-cycle budget. The host
read path selects one of 64 table words straight from the address register;
registering a table select one cycle earlier would shorten it.

The stall and broadcast nets keep wide margins (``make stall-slack``; no
multicycle path is in the constraints):

.. code-block:: text

    group         flops  corner     setup      hold
    stall             1  slow       276.9     141.5
    bl_table        512  slow       337.2     180.1
    prior_table     192  slow       346.1     127.9
    lane_prior      144  slow       159.0     120.1
    lane_prior      144  fast       534.1      52.4

Congestion
----------

A trial global route of the placed design (M2 to M7, layer adjustment 0.25)
uses 15% of the tracks. After six extra rounds 11 gcell edges exceed the
adjusted capacity by one track each, all with free tracks left. The tightest
spot is in the hub below the second line buffer, at 99% of what detailed
routing can fill, and no part of the die is above 100%.

Checks
------

- Floorplan check: 49 of 49 items pass. With the settings of
  ``tests/cases/config_signal_m9.mk`` it fails on the signal layer, as it
  should.
- Equivalence of the netlist after global placement with the RTL:
  EQUIVALENT, with scan_en held at 0, registers free (mode replace) and the
  RTL's x taken as don't-care.
- Sign-off's early run on the placed DEF: lock, placement (taps, 42,130 of
  42,130 cells), constrained, exceptions and sdc pass in both modes.

Not checked: the clock tree, routing, parasitics and everything after
placement. All slacks here have ideal clocks, and the SRAM figures rest on
their typical-only views, so they are estimates. The west column stays empty
of cells, since nothing holds the AHB slave there and its paths have room.
