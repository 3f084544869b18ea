019: sustained stall run, measured
==================================

The specification asks for a sustained run in which ``out_tready`` is
dropped in random bursts on at least 30% of cycles, with every cell out
bit-exact and none lost. The bench's ``stall30`` run streams seven
wordlines (28,672 cells) while the decoder side draws random bursts: 6% of
the low bursts last 30 to 90 cycles and the rest 1 to 16, with high
stretches of 1 to 10 cycles. A sweep holds ``out_tready`` first. It keeps
it high until the first output transfer, then sends directed pulses of 1, 2
and 4 cycles at 18 offsets after a transfer, 54 in all, and hands back to
the bursts.

Until now ``FIGURE ready_low_pct`` counted every low cycle, pulses
included. The bench now keeps one entry a cycle of ``out_tready`` and of
who drove it, and the figure counts only the cycles held low by the random
bursts. The window is the cycles after the ``clk`` edge that takes the
first input beat, up to and including the edge that takes the last output
transfer. Every cycle in it counts in the denominator, including the 3,014
cycles that the sweep drove, so the share errs low. The total with the pulses is printed on its own line, and the run
still fails below 30% on the random share alone.

The run also fails unless every cell queued to the model came out exactly
once: the model's expected queue must be empty at the end, no unexpected
cell may appear, and the cells checked must equal the cells queued. Every
run prints the seeds of its three random sources. The bench derives the
traffic seed from the run's name, the ready and bus sources take it plus 7
and plus 13, and ``+seed=N`` replaces it (``make stall-run STALL_SEED=N`` in
the simulator).

Results
-------

On the RTL, ``signoff run signoff/cancan_sde.toml --only design,bench -j 4``
runs every bench run in Verilator:

.. code-block:: text

    PASS  design       14 of 14 items passed, 31 s
    PASS  bench        15 of 15 items passed, 312 s
    figures: bench_throughput_gcells=3.1865 bench_latency_cycles=15 bench_ready_low_pct=58.6

The simulator (``make stall-run``) prints the same stall lines for the
bench's own seed:

.. code-block:: text

    random sources: traffic seed 132989423324, ready seed 132989423331, bus seed 132989423337 (+seed=N sets the first, the others follow at +7 and +13)
    stall window: 24047 cycles, from the clk edge that takes the first input beat (not counted) to the edge that takes the last output transfer (counted)
    out_tready low from random bursts: 14091 cycles, 58.60%
    out_tready low from directed pulses: 126 cycles in 54 pulses, 0.52% (the sweep drove 3014 cycles of the window)
    FIGURE ready_low_pct 58.60
    out_tready low in total, bursts and pulses: 59.12%
    stall run: 28672 cells queued, 28672 checked in 9562 transfers, 0 left expected, 0 unexpected
    stall run: no cell lost or repeated

.. list-table::
   :header-rows: 1

   * - design, simulator
     - traffic seed
     - random share
     - total share
     - low bursts (mean, max)
     - high stretches (mean, max)
     - cells checked, transfers
   * - RTL, Verilator and the simulator
     - 132989423324
     - 58.60%
     - 59.12%
     - 1,260 (11.18, 87)
     - 1,261 (5.51, 10)
     - 28,672, 9,562
   * - RTL, the simulator
     - 2
     - 57.78%
     - 58.32%
     - 1,252 (10.88, 90)
     - 1,253 (5.54, 10)
     - 28,672, 9,562
   * - RTL, the simulator
     - 3
     - 58.22%
     - 58.74%
     - 1,266 (10.96, 88)
     - 1,266 (5.48, 10)
     - 28,672, 9,562
   * - run 022 synthesized netlist, Verilator, 4 starts
     - 132989423324
     - 58.60%
     - 59.12%
     - 1,260 (11.18, 87)
     - 1,261 (5.51, 10)
     - 28,672, 9,562
   * - run 022 final netlist (commit 45cf96e), Verilator, 4 starts
     - 132989423324
     - 58.60%
     - 59.12%
     - 1,260 (11.18, 87)
     - 1,261 (5.51, 10)
     - 28,672, 9,562

Lengths of the random bursts driven on the RTL with the bench's own seed,
in bins that end where the driver's draws end. A burst cut by the end of
the sweep or of the window counts with the length it had.

.. list-table::
   :header-rows: 1

   * - low burst, cycles
     - count
     - high stretch, cycles
     - count
   * - 1
     - 79
     - 1
     - 117
   * - 2
     - 68
     - 2
     - 132
   * - 3 to 4
     - 144
     - 3 to 4
     - 237
   * - 5 to 8
     - 324
     - 5 to 7
     - 412
   * - 9 to 16
     - 575
     - 8 to 10
     - 363
   * - 17 to 29
     - 0
     -
     -
   * - 30 to 60
     - 36
     -
     -
   * - 61 to 90
     - 34
     -
     -

On the netlists, the gatesim check of sign-off run 022 ran on the
synthesized netlist and the final routed netlist of the layout that the
flow builds at commit 45cf96e. It passed 22 of 22 items, every run from
three random starts and from all ones on both netlists. All eight stall
runs print the same seeds and the same lines as the RTL, histogram
included, with 28,672 cells checked, none left expected and none
unexpected. The workload gives 3.1865 Gcell/s and 15 cycles on every start
of both netlists.

Bad input
---------

``make stall-run-bad`` applies ``tests/cases/skid_drop_on_drain.patch`` to a
copy of the RTL. The skid then forgets the transfer in its second entry
when it drains from full without a push, which happens only under a stall.
The run must end in the bench's own FAIL with cells lost, and it does:

.. code-block:: text

    FAILED [stall30] at 17694000 ps: segment 0 cell 57 lane 0: expected e24 seen 977
    cells checked 25081, transfers 8365, failures 23547
    cells lost 3591, unexpected 0
    BENCH FAIL
    stall-run-bad: the stall run fails on the lost cells, as it must

The first lost transfer shifts every later cell against the model, so
mismatches follow at once, and the expected queue still holds 3,591 cells
when the run stops for lack of progress. ``make test`` runs this target.

Open
----

The window also counts cycles in which the engine has nothing to offer,
such as those of the run's first segment, which is only stored. Over the
21,033 cycles that the bursts drove, the random share would read 67.0%.

The figure in this tree's ``runs/signoff.csv`` and in the README (59.12,
59.1%) is still the old reading with the pulses included. Run 022 records
58.6, the random share alone. The README's description of ``make test``
does not yet name the new target. Neither the interface specification nor
the plan describes this figure, so neither changed. Coverage and mutants
were not run again. The stimulus of every run is unchanged, and the new
check can only fail more runs.
