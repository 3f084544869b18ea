020: hand-off views of the run 010 layout
=========================================

The views were built from the final layout of run 010 (``6_final.odb``,
``.def``, ``.gds``, ``.v``, ``.spef`` and ``.sdc`` copied into the build
folder, with make told that ``6_final.odb`` and ``6_final.gds`` are up to
date), and then checked:

.. code-block:: text

    make THREADS=4 -o .../6_final.odb -o .../6_final.gds \
        views views-check views-check-bad lef-check lef-check-bad

The GDS, netlist and SPEF are copies of the final layout files. The LEF
abstract, both SDC files and both Liberty models are written by the router
from the final database, each Liberty model in a session with its own corner
alone and the port drivers left out. The whole run took about two minutes.

Liberty models against flat timing
----------------------------------

``scripts/liberty_check.tcl`` reads each model and times the same paths on
the final layout with its SPEF at that corner, with the func SDC in its
sign-off form. Both sides are taken with no port driver, no outside load and
no clock uncertainty, since the top brings its own. The model is read at zero
transition and at the pin's own capacitance, and every input is given a delay
of zero from its clock. The setup and hold arcs carry the on-chip derates and
are compared with them in place. The delay arcs (clock to output, reset to
output, clock insertion) carry none, because the top derates the model as a
cell, so they are compared with the derates unset. A difference above 5 ps
fails, which is half the block's hold slack at FF. Each arc is compared on
both edges, 1,282 rows a corner.

Every row passed at both corners. The worst difference is 1.0 ps at SS and
0.6 ps at FF, both on late clock-to-output arcs. The tables give the worst row of each group.

.. list-table:: SS, 0.63 V, 100 C
   :header-rows: 1

   * - interface
     - arc
     - rows
     - worst row
     - model (ps)
     - flat (ps)
     - difference (ps)
   * - flash read (``in_*``)
     - setup / hold
     - 140 / 140
     - ``in_tlast`` rise
     - 13.3 / 222.8
     - 13.3 / 222.8
     - 0.0 / 0.0
   * - LDPC decoder (``out_tready``)
     - setup / hold
     - 2 / 2
     - ``out_tready`` rise
     - 57.0 / 221.1
     - 57.0 / 221.1
     - 0.0 / 0.0
   * - AHB-Lite (``h*``)
     - setup / hold
     - 104 / 104
     - ``hready`` rise
     - 311.2 / -77.3
     - 311.1 / -77.3
     - +0.1 / 0.0
   * - scan (``scan_in``)
     - setup / hold
     - 16 / 16
     - ``scan_in[7]`` rise
     - 27.0 / 15.5
     - 27.0 / 15.5
     - 0.0 / 0.0
   * - resets
     - setup
     - 6
     - ``hresetn`` rise
     - 480.5
     - 480.5
     - 0.0
   * - LDPC decoder (``out_*``, ``in_tready``)
     - clock to output, late / early
     - 84 / 84
     - ``out_tdata[26]`` / ``in_tready`` rise
     - 599.9 / 491.0
     - 598.9 / 491.0
     - +1.0 / 0.0
   * - AHB-Lite (``hrdata``, ``hreadyout``, ``hresp``)
     - clock to output, late / early
     - 68 / 68
     - ``hrdata[29]`` / ``hreadyout`` rise
     - 583.9 / 296.3
     - 583.0 / 296.4
     - +0.9 / -0.1
   * - resets to outputs
     - late / early
     - 220 / 220
     - ``hrdata[9]`` / ``hreadyout`` fall
     - 411.8 / 350.9
     - 411.1 / 351.1
     - +0.7 / -0.2

.. list-table:: FF
   :header-rows: 1

   * - interface
     - arc
     - rows
     - worst row
     - model (ps)
     - flat (ps)
     - difference (ps)
   * - flash read (``in_*``)
     - setup / hold
     - 140 / 140
     - ``in_tlast`` rise
     - -12.3 / 149.6
     - -12.3 / 149.6
     - 0.0 / 0.0
   * - LDPC decoder (``out_tready``)
     - setup / hold
     - 2 / 2
     - ``out_tready`` rise
     - 16.0 / 143.1
     - 16.0 / 143.1
     - 0.0 / 0.0
   * - AHB-Lite (``h*``)
     - setup / hold
     - 104 / 104
     - ``hready`` rise
     - 143.4 / -29.8
     - 143.4 / -29.8
     - +0.1 / 0.0
   * - scan (``scan_in``)
     - setup / hold
     - 16 / 16
     - ``scan_in[7]`` rise
     - 4.9 / 16.6
     - 4.9 / 16.6
     - 0.0 / 0.0
   * - resets
     - setup
     - 6
     - ``hresetn`` rise
     - 220.6
     - 220.6
     - 0.0
   * - LDPC decoder (``out_*``, ``in_tready``)
     - clock to output, late / early
     - 84 / 84
     - ``out_tvalid`` fall / ``in_tready`` rise
     - 360.3 / 274.6
     - 359.7 / 274.6
     - +0.6 / 0.0
   * - AHB-Lite (``hrdata``, ``hreadyout``, ``hresp``)
     - clock to output, late / early
     - 68 / 68
     - ``hrdata[31]`` / ``hreadyout`` rise
     - 282.1 / 150.9
     - 281.7 / 150.9
     - +0.4 / 0.0
   * - resets to outputs
     - late / early
     - 220 / 220
     - ``hrdata[22]`` / ``hreadyout`` rise
     - 223.6 / 176.9
     - 223.2 / 176.9
     - +0.4 / 0.0

