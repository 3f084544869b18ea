044: The reset crossings mended, their tests, and release 3.0 rebuilt
=====================================================================

Release 3.0 had three faults in its reset crossings, all from release 1.0's
RTL (design review, rows R1 to R3). In each, the asynchronous assertion of a
reset reached flops or clock gates that the reset does not clear without a
flop of their clock first. The mend is ``eco/reset_mend_rtl.patch``, applied
after the discard flag patches in the derivative's recipe, and its tests are
``eco/reset_mend_tb.patch``, applied after it.

Mend
----

- ``hresetn``: the early flop is the kit's ``DFFASRHQNx1`` with its clear on
  the raw ``hresetn``, so ``hreadyout`` is 1 from the instant of the fall.
- ``rst_n`` on ``hclk``: the slave reads its reset synchronizer only through
  a two-flop synchronizer. A delay alone leaves the window of row R4, so the
  core leaves reset locked and answers every request with an error, making
  none, until the slave's unlock request (``req_unlock``, a held bit of the
  request), which the slave sends ahead of the first access after each
  reset of either domain.
- ``rst_n`` on ``clk``: no reset term in the likelihood SRAMs' enables, in
  ``exec`` or in the LT strobes. Their sources are cleared on the reset's
  first edge.

A probe of the slave (a short bench outside the project, zero delay, ``clk``
at 833 ps) gave the figures that the interface now states:

.. list-table::
   :header-rows: 1

   * - access after ``rst_n`` rises
     - release 3.0
     - release 3.1
   * - address phase at edge 1 to 2
     - ERROR
     - ERROR
   * - address phase at edge 3 to 4
     - served, 6 cycles
     - ERROR
   * - address phase at edge 5 on
     - served, 6 cycles
     - served, 13 to 14 cycles for the first (the unlock), then 6

Tests
-----

The bench may not reach inside the engine and has its twelve runs, so the
port-level parts run inside ``corereset`` (``coreedge`` and
``resetwindow``) and ``fabricreset`` (``fabricedge``), and the parts that
watch gate enables or force ``req`` run in a probe bench that wraps the main
one (``coregates``, ``coresplit``; ``resetedges`` runs all four edge parts),
also at two lanes. ``make compact-reset-checks``:

.. code-block:: text

    cancan_sde_tb          corereset    -              passed
    cancan_sde_tb          fabricreset  -              passed
    cancan_sde_probe_tb    resetedges   -              passed
    cancan_sde_probe_tb    resetwindow  -              passed
    cancan_sde_probe_tb    resetedges   PROBE_LANES=2  passed
    cancan_sde_probe_tb    resetwindow  PROBE_LANES=2  passed
    (release 3.0's RTL, the same bench)
    cancan_sde_tb          corereset    failed  coreedge, read of 00000104: hreadyout, hresp, hrdata went from 2b6ee1327 to ...
    cancan_sde_tb          fabricreset  failed  hreadyout x hresp 0 at power-up with hresetn low
    cancan_sde_probe_tb    coregates    failed  18 gate enables changed between clk edges, lane 0 hi ce_in to 0
    cancan_sde_probe_tb    coresplit    failed  bus access to 00000000 never ended, hready low for 100 hclk cycles
    cancan_sde_probe_tb    resetwindow  failed  hreadyout, hresp, hrdata changed between hclk edges ...
    compact-reset-mutants: 11 of 11 killed

On the mend every one of the 156 short pulses of ``resetwindow`` ended the
write with ERROR and left LLRCFG and CTRL at 0. The mutant ``no_lock`` (the
two-flop delay alone) fails it with a write that ended ERROR and reads 3.

Release 3.0 rebuilt
-------------------

Release 3.0's recipe (``C_PATCHES_3_0``) was rebuilt from an empty folder at
seven threads in 2 min 10 s. Its routed ECO printed run 040's lines exactly
(setup 10.7 to 19.8 ps, hold 9.6 to 12.7 ps, 946 nets rerouted, 375 cells
added), and the hashes of its final DEF and netlist are kept in
``compact/release_3_0_final.sha256`` for ``make release-3.0-unchanged``. They
come from this rebuild: run 042's build is gone, so they were not compared
with it.

First layout
------------

A layout of the mended RTL (before its tests existed) synthesized to 39,511
cells (39,324 in release 3.0), and its routed ECO ended at setup +22.5 ps,
hold +12.5 ps and 0 router violations. Sign-off's ``structure``, ``design``,
``equiv``, ``crossings``, ``rtl``, ``slack``, ``bench``, ``constrained`` and
``clocks`` passed on it. Run 045 signs off the layout of the final sources.

Not checked
-----------

- The monitors compare each output just after one edge with its value just
  before the next, so a glitch that returns before the next edge is not seen.
- ``coresplit`` forces only ``req``. The splits from ISSUE were not forced,
  since the forced value would follow how the design raises ``req``.
- The power-up check of ``hreadyout`` needs a four-state simulator.
