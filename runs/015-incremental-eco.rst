015: incremental ECO on the routed layout
=========================================

The ECO stage (``make eco``, ``flow/eco.tcl``) now makes one round of repair
on the routed database and keeps every wire that the repair does not touch.
It extracts the wires, repairs setup at SS and hold at FF (5 ps hold margin,
2 ps setup margin), legalizes only the cells that the repair added, resized
or moved while the others are locked, and destroys the wires of each net
whose pins were added, removed or moved, along with the nets that the
repair unwired. The incremental global route and the detailed router then
wire those nets alone, and fill goes back in.
The stage logs the nets rerouted and the cells touched, and it fails when
the round leaves a setup, hold or router violation. A layout that already
meets both is copied through unchanged.

We ran it on run 010's routed database (``5_3_fillcell.odb``) with the view
of run 014, with ``make THREADS=4 eco``:

.. code-block:: text

    ECO start: setup -6.2 ps at SS, hold 9.8 ps at FF, 51199 signal nets
    ECO hold patches: 0
    ECO changes: 276 of 51304 signal nets rerouted, 105 cells added, 31 resized, 0 moved, 0 removed
    ECO end: setup 6.4 ps at SS, hold 11.3 ps at FF, 0 router violations, 13 s

The setup miss took one cell resized on the path into ``u_input.ready_q``.
The other 30 resized cells and the 105 buffers are hold padding, which the
repair adds at 168 ends that meet hold by less than it wants for coupling
(RSZ-9495), although every end met the margin. The detailed router started
from 12 violations on the released nets and had none after its third
iteration. ``drt::check_drc`` on the result also finds none.

We compared the wires of every net before and after by length, shape count
and extent. 264 nets differ: the 105 new ones, 155 of the 171 older nets
that the ECO released, and 4 neighbours that the router moved aside. The
other 51,040 nets kept their wires.

.. list-table:: ECO stage on the same routed database
   :header-rows: 1

   * - figure
     - old stage (run 010, old view)
     - this stage (new view)
   * - setup at SS, start and end
     - -21.1 ps, -14.1 ps
     - -6.2 ps, +6.4 ps
   * - hold at FF, start and end
     - +9.8 ps, +11.0 ps
     - +9.8 ps, +11.3 ps
   * - rounds
     - 2
     - 1
   * - nets rerouted
     - every signal net, twice
     - 276 of 51,304
   * - cells added, resized (summed over rounds)
     - 222, 120
     - 105, 31
   * - router violations
     - 0
     - 0
   * - stage wall time
     - about 40 s on 8 threads
     - 20 to 24 s on 4 threads
   * - result
     - passed with -14.1 ps
     - passed
   * - cells, area
     - 46,682, 18,409 um²
     - 46,565, 18,398 um²

The old stage's time comes from its file dates, the new one from ``time
make eco``. On the old view the new stage ends at -14.5 ps and stops (593
nets rerouted, 198 cells added, 88 resized, 33 moved). Run again on its own
result, it reports +6.4 ps and +11.3 ps, reroutes nothing, and its output is
byte for byte the input. ``make eco-bad`` puts a 900 ps output budget on
``out_tvalid`` that no repair can meet and checks that the stage fails and
writes no database; it does.

Two remedies in the stage were not needed on this layout and so ran on no
real failure: the retry after a DRT-1231 stop of the detailed router, which
routes the named net afresh, and the delay cells put in front of hold ends
that the repair leaves short (RSZ-0064). The insertion itself was tried on
this database in a separate session. No sign-off slack run was made on the
result, so the figures above are the ECO's own extraction at SS and FF.
