017: static drop of the power grid, and the M6 strap pitch
==========================================================

The grid of run 010 was measured by sign-off's ``power`` and ``ir`` checks on
the routed layout of that run, then on copies of it with a subset of the
supply straps removed. A subset of a routed grid adds no metal, so it can't
short to the signal wires, and the drop it reads is what the rebuilt grid
will give on the same placement. Each copy was written as DEF by the router
and judged by ``signoff run ... --only power,ir -j 4`` through a copy of the
configuration whose ``files.def`` names that DEF. A run took 15 minutes.

Two analyses
------------

The flow's final report and sign-off read the same grid very differently,
because they feed it different currents.

.. list-table::
   :header-rows: 1

   * -
     - final report (``analyze_power_grid``)
     - sign-off ``ir``
   * - corner, supply
     - slow (SS Liberty), 0.63 V
     - TT, 0.7 V
   * - activity
     - the timer's default on every input and register
     - the workload on the final netlist (100% of 187,353 pins)
   * - total power
     - 62.9 mW
     - 42.6 mW
   * - SRAMs
     - 13.7 mW, Liberty only
     - 28.5 mW, Liberty plus 2 mW each
   * - standard cells
     - 49.2 mW
     - 14.1 mW
   * - sources
     - default source type, in effect the M9 pins
     - the 11 M9 pin straps of each net, ideal
   * - M8 and M9 sheet resistance
     - 0.336 and 0.356 ohm/sq (from ``set_layer_rc``)
     - 0.401 ohm/sq both (the kit's)
   * - drop VDD, VSS
     - 9.08 mV (1.44%), 10.10 mV (1.60%)
     - 3.40 mV (0.485%), 3.75 mV (0.536%)

The worst drop of both sits in the M1 and M2 rails, so it follows the
standard cells' current. The default activity gives the cells three and a
half times the power that the workload does, which is most of the gap. With
no ``-vsrc`` file the router's BUMPS, STRAPS and FULL source types gave the
same 7.61 mV on VDD at TT, so in effect it feeds the block at its M9 pins
as sign-off does. The M8 and M9 values of
``flow/final.tcl`` are lower than the kit's, so they make the flow's figure
slightly lower, not higher, and nothing in that file needs to change.

Macro power
-----------

Sign-off adds ``power.macro_mw`` to each SRAM's own Liberty power rather
than using it in its place. From ``power/instances.tsv`` of the run:

.. list-table::
   :header-rows: 1

   * - SRAM
     - count
     - internal
     - switching
     - leakage
     - Liberty total
     - with 2 mW added
   * - fakeram7_64x256
     - 6
     - 1.34 mW
     - 0.09 mW
     - 0.13 mW
     - 1.56 mW
     - 3.56 mW
   * - fakeram_256x64
     - 3
     - 0.23 to 0.25 mW
     - 0.01 mW
     - 0.13 mW
     - 0.36 to 0.39 mW
     - 2.36 to 2.39 mW

The internal power is the clock pin's energy table (1.345 pJ a transition)
at the clock activity that the workload gives each SRAM. Nine SRAMs give
10.5 mW from Liberty and 18 mW from ``macro_mw``, together 28.5 mW. Sign-off
therefore judges each SRAM at more than the 2 mW that the requirement
counts, which errs on the safe side. The ``[power]`` settings of the
configuration can stay as they are.

Budget
------

The limit is 3% per rail for the whole chip, and the drop of the chip's grid
and bumps adds to the block's drop above its M9 pins. We give the block half
of it, 1.5% (10.5 mV), because the top carries every block's current through
the bumps and its own grid. Of the block's share we keep a third as margin
for the workload's average power against a busier stretch and for a new
placement, so the chosen grid must read under 1.0% (7 mV) at sign-off.

Grids tried
-----------

.. list-table::
   :header-rows: 1

   * - grid (M5, M6, M7 pitch)
     - VDD
     - VSS
     - M5, M6, M7 tracks taken
   * - 2.7, 2.7, 10.8 um (run 010)
     - 0.485% (3.40 mV)
     - 0.536% (3.75 mV)
     - 1,110, 360, 740
   * - 2.7, 5.4, 10.8 um
     - 0.595% (4.16 mV)
     - 0.678% (4.75 mV)
     - 1,110, 180, 740
   * - 2.7, 5.4, 21.6 um
     - 0.957% (6.70 mV)
     - 1.048% (7.34 mV)
     - 1,110, 180, 380

The tracks are those of the 8,342 M5, 1,278 M6 and 6,256 M7 tracks whose
minimum-width wire would come within minimum spacing of a strap. The worst
point on every grid is the top row between the first two line buffers
(151.6, 80.5 um), and halving M6 and M7 together doubled the drop across the
whole die, not only there. Halving M5 and M6 together read 15.3 mV on VDD
in the router's own analysis (TT, default activity), above the 13.8 mV of
the M6 and M7 grid, so it was not sent to sign-off.

The chosen grid has M6 straps at 5.4 um and keeps M5 at 2.7 um and M7 at
10.8 um. It reads 0.68% against the 1.0% line and gives back 180 M6 tracks,
half of what the straps took on that layer.

Checks on the new grid
----------------------

``flow/pdn.tcl`` rebuilt on run 010's placed database gives the measured
grid, except that pdngen trims the M7 and a few M5 stripe ends back to their
last crossing below the removed top M6 strap. ``scripts/check_floorplan.tcl``
passes on a DEF of that database (``FLOORPLAN CHECK PASS: 0 failed``), and
sign-off's ``grid`` and ``macros`` checks pass on the measured DEF.

Not checked
-----------

The chosen grid has not been routed: the drop was read on run 010's
routing with straps removed, and timing, routing and DRC of a layout built
with it come with the next full run. The drop is static at the workload's
average power, and the SRAMs are black boxes whose power is an estimate.

Final layout
------------

The layout that the flow builds at commit 45cf96e carries the chosen grid
(M6 at 5.4 um), routed. Sign-off run 022 passed on it, and its ``ir`` check
reads this static drop on the workload at TT, with 42.3 mW in all:

.. list-table::
   :header-rows: 1

   * - rail
     - drop, run 022
     - worst point
     - block budget
     - chosen grid on run 010's routing
   * - VDD
     - 0.538% (3.76 mV)
     - ``hold5125`` at (145.989, 80.19) um
     - 1.0% (7 mV)
     - 0.595% (4.16 mV)
   * - VSS
     - 0.626% (4.38 mV)
     - ``_45640_`` at (136.782, 80.46) um
     - 1.0% (7 mV)
     - 0.678% (4.75 mV)

Both rails stay under the block's 1.0%, with 3.2 mV (VDD) and 2.6 mV (VSS)
to spare, and read slightly below the estimate made on run 010's routing.
The worst points again sit in the top row, near the first two line buffers.
