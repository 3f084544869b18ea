048: Sign-off of release 3.2 from a clean checkout
==================================================

A clean clone of commit 00a1d7b, with an empty build folder, ran
``make signoff-checks-compact`` and then
``signoff run signoff/cancan_sde_1200_compact.toml --record -j 7``. The
checks took 13.5 minutes: release 2.1's base and its views, the
derivative's flow to GDS and views, the sources against release 2.2's with
both mends, the reset tests, the unlock sweep failing on release 3.1's RTL,
the mutants (11 of 11 and 1 of 1 killed), releases 3.0 and 3.1 rebuilt
equal to their hashes, and every own check with its bad input. Sign-off
took 68 minutes, part of it beside a CI run, and passed with the figures
written to ``runs/signoff.csv``:

.. code-block:: text

    PASS  crossings    9 of 9 items passed
    PASS  slack        42 of 42 items passed
            setup/func/SS 0.025569 ns, in_tvalid to u_input.tag_q[0][2]$_DFFE_PP_/D
    PASS  coverage     3 of 3 items passed (lines 96.1%, branches 95.3%)
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 106 (control): cancan_host_ahb.sv:180: u_host.u_ahb.u_core_sync.q
            stuck at 0 as the condition of 'state <= ERROR_FIRST;', in the logic of u_host.u_ahb.req_unlock
    PASS  ir           2 of 2 items passed (VDD 0.518%, VSS 0.512%)
    PASS  drc          3 of 3 items passed
    PASS  faults       14 of 14 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=39510 die_area_um2=28109 cell_area_um2=6850.6
      wire_length_um=3.9678e+05 power_mw=48.354 period_ns=0.833
      setup_slack_ns=0.025569 hold_slack_ns=0.01206
    SIGNOFF PASS cancan_sde_1200_compact: 28 passed; not applicable: lock,
      frozen, antenna, rebuilt, levels, record

The lock check has nothing to compare in a clone outside the project's
home; the release run (049) runs it. The flow repeated the second layout of
run 047 exactly (routed ECO at setup +25.0 ps and hold +12.4 ps, 0 router
violations, 5 global-route edges over). The sign-off's mutant draw keeps
release 3.1's one control survivor, the core-reset test of the ISSUE state
stuck at 0, which the draw now names in the logic of ``req_unlock`` since
ISSUE also clears that bit.

The own checks' figures on the same build: skew at SS 71.2 ps late and
52.8 ps early, 43.2 ps at FF; shift mode +2,453.9 ps setup at SS and
+12.4 ps hold at FF; stall and broadcast slack at SS ``run_q`` +147.9 ps,
lane priors +70.9 ps, tables +147.9 ps, LLRCFG copies +151.6 ps, least hold
at FF +14.8 ps; SLVT 2.3% (1,074 of 45,775 cells), LVT 11.7%; utilization
67.5% with every region at or below release 2.1's densest (54.1%); the
stall run with ``out_tready`` low 58.6% of cycles and no cell lost or
repeated; routed spare check passing with 1.4 um of least reach slack.
Release 2.1's base, built in the same clone with the changed spare scripts
(its option unset), still equals its release hashes
(``make release-2.1-unchanged``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1 (run 045)
     - release 3.2
   * - setup at SS, hold at FF
     - +20.9 ps, +11.9 ps
     - +25.6 ps, +12.1 ps
   * - power, TT workload
     - 48.4 mW
     - 48.4 mW
   * - wire
     - 404.3 mm
     - 396.8 mm
   * - cells synthesized, after routing
     - 39,502; 46,093
     - 39,510; 45,775
   * - coverage, lines and branches; mutants, all and control
     - 95.6%, 94.9%; 100%, 95%
     - 96.1%, 95.3%; 100%, 95%

Not run here: the lock check (in run 049), and the other five levels, whose
sources, settings and configurations are unchanged since run 042.
