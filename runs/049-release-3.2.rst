049: Release run of 3.2
=======================

``signoff run signoff/cancan_sde_1200_compact.toml --release -j 14`` ran in
a checkout of the project at commit a2a73eb, which holds release 3.2's
record row, on run 048's build from the clean checkout of 00a1d7b. Nothing
was rebuilt. It gave SIGNOFF PASS with the release flag set and nothing
open, in 52 minutes:

.. code-block:: text

    PASS  lock         3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       14 of 14 items passed
    PASS  record       18 of 18 items passed
    figures: ... synth_cells=39510 die_area_um2=28109 cell_area_um2=6850.6
      wire_length_um=3.9678e+05 power_mw=48.354 period_ns=0.833
      setup_slack_ns=0.025569 hold_slack_ns=0.01206
    SIGNOFF PASS cancan_sde_1200_compact: 30 passed; not applicable: frozen,
      antenna, rebuilt, levels

Static drop at the workload's 48.4 mW was 0.52% on VDD (3.63 mV) and 0.51%
on VSS (3.58 mV). The mutant survivor of run 048 was drawn again and stays
listed in the README. Release 3.2 is therefore the derivative's layout built
from 00a1d7b, with its views from ``make compact-views``.
