033: metal-only rehearsal on a copy of the base
===============================================

This run shows on a scratch copy of the routed base that a fix through
spares can be made in the wires and vias alone and keep the function. It
ran first on build c of run 032 and again on the base of record (build d,
the layout of run 034), with the same pick, cost and verdicts; the figures
below are build d's. The copy is not released. ``make spares-rehearsal`` runs
``spares/rehearsal.tcl`` on the base's final database and writes the result
as a flow variant of its own under ``build/g1200s/rehearsal``, then
``make spares-rehearsal-signoff`` runs sign-off's ``frozen``, ``equiv`` and
``rtl`` checks on it (``signoff/cancan_sde_1200_spares_rehearsal.toml``,
with the base's final DEF as the frozen start and ``base_layers``, ``pins``
and ``outline`` kept).

The change
----------

The script picks, by a fixed rule, a register-to-register net whose driver
and one load both lie within 15 um of one cluster, skipping clock, scan,
reset, tie and synchronizer nets, and takes the load with the most setup
slack at SS. The cluster's ``inv0`` and ``inv1`` come off their tie net and
go in front of that load as a pair. No cell is added, moved or resized, and
the fill stays. The four touched nets are routed again alone.

.. code-block:: text

    REHEARSAL pick: cluster spare_c23, net _42480_ (driver _72570_/Y), load _72572_/A3, 1721.9 ps setup slack at SS
    REHEARSAL reach: driver 10.7 um, load 11.2 um from the cluster
    REHEARSAL routing: 4 touched nets (_42480_, eco_rehearsal_mid, eco_rehearsal_out, spare_c23_tie),
              0 other nets rewired by the router, 0 unrouted, 0 router violations, 6.1 s
    REHEARSAL cells: 123745 in the block, 0 added, removed, moved or resized

The path is the AHB slave's read data bit 9 on ``hclk``, from its own
output back to its D.

Cost
----

.. list-table:: the changed path (flow extraction)
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup at SS
     - +1,721.9 ps
     - +1,672.2 ps
   * - hold at FF
     - +52.4 ps
     - +68.1 ps
   * - driver ``_72570_`` (INVxp67 RVT), load and delay at SS
     - 2.0 fF, 39.9 ps
     - 4.1 fF, 60.8 ps
   * - ``spare_c23_inv0``, ``inv1`` at SS
     -
     - 15.2 ps, 14.5 ps
   * - worst setup and hold of the design
     - +20.8 ps, +12.4 ps
     - +20.8 ps, +12.4 ps

The pair cost 49.7 ps, 20.9 ps of it on the original driver, a weak
INVxp67 whose net doubled in capacitance. The plan's table assumes a driver
as strong as the spare, so the plan now counts 20 ps more behind an x1
driver (section Spare cells, Reach and slack).

Sign-off on the copy
--------------------

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 203 s
    PASS  frozen       3 of 3 items passed, 235 s
    PASS  rtl          6 of 6 items passed, 342 s

``frozen`` counts 4 nets rerouted and no cell added, removed, resized or
moved, fill included, with pins and outline unchanged: the change is
metal-only. ``equiv`` proves the copy's netlist equal to the grade's
synthesized netlist, and ``rtl`` to the RTL. The rest of sign-off was not
run on the copy, since it is not released. A second build of the copy gave
the same DEF and netlist.
