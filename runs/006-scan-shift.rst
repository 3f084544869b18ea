006: scan chains of the final netlist
=====================================

``scripts/scan_chains.py`` reads the final netlist of run 004 and follows
each chain back from its scan_out port, through buffers and inverters, from
QN to SI, until it reaches scan_in. It follows every flop's clock back
through the clock gates to a port. It fails on a chain that reaches
anything other than its own scan_in, loops, mixes clocks, ends on a
synchronizer's first stage or leaves a scan flop out. All 8,704 scan flops
are in eight whole chains:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - inverters on the path
     - output inverted
   * - 0
     - clk
     - 1,231
     - 4
     - yes
   * - 1
     - clk
     - 1,232
     - 60
     - no
   * - 2
     - clk
     - 1,232
     - 42
     - no
   * - 3
     - clk
     - 1,232
     - 22
     - no
   * - 4
     - clk
     - 1,231
     - 8
     - yes
   * - 5
     - clk
     - 1,232
     - 26
     - no
   * - 6
     - clk
     - 1,231
     - 8
     - yes
   * - 7
     - hclk
     - 83
     - 0
     - yes

SDFH has only QN, so every flop inverts, and a chain of odd length comes out
inverted. The inverters that repair put on the links and on the scan_out
paths always come in pairs, so they never change the parity, but the
script counts them anyway.

Shift test
----------

``make scan-shift`` writes this table to ``build/sim/scan_chains.txt`` and
runs ``tests/scan_shift_tb.sv`` on the netlist with both clocks at 5 ns
(hclk a quarter period behind clk) and scan_en and scan_mode at 1. Each
chain gets its own xorshift pattern of 1,296 bits, 64 more than the longest
chain, one bit on every falling edge of the chain's clock. Bit j must appear
at scan_out after rising edge j + length, inverted where the table says so,
and every one of them is checked.

.. code-block:: text

    chain 0 on clk: length 1231, inversion 1, 1296 bits checked, 0 mismatches
    chain 1 on clk: length 1232, inversion 0, 1296 bits checked, 0 mismatches
    chain 7 on hclk: length 83, inversion 1, 1296 bits checked, 0 mismatches
    SCAN SHIFT PASS

The test was first seen to fail on two wrong table entries (chain 0 given
one flop too few, and chain 7 the wrong parity). ``make scan-shift-bad``
makes the lasting case. ``tests/cases/cut_scan_link.py`` writes a copy of
the netlist with the SI of flop 617 of chain 3 tied to 0, and both checks
must fail on chain 3 alone:

.. code-block:: text

    chain 3: SI of flop 617 of 1232 (g_lane[2].u_lane.transport_nu[6]$_DFF_P_) tied to 0
    SCAN CHAIN FAULT: chain 3 broken 616 flops before scan_out[3]: reaches 1'b0 instead of scan_in[3]
    chain 3 on clk: length 1232, inversion 0, 1296 bits checked, 655 mismatches

The clock and first-stage checks of the script were tried once on copies,
with one chain 0 flop clocked from the hclk tree and with chain 7's last
flop renamed to a synchronizer's first stage. Both were refused.

Gated chain ends
----------------

Since run 007 each chain ends in an AND2 with scan_mode, and repair puts
CKINV pairs on some links. ``scripts/scan_chains.py`` follows both: through
an inverter of either kind, and through an AND2 whose other input comes from
scan_mode. On the final netlist of run 007 all eight chains trace whole
(1,231 to 1,232 flops on clk, 83 on hclk) and ``make scan-shift`` passes with
0 mismatches; ``make scan-shift-bad`` still fails on chain 3 alone.

Not checked
-----------

Only shift is simulated, with zero delay and no specify blocks. Capture
cycles with scan_en at 0, the shift timing at speed and hold on the links
are left to static timing in the shift mode. The test sets no pattern for
ATPG and says nothing about coverage.
