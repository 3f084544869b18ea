002: first placement of the full design
=======================================

The first synthesis (001) went through floorplan, scan swap, power grid,
global and detailed placement and repair at both corners. This run settled
how the macros are put against the north edge.

Macros past the core edge
-------------------------

In the run before this one the floorplan check failed for all nine macros:

.. code-block:: text

    FAIL  g_lb\[0\].u_lb.u_ram flush with the north edge (-0.006 um below it)

``place_macro`` moves a macro until its M4 pins sit on their tracks, and at
this core height that lifted every macro 6 nm past the core's north edge. The
floorplan script now checks the placed box and, where it sticks out, places
the macro again one M4 pitch (0.048 um) lower. The macros then end 0.042 um
below the edge, less than a row, so no row fits above them, and the check
passes.

Result
------

.. code-block:: text

    Floorplan: lane width 97.75 um, lane gap 31.25 um, hub channels 17.42 um
    Scan: 8592 flops swapped to SDFH, 537 tie cells on SI
    Design area 18362 um^2 58% utilization.
    worst slack max 48.60

Setup slack at SS is +48.6 ps and hold slack at FF +12.2 ps, with ideal clocks,
5% derates, 10% on the SRAMs and the full uncertainty. The floorplan check
passes all 49 items.

One figure was wrong, though: the placed design held 8,596 tie cells. The
repair step gave every scan input its own tie cell (``RSZ-9912 ... added
8059``), where the scan swap had shared one among 16 flops. Run 003 fixes
that.
