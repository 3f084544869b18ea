020: hand-off views of the final layout
=======================================

The views were built by ``make views`` from the final layout, which the
flow builds at commit 45cf96e and which sign-off run 022 judged, and then
checked on a copy of that build with no stage rule in force:

.. code-block:: text

    make LAYOUT_AS_BUILT=1 THREADS=4 views-check lef-check views-check-bad lef-check-bad

The GDS, netlist and SPEF are copies of the final layout files. The LEF
abstract, both SDC files and both Liberty models are written by the router
from the final database, each Liberty model in a session with its own corner
alone and the port drivers left out. The four checks took about a minute
and a half. Earlier versions of this record held the views of the run 010
layout and then those of the layout of commit 0271a7d.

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
0.6 ps at FF, both on a late clock-to-output arc of ``out_tdata``. The tables give the worst row of each group, which is the row
with the largest difference and, among equals, the first in the report.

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
     - 22.8 / 206.1
     - 22.8 / 206.1
     - 0.0 / 0.0
   * - LDPC decoder (``out_tready``)
     - setup / hold
     - 2 / 2
     - ``out_tready`` rise
     - 42.4 / 217.8
     - 42.4 / 217.8
     - 0.0 / 0.0
   * - AHB-Lite (``h*``)
     - setup / hold
     - 104 / 104
     - ``hready`` rise
     - 204.4 / -41.4
     - 204.3 / -41.4
     - +0.2 / 0.0
   * - scan (``scan_in``)
     - setup / hold
     - 16 / 16
     - ``scan_in[7]`` rise
     - -36.2 / 77.3
     - -36.2 / 77.3
     - 0.0 / 0.0
   * - resets
     - setup
     - 6
     - ``hresetn`` rise
     - 379.2
     - 379.2
     - 0.0
   * - LDPC decoder (``out_*``, ``in_tready``)
     - clock to output, late / early
     - 84 / 84
     - ``out_tdata[32]`` fall / ``in_tready`` rise
     - 576.0 / 543.6
     - 575.1 / 543.6
     - +1.0 / 0.0
   * - AHB-Lite (``hrdata``, ``hreadyout``, ``hresp``)
     - clock to output, late / early
     - 68 / 68
     - ``hrdata[29]`` rise / ``hresp`` rise
     - 441.0 / 329.4
     - 440.6 / 329.8
     - +0.4 / -0.3
   * - resets to outputs
     - late / early
     - 220 / 220
     - ``hrdata[5]`` rise / ``hreadyout`` fall
     - 403.6 / 331.9
     - 403.1 / 332.1
     - +0.6 / -0.2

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
     - -21.0 / 140.8
     - -21.0 / 140.8
     - 0.0 / 0.0
   * - LDPC decoder (``out_tready``)
     - setup / hold
     - 2 / 2
     - ``out_tready`` rise
     - -2.5 / 140.0
     - -2.5 / 140.0
     - 0.0 / 0.0
   * - AHB-Lite (``h*``)
     - setup / hold
     - 104 / 104
     - ``hready`` rise
     - 103.9 / -14.2
     - 103.8 / -14.2
     - +0.1 / 0.0
   * - scan (``scan_in``)
     - setup / hold
     - 16 / 16
     - ``scan_in[7]`` rise
     - -20.8 / 42.0
     - -20.8 / 42.0
     - 0.0 / 0.0
   * - resets
     - setup
     - 6
     - ``hresetn`` rise
     - 180.7
     - 180.7
     - 0.0
   * - LDPC decoder (``out_*``, ``in_tready``)
     - clock to output, late / early
     - 84 / 84
     - ``out_tdata[34]`` fall / ``in_tready`` rise
     - 331.9 / 293.3
     - 331.3 / 293.3
     - +0.6 / 0.0
   * - AHB-Lite (``hrdata``, ``hreadyout``, ``hresp``)
     - clock to output, late / early
     - 68 / 68
     - ``hreadyout`` fall / ``hreadyout`` rise
     - 266.0 / 161.0
     - 265.8 / 161.1
     - +0.2 / -0.1
   * - resets to outputs
     - late / early
     - 220 / 220
     - ``hrdata[29]`` rise / ``hreadyout`` rise
     - 191.3 / 167.3
     - 191.0 / 167.3
     - +0.3 / 0.0

The clock pins carry the insertion delay of the tree, the earliest and the
latest register or SRAM clock pin without derate. They equal the flat
arrivals to 0.1 ps.

