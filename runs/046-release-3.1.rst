046: Release run of 3.1
=======================

``signoff run signoff/cancan_sde_1200_compact.toml --release -j 14`` ran in
the project's checkout at commit 1df6714, which holds release 3.1's record
row, on run 045's build from the clean checkout of ebd85bf. Nothing was
rebuilt. It gave SIGNOFF PASS with the release flag set and nothing open,
in 43 minutes:

.. code-block:: text

    PASS  lock         3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       14 of 14 items passed
    PASS  record       18 of 18 items passed
    figures: ... synth_cells=39502 die_area_um2=28109 cell_area_um2=6871.2
      wire_length_um=4.0429e+05 power_mw=48.388 period_ns=0.833
      setup_slack_ns=0.020859 hold_slack_ns=0.01192
    SIGNOFF PASS cancan_sde_1200_compact: 30 passed; not applicable: frozen,
      antenna, rebuilt, levels

Static drop at the workload's 48.4 mW was 0.51% on VDD (3.55 mV) and 0.51%
on VSS (3.58 mV). The mutant survivor of run 045 was drawn again and stays
listed in the README. Release 3.1 is therefore the derivative's layout built
from ebd85bf, with its views from ``make compact-views``.