The clock pins carry the insertion delay of the tree, the earliest and the
latest register or SRAM clock pin without derate. They equal the flat
arrivals to 0.1 ps.

.. list-table:: clock insertion, rising edge (falling edge within 9 ps)
   :header-rows: 1

   * - clock
     - min at SS
     - max at SS
     - min at FF
     - max at FF
   * - ``clk``
     - 298.0 ps
     - 370.1 ps
     - 180.0 ps
     - 216.1 ps
   * - ``hclk``
     - 84.9 ps
     - 92.2 ps
     - 50.5 ps
     - 54.6 ps

No compared path passes through an SRAM, so no row is marked as an
estimate. The SRAMs'
typical-only views still sit inside the block's own timing, which the models
were written from.

The reset ports need care at the top. The SDC bounds the paths from
``rst_n`` and ``hresetn`` by one period of the clock at their end, without
clock latency. A Liberty setup arc can't leave the latency out, and the
model counts the early latency at the register, so ``rst_n`` to ``clk``
reads 468.1 ps at SS where the block's own bound needs 767.6 ps. The check
compares these six arcs on the model's terms, and the top must keep its own
``set_max_delay`` on both ports.

Not compared: the two ``min_pulse_width`` and two ``minimum_period`` arcs,
which are the registers' library limits. These ports have no arcs and are
listed in the report without a verdict: ``hburst``, ``hprot`` and
``htrans[0]``, whose nets have no load, ``scan_en`` and ``scan_mode``,
held by case analysis, and ``scan_out``, which has no timed path in func
mode. Both models are of func mode only.

A model written with ``set_driving_cell`` left in gave the same values on
this layout (0 of 1,282 rows off at SS), so leaving the drivers out changed
nothing here. It stays as a guard against the driver's delay in every arc.

``make views-check-bad`` raises every value of the SS model's ``hready``
setup arc by 20 ps. The check fails on exactly its two rows:

.. code-block:: text

    setup_rising       hclk       hready               rise     331.2     311.1     +20.1  FAIL
    setup_rising       hclk       hready               fall     348.6     328.5     +20.1  FAIL
    LIBERTY CHECK FAILED, SS: 2 of 1282 arcs outside 5.0 ps or not compared

SDC views
---------

Each SDC is written from the final database with the mode's SDC read after
the tree, so every port budget carries ``-reference_pin`` on the register
nearest the mean clock arrival. Neither file sources a file or reads an
environment variable (a search for ``source``, ``env`` and
``at_mean_arrival`` found nothing). Reading each written file in place of
the source SDC, with ``scripts/timing.tcl`` on the final layout and SPEF,
gave these worst slacks:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - source SDC, setup / hold
     - written SDC, setup / hold
   * - func, SS
     - 54.0 / 23.0 ps
     - 54.0 / 23.0 ps
   * - func, FF
     - 249.2 / 11.0 ps
     - 244.9 / 11.0 ps
   * - shift, SS
     - 2,367.8 / 23.0 ps
     - 2,367.8 / 23.0 ps
   * - shift, FF
     - 2,657.6 / 11.0 ps
     - 2,657.6 / 11.0 ps

The written files are made with the SS libraries, so their reference pins
are the registers nearest the SS mean. At FF the source SDC picks them
again, and func setup differs by 4.3 ps. Hold is the same everywhere.

LEF abstract
------------

``scripts/lef_check.py`` takes the side of each pin pattern from the
``set_io_pin_constraint`` commands of ``flow/pins.tcl`` and the edge layers
from ``IO_PLACER_H`` and ``IO_PLACER_V`` in ``flow/config.mk``. It was
written on its own rather than added to ``scripts/check_floorplan.tcl``,
because that check reads the placed DEF in the open tools, while this one
judges the abstract file itself. It passed:

.. code-block:: text

    LEF CHECK PASSED: 229 signal pins, 2 supply pins, obstructions on M1 to M7, 0 faults

``make lef-check-bad`` moves ``in_tvalid`` from the north edge to the west
edge on M4, and the check fails on that pin alone:

.. code-block:: text

    FAIL in_tvalid: M4 on the left edge, wanted M5 on the top
    LEF CHECK FAILED: 229 signal pins, 2 supply pins, obstructions on M1 to M7, 1 faults

Not checked
-----------

- The position of each pin along its edge. ``make check-floorplan`` checks
  it on the placed layout.
- The GDS, netlist and SPEF views, which are plain copies.
- The SDC files have no standing check that they are self-contained. This
  run searched them by hand.
- The Liberty check reads the same SPEF that the models were written from,
  so it doesn't judge the extraction.
