023: release 1.0
================

A fresh clone of commit 6db0f42 with an empty build folder ran
``make signoff SIGNOFF_ARGS=--release`` with the thread count pinned at 8.
6db0f42 differs from 45cf96e, the commit of run 022, only in run records,
documents and ``runs/signoff.csv``, so the flow rebuilt the same layout. The
run took 3,302 s, 55 minutes, while a CI run shared the machine.

.. code-block:: text

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  faults       7 of 7 items passed, 393 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cancan_sde: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The report says ``"release": true`` and lists no check as not run. The
record check now applies, and every figure equals run 022's exactly
(setup +52.9 ps, hold +10.4 ps, 42.28 mW, 355,236 um of wire, 6,562 um2 of
cells, 39,907 synthesized cells, 3.1865 Gcell/s, 15 cycles, 58.6% ready
low), so the build repeats from a clean checkout. Nothing stands in
``signoff/pending``.

The own checks ran ahead of the sign-off command and passed: floorplan,
stall and broadcast slack, skew at SS and FF, the Liberty models against
flat timing, the LEF abstract, the four-state check on the RTL and the
final netlist, the scan shift test and the equivalence of the routed
netlist. The final layout has 1,405 hold buffers.

The same estimates as in run 022 stand: the SRAMs have typical-only views,
and the DRC deck ran on 74 of the die's 369 windows.
