025: sign-off of release 1.0 and ECO 1 from a clean checkout
=============================================================

``make signoff SIGNOFF_ECO1_ARGS=--record`` ran on a clean clone of commit
e51acd1, with an empty HOME, 7 threads for each sign-off run, in 71 minutes.
It built release 1.0 from synthesis to GDS and views, then ECO 1 on that
database (run 024's run h, with the same figures to the cell), ran the own
checks of both with their bad inputs, and then both sign-off runs side by
side. Both passed.

.. code-block:: text

    SIGNOFF PASS cancan_sde: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cancan_sde_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Release 1.0's run passed its record check (18 of 18 figures equal to run
022's), so the release 1.0 scripts still build its database unchanged. The
ECO's run wrote its figures to ``runs/signoff.csv``; ``record`` had nothing
to compare with yet, which the release run (026) then does.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO 1
   * - setup at SS, func
     - +52.9 ps
     - +46.3 ps
   * - hold at FF, func and shift
     - +10.4 ps
     - +10.4 ps
   * - setup at SS, shift
     - +2,459.9 ps
     - +2,202.5 ps
   * - sign-off clock skew, clock slew
     - 66.4 ps, 41.0 ps
     - 67.0 ps, 41.0 ps
   * - power on the workload, IR drop
     - 42.28 mW, 0.626%
     - 42.35 mW, 0.626%
   * - placed cells, cell area
     - 43,542, 6,561.8 um2
     - 43,933, 6,601.2 um2
   * - wire length
     - 355,236 um
     - 361,772 um
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - bench: throughput, latency, ready low
     - 3.1865 Gcell/s, 15, 58.6%
     - 3.1865 Gcell/s, 15, 58.6%
   * - coverage lines, branches
     - 95.6%, 95.2%
     - 96.1%, 95.8%
   * - mutants, control mutants
     - 100%, 100%
     - 100%, 100%
   * - faults
     - 7 of 7
     - 6 of 6

The ECO's frozen check passed all 8 items against release 1.0's final
layout (ports, pins, pin order, outline, placement, clock tree, logic and
the exception list), with these figures against the targets set before the
first ECO run:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - ECO 1
   * - cells added
     - at most 900
     - 731
   * - cells removed
     - at most 800
     - 340
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets changed (ECO log)
     -
     - 1,229
   * - nets rerouted
     - at most 2,000
     - 1,871

642 of the rerouted nets were not changed by the ECO: the detailed router
moved their wires aside for the new ones.

Own checks
----------

The own checks of the ECO in the same run, from the log:

.. code-block:: text

    eco1-stall-slack-bad: the script refuses the multicycle path from LLRCFG, as it must
    LIBERTY CHECK PASSED, SS: 0 of 1282 arcs outside 5.0 ps or not compared
    LIBERTY CHECK PASSED, FF: 0 of 1282 arcs outside 5.0 ps or not compared
    LEF CHECK PASSED: 229 signal pins, 2 supply pins, obstructions on M1 to M7, 0 faults
    LEF PINS EQUAL: 231 pins with the same order, direction, use, layers and shapes
    eco1-lef-pins-bad: the comparison fails on the moved pin alone, as it must
    SCAN SHIFT PASS
    XCHECK PASS
    Verdict: EQUIVALENT (exit 0)
    eco1-mutants: 10 of 10 killed
    eco1-mutants-bad: the equivalent change survives and the check fails, as it must
    late  arrival   333.6 to   409.4 ps, skew  75.8 ps (met)

Release 1.0's own checks passed as in run 022 (skew 75.5 ps late at SS,
floorplan, views, scan shift, reset check, equivalence, and the ECO stage's,
hold count's and stall run's bad inputs).

Not checked here: the ECO's figures against a record, which run 026 does.
The SRAM figures remain estimates on typical-only views.
