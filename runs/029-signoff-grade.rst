029: make signoff with the 1.2 GHz grade
========================================

``make signoff SIGNOFF_1200_ARGS=--record`` ran in a fresh clone with an
empty build folder. It rebuilt release 1.0 to GDS and views, made ECO 1 on
its database, built the grade from synthesis to GDS and views, ran the own
checks of all three with their bad inputs, and then the three sign-off
runs side by side at five threads each.

First pass, at d1fb125
----------------------

Everything passed up to the grade's Liberty check at SS, which failed on
one arc:

.. code-block:: text

    setup_rising       clk        rst_n                fall     328.6     319.9      +8.7  FAIL
    LIBERTY CHECK FAILED, SS: 1 of 1282 arcs outside 5.0 ps or not compared

A reset has no clock, and its flat figure is the period less the slack
less the early clock latency at each end. The check took the 200 paths
with the least slack, but the latency differs from end to end, so the
worst end need not be among them, and on this layout it was not. The model
was right. With every end searched (``scripts/liberty_check.tcl``, commit
1ccbb2f), the flat figure is 328.6 ps, equal to the model. Release 1.0's
and 1.1's views pass as before, and the shifted ``hready`` arc still fails.

Second pass, at 1ccbb2f
-----------------------

The same clone and build folder, brought to 1ccbb2f. The stages kept their
content and were not rebuilt, and every own check and sign-off run ran
again. The three runs took 61 to 67 minutes side by side.

.. code-block:: text

    SIGNOFF PASS cancan_sde: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cancan_sde_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS cancan_sde_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Release 1.0's and 1.1's record checks passed 18 of 18 unchanged, and
release 1.0's final DEF and netlist equal the release build's hashes
(``make release-1.0-unchanged``, with its bad input). The grade's figures
were written to ``runs/signoff.csv``. Its final DEF and netlist are equal
to run 028's layout, built from the same inputs at the same seven threads.

Figures of the grade
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - grade, run 029
     - release 1.0, run 022
   * - setup at SS, sign-off
     - +29.3 ps at 833 ps
     - +52.9 ps at 941 ps
   * - hold at FF and TT, sign-off
     - +5.0 ps (``scan_in[0]`` to an SI pin), +15.0 ps
     - +10.4 ps
   * - ``in_tvalid`` input path at SS
     - +32.6 ps
     - -53.4 ps when timed at 833 ps
   * - stall and broadcast slack at SS, hold at FF
     - ``run_q`` +128.6 ps, lane priors +102.1 ps, LLRCFG copies +232.9 ps;
       hold +10.9 ps at the least
     - +164.9, +124.5 ps at 941 ps
   * - skew, own script, SS late and early, FF
     - 72.3, 56.4, 39.4 ps
     - 75.5, 59.4, 40.7 ps
   * - sign-off clock slew at TT, port skew at SS
     - 36.5 ps, 15.8 ps
     - 41.0 ps (slew)
   * - power on the workload, TT
     - 47.5 mW (clock 3.6, leakage 1.2)
     - 42.3 mW
   * - static drop, SRAMs at 2.3 mW (at 2 mW for 1.0)
     - VDD 0.671%, VSS 0.816% (5.71 mV)
     - VDD 0.538%, VSS 0.626%
   * - SLVT, LVT of 43,446 cells
     - 6.3%, 13.8%
     - 0.4%, 2.6%
   * - cells synthesized, after routing, taps
     - 38,950, 43,446, 3,521
     - 39,907, 43,542, 3,521
   * - cell area, wire
     - 6,549.9 um2, 352,729 um
     - 6,561.8 um2, 355,236 um
   * - hold buffers (scan links, SRAM inputs, functional)
     - 1,444 (202, 885, 357), none outside the pin channels
     - 1,405 (170, 754, 481)
   * - bench
     - 3.5997 Gcell/s, 15 cycles, ready low 58.6%
     - 3.1865 Gcell/s, 15 cycles, 58.6%
   * - coverage, mutants
     - 96.1% lines, 95.8% branches; 30 of 30, 20 of 20
     - 95.6%, 95.2%; 100%, 100%
   * - DRC, LVS
     - 0 violations (58,831 markers of the rules that stock blocks also
       break), LVS passes
     - the same

The drop estimate in the plan was 0.71%. VSS reads 0.816%, under the
block's 1.0% share but above the estimate, although the grade's power
(47.5 mW) is 1.4% below the estimated 48.2 mW. The worst point is no longer
where release 1.0 had it: it lies at the north edge over the hub, at a
repair buffer at (136.8, 79.9) um under the input pins, so the drop did not
scale with the total power alone. The grid stays release 1.0's, with 0.18%
of the block's share left.

All nine faults of the grade's configuration were caught, among them the
SLVT share with 40% of the cells renamed, a pin one track off in the LEF,
a multicycle path from LLRCFG, a cut scan link and signals on M9.

The own checks that passed on the grade: the floorplan check with its bad
input, stall and broadcast slack with LLRCFG and its bad input, skew at SS
and FF, timing by mode and corner, the SLVT share with its bad input, the
Liberty checks at SS and FF, the LEF check, the LEF's 231 pins against
release 1.0's (``LEF PINS EQUAL``) with the pin one track off failing, the
scan shift through all eight chains of the routed netlist, the four-state
check on RTL and netlist, the sustained stall run (59.1% ready low, 28,672
cells, none lost or repeated), and equivalence of the placed and routed
netlists with the grade's RTL, x not taken as don't-care.

Not checked: the routed ECO stage's bad input (``make eco-bad``) runs on
release 1.0's stage only, whose script the grade shares.
