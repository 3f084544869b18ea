012: scan links by clock leaf
=============================

The scan chains are stitched by location after the first global placement,
before the clock tree exists. Neighbouring flops of a chain then often sit
under different clock gates and leaf buffers, and the skew between two
branches (up to about 30 ps at FF) is larger than what a QN to SI link
covers. With the base flow, rerun at the clock tree stage on run 010's
placed layout, hold repair puts 728 of its buffers on scan links.

``flow/scan_restitch.tcl`` now runs in ``flow/cts_finish.tcl`` once the tree
is built and before the hold repair. It traces each chain back from its
``scan_out`` port, keeps the port, the ``scan_mode`` gate and the net that
feeds the first SI, and stitches the flops again. The flops of each clock
are grouped by the leaf net on their CLK pin, the groups are walked by
their centers in columns 10.8 um wide, and within a group each next flop is
the nearest one. The walk of the clk flops is cut into chains 0 to 6 of
equal length, and chain 7 keeps the hclk flops. A synchronizer's two stages
stay together with the first stage ahead, so no chain ends on a first
stage. Buffers and inverters of the old links that are left without loads
are removed.

.. code-block:: text

    Scan restitch: 8704 flops in 8 chains of 1232, 1231, 1232, 1231, 1232, 1231, 1232, 83 (were 1231, 1232, 1232, 1232, 1231, 1232, 1231, 83), 8371 of 8696 links within one clock leaf, 37 link cells removed
    final |      68 |    1534 |            0 |    +0.7% |  10.006 |   0.000 | g_lane\[0\].u_lane.u_lo.metric\[7\]\[5\]$_DFF_P_/SI

Every figure below comes from the clock tree stage alone, rerun on run
010's placed database with the scan re-stitch alone (commit 4b1f9d2). The
"before" column is the same stage with the flow of the base commit, so both
columns share the constraints. Hold buffers are counted with ``make
hold-buffers``, and setup and hold in a timer session on the stage's
database with both corners, which agrees with the stage's own repair
report.

.. list-table::
   :header-rows: 1

   * - clock tree stage
     - before
     - chains by leaf
   * - hold buffers on scan links
     - 728
     - 47
   * - hold buffers at SRAM inputs
     - 1502
     - 1322
   * - functional hold buffers
     - 235
     - 224
   * - hold buffers in all
     - 2465
     - 1593
   * - setup WNS at SS
     - +45.7 ps
     - +24.1 ps
   * - hold WNS at FF
     - +10.0 ps
     - +10.0 ps
   * - placed wire length (HPWL)
     - 317,171 um
     - 319,625 um
   * - area, cells without taps
     - 18,230 um2, 44,771
     - 18,164 um2, 43,944

The chains were traced with ``scripts/scan_chains.py`` on a netlist written
from the stage's database (``write_verilog`` in the router). All 8704 scan
flops are in 8 whole chains of 1232, 1231, 1232, 1231, 1232, 1231, 1232 and
83 flops, chains 0 to 6 on clk and chain 7 on hclk.

The setup WNS moved from +45.7 to +24.1 ps. Functional paths do not use
the scan links, so this is the setup repair landing elsewhere on a changed
netlist, and it stays met. Not checked here: routing, the final ECO, the
shift simulation (``make scan-shift``) and the floorplan check, which reads
the placed layout and so still sees the first stitch.

Final layout
------------

On the final layout, which the flow builds at commit 45cf96e and which
sign-off run 022 judged, ``make hold-buffers ODB_FILE=.../6_final.odb``
counts 170 hold buffers on scan links, 754 at SRAM inputs and 481 functional
ones, 1,405 in all. The scan links thus keep about an eighth of the hold
buffers, against 728 of 2,465 on the first stitch. ``scripts/scan_chains.py``
on that layout's ``6_final.v`` finds all 8,704 scan flops in 8 whole chains
of 1232, 1231, 1232, 1231, 1232, 1231, 1232 and 83 flops.
