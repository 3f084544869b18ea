045: Sign-off of release 3.1 from a clean checkout
==================================================

A clean clone of commit ebd85bf, with an empty build folder, ran
``make signoff-checks-compact`` and then
``signoff run signoff/cancan_sde_1200_compact.toml --record -j 7``. The
checks took 10 minutes: release 2.1's base and its views (for the LEF
comparison), the derivative's flow to GDS and views, the sources against
release 2.2's with the mend, the reset tests and mutants, release 3.0
rebuilt equal to its hashes, and every own check with its bad input.
Sign-off took 73 minutes, part of it beside a CI run, and passed with the
figures written to ``runs/signoff.csv``:

.. code-block:: text

    PASS  crossings    9 of 9 items passed
    PASS  slack        42 of 42 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 106 (control): cancan_host_ahb.sv:178: u_host.u_ahb.u_core_sync.q
            stuck at 0 as the condition of 'state <= ERROR_FIRST;'
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=39502 die_area_um2=28109 cell_area_um2=6871.2
      wire_length_um=4.0429e+05 power_mw=48.388 period_ns=0.833
      setup_slack_ns=0.020859 hold_slack_ns=0.01192
    SIGNOFF PASS cancan_sde_1200_compact: 28 passed; not applicable: lock,
      frozen, antenna, rebuilt, levels, record

The lock check has nothing to compare in a clone outside the project's
home; the release run (046) runs it. The flow repeated the first layout of
run 044 exactly: its routed ECO ended at setup +22.5 ps and hold +12.5 ps
with 0 router violations, as before.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (run 042)
     - release 3.1
   * - setup at SS, hold at FF
     - +23.1 ps, +12.2 ps
     - +20.9 ps, +11.9 ps
   * - power, TT workload
     - 48.1 mW
     - 48.4 mW
   * - wire
     - 387.3 mm
     - 404.3 mm
   * - cells synthesized, after routing
     - 39,324; 45,989
     - 39,502; 46,093
   * - coverage, lines and branches; mutants, all and control
     - 96.1%, 95.8%; 100%, 100%
     - 95.6%, 94.9%; 100%, 95%

The mutant that survived leaves out the core-reset test of the ISSUE state.
The access then raises ``req`` for one cycle and ends with ERROR one cycle
later, since WAIT sees the reset and the locked core makes nothing. No test
measures the cycle in which that ERROR begins, so the mutant stays a listed
survivor. The wire grew by 4% with the new layout, and the power by 0.3 mW.
