010: whole sign-off run on the final layout
===========================================

``signoff run signoff/cancan_sde.toml --record -j 8`` on the layout that
``make final`` built from RTL commit a7e5c02 with the flow of commit
4eea746 (the run 007 flow, with scan stitching now connecting the supplies of
its own gates at once). Both modes, SS, TT and FF, extracted wires. It took
38 minutes and recorded its figures in ``runs/signoff.csv``.

.. code-block:: text

    PASS  slack        42 of 42 items passed
    PASS  crossings    9 of 9 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS cancan_sde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, func, SS (out_tready to the skid)
     - +67.0 ps
     - 0
   * - hold slack, FF (both modes)
     - +10.4 ps
     - 0
   * - setup slack, shift, SS
     - +2,384.8 ps
     - 0
   * - clock skew (sign-off's figure), clock slew
     - 45.9 ps, 34.4 ps
     -
   * - skew of every register and SRAM clock pin on clk (``make skew``)
     - 64.3 ps late, 44.8 ps early at SS; 31.2 ps at FF
     - 80 ps
   * - port-register skew
     - 12.2 ps
     -
   * - static IR drop, VDD and VSS
     - 0.485%, 0.536% (3.75 mV)
     - 3%
   * - power on the workload, SRAMs at 2 mW each
     - 42.6 mW (macros 28.5, clock 2.9, leakage 1.2)
     -
   * - router violations, DRC markers judged
     - 0, 0
     - 0
   * - placed cells, utilization
     - 46,682, 58.0%
     -

The setup slack is 24 ps better than in the first passing run on the run
007 layout (+42.8 ps), because the layout was built again after the scan
stitching change; the worst path moved from a lane to ``out_tready``.

Not judged: the DRC deck ran on 74 of the die's 369 windows, and 66,974
markers lie in 16 rules that stock blocks break too. The SRAMs are black
boxes with typical-only views, so every figure through them is an estimate.
The two reset-assertion crossings are accepted on their written reason and
not verified.
