043: Release run of 3.0
=======================

``signoff run signoff/cancan_sde_1200_compact.toml --release -j 7`` ran on
run 042's build, with the checkout brought to commit 42fa247, which holds
the derivative's record row. Nothing was rebuilt. It gave SIGNOFF PASS with
the record check 18 of 18, the release flag set and nothing open, in 34.7
minutes:

.. code-block:: text

    PASS  faults       14 of 14 items passed
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=39324 die_area_um2=28109 core_area_um2=27097
      cell_area_um2=6827.1 wire_length_um=3.8729e+05 power_mw=48.099
      period_ns=0.833 setup_slack_ns=0.023061 hold_slack_ns=0.012221
    SIGNOFF PASS cancan_sde_1200_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 3.0 is therefore the derivative's layout built from aa88862, with
its views from ``make compact-views``. CI on a clean clone of 42fa247 with
an empty HOME passed in 9.5 minutes. Its open items are in the README,
section Closed and open.
