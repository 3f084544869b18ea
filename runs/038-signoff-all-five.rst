038: make signoff from a clean checkout, all five levels in one go
==================================================================

``make signoff SIGNOFF_ECO2_ARGS=--record`` ran in a fresh clone of commit
32d0b02 with an empty build folder. It built release 1.0 to GDS and views,
made ECO 1 on its database, built the 1.2 GHz grade and its production base
from synthesis to GDS and views, checked release 2.1's final DEF and
netlist against the release build's hashes, made ECO 2 on the base's
routed database, ran every own check of the five levels with its bad
input, and then ran sign-off on the five configurations. Nothing was run
again.

Schedule and memory
-------------------

Run 036 lost a routing check to memory with four sign-offs side by side on
the machine's 47 GB (design review, row D2). ``make signoff`` now runs the
five three at a time, each with five threads, a run starting when one ends,
under a sampler of the memory in use (``scripts/memory_peak.sh``, every
5 s):

.. list-table::
   :header-rows: 1

   * - part
     - from
     - to
     - minutes
   * - stages and own checks of the five levels, one group after the other
     - 20:54
     - 21:09
     - 15
   * - ECO 2, the base and the grade side by side
     - 21:09
     - 21:48 to 21:51
     - 39 to 42
   * - ECO 1 and release 1.0, each started as one of the first three ended
     - 21:48
     - 22:25 to 22:28
     - 37 to 39
   * - whole run
     -
     -
     - 93.9 (5,634 s)

.. code-block:: text

    memory in use: peak 35.6 GiB at 902 s of 4737 s

The peak fell in the first three runs' routing checks, with 11 GB to spare.
The second wave stayed under 25 GB. Each routing check took 15 to 26
minutes at five threads, against about 9 at twelve.

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS cancan_sde: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cancan_sde_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS cancan_sde_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cancan_sde_1200_spares: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cancan_sde_1200_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

The record checks of releases 1.0, 1.1, 2.0 and 2.1 passed with 18 of 18
figures each. ECO 2's run wrote its 16 figures to ``runs/signoff.csv``. Its
``frozen`` check counted 0 cells added, removed, resized or moved and 23
nets rerouted (goal at most 60), and its ``faults`` check passed 10 of 10.

.. code-block:: text

    PASS  frozen       3 of 3 items passed, 178 s
    PASS  equiv        6 of 6 items passed, 202 s
    PASS  slack        42 of 42 items passed, 404 s
    PASS  rtl          6 of 6 items passed, 766 s
    PASS  routing      6 of 6 items passed, 902 s
    PASS  clocks       16 of 16 items passed
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       10 of 10 items passed, 558 s
    figures: power_mw=47.643 setup_slack_ns=0.020396 hold_slack_ns=0.011898 synth_cells=39324

Release 1.0's, 2.0's and 2.1's final DEF and netlist equal their release
builds' hashes (``make release-1.0-unchanged``, ``release-2.0-unchanged``,
``release-2.1-unchanged``, each with its bad input failing). ECO 2's final
DEF and netlist equal those of the ECO built in the working build folder
(run 037), so the ECO repeats exactly. The four-state check, which now also
reads CTRL, STATUS and LLRCFG over the bus after reset, passed on the RTL
and the final netlist of all five levels.

The clone's CI run (``.ci/run`` with an empty HOME, on the same commit,
while the stages of this run were being built) was green in 538 s.
