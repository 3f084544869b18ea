031: hold at FF on scan_in[0], sign-off against the flow's views
================================================================

Release 2.0 was signed off with hold +5.0 ps at FF on the path from
``scan_in[0]`` to the SI pin of ``g_lane[0].u_lane.u_lo.metric[1][3]``,
while the flow's timing report read +10.6 ps. We traced the gap on the
build of runs 029 and 030 (final DEF sha256 145ad4d2...), before setting the
production base's hold margin. The views were rebuilt in single sessions of
the router with ``scripts/hold_trace/path_report.tcl``, driven by
``tools/hold_trace_cases.sh`` (cases s0 to vfix below).

The path
--------

The path is the same in both modes: port ``scan_in[0]``, the input buffer
``input338`` (HB1xp67), the hold buffer ``hold5622`` (BUFx4), SI of the
flop, captured through the trunk, ``clk_tap_0``, a leaf and the metric clock
gate. Sign-off's report (shift and func at FF are the same):

.. code-block:: text

    0.1991 v input external delay      (early arrival of the reference register)
    0.2558   data arrival time
    0.2341 ^ ...metric[1][3]$_DFF_P_/CLK
    0.0080   clock uncertainty
    0.0087   library hold time
    0.0050   slack (MET)

The input budget counts from the register nearest the tree's mean arrival,
which the SDC picks when it is read (``base[20][4]``, mean 215.4 ps at FF).

The flow's +10.6 ps is not on this path: it is the least hold slack of
``scripts/timing.tcl``, on another SI pin, where sign-off reads +10.4 ps.
That script times ``scan_in[0]`` at +14.2 ps, and the routed ECO stage's
view at +6.6 ps, its own worst.

Cause
-----

.. list-table:: the path in each view (ps)
   :header-rows: 1

   * - view
     - reference register, early arrival
     - data
     - capture clock
     - slack
   * - sign-off parasitics, read before and after the SDC (s0)
     - at the mean, 199.1
     - 56.7
     - 234.2
     - +5.0
   * - flow extraction, reference held at sign-off's (vfix)
     - base[20][4], 195.4
     - 59.8
     - 230.0
     - +8.2
   * - timing script: SDC, then the flow's SPEF (f0)
     - g_bl[10].word[0], 201.4
     - 59.8
     - 230.0
     - +14.2
   * - ECO view: two corners, SDC, then its own extraction (e0)
     - ack_error, 193.8
     - 59.8
     - 230.0
     - +6.6

From sign-off's +5.0 ps to the timing script's +14.2 ps:

- +3.3 ps from the flow's extraction at FF. The input net carries 3.88 fF
  against 3.38 fF, which makes both buffers faster (+3.0 ps on the data),
  and the trunk wires see less coupling (+0.5 ps on the clock).
- +6.0 ps from the port reference. The timer times no wires before
  ``read_spef``, and both flow views read the SDC first, so the register at
  the "mean" arrival is picked on a tree without wires. The timing script
  picked one 6.7 ps late, the ECO view one 2.8 ps early (-1.7 ps).

Per-corner SPEF loading was ruled out: reading the SPEF once or with
``-corner`` for each corner gives the same slack to 0.1 fs, the fast corner
keeps its own clock delays in a two-corner session, and sign-off's three
SPEF files are byte-identical.

Fix and margin
--------------

The fault is in the views, so the views were fixed and the margin kept.

- ``scripts/timing.tcl`` reads the SPEF ahead of the SDC.
- The base's routed ECO stage (``spares/eco.tcl``) reads the SDC again after
  each extraction, and repairs hold to the flow's margin of 10 ps
  (``HOLD_SLACK_MARGIN``) in place of release 1.0's 5 ps.
- The base's SDC and Liberty views are written with the SPEF read first
  (``WIRES_FIRST=1`` in ``scripts/views.tcl``). Releases 1.0 to 2.0 keep
  their views as built.

With the reference fixed, what remains is the extraction. Over all 19,449
hold endpoints at FF the flow reads median +0.85 ps, 99.9th percentile
+6.3 ps and at most +8.0 ps more than sign-off. Below 20 ps of sign-off
slack the most is +3.5 ps. A margin of 10 ps therefore leaves at least 2 ps
at sign-off, and needs no increase once the view is right. Without the view
fix the margin would have to cover half the FF latency window as well, up to
14 ps on every port path.

Not established: how far the placement-time estimates are off where
``HOLD_SLACK_MARGIN`` acts, why the two extractions differ in capacitance
(resistance agrees within 2% on the nets compared), and the SS and TT
corners.
