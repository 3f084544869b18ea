041: Sign-off of the compact derivative alone, and its own checks
=================================================================

The derivative's routed layout of run 040 (commit d36cde9) went through
``signoff run signoff/cancan_sde_1200_compact.toml -j 7`` and
``make compact-own-checks`` on the same build before ``make signoff`` from a
clean checkout. Sign-off passed every check but the record, which had no
row for the new level yet and is written in run 042:

.. code-block:: text

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  faults       14 of 14 items passed
    PASS  goals        5 of 5 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for cancan_sde_1200_compact
    figures: ... synth_cells=39324 die_area_um2=28109 core_area_um2=27097
      cell_area_um2=6827.1 wire_length_um=3.8729e+05 power_mw=48.099
      period_ns=0.833 setup_slack_ns=0.023061 hold_slack_ns=0.012221

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (run 034)
     - release 3.0
   * - setup at SS, hold at FF (sign-off)
     - +20.4 ps, +11.9 ps
     - +23.1 ps, +12.2 ps
   * - static drop, VDD and VSS
     - 0.647%, 0.799%
     - 0.50%, 0.51% (3.56 mV)
   * - power (TT, workload)
     - 47.7 mW
     - 48.1 mW
   * - wire
     - 357.8 mm
     - 387.3 mm
   * - skew at SS, late and early; at FF (own script)
     - 74.5, 59.9 ps; 45.8 ps
     - 61.6, 43.6 ps; 37.4 ps
   * - SLVT share
     - 3.2%
     - 2.7% (1,242 of 45,989)

The drop came out well under the estimate of 0.85%. On release 2.1 the
worst point lay at the top of the hub's input channel, at y 79.4 um, in the
15.9 um of core above the highest M8 strap. In the slot the same eight M8
straps cover the core up to 4.2 um from its top.

Own checks
----------

Every own check of the derivative passed, and every bad input failed on the
line it must (``make compact-own-checks``, ``compact-sources-equal`` and
``compact-sources-equal-bad``):

.. code-block:: text

    FLOORPLAN CHECK PASS: 0 failed
    FAIL  die height 261.00 rows of 0.270 um (CANCAN_SLOT_ROWS 260)
    REGION CHECK PASS: every region at or below 54.1%, utilization 67.4%
    REGION CHECK FAIL: lane0_channel density 54.9% above the base's highest, 54.1% in hub_channel_0
    group         regs  worst register                                         setup_SS  hold_SS setup_FF  hold_FF
    stall            1  setup u_skid.run_q$_SDFF_PP1_                             140.7     45.5    451.1     21.0
    lane_prior     144  setup g_lane[1].u_lane.transport_prior[31]$_DFF_P_         63.6    111.8    426.8     44.0
    func SS setup extracted: WNS 20.8 ps, TNS 0.0 ps
    func FF hold extracted: WNS 12.7 ps, TNS 0.0 ps
    VT SHARE PASS: SLVT 2.7% of cells, 32% at most
    LIBERTY CHECK PASSED, SS: 0 of 1282 arcs outside 5.0 ps or not compared
    stall run: no cell lost or repeated

The tables, which source the broadcast to the lane fronts, keep +123.8 ps
(lo table) to +307.8 ps (prior table) of setup at SS, against +46.4 to
+247.4 ps on release 2.1, where the up table's worst path ran to
``scan_out[2]``. The LEF check against release 2.1 (``make
compact-lef-pins``) passed for all 229 signal pins and both supply nets, and
failed on ``in_tvalid`` one track east and on ``hready`` and ``hsel``
swapped.

One check ran as a side effect: the change to the shared scan restitch
script made ``make`` rebuild release 2.1 from its clock tree on, and its
final DEF and netlist still equal the release build's
(``make release-2.1-unchanged``). Releases 1.0 and 2.0 are checked in the
same way in run 042.
