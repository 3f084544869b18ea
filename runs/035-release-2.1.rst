035: release run of the production base (release 2.1)
======================================================

``signoff run signoff/cancan_sde_1200_spares.toml --release`` ran on the
build of run 034, brought to de17015 (the fault entries fixed and the
base's figures in ``runs/signoff.csv``). No stage was rebuilt: the layout
is the one of run 034, built from ee62399. It ran alone at 14 threads.

.. code-block:: text

    PASS  faults       11 of 11 items passed, 759 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cancan_sde_1200_spares: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The report gives ``release: true`` with nothing open. All eleven faults
are caught, the two RTL faults among them, and every recorded figure equals
run 034's. Release 2.1 is signed off.
