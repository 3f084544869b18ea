001: first synthesis and the outline
====================================

The first synthesis of the full RTL (three lanes) at the slow corner, with
every register kept and the instantiated clock gates left as placed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, macros aside
     - 39,005
   * - registers
     - 8,598 (8,592 scannable, 6 in the reset synchronizers)
   * - clock gates
     - 131 ICGx1
   * - cell area (LEF)
     - 5,575.4 um2
   * - macro area (3 x 16.72 x 42.0 plus 6 x 33.25 x 46.8)
     - 11,443.3 um2
   * - flavors by count
     - RVT 95.8%, LVT 2.8%, SLVT 1.4%
   * - slack by synthesis' own estimate of the layout
     - -51 ps with ideal clocks, -1 ps with its clock trees

The plan expected about 7,100 um2 of cells. The netlist has 22% less before
scan, and the scan swap adds about 630 um2 back.

Outline
-------

``scripts/outline.py`` reads the netlist and the LEF sizes and sizes the core
for 54% utilization of cells and macros as a 5:1 strip, rounding the height
up to whole rows (0.27 um) and the width up to whole sites (0.054 um)::

    (5,575.4 + 11,443.3) / 0.54 = 31,516 um2
    height = sqrt(31,516 / 5) = 79.39 um, 295 rows = 79.65 um
    width  = 5 x 79.65 = 398.25 um

.. code-block:: text

    # cells 39005, cell area 5575.4 um2, macro area 11443.3 um2
    # core 398.250 x 79.650 um at 53.7% utilization
    export CORE_AREA = 1.080 1.080 399.330 80.730
    export DIE_AREA = 0 0 400.410 81.810

With a west column of 20 um and a hub of 85 um, each lane gets 97.75 um, so
the gap between a lane's SRAMs is 31.25 um, just above the two 15 um pin
channels. The hub channels are 17.42 um, which keeps the rows in them long
enough for taps.

The latest path by synthesis' estimate runs from a lane's registered state
minimums to its LLR register (``u_lo.state_min`` to ``u_llr.llr``).

Not checked here: the synthesis netlist against the RTL (the equivalence run
proves the netlist after global placement instead, see 003).
