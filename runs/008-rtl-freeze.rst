008: RTL freeze and the outline
===============================

The RTL is frozen at commit a7e5c02, the last change to ``rtl/`` (the
two-edge LLR stage that run 003's worst paths called for). The whole
sign-off run on the layout of run 007 passed with that RTL, and no report,
review or failing test since has called for another change. A later RTL
change needs such a reason.

Outline for the limits
----------------------

The first synthesis (run 001) gave 5,575.4 um2 of cells and 11,443.3 um2 of
macros. At 54% utilization as a 5:1 strip, rounded to whole rows and sites:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 398.25 x 79.65 um (31,720.6 um2)
   * - die
     - 400.41 x 81.81 um (32,757.5 um2)
   * - core origin in the die
     - (1.08, 1.08) um
   * - utilization of the first synthesis in the core
     - 53.7%
   * - utilization after routing (cells, taps and macros)
     - 58% (run 007)

The outline is kept in ``flow/outline.mk``, generated once by
``scripts/outline.py`` from that synthesis.
