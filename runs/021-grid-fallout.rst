021: what the lighter grid broke, and the fixes
================================================

Taking every other M6 strap out (run 017) moved every cell of the
placement, and three things that had held by margin on the run 016 to 019
layouts failed on the first full build with the new grid. Each was fixed in
the scripts, and the layout was built again from the floorplan each time.
All figures here are from the main build folder with the flow at the commit
named, not from a sign-off run.

Scan-out gate remapped
----------------------

The clock-tree stage stopped in the scan re-stitch:

.. code-block:: text

    Error: cts.tcl, 90 scan restitch: no scan_mode gate in front of scan_out[6]

Placement repair had remapped the chain's AND gate into a NAND2 and an
inverter (``remap3396``). The gates are now dont-touch once stitched, and
the re-stitch lifts that only while it reconnects a chain's tail (commit
c9a5b2d; a first fix that let the trace pass inverter pairs had already
covered the same remap on ``scan_out[5]`` one layout earlier).

Skew over the target
--------------------

``make skew`` then read 81.2 ps of late-arrival skew at SS against the
80 ps target:

.. code-block:: text

    late  arrival   330.4 to   411.6 ps, skew  81.2 ps (MISSED)
          latest   u_host.u_regs.u_tables.g_prior[16].word[0]$_DFF_P_/CLK

The latest registers were table words of six flops behind an x1 clock gate
and an x2 buffer; the clock path of the latest one spends 67 ps in those two
cells. In the estimate after the tree the window was only 60 ps wide, and
the SRAM and staging feeds, which hang on tree nets, plus the routed wires
opened it by another 20 ps. A first attempt swapped every register clock
gate to x2 before the tree builder: the whole window moved 20 ps earlier but
stayed 81.3 ps wide, and setup fell to +39.8 ps, so it was dropped. The fix
in ``flow/cts_finish.tcl`` gives a BUFx4f to each leaf whose registers
arrive more than 50 ps after the earliest, once the SRAM and staging steps
are done (31 leaves), and leaves the staging feeds alone, since their delay
is meant.

Ports without a buffer
----------------------

``signoff run --only slack,electrical,clocks,routing`` then failed one item:

.. code-block:: text

    FAIL  electrical   12 of 13 items passed, 365 s
            fail port_buffers: 9 ports meet logic with no buffer or pad between:
              haddr[0], scan_out[0], scan_out[1], scan_out[2], scan_out[3] and 4 more

Placement repair had folded ``haddr[0]``'s input buffer into the OR4 behind
it, and the kept scan-out gates now drove their ports directly. After the
tree, every signal port that meets logic gets a BUFx4 beside its pin (22 in
this layout, most of them AHB inputs whose buffer repair had merged or
whose net also reached an inverter), and every port buffer is dont-touch
from then on.

.. list-table::
   :header-rows: 1

   * - build
     - setup SS (ECO start)
     - hold FF (ECO start)
     - skew SS late / early
     - skew FF late / early
     - sign-off electrical
   * - first build with the new grid
     - +99.7 ps
     - +11.0 ps
     - 81.2 / 64.8 ps (missed)
     - not run
     - not run
   * - register gates at x2 (dropped)
     - +39.8 ps
     - +12.5 ps
     - 81.3 / 66.4 ps (missed)
     - not run
     - not run
   * - late leaves strengthened
     - +71.3 ps
     - +9.3 ps
     - 73.6 / 59.9 ps
     - 37.7 / 31.7 ps
     - fail, 9 ports
   * - port buffers (commit 0271a7d)
     - +84.9 ps
     - +10.4 ps
     - 74.9 / 60.1 ps
     - 36.8 / 30.9 ps
     - pass

The last build also passed every own check (floorplan, stall slack, skew,
both view checks, four-state, scan shift, equivalence of the routed
netlist), and sign-off's slack and electrical checks. Its hold buffers are
172 on scan links, 820 at SRAM inputs (none outside the pin channels) and
454 functional, 1,446 in all; the lighter grid's placement raised the
functional and SRAM-input counts over the 1,028 of the run 013 layout, and
that was not traced further.

Clock slew of the staging feeds
-------------------------------

The full sign-off run on the layout of commit 0271a7d took 3,304 s and
failed one check. Every other check passed, and the planted faults were
caught 7 of 7:

.. code-block:: text

    FAIL  clocks       14 of 16 items passed, 1425 s
            fail slew/func/TT: 67.13 ps (at most 60), g_lane[2].u_lane.u_config.g_slot[4].slot_data[15]$_DFF_P_/CLK; 96 of 8710 pins over
            fail slew/shift/TT: 67.13 ps (at most 60), g_lane[2].u_lane.u_config.g_slot[4].slot_data[15]$_DFF_P_/CLK; 96 of 8710 pins over

The worst pin belongs to a slot register, one of the staging registers in
front of the lane SRAMs (run 013). The trials that delay the staging leaves
kept the latest arrival within its limit and looked at nothing else, so on
leaves of 32 registers they chose BUFx3 feeds, whose edge reads 106 ps at SS
once routed.

``flow/cts_finish.tcl`` now also rejects every trial whose slowest register
clock edge exceeds 60 ps at SS on the placement estimate (commit 45cf96e).
That leaves BUFx6f feeds on those leaves, at 62.4 ps at SS routed, and 606
of the 767 staging registers are still delayed. The layout was built again
from the clock tree stage.

.. list-table::
   :header-rows: 1

   * - build
     - setup SS (ECO start)
     - hold FF (ECO start)
     - skew SS late / early
     - skew FF late / early
     - hold buffers (scan, SRAM, functional)
   * - port buffers (commit 0271a7d)
     - +84.9 ps
     - +10.4 ps
     - 74.9 / 60.1 ps
     - 36.8 / 30.9 ps
     - 172, 820, 454 (1,446)
   * - staging feeds held to 60 ps (commit 45cf96e)
     - +55.7 ps
     - +10.0 ps
     - 75.5 / 59.4 ps
     - 40.7 / 32.5 ps
     - 170, 754, 481 (1,405)

Setup at the ECO start fell by 29 ps, which was not traced further.
``signoff run --only slack,electrical,clocks`` passed all three checks on
the new layout, with +52.9 ps of setup and +10.4 ps of hold slack, and the
slowest register clock edge at TT now reads 41.0 ps.
