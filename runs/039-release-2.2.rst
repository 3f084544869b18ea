039: release run of 2.2
=======================

``signoff run signoff/cancan_sde_1200_eco2.toml --release`` ran on the build
of run 038, with the checkout brought to 9f32c13, which adds ECO 2's
recorded figures and run records and changes no stage input. It took 23
minutes at twelve threads, alone on the machine.

.. code-block:: text

    PASS  frozen       3 of 3 items passed
    PASS  faults       10 of 10 items passed, 495 s
    PASS  record       18 of 18 items passed, 0 s
    figures: power_mw=47.643 period_ns=0.833 setup_slack_ns=0.020396 hold_slack_ns=0.011898 synth_cells=39324
    SIGNOFF PASS cancan_sde_1200_eco2: 31 passed; not applicable: antenna, rebuilt, levels

The report gives release true with nothing open and no check left out.
Every figure equals run 038's record, and the final DEF it judged has the
hash of run 037's and run 038's (``1a9668b9...``).
