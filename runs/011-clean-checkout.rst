011: make signoff from a clean checkout
=======================================

A fresh clone of commit 80485e1 with an empty build folder ran
``make signoff`` with the thread count pinned at 8 (flow and sign-off
alike). Every stage ran from synthesis to GDS and views, then the whole
sign-off run. It took 2,392 s, 40 minutes, nearly all of it in the sign-off
command; the flow itself took under 5 minutes.

The commit carries two changes since run 010: the hub's role-indexed reads
give zero for the unused index (run 016), and the flow's view with scan
free leaves ``scan_en`` out of timing (run 014). The flow scripts are those
of run 010.

.. code-block:: text

    PASS  slack        42 of 42 items passed, 278 s
    PASS  power        4 of 4 items passed, 1809 s
    PASS  gatesim      22 of 22 items passed, 1899 s
    PASS  ir           2 of 2 items passed, 2022 s
    FAIL  record       16 of 18 items passed, 0 s
            fail setup_slack_ns: 0.11334, recorded as 0.066974 (within 0.0188)
            fail wire_length_um: 3.6425e+05, recorded as 3.5002e+05 (within 7e+03)
    SIGNOFF FAIL cancan_sde (not signed off): 28 passed; failed: record;
      not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the design passed. Only ``record`` failed, on two figures
that the two changes moved, so this is a difference with a known cause and
not a fault of the flow.

.. list-table::
   :header-rows: 1

   * - figure
     - run 010 (recorded)
     - run 011
   * - setup slack, SS
     - +67.0 ps
     - +113.3 ps
   * - hold slack, FF
     - +10.4 ps
     - +10.1 ps
   * - wire length
     - 350,017 um
     - 364,250 um
   * - synthesized cells (sign-off's count)
     - 39,257
     - 39,907
   * - cell area
     - 6,863 um2
     - 6,798 um2
   * - power on the workload
     - 42.56 mW
     - 42.56 mW
   * - IR drop, VDD and VSS
     - 0.485%, 0.536%
     - 0.457%, 0.520%
   * - throughput, latency, ready low
     - 3.1865, 15, 59.12
     - 3.1865, 15, 59.12

The setup slack grew by 46 ps because the flow no longer repairs paths from
``scan_en``, which no mode times, and spends its repair on the functional
paths instead. Synthesis gives 650 more cells than for run 010, and the
wire length grew with them; run 016 shows the same count from the hub change
alone, but where in the netlist the cells went was not traced. The two
effects were not separated by a run of their own.

The figures were not recorded from this run, since the layout was about to
change again (scan re-stitching, SRAM clocking, the power grid). In this
commit ``make signoff`` ran the sign-off command before the own checks, so
the own checks did not run after the record failure; they run first since.
