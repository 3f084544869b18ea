026: release run of ECO 1 (release 1.1)
=======================================

``signoff run signoff/cancan_sde_eco1.toml --release`` ran on the clean
checkout of run 025, brought to commit 8728215 (which adds the run 025
record and ``runs/signoff.csv`` to e51acd1 and changes no input of either
database), on run 025's build, with 12 threads, in 41 minutes.

.. code-block:: text

    PASS  frozen       8 of 8 items passed, 278 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       6 of 6 items passed, 396 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cancan_sde_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The release bars held with nothing open: no pending row exists, every
figure equals run 025's record (setup +46.3 ps at SS, hold +10.4 ps at FF,
42.35 mW, 731 cells added, 340 removed, 1,871 nets rerouted), and the six
planted faults of the own checks were each caught.

Not run here: release 1.0's configuration, which run 025 passed with its
record unchanged and run 023 released.
