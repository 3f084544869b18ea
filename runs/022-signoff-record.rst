022: make signoff from a clean checkout, recorded
==================================================

A fresh clone of commit 45cf96e with an empty build folder ran
``make signoff SIGNOFF_ARGS=--record`` with the thread count pinned at 8.
Every stage ran from synthesis to GDS and views, then every own check, then
the whole sign-off run with the project's seven faults planted. It took
3,135 s, 52 minutes, of which the flow and the own checks took about 6 and
the faults 7. Its final layout is byte-identical to the one the main build
folder made from the same commit (6_final.def and 6_final.v compared), so
the flow repeats exactly at a fixed thread count.

.. code-block:: text

    FLOORPLAN CHECK PASS: 0 failed
    SKEW MET                      (SS, FF)
    LIBERTY CHECK PASSED, SS: 0 of 1282 arcs outside 5.0 ps or not compared
    LIBERTY CHECK PASSED, FF: 0 of 1282 arcs outside 5.0 ps or not compared
    LEF CHECK PASSED: 229 signal pins, 2 supply pins, obstructions on M1 to M7, 0 faults
    XCHECK PASS                   (RTL, final netlist)
    SCAN SHIFT PASS
    Verdict: EQUIVALENT (exit 0)  (routed netlist against the RTL, x free)

    PASS  slack        42 of 42 items passed, 320 s
    PASS  clocks       16 of 16 items passed, 956 s
    PASS  gatesim      22 of 22 items passed, 2087 s
    PASS  power        4 of 4 items passed, 2145 s
    PASS  drc          3 of 3 items passed, 2299 s
    PASS  ir           2 of 2 items passed, 2330 s
    PASS  faults       7 of 7 items passed, 425 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cancan_sde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The figures were recorded because this milestone's changes moved them
beyond the record check's 2%: the flow's view without ``scan_en`` and the
hub's defined reads (run 011: setup slack and wire length), and then the
scan re-stitch, the SRAM and staging clocks, the lighter grid and the port
buffers (runs 012, 013, 017, 021: cell area, power, setup slack). The stall
figure moved because the bench now reports the random bursts alone (run
019).

.. list-table::
   :header-rows: 1

   * - figure
     - run 010
     - run 022
   * - setup slack, func, SS
     - +67.0 ps
     - +52.9 ps (``in_tvalid`` to the input register)
   * - hold slack, FF, both modes
     - +10.4 ps
     - +10.4 ps
   * - setup slack, shift, SS
     - +2,384.8 ps
     - +2,459.9 ps
   * - clock skew (sign-off's figure), clock slew at TT
     - 45.9 ps, 34.4 ps
     - 66.4 ps, 41.0 ps
   * - skew over every register and SRAM of clk (``make skew``)
     - 64.3 ps late, 44.8 ps early at SS
     - 75.5 ps late, 59.4 ps early at SS; 40.7 ps at FF
   * - static IR drop, VDD and VSS
     - 0.485%, 0.536%
     - 0.538%, 0.626% (4.38 mV)
   * - power on the workload
     - 42.6 mW
     - 42.3 mW (SRAMs 28.5, clock 2.9, leakage 1.2)
   * - hold buffers, scan / SRAM / functional
     - 1,648 / 1,716 / 429
     - 170 / 754 / 481
   * - cells after routing, without taps; synthesized
     - 46,682; 39,257
     - 43,542; 39,907
   * - cell area (sign-off's figure), wire length
     - 6,863 um2, 350,017 um
     - 6,562 um2, 355,236 um
   * - bench: throughput, latency, ready low
     - 3.1865, 15, 59.12% (with pulses)
     - 3.1865, 15, 58.6% (random bursts alone)
   * - coverage, mutants
     - 95.5% / 95.2%, 100% / 100%
     - 95.6% / 95.2%, 100% / 100%

Sign-off's own skew figure rose from 45.9 to 66.4 ps because the SRAM clocks
are now pulled early and the staging registers late on purpose (run 013);
setup slack lost 14 ps against run 010 for the same reason, and the worst
path is now an input path. The drop rose with the lighter grid and stays
within the block's 1.0% line (run 017).

Not judged, as in run 010: the DRC deck ran on 74 of the die's 369 windows,
and 59,504 markers lie in 15 rules that stock blocks break too. The SRAMs are
black boxes with typical-only views, so every figure through them is an
estimate. The two reset-assertion crossings are accepted on their written
reason and not verified.
