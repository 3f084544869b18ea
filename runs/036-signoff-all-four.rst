036: make signoff with all four configurations
=============================================

``make signoff`` ran in a fresh clone of 5fe5b85 with an empty build folder
and an empty HOME. HEAD (1e26451) differs from it only in ``ci.mk`` (the groups of
own checks serialized under ``make -j``) and the README, neither an input of
any stage. It rebuilt release 1.0 to GDS and views, made ECO 1 on its
database, built the grade and the production base from synthesis to GDS and
views, ran the own checks of all four with their bad inputs, and then the
four sign-off runs side by side at three threads each: 76.7 minutes in all.

A first try, ``make -j 2 signoff``, stopped in 39 s: two of the recursive
makes of the own checks built release 1.0's floorplan at once, and one
found no ``1_synth.odb``. ``ci.mk`` now runs those groups one after the
other (``.NOTPARALLEL``); the four sign-off runs still go side by side.

.. code-block:: text

    SIGNOFF FAIL cancan_sde (not signed off): 29 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cancan_sde_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS cancan_sde_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cancan_sde_1200_spares: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.0's ``routing`` check ended in an error, not a miss: one of its
router tiles was killed by the kernel for memory (``openroad exited with
-9``; the kernel log shows the out-of-memory kill of a 7.1 GB process),
while the four runs' routing checks overlapped on the 47 GB machine. Run
034 ran the same four side by side without it. Its sign-off was run again
alone on the same build (``make signoff-run SIGNOFF_CORES=12``, 18.8
minutes):

.. code-block:: text

    PASS  routing      6 of 6 items passed, 558 s
    PASS  faults       7 of 7 items passed, 388 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cancan_sde: 30 passed; not applicable: frozen, antenna, rebuilt, levels

All four configurations pass, each with its record check: every figure of
releases 1.0, 1.1, 2.0 and the base equals its record (runs 022, 025, 029
and 034). The own checks passed, each bad input failing as it must;
release 1.0's and release 2.0's final DEF and netlist equal their release
builds' hashes (``make release-1.0-unchanged``, ``make
release-2.0-unchanged``). The base's final files:

.. code-block:: text

    b617059cdd402e4e495a195b11e639be685bf2638dec682c6548d5fb3de1fb62  6_final.def
    e2d4cbba094b40f36fd7fffa890e6f97458c00cb6d6a8c57abfcd47763779613  6_final.v

What is open from it: four sign-off runs side by side at three threads
each can exceed this machine's memory when their routing checks overlap.
A run that ends so is run again alone with ``make signoff-run``,
``signoff-run-eco1``, ``signoff-run-1200`` or ``signoff-run-spares``; the
number side by side was not lowered, since run 034 passed at four.
