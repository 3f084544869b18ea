004: lane count
===============

The specification asks for about 50,000 cells and accepts two or three
lanes. Both counts were synthesized at the slow corner from the RTL of
commit 6b2e2c9 (with the two-edge LLR stage), with the synthesis script as
committed and only the top's LANES parameter changed (``LANES`` in the
environment of ``tools/synth.tcl``). Cells count everything but the macros.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - cell area (Liberty)
     - placed cells, estimate
   * - 2
     - 28,124
     - 6,425
     - 12,184 um2
     - about 30,000
   * - 3
     - 39,266
     - 8,710
     - 16,785 um2
     - 42,130 (run 003, one LLR register stage fewer)

Three lanes come nearest to 50,000 cells, and they are the only choice that
meets the throughput bound (two lanes give 2.125 Gcell/s against 3.185). The
design keeps ``LANES = 3``.

The placed estimate for two lanes scales run 003's growth from synthesis to
placement (scan swap, repair and ties, 8%); it was not placed.
