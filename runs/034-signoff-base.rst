034: make signoff with the production base
==========================================

``make signoff SIGNOFF_SPARES_ARGS=--record`` ran in a fresh clone of
ee62399 with an empty build folder and an empty HOME. It rebuilt release
1.0 to GDS and views, made ECO 1 on its database, built the grade and the
production base from synthesis to GDS and views, ran the own checks of all
four with their bad inputs, and then the four sign-off runs side by side at
three threads each (about two hours for the runs, sharing the machine with
a CI run and the rehearsal).

.. code-block:: text

    SIGNOFF PASS cancan_sde: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cancan_sde_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS cancan_sde_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL cancan_sde_1200_spares (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

The records of releases 1.0, 1.1 and 2.0 passed unchanged, and release
1.0's and release 2.0's final DEF and netlist equal their release builds'
hashes (``make release-1.0-unchanged``, ``make release-2.0-unchanged``,
each with its bad input). The base's final DEF and netlist equal build d
of run 032.

The base failed ``faults`` on two of its eleven entries:

.. code-block:: text

    error skid_without_reset: the fault's build failed ...: make[2]: *** No rule to make target 'spares-sources'.

The two RTL faults were copied from the grade's configuration with every
``grade-`` target renamed, but the base has no sources of its own: it reads
the grade's patched sources. Their build is now ``make grade-sources``
(de17015). Every other check passed, and the base's figures were written to
``runs/signoff.csv``. The release run on the same build (run 035) runs
every check again, faults and record included.

Figures of the base
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - base, run 034
     - release 2.0, run 029
   * - setup at SS, sign-off
     - +20.4 ps (``in_tuser[0]`` into the input stage)
     - +29.3 ps
   * - hold at FF and TT, sign-off
     - +11.9 ps, +19.1 ps
     - +5.0 ps, +15.0 ps
   * - stall and broadcast slack at SS, least hold at FF
     - ``run_q`` +153.6 ps, lane priors +77.3 ps, LLRCFG copies +180.6 ps;
       +12.9 ps
     - +128.6, +102.1, +232.9 ps; +10.9 ps
   * - skew, own script, SS late and early, FF
     - 74.5, 59.9, 45.8 ps
     - 72.3, 56.4, 39.4 ps
   * - power on the workload, TT (clock, leakage)
     - 47.7 mW (3.5, 1.2)
     - 47.5 mW (3.6, 1.2)
   * - static drop, SRAMs at 2.3 mW
     - VDD 0.647%, VSS 0.799% (5.59 mV)
     - VDD 0.671%, VSS 0.816% (5.71 mV)
   * - cells after routing, spares, taps
     - 45,139, 1,496 in 88 clusters, 3,521
     - 43,446, none, 3,521
   * - SLVT and LVT share
     - 3.2%, 15.0% (the LVT spares included)
     - 6.3%, 13.8%
   * - hold buffers (scan, SRAM inputs, functional)
     - 1,498 (269, 704, 525)
     - 1,444 (202, 885, 357)
   * - bench, coverage, mutants
     - 3.5997 Gcell/s, 15 cycles, 58.6%; 96.1% and 95.8%; 100% and 100%
     - the same

The own checks on the base, all passing: spare check on the placed and
routed base and its two bad inputs, floorplan check and its bad input,
stall and broadcast slack and the multicycle bad input, skew, timing by
mode and corner, SLVT share and its bad input, views with their Liberty
(0 of 1,282 arcs off at SS and FF) and LEF checks, LEF pins against
release 1.0's and the one-track bad input, scan shift through all eight
chains (8,888 flops, 176 of them spares), the four-state check, the
sustained stall run (28,672 cells, none lost, 58.6% from the random
bursts) and equivalence of the netlists after detailed placement and
after routing with the grade's RTL.

The drop came out 0.02% lower than release 2.0's at about the same power,
with the worst points again at the hub's north edge (VDD at x = 138 um).
