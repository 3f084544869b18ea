030: release run of the 1.2 GHz grade (release 2.0)
===================================================

``signoff run signoff/cancan_sde_1200.toml --release -j 12`` ran on the
build of run 029, brought to commit 38b1513. That commit adds run 029's
record and the grade's figures in ``runs/signoff.csv`` to the commit that
run 029 built, and changes no input of the layout. The run took 36 minutes.

.. code-block:: text

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cancan_sde_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The report has ``release`` true and no check left out. Every recorded
figure equals run 029's: 3.5997 Gcell/s, 15 cycles, 58.6% ready low, setup
+29.3 ps at SS and hold +5.0 ps at FF at 833 ps, 47.5 mW, 38,950 cells
synthesized, 6,549.9 um2 of cells and 352,729 um of wire. All nine faults
of the configuration were caught again. Nothing is pending.

Release 2.0 is therefore the grade's layout built from 38b1513, with its
views from ``make grade-views``. Its open items are in the release notes
(Cancan-SDE release notes, section Release 2.0).
