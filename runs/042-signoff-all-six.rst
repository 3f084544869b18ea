042: make signoff from a clean checkout, all six levels in one go
=================================================================

``make signoff SIGNOFF_COMPACT_ARGS=--record`` ran in a fresh clone of
commit aa88862 with an empty build folder. It built release 1.0 to GDS and
views, made ECO 1 on its database, built the 1.2 GHz grade and its
production base, checked release 2.1's final DEF and netlist against the
release build's hashes, made ECO 2 on the base, built the compact
derivative from its sources to GDS and views, ran every own check of the
six levels with its bad input, and then ran sign-off on the six
configurations. Nothing was run again.

Releases 1.0, 2.0 and 2.1 rebuilt equal to their release hashes, although
the scan restitch script that their clock tree stage reads had gained the
derivative's chain-end setting (``make release-1.0-unchanged``,
``release-2.0-unchanged`` and ``release-2.1-unchanged``, each with its bad
input). The derivative's netlist equals the one of runs 040 and 041, and
its DEF differs only in the writer's first line.

Schedule and memory
-------------------

The six runs went three at a time, each with five threads, a run starting
when one ended (design review, row C6), under the memory sampler:

.. list-table::
   :header-rows: 1

   * - part
     - from
     - to
     - minutes
   * - stages and own checks of the six levels, one group after the other
     - 03:49
     - 04:14
     - 24.1
   * - sign-off of ``cancan_sde_1200_compact`` (``--record``), ``cancan_sde_1200_eco2`` and ``cancan_sde_1200_spares``
     - 04:14
     - 04:55
     - 41
   * - sign-off of ``cancan_sde``, ``cancan_sde_1200`` and ``cancan_sde_eco1``, each as a slot came free
     - 04:55
     - 05:36
     - 41
   * - whole run
     - 03:49
     - 05:36
     - 106.2

.. code-block:: text

    memory in use: peak 35.3 GiB at 260 s of 4921 s
    rc=0 wall=6369s

Results
-------

.. code-block:: text

    SIGNOFF PASS cancan_sde_1200_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS cancan_sde_1200_spares: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cancan_sde_1200_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS cancan_sde: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cancan_sde_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cancan_sde_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The record checks of releases 1.0 to 2.2 passed unchanged (18 of 18 each).
The derivative's run wrote its 16 figures to ``runs/signoff.csv`` (commit
42fa247), equal to run 041's: setup +23.1 ps at SS, hold +12.2 ps at FF,
48.1 mW, 28,108.8 um2 of die against the goal of 28,110.