.. list-table:: clock insertion, rising edge (falling edge within 11 ps)
   :header-rows: 1

   * - clock
     - min at SS
     - max at SS
     - min at FF
     - max at FF
   * - ``clk``
     - 291.3 ps
     - 376.2 ps
     - 174.7 ps
     - 221.5 ps
   * - ``hclk``
     - 115.6 ps
     - 122.9 ps
     - 68.1 ps
     - 73.0 ps

No compared path passes through an SRAM, so no row is marked as an
estimate. The SRAMs'
typical-only views still sit inside the block's own timing, which the models
were written from.

The reset ports need care at the top. The SDC bounds the paths from
``rst_n`` and ``hresetn`` by one period of the clock at their end, without
clock latency. A Liberty setup arc can't leave the latency out, and the
model counts the early latency at the register, so ``rst_n`` to ``clk``
reads 476.7 ps (rise) and 479.4 ps (fall) at SS. The block's own bound, timed
flat at SS with the sign-off SDC, leaves the same path (to
``u_reset_sync.u_second``) 823.8 ps of slack. The check compares these six
arcs on the model's terms, and the top must keep its own ``set_max_delay``
on both ports.

Not compared: the two ``min_pulse_width`` and two ``minimum_period`` arcs,
which are the registers' library limits. These ports have no arcs and are
listed in the report without a verdict: ``hburst``, ``hprot`` and
``htrans[0]``, whose nets have no load, ``scan_en`` and ``scan_mode``,
held by case analysis, and ``scan_out``, which has no timed path in func
mode. Both models are of func mode only.

On the run 010 layout a model written with ``set_driving_cell`` left in gave
the same values (0 of 1,282 rows off at SS), so leaving the drivers out
changed nothing there. It stays as a guard against the driver's delay in
every arc, and this comparison was not repeated on the final layout.

``make views-check-bad`` raises every value of the SS model's ``hready``
setup arc by 20 ps. The check fails on exactly its two rows:

.. code-block:: text

    setup_rising       hclk       hready               rise     224.4     204.3     +20.2  FAIL
    setup_rising       hclk       hready               fall     237.1     216.9     +20.2  FAIL
    LIBERTY CHECK FAILED, SS: 2 of 1282 arcs outside 5.0 ps or not compared

SDC views
---------

Each SDC is written from the final database with the mode's SDC read after
the tree, so every port budget carries ``-reference_pin`` on the register
nearest the mean clock arrival. Neither file sources a file or reads an
environment variable (a search for ``source``, ``env`` and
``at_mean_arrival`` found only the router's header comment). Reading each written file in place of
the source SDC, with ``scripts/timing.tcl`` on the final layout and SPEF,
gave these worst slacks:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - source SDC, setup / hold
     - written SDC, setup / hold
   * - func, SS
     - 54.6 / 32.8 ps
     - 54.6 / 32.8 ps
   * - func, FF
     - 277.6 / 10.0 ps
     - 276.5 / 10.0 ps
   * - shift, SS
     - 2,461.6 / 32.8 ps
     - 2,461.6 / 32.8 ps
   * - shift, FF
     - 2,687.6 / 10.0 ps
     - 2,686.5 / 10.0 ps

The written files are made with the SS libraries, so their reference pins
are the registers nearest the SS mean. At FF the source SDC picks them
again, and setup differs by 1.1 ps in both modes. Hold is the same
everywhere.

LEF abstract
------------

``scripts/lef_check.py`` takes the side of each pin pattern from the
``set_io_pin_constraint`` commands of ``flow/pins.tcl`` and the edge layers
from ``IO_PLACER_H`` and ``IO_PLACER_V`` in ``flow/config.mk``. It was
written on its own rather than added to ``scripts/check_floorplan.tcl``,
because that check reads the placed DEF in the open tools, while this one
judges the abstract file itself. It passed on the final abstract:

.. code-block:: text

    LEF CHECK PASSED: 229 signal pins, 2 supply pins, obstructions on M1 to M7, 0 faults

The check requires obstructions on M1 to M7, and its line names only those.
The final abstract obstructs M1 to M8 over the whole outline and leaves M9
open except for the VDD and VSS pins, so the top may route on M9 between
the straps. The run 010 abstract had obstructed M9 as well.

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
- The M8 obstruction and the open M9 of the abstract. The check does not
  look at either, and both were read from the LEF file by hand.
